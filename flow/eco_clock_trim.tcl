# ECO on the routed top: the spread of the top's own clock arrivals trimmed by VT swaps in place
#
# The specification allows 80 ps of skew inside the top. The clock report of top-26 read 80.02 ps at
# SS, from the tag SRAM of bank 4 (451.0 ps) to u_regs/fail_addr_q[279] (531.1 ps). The tree stage had
# left 79.8 ps, and the reset stage's detailed route re-routed a net of the ungated root branch that
# it had not touched, which made that branch's sinks 0.4 ps later. Any ECO route can do the same, so
# the spread is trimmed here, after the last route.
#
# The early end of the spread is the SRAMs, each clocked by a BUFx16f of its own one leaf ahead of
# its bank's flops (flow/iecc/clock_balance.tcl), and the small leaves of the banks' trees. A session
# with the slow corner alone (flow/clock_trim_plan.tcl) plans the swaps of their leaf buffers to a
# slower twin (SLVT to LVT, LVT to RVT), which has the same footprint and pins, so no cell moves and
# no wire changes. This session applies the planned swaps (IECC_CLOCK_TRIM_PLAN) in order on the
# routed design's own extraction (IECC_ECO_SPEF) with the repair stage's constraints (IECC_ECO_SDC,
# both modes and both corners at once), and undoes a swap after which setup or hold is worse than
# before and under its floor (0 for setup, IECC_ECO_HOLD_FLOOR for hold). It reads and writes
# 5_route.odb.

source $::env(SCRIPTS_DIR)/load.tcl
close [open $::env(RESULTS_DIR)/5_10_trim_empty.sdc w]
load_design 5_route.odb 5_10_trim_empty.sdc
set block [ord::get_db_block]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(IECC_ECO_SPEF)
}
set ::clock_tree_built 1
source $::env(IECC_ECO_SDC)
set_propagated_clock [all_clocks]

proc trim_report {label} {
  puts [format "eco clock trim: %s: worst setup %.2f ps (TNS %.2f), worst hold %.2f ps (TNS %.2f)" $label \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
}

trim_report "before (extracted)"
set setup_limit [expr {min([worst_slack -max], 0.0)}]
set hold_limit [expr {min([worst_slack -min], $::env(IECC_ECO_HOLD_FLOOR))}]

set file [open $::env(IECC_CLOCK_TRIM_PLAN)]
set plan [split [string trim [read $file]] "\n"]
close $file
set kept 0
set undone 0
set held [dict create]
foreach swap $plan {
  if {$swap eq ""} continue
  lassign $swap name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco clock trim: the plan names $name, which the database does not hold"
  }
  if {[[$inst getMaster] getName] ne $from} {
    if {[dict exists $held $name]} {
      puts "eco clock trim: $name stays [[$inst getMaster] getName], so its swap from $from is left out"
      continue
    }
    error "eco clock trim: the plan swaps $name from $from, but it is [[$inst getMaster] getName]"
  }
  set twin [[ord::get_db] findMaster $to]
  if {$twin eq "NULL"} {
    error "eco clock trim: no cell $to"
  }
  set old [$inst getMaster]
  $inst swapMaster $twin
  if {[worst_slack -max] < $setup_limit || [worst_slack -min] < $hold_limit} {
    $inst swapMaster $old
    dict set held $name 1
    incr undone
    puts [format "eco clock trim: %s kept as %s: setup %.2f ps, hold %.2f ps with %s" $name $from \
      [worst_slack -max] [worst_slack -min] $to]
    continue
  }
  incr kept
  puts "eco clock trim: $name $from to $to"
}
puts "eco clock trim: $kept of the planned swaps kept, $undone undone"
trim_report "after"
puts "eco clock trim: no cell placed and no wire changed"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
