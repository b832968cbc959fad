# ECO on the repaired top: the partitions' reset register clocked from higher up its tree
#
# The partitions take their synchronized reset from one top register (mrst_pipe_q), whose net fans
# out to 1,971 sinks over the whole die. Its partition pins need the reset early: the partition's
# input table (flow/input_tables.tcl) asks for about 518 ps of setup at rst_n at SS, since rst_n
# fans out inside the partition as well. The register is placed beside the reset synchronizer near
# the west edge, and on top-25's routed extraction the reset reached u_chan7/rst_n, 565 um away,
# 41.1 ps too late (u_chan6 38.9, u_chan3 17.8, u_chan5 16.5, u_chan4 15.7 ps), while its own clock
# pin sat at the end of the ungated tree's padding (558.5 ps at SS, against the top's earliest sink
# at 450.5 ps in the clock report). Its other sinks, in the register file and the banks, lie near it
# and left 111 ps of setup to spare, so moving the register east would have cost them what the
# partitions gain.
#
# This stage clocks the register earlier instead, inside the top's existing spread of clock
# arrivals, so the skew that the clock report measures does not change. On the repaired routed
# database and its own extraction (IECC_ECO_SPEF), with the repair stage's constraints (IECC_ECO_SDC),
# it:
#   1. takes the worst setup slack over the partitions' rst_n pins, and keeps the database as it is
#      when that reaches IECC_RESET_TARGET (ps);
#   2. walks the register's clock path back through the tree's buffers, and picks the latest buffer
#      output whose arrival, plus the delay of the register's present last hop (its leaf buffer and
#      that buffer's input wire, about the same length as the new hop), gains the missing slack;
#      the pick must stay at or after the earliest arrival at any top register or SRAM clock pin;
#   3. gives the register a clock buffer of its own on that net, beside the net's driver, and takes
#      out the leaf buffer if nothing else hangs on it;
#   4. puts a delay buffer ahead of any sink of the register whose hold then falls under
#      IECC_ECO_HOLD_MARGIN, where its setup keeps IECC_ECO_SETUP_MARGIN;
#   5. legalizes only the new cells, clears the wires of the nets whose pins changed, routes them
#      globally and writes 5_5_eco_groute.odb for the ECO detailed route (flow/eco_route.tcl).
# The new net has no extracted parasitics in this session, so its arrivals here are early by the
# new wire's delay; the route and extraction that follow give the real figures.

source $::env(SCRIPTS_DIR)/load.tcl
close [open $::env(RESULTS_DIR)/5_7_reset_empty.sdc w]
load_design 5_route.odb 5_7_reset_empty.sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(IECC_FLOW)/eco_common.tcl

foreach corner {slow fast} {
  read_spef -corner $corner $::env(IECC_ECO_SPEF)
}
set ::clock_tree_built 1
source $::env(IECC_ECO_SDC)
set_propagated_clock [all_clocks]
eco_report "before the reset register's clock tap (extracted)"

set target $::env(IECC_RESET_TARGET)
set hold_margin $::env(IECC_ECO_HOLD_MARGIN)
set setup_margin $::env(IECC_ECO_SETUP_MARGIN)

proc worst_path {pin delay} {
  return [lindex [find_timing_paths -to $pin -path_delay $delay] 0]
}

# The worst slack at a pin, or "" where no path of that kind ends there (the merged constraints
# leave setup to the scan flops' SI inputs untimed)
proc worst_slack_to {pin_name delay} {
  set path_end [worst_path [get_pins $pin_name] $delay]
  if {$path_end eq ""} {
    return ""
  }
  return [get_property $path_end slack]
}

proc slack_text {slack} {
  return [expr {$slack eq "" ? "untimed" : [format "%.2f ps" $slack]}]
}

# 1. The partitions' reset pins
set reset_pins [get_pins u_chan*/rst_n]
if {[llength $reset_pins] != 8} {
  error "eco reset: [llength $reset_pins] partition reset pins found, expected 8"
}
set worst ""
set register ""
foreach pin $reset_pins {
  set path_end [worst_path $pin max]
  if {$path_end eq ""} {
    error "eco reset: [get_full_name $pin] is not timed"
  }
  set slack [get_property $path_end slack]
  set start [get_property $path_end startpoint]
  set start_cell [get_full_name [get_cells -of_objects $start]]
  puts [format "eco reset: %s setup %.2f ps from %s" [get_full_name $pin] $slack [get_full_name $start]]
  if {$register eq ""} {
    set register $start_cell
  } elseif {$register ne $start_cell} {
    error "eco reset: the partitions' reset pins start at $register and $start_cell"
  }
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
file delete $::env(RESULTS_DIR)/5_7_reset_kept
if {$worst >= $target} {
  puts [format "eco reset: worst %.2f ps meets the target of %s ps, the database is kept" $worst $target]
  set marker [open $::env(RESULTS_DIR)/5_7_reset_kept w]
  puts $marker [format "worst reset pin setup %.2f ps" $worst]
  close $marker
  exit 0
}
set need [expr {$target - $worst}]

# 2. The register's clock path
set reg_inst [$block findInst $register]
if {$reg_inst eq "NULL"} {
  error "eco reset: no cell $register"
}
set clock_iterm [$reg_inst findITerm CLK]
set clock_pin [get_pins "$register/CLK"]
set now [get_property $clock_pin arrival_max_rise]
# Buffer outputs from the register back towards the root, each with its late arrival
set chain {}
set net [$clock_iterm getNet]
while {1} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} break
  set inst [$driver getInst]
  if {![is_buffer $inst]} break
  set out [get_pins "[$inst getName]/[[$driver getMTerm] getName]"]
  lappend chain [list $inst $net [get_property $out arrival_max_rise]]
  set net [[$inst findITerm A] getNet]
}
if {[llength $chain] < 3} {
  error "eco reset: the clock path of $register has [llength $chain] buffers"
}
lassign [lindex $chain 0] leaf leaf_net leaf_arrival
lassign [lindex $chain 1] - - above_arrival
set hop [expr {$now - $above_arrival}]
puts [format "eco reset: %s clocked at %.2f ps by %s; last hop %.2f ps; %.2f ps to gain" \
  $register $now [$leaf getName] $hop $need]

# The earliest clock arrival at a top register or SRAM
set earliest ""
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq "iecc_chan"} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
  if {$earliest eq "" || $arrival < $earliest} {
    set earliest $arrival
  }
}
if {$earliest eq ""} {
  error "eco reset: no clock arrival found at the top's registers"
}
puts [format "eco reset: earliest top clock arrival %.2f ps" $earliest]

set pick ""
foreach entry [lrange $chain 1 end] {
  lassign $entry inst feed arrival
  set predicted [expr {$arrival + $hop}]
  if {$predicted <= $now - $need} {
    if {$predicted < $earliest} {
      error [format "eco reset: tapping %s would clock %s at %.2f ps, before the top's earliest sink (%.2f ps)" \
        [$inst getName] $register $predicted $earliest]
    }
    set pick $entry
    break
  }
}
if {$pick eq ""} {
  error "eco reset: no buffer on the clock path of $register gains [format %.2f $need] ps"
}
lassign $pick feed_driver feed_net feed_arrival
puts [format "eco reset: tapping the output of %s (%.2f ps), predicted %.2f ps at %s" \
  [$feed_driver getName] $feed_arrival [expr {$feed_arrival + $hop}] $register]

remove_fillers
global_route -start_incremental

array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set touched_nets [list [$leaf_net getName]]

# 3. The register's own clock buffer
set clock_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set name reset_register_clock
set buffer [odb::dbInst_create $block $clock_master $name]
set out_net [odb::dbNet_create $block ${name}_out]
$out_net setSigType CLOCK
[$buffer findITerm A] connect $feed_net
[$buffer findITerm Y] connect $out_net
$clock_iterm disconnect
$clock_iterm connect $out_net
if {[$out_net getFirstOutput] eq "NULL" || [[$out_net getFirstOutput] getInst] ne $buffer} {
  error "eco reset: [$out_net getName] is not driven by $name"
}
set location [$feed_driver getLocation]
$buffer setLocation [lindex $location 0] [lindex $location 1]
$buffer setPlacementStatus PLACED
lappend touched_nets [$feed_net getName] [$out_net getName]
set leaf_loads 0
foreach iterm [$leaf_net getITerms] {
  if {![$iterm isOutputSignal]} {
    incr leaf_loads
  }
}
if {!$leaf_loads} {
  set leaf_feed [[$leaf findITerm A] getNet]
  lappend touched_nets [$leaf_feed getName]
  puts "eco reset: [$leaf getName] has no load left and is taken out"
  set touched_nets [lsearch -all -inline -not -exact $touched_nets [$leaf_net getName]]
  odb::dbInst_destroy $leaf
  odb::dbNet_destroy $leaf_net
}
global_connect
# The register must now be clocked through the new buffer: later than the tapped net and earlier
# than before. An unclocked register reads 0 ps here, and its paths would drop out of the timing.
set tapped [get_property $clock_pin arrival_max_rise]
puts [format "eco reset: %s now clocked at %.2f ps in this session (new wire not yet extracted)" $register $tapped]
if {$tapped eq "" || $tapped <= $feed_arrival || $tapped >= $now} {
  error [format "eco reset: %s clocked at %s ps, outside %.2f to %.2f ps" $register $tapped $feed_arrival $now]
}
eco_report "after the clock tap"

# 4. Hold at the register's sinks
set misses {}
foreach path_end [find_timing_paths -from $clock_pin -path_delay min -slack_max $hold_margin \
                    -group_path_count 200 -endpoint_path_count 1] {
  lappend misses [get_full_name [get_property $path_end endpoint]]
}
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set serial 0
foreach pin_name [lsort -unique $misses] {
  set hold [worst_slack_to $pin_name min]
  set setup [worst_slack_to $pin_name max]
  puts "eco reset: hold [slack_text $hold], setup [slack_text $setup] at $pin_name"
  if {$setup ne "" && $setup < $setup_margin + 25} {
    puts "eco reset: no room for a delay buffer at $pin_name"
    continue
  }
  set load [sta::sta_to_db_pin [get_pins $pin_name]]
  set feed [$load getNet]
  set buffer_name reset_hold_delay_[incr serial]
  insert_buffer -buffer_cell [$delay_master getName] -net [$feed getName] -load_pins [list $pin_name] \
    -buffer_name $buffer_name -net_name ${buffer_name}_net
  puts "eco reset: $buffer_name ahead of $pin_name, hold now [slack_text [worst_slack_to $pin_name min]],\
 setup [slack_text [worst_slack_to $pin_name max]]"
}
if {$serial} {
  eco_report "after the delay buffers"
}

# 5. Legalization of the new cells, and new routes for the changed nets
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed_nets {}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now_place [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[info exists before($name)] && $before($name) eq $now_place} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend changed_nets $net
    }
  }
}
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend changed_nets $net
  }
}
set changed_nets [lsort -unique $changed_nets]
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco reset: $changed_cells cells new or moved, [llength $changed_nets] nets routed again: [lmap n $changed_nets {$n getName}]"
global_route -end_incremental
orfs_write_db $::env(RESULTS_DIR)/5_5_eco_groute.odb
