# Setup ECO on the routed database: threshold-voltage swaps in place
#
# The repair stage before it (flow/eco_repair.tcl) mends hold, slew and port buffers and repairs no
# setup, and a top that the global route stage left a few picoseconds short at SS stays so after
# routing: top-20e's sign-off missed setup by 2.4 ps at one endpoint of bank 4
# (u_bank4/u_flush/flush_busy to u_bank4/u_miss_buffer/victim_count[1]/D), on a path with eleven RVT
# cells. An RVT cell and its LVT twin share their footprint and pins, so the swap needs no new wire:
# this stage reads the routed design's own extraction (flow/eco_extract.tcl, IECC_ECO_SPEF), swaps the
# RVT cells on each path under IECC_ECO_SETUP_TARGET (ps) for their LVT twins, path by path from the
# worst. A round's swaps are undone from the last while hold is worse than before: its worst under the
# smaller of IECC_ECO_HOLD_FLOOR (ps) and its worst before, or its total negative slack below the
# total before. Nothing is placed or routed again; it reads and writes 5_route.odb. SLVT stays
# barred (mk/flow.mk). The constraints are those of the repair stage (IECC_ECO_SDC), both modes at once.

source $::env(SCRIPTS_DIR)/load.tcl
close [open $::env(RESULTS_DIR)/5_6_setup_empty.sdc w]
load_design 5_route.odb 5_6_setup_empty.sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

foreach corner {slow fast} {
  read_spef -corner $corner $::env(IECC_ECO_SPEF)
}
set ::clock_tree_built 1
source $::env(IECC_ECO_SDC)
set_propagated_clock [all_clocks]

set target $::env(IECC_ECO_SETUP_TARGET)
set hold_floor $::env(IECC_ECO_HOLD_FLOOR)
set rounds $::env(IECC_ECO_SETUP_ROUNDS)

proc setup_report {label} {
  puts "eco setup: $label: worst setup [format %.2f [worst_slack -max]] ps, worst hold [format %.2f [worst_slack -min]] ps"
  report_tns -max
}

# The LVT twin of an RVT kit cell, if the flow may use it
proc lvt_twin {master} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} twin]} {
    return ""
  }
  foreach bar $::env(DONT_USE_CELLS) {
    if {[string match $bar $twin]} {
      return ""
    }
  }
  set other [[ord::get_db] findMaster $twin]
  if {$other eq "NULL"} {
    return ""
  }
  return $other
}

# The RVT cells on the data part of the worst path to each endpoint under the target. Names are
# collected before any edit, since a path that the timer has handed out does not survive the next
# search (flow/eco_repair.tcl).
proc rvt_cells_on_failing_paths {target} {
  set found {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $target -group_path_count 500 \
      -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[sta::is_clock $pin]} continue
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} continue
      dict set found [get_full_name $cell] 1
    }
  }
  set names {}
  foreach name [dict keys $found] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    if {[lvt_twin [$inst getMaster]] ne ""} {
      lappend names $name
    }
  }
  return $names
}

setup_report "before (extracted)"
set hold_before [worst_slack -min]
set hold_limit [expr {min($hold_before, $hold_floor)}]
set hold_tns_before [total_negative_slack -min]
proc hold_worse {} {
  global hold_limit hold_tns_before
  return [expr {[worst_slack -min] < $hold_limit || [total_negative_slack -min] < $hold_tns_before - 0.001}]
}
set kept 0
set undone 0
for {set round 1} {$round <= $rounds} {incr round} {
  if {[worst_slack -max] >= $target} {
    break
  }
  set names [rvt_cells_on_failing_paths $target]
  if {![llength $names]} {
    puts "eco setup: round $round: no RVT cell left on the failing paths"
    break
  }
  set swapped {}
  foreach name $names {
    set inst [$block findInst $name]
    set old [$inst getMaster]
    $inst swapMaster [lvt_twin $old]
    lappend swapped [list $inst $old]
  }
  # A swap that takes hold under the limit is undone, one cell at a time from the last.
  if {[hold_worse]} {
    foreach entry [lreverse $swapped] {
      lassign $entry inst old
      if {![hold_worse]} break
      $inst swapMaster $old
      incr undone
    }
  }
  set count 0
  foreach entry $swapped {
    lassign $entry inst old
    if {[$inst getMaster] ne $old} {
      incr count
    }
  }
  incr kept $count
  puts [format "eco setup: round %d: %d RVT cells on the failing paths, %d swapped for LVT, worst setup %.2f ps, worst hold %.2f ps" \
    $round [llength $names] $count [worst_slack -max] [worst_slack -min]]
  if {!$count} {
    break
  }
}
setup_report "after $kept swaps ($undone undone for hold)"
puts "eco setup: $kept cells swapped from RVT to LVT, no cell placed or wire changed"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
