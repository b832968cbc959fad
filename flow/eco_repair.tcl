# ECO on the routed database: slew, capacitance and hold repair on extracted parasitics
#
# The top's global route stage has no repair after it (flow/iecc/global_route_stage.tcl), and
# detailed routing changes what the placement estimate read: on top-9 the estimate gave setup
# -198.3 ps and hold -182.0 ps where the extracted wires gave +13.0 ps and -47.4 ps. This stage
# therefore reads the routed design's own extraction (flow/eco_extract.tcl, a session of its own),
# repairs slew, capacitance and then hold at both corners, in the functional and the shift mode at
# once (IECC_ECO_SDC), legalizes only the new and resized cells, routes again the nets whose pins
# changed or moved, and writes the result for detailed routing (flow/eco_route.tcl). At the top it
# also puts a buffer at each port that meets logic directly, as flow/eco_port_buffers.tcl does for the
# partition, so that the routed top is routed again only once. It reads 5_route.odb and writes
# 5_5_eco_groute.odb.

source $::env(SCRIPTS_DIR)/load.tcl
# The design is loaded without constraints, and IECC_ECO_SDC is read once the parasitics are in. Since
# the top's tree stage reads the merged constraints, 5_route.sdc holds them already, and reading
# IECC_ECO_SDC over it stopped the first timing update of top-17's repair session (ORD-2018 in
# enqueueRefPinInputDelays, at the reference pin of an input delay).
close [open $::env(RESULTS_DIR)/5_5_eco_empty.sdc w]
load_design 5_route.odb 5_5_eco_empty.sdc

set block [ord::get_db_block]
# Each of the flow's stage scripts bars the platform's and the project's unused cells itself; without
# this, hold repair on the partition took 10,386 HB4xp67 delay cells.
set_dont_use $::env(DONT_USE_CELLS)

source $::env(IECC_FLOW)/eco_common.tcl

# Timing before repair, on the extraction
# The parasitics are read before the constraints, since the port budgets take the register nearest
# the mean clock arrival as their reference. No estimate is made in this session: an estimate with
# the extraction read over it stopped repair_design (EST-0104, inconsistent parasitics state).
foreach corner {slow fast} {
  read_spef -corner $corner $::env(IECC_ECO_SPEF)
}
set ::clock_tree_built 1
source $::env(IECC_ECO_SDC)
set_propagated_clock [all_clocks]
eco_report "before repair (extracted)"

# Nothing to repair
# The stage acts only where the routed design misses what it repairs: hold below IECC_ECO_TRIGGER (ps)
# in either mode, a pin over the slew limit, or a port without its buffer. It repairs no setup, so a
# setup miss is reported here and left to sign-off. Every change sends the top
# back through a detailed route that walks the whole die three times whatever the change (36 to 42
# minutes an iteration at 12 threads on top-15, for 208 changed cells), so a routed design that
# misses nothing is kept as it is, and the tree stage's repair has to leave the margins that make
# that the usual case (flow/iecc/clock_balance.tcl). Once the stage acts, it repairs to its margins.
set trigger [expr {[info exists ::env(IECC_ECO_TRIGGER)] ? $::env(IECC_ECO_TRIGGER) : 0}]
set hold_worst [worst_slack -min]
set setup_worst [worst_slack -max]
set slew_misses [slew_violators]
set port_misses [unbuffered_ports]
puts [format "eco repair: worst hold %.2f ps, worst setup %.2f ps, %d slew pins, %d ports without a buffer, trigger %s ps" \
  $hold_worst $setup_worst [llength $slew_misses] [llength $port_misses] $trigger]
file delete $::env(RESULTS_DIR)/5_5_eco_kept
if {$hold_worst >= $trigger && ![llength $slew_misses] && ![llength $port_misses]} {
  puts "eco repair: nothing misses, the routed database is kept"
  set marker [open $::env(RESULTS_DIR)/5_5_eco_kept w]
  puts $marker [format "worst hold %.2f ps, worst setup %.2f ps" $hold_worst $setup_worst]
  close $marker
  exit 0
}

remove_fillers
global_route -start_incremental

# Snapshot of every cell's master and place, to find what the repair and the legalizer change
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Port buffers
# Timing repair may remove a port's buffer (its unbuffer move), and sign-off's electrical check wants
# one between each port and the logic: in top-9 scan_in[32] met logic directly. The tree stage puts
# them in and keeps them (flow/iecc/clock_balance.tcl), so this finds none on a top built since.
set missing [insert_port_buffers]
global_connect

# Slew and capacitance first, then hold with the flow's margin, never at the cost of setup.
# IECC_ECO_REPAIR_DESIGN = 0 repairs hold alone: on top-13b the slew repair put 172 of its 640 new
# cells into the west strip, and the incremental detailed route then converged very slowly.
# Without it, each driver of a net still over the slew limit on the extraction is swapped for the
# next stronger cell of its family (eco_common.tcl), which changes no net: in top-15 one net of the
# register file, an OR4x1 driving three buffers over 89 um of the west strip, left three pins at up
# to 344.5 ps at SS.
if {![info exists ::env(IECC_ECO_REPAIR_DESIGN)] || $::env(IECC_ECO_REPAIR_DESIGN)} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
} else {
  set swapped [upsize_slew_drivers 3]
  puts "eco repair: [llength $swapped] slew drivers swapped for stronger cells"
}
repair_timing -hold -hold_margin $::env(IECC_ECO_HOLD_MARGIN) -setup_margin $::env(IECC_ECO_SETUP_MARGIN) \
  -repair_tns 100
eco_report "after repair (extraction, new wires estimated)"

# Hold misses left at partition pins
# repair_timing can leave a few endpoints (RSZ-0064), such as u_chan4/fab_rsp_ready in run top-13h,
# which needed 8 ps of delay behind its port buffer. A BUFx2 goes directly ahead of such a pin and
# stays only if the pin's setup slack keeps the margin: it costs about 22 ps of setup at SS for 10 ps
# of hold at FF (u_chan5/fab_rsp_ready in top-13i: hold -1.9 to +7.7 ps, setup 20.0 to -2.2 ps).
# The misses are listed before any edit, because a path end that the timer has handed out does not
# survive the next search (a crash in top-13i).
set misses {}
foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
  lappend misses [get_full_name [get_property $path_end endpoint]]
}
proc worst_slack_at {pin delay} {
  set path_end [lindex [find_timing_paths -to $pin -path_delay $delay] 0]
  if {$path_end eq ""} {
    return ""
  }
  return [get_property $path_end slack]
}
set delay_master BUFx2_ASAP7_75t_R
set delay_serial 0
set margin $::env(IECC_ECO_SETUP_MARGIN)
foreach name [lsort -unique $misses] {
  set pin [get_pins $name]
  set hold [worst_slack_at $pin min]
  set setup [worst_slack_at $pin max]
  set at_partition [expr {[get_property [get_cells -of_objects $pin] ref_name] eq "iecc_chan"}]
  puts "eco repair: hold miss left at $name, hold $hold ps, setup $setup ps"
  if {!$at_partition || $setup eq "" || $setup < $margin} {
    continue
  }
  set load [sta::sta_to_db_pin $pin]
  set feed [$load getNet]
  set buffer_name hold_delay_[incr delay_serial]
  insert_buffer -buffer_cell $delay_master -net [$feed getName] -load_pins [list $name] \
    -buffer_name $buffer_name -net_name ${buffer_name}_net
  set hold [worst_slack_at $pin min]
  set setup [worst_slack_at $pin max]
  puts "eco repair: $buffer_name ahead of $name, hold now $hold ps, setup $setup ps"
  if {$setup < $margin} {
    set buffer ""
    foreach iterm [[$load getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    set buffer_net [$load getNet]
    $load disconnect
    $load connect $feed
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffer_net
    puts "eco repair: $buffer_name taken out again, hold [worst_slack_at $pin min] ps, setup [worst_slack_at $pin max] ps"
  }
}
if {$delay_serial} {
  eco_report "after the delay buffers at partition pins"
}

# Legalization moves only the new and resized cells: every other cell is locked around it.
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

# Wires of every net on a cell that is new, resized or moved are routed again.
set changed_nets {}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[info exists before($name)] && $before($name) eq $now} {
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
set removed 0
foreach name [array names before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set changed_nets [lsort -unique $changed_nets]
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco repair: $changed_cells cells new, resized or moved, $removed removed, [llength $changed_nets] nets routed again"
global_route -end_incremental

# The detailed route runs in a session of its own (flow/eco_route.tcl), so that a route that stops
# can be run again from here without the repair.
orfs_write_db $::env(RESULTS_DIR)/5_5_eco_groute.odb
