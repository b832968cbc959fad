# iecc global route stage, in place of the flow's own

# The flow's script follows the route with incremental routes that don't take GLOBAL_ROUTE_ARGS, so
# the few overflowing gcells that the route hands on to detailed routing stop them (GRT-0116), and
# with -allow_congestion added they drop the routes (EST-0005, run top-6). The repair that they serve
# is left out anyway (mk/flow.mk), so this stage routes once and writes the result.
utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source_step_tcl PRE GLOBAL_ROUTE

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# Timing estimate
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators -max_count 20

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
