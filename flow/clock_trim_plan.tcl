# Plan of the clock trim ECO (flow/eco_clock_trim.tcl): the top's own clock arrivals at SS alone
#
# Only the slow corner's views are loaded, so that each sink's arrival is taken as the clock report
# takes it, midway between its early and late edge at SS (scripts/clock_regions.tcl). With
# IECC_CLOCK_TRIM_PLAN set, the session swaps the leaf buffers of the earliest sinks for their slower
# twins while the spread is over IECC_CLOCK_TRIM_TARGET (ps), keeps a round only where the spread
# shrinks, and writes the kept swaps to that file; it writes no database. Without it, the session
# only reports the spread.

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(IECC_ODB)
read_spef $::env(IECC_ECO_SPEF)
set ::clock_tree_built 1
source $::env(IECC_ROOT)/constraints/iecc.func.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(IECC_ECO_SPEF)

set target $::env(IECC_CLOCK_TRIM_TARGET)

# The top's own mclk sinks: flop clock pins outside the partitions, and the SRAM clock pins
set sinks {}
foreach pin [all_registers -clock mclk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq "iecc_chan"} continue
  lappend sinks [get_full_name $pin]
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  lappend sinks [get_full_name [get_pins -of_objects $cell -filter "name == clk"]]
}
set sinks [lsort -unique $sinks]
if {[llength $sinks] < 1000} {
  error "clock trim: only [llength $sinks] top clock sinks found"
}
set sink_set [dict create]
foreach name $sinks {
  dict set sink_set $name 1
}

proc arrivals {} {
  set found {}
  foreach name $::sinks {
    set pin [get_pins $name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "clock trim: no clock arrival at $name"
    }
    lappend found [list $name [expr {($early + $late) / 2.0}]]
  }
  return [lsort -real -index 1 $found]
}

proc spread_of {found} {
  expr {[lindex [lindex $found end] 1] - [lindex [lindex $found 0] 1]}
}

proc spread_report {label found} {
  puts [format "clock trim: %s: spread %.2f ps at SS, %.2f ps at %s to %.2f ps at %s" $label [spread_of $found] \
    [lindex [lindex $found 0] 1] [lindex [lindex $found 0] 0] [lindex [lindex $found end] 1] [lindex [lindex $found end] 0]]
}

# The slower twin of a kit cell, SLVT to LVT or LVT to RVT
proc slower_twin {master} {
  set name [$master getName]
  if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} twin] || [regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} twin]} {
    return [[ord::get_db] findMaster $twin]
  }
  return NULL
}

# A cell that drives nothing, as the tree builder's dummy loads (clkload*)
proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return 0
    }
  }
  return 1
}

# Whether every load below a clock net is a top sink, a dummy load or a buffer of the same kind
proc top_cone {net depth} {
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set inst [$load getInst]
    # Database names keep the escapes of bus brackets, which the timer's names drop.
    set load_name [string map {\\ {}} "[$inst getName]/[[$load getMTerm] getName]"]
    if {[dict exists $::sink_set $load_name] || [drives_nothing $inst]} continue
    if {$depth == 0 || ![regexp {^BUF} [[$inst getMaster] getName]]} {
      return 0
    }
    if {![top_cone [[$inst findITerm Y] getNet] [expr {$depth - 1}]]} {
      return 0
    }
  }
  return 1
}

# The buffer that drives a sink's clock pin, where every load below it is a top sink: the leaf
# buffer, or a branch buffer where the tree builder hung a flop on a branch net
proc leaf_buffer {name} {
  set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  if {![regexp {^BUF} [[$inst getMaster] getName]] || ![top_cone $net 3]} {
    return NULL
  }
  return $inst
}

set found [arrivals]
spread_report "measured" $found
if {![info exists ::env(IECC_CLOCK_TRIM_PLAN)]} {
  exit
}

set plan {}
for {set round 1} {$round <= 5} {incr round} {
  set spread [spread_of $found]
  if {$spread <= $target} {
    break
  }
  set edge [expr {[lindex [lindex $found end] 1] - $target}]
  set buffers [dict create]
  foreach entry $found {
    lassign $entry name arrival
    if {$arrival >= $edge} break
    set buffer [leaf_buffer $name]
    if {$buffer ne "NULL" && [slower_twin [$buffer getMaster]] ne "NULL"} {
      dict set buffers [$buffer getName] $buffer
    }
  }
  if {![dict size $buffers]} {
    puts [format "clock trim: round %d: no sink before %.2f ps has a leaf buffer with a slower twin" $round $edge]
    break
  }
  set swapped {}
  dict for {name buffer} $buffers {
    set old [$buffer getMaster]
    $buffer swapMaster [slower_twin $old]
    lappend swapped [list $buffer $old]
  }
  set now [arrivals]
  if {[spread_of $now] >= $spread} {
    foreach entry $swapped {
      lassign $entry buffer old
      $buffer swapMaster $old
    }
    puts "clock trim: round $round: [llength $swapped] swaps did not shrink the spread and are undone"
    break
  }
  foreach entry $swapped {
    lassign $entry buffer old
    lappend plan [list [$buffer getName] [$old getName] [[$buffer getMaster] getName]]
  }
  set found $now
  spread_report "round $round, [llength $swapped] swaps" $found
}

set file [open $::env(IECC_CLOCK_TRIM_PLAN) w]
foreach swap $plan {
  puts $file $swap
}
close $file
puts "clock trim: [llength $plan] swaps planned"
