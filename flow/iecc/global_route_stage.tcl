# iecc global route stage, in place of the flow's own

# The flow's script follows the route with incremental routes that don't take GLOBAL_ROUTE_ARGS, so
# the few overflowing gcells that the route hands on to detailed routing stop them (GRT-0116), and
# with -allow_congestion added they drop the routes (EST-0005, run top-6). Its timing repair after the
# route took about a minute per thousand nets at the top (run top-5). This stage routes once, repairs
# slew and capacitance only, routes the changed nets again (which needs a route without overflow,
# as top-10 to top-12 had) and writes the result.
utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source_step_tcl PRE GLOBAL_ROUTE

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

proc grt_report {label} {
  puts "global route: $label"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators -max_count 20
}

# Timing estimate
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
grt_report "after the route"

# Slew and capacitance on the routes (IECC_GRT_REPAIR = 1; mk/flow.mk leaves it off)
# The placement estimate doesn't see what the routes see: at global route the pipeline registers'
# nets back to the west strip read up to 1,046 ps of slew (run top-12), and the repair stage after
# detailed routing then buffered 490 nets, which the router took 27 iterations to route again. This
# repairs them on the routes themselves and routes only the changed nets again. On top-13 it was
# stopped after 65 minutes unfinished: with global-route parasitics, each buffer it puts in makes
# the router update the dirty routes (FastRoute's congestion history over the whole grid), so the
# repair is left to the stage after detailed routing, which reads the extraction.
if {![info exists ::env(IECC_GRT_REPAIR)] || $::env(IECC_GRT_REPAIR)} {
  set_dont_use $::env(DONT_USE_CELLS)
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  global_route -start_incremental
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
  estimate_parasitics -global_routing
  grt_report "after slew and capacitance repair"
}

# Hold on the routes
# The tree stage repairs hold on the placement estimate, to its 15 ps margin. On top-17's routed
# extraction 162 endpoints were back under the repair stage's 10 ps (worst -24.6 ps, a reset
# synchronizer's removal check in shift), and that stage's 165 hold buffers meant routing the top
# again, three passes over the whole die. The global routes already showed hold at -5.0 ps, so hold is
# repaired here on them, in the merged constraints that the tree stage wrote, and only the new
# buffers' nets are routed again. It runs straight after the route's own estimate, as the flow's stock
# stage runs its repair: placed after the slew driver swap below, whose swaps are odb edits, it
# stopped with EST-0104 (inconsistent parasitics state) in top-18 and in both starts of top-19, the
# estimator refusing to start a repair with nets whose parasitics the edits had made stale. Should it
# stop all the same, the stage says so and goes on, and the repair stage after routing mends hold.
if {[info exists ::env(IECC_GRT_HOLD_REPAIR)] && $::env(IECC_GRT_HOLD_REPAIR)} {
  set_dont_use $::env(DONT_USE_CELLS)
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] 1
  }
  if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
        -setup_margin $::env(SETUP_SLACK_MARGIN)} message]} {
    puts "global route: the hold repair stopped ($message); hold is left to the repair stage after routing"
  }
  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      incr added
    }
  }
  puts "global route: $added cells added by the hold repair"
  if {$added > 0} {
    global_route -start_incremental
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
    estimate_parasitics -global_routing
    grt_report "after the hold repair"
  }
}

# Slew drivers on the routes
# In top-15 one net of the register file, an OR4x1 driving three buffers over 89 um of the west strip,
# read 230.7 ps of slew on the global routes and 344.5 ps on the routed extraction, against the
# 320 ps limit, and only the repair stage after routing could swap its driver, at the cost of routing
# the top again. The routes are the first estimate that sees such a net's real length, so the driver
# of every net that reads over IECC_GRT_SLEW_FRACTION of the limit here is swapped for the next
# stronger cell of its family (19 nets at 0.8 on top-15's routes, that net the worst of them). The
# swap adds no net, so only the swapped cells' nets are routed again. The constraints are written
# first, since the tighter limit is for this search only.
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
if {[info exists ::env(IECC_GRT_SLEW_FRACTION)] && $::env(IECC_GRT_SLEW_FRACTION) > 0} {
  source $::env(IECC_FLOW)/eco_common.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  set slew_limit [expr {$::env(IECC_GRT_SLEW_FRACTION) * $::env(IECC_SLEW_LIMIT)}]
  set_max_transition $slew_limit [current_design]
  global_route -start_incremental
  set swapped [upsize_slew_drivers 3]
  puts "global route: [llength [lsort -unique $swapped]] drivers over [format %.0f $slew_limit] ps swapped for\
    stronger cells ([llength $swapped] swaps)"
  # Only the swapped cells may move in legalization.
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $swapped [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew.rpt
  estimate_parasitics -global_routing
  grt_report "after the slew driver swap (limit [format %.0f $slew_limit] ps)"
}

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
