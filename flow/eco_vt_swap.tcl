# Timing ECO on the routed database by threshold-voltage swaps in place
#
# An RVT cell and its LVT twin share their footprint and pins, so swapping one for the other changes
# no wire and needs no new route, and the extraction stays valid. The top's repair stage
# (flow/eco_repair.tcl) mends hold with buffers, which sends the top through an ECO reroute of about two
# hours, and repairs no setup. This stage runs before it and again after any reroute, on the routed
# design's own extraction (flow/eco_extract.tcl, IECC_ECO_SPEF), with the repair stage's constraints
# (IECC_ECO_SDC, both modes at once):
#
# - setup: the RVT cells on each path under IECC_ECO_SETUP_TARGET (ps) become LVT. top-20e's sign-off
#   missed setup by 2.4 ps at one endpoint of bank 4 (u_bank4/u_flush/flush_busy to
#   u_bank4/u_miss_buffer/victim_count[1]/D), a path with ten RVT cells; on top-20's extraction, 11
#   swaps on the paths under the target took it to +7.06 ps with hold unchanged;
# - hold: the LVT cells on each path under IECC_ECO_HOLD_TARGET (ps) become RVT, which are slower.
#   top-20e missed hold at FF by up to 2.3 ps on four flop-to-flop paths of bank 0, where the repair
#   stage would have put in buffers and routed the top again; 13 swaps took hold's TNS from -64.8 to
#   -19.4 ps on top-20's extraction, leaving only a path without an LVT cell.
#
# Each round's swaps are undone from the last while the other side is worse than before: its worst
# under the smaller of its floor (IECC_ECO_HOLD_FLOOR, or the setup target) and its worst before, or its
# total negative slack below the total before. Nothing is placed or routed again; it reads and writes
# 5_route.odb. SLVT stays barred (mk/flow.mk).

source $::env(SCRIPTS_DIR)/load.tcl
close [open $::env(RESULTS_DIR)/5_6_vt_empty.sdc w]
load_design 5_route.odb 5_6_vt_empty.sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

foreach corner {slow fast} {
  read_spef -corner $corner $::env(IECC_ECO_SPEF)
}
set ::clock_tree_built 1
source $::env(IECC_ECO_SDC)
set_propagated_clock [all_clocks]

set setup_target $::env(IECC_ECO_SETUP_TARGET)
set hold_target $::env(IECC_ECO_HOLD_TARGET)
set hold_floor $::env(IECC_ECO_HOLD_FLOOR)
set rounds $::env(IECC_ECO_VT_ROUNDS)

proc vt_report {label} {
  puts [format "eco vt: %s: worst setup %.2f ps (TNS %.2f), worst hold %.2f ps (TNS %.2f)" $label \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
}

# The twin of a kit cell in the other flavour (RVT to LVT, or LVT to RVT), if the flow may use it
proc vt_twin {master to} {
  set from [expr {$to eq "L" ? "R" : "L"}]
  set name [$master getName]
  if {![regsub "_ASAP7_75t_${from}\$" $name "_ASAP7_75t_${to}" twin]} {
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

# The cells with a twin of flavour `to` on the data part of the worst path to each endpoint under the
# target, for setup (max) or hold (min). Names are collected before any edit, since a path that the
# timer has handed out does not survive the next search (flow/eco_repair.tcl).
proc cells_on_failing_paths {delay target to} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $delay -slack_max $target -group_path_count 500 \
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
    if {[vt_twin [$inst getMaster] $to] ne ""} {
      lappend names $name
    }
  }
  return $names
}

# Rounds on one side (max: setup, RVT to LVT; min: hold, LVT to RVT), guarding the other side: a
# round's swaps are undone from the last while the other side is worse than before.
proc vt_rounds {delay target guard_floor rounds} {
  set other [expr {$delay eq "max" ? "min" : "max"}]
  set to [expr {$delay eq "max" ? "L" : "R"}]
  set label [expr {$delay eq "max" ? "setup" : "hold"}]
  set limit [expr {min([worst_slack -$other], $guard_floor)}]
  set tns_before [total_negative_slack -$other]
  set kept 0
  set undone 0
  for {set round 1} {$round <= $rounds} {incr round} {
    if {[worst_slack -$delay] >= $target} {
      break
    }
    set names [cells_on_failing_paths $delay $target $to]
    if {![llength $names]} {
      puts "eco vt: $label round $round: no cell with a twin left on the failing paths"
      break
    }
    set swapped {}
    foreach name $names {
      set inst [[ord::get_db_block] findInst $name]
      set old [$inst getMaster]
      $inst swapMaster [vt_twin $old $to]
      lappend swapped [list $inst $old]
    }
    foreach entry [lreverse $swapped] {
      if {[worst_slack -$other] >= $limit && [total_negative_slack -$other] >= $tns_before - 0.001} break
      lassign $entry inst old
      $inst swapMaster $old
      incr undone
    }
    set count 0
    foreach entry $swapped {
      lassign $entry inst old
      if {[$inst getMaster] ne $old} {
        incr count
      }
    }
    incr kept $count
    puts [format "eco vt: %s round %d: %d cells on the failing paths, %d swapped to %sVT, worst %s %.2f ps" \
      $label $round [llength $names] $count $to $label [worst_slack -$delay]]
    if {!$count} {
      break
    }
  }
  puts "eco vt: $label: $kept cells swapped, $undone undone to keep the other side"
  return $kept
}

vt_report "before (extracted)"
set setup_swaps [vt_rounds max $setup_target $hold_floor $rounds]
set hold_swaps [vt_rounds min $hold_target $setup_target $rounds]
vt_report "after $setup_swaps setup and $hold_swaps hold swaps"
puts "eco vt: no cell placed and no wire changed"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
