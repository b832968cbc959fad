# Timing at one corner, read the way signoff reads it: one corner, the committed SDC

set corner [expr {[info exists ::env(IECC_CORNER)] ? $::env(IECC_CORNER) : "slow"}]
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(IECC_ODB)
if {[info exists ::env(IECC_SPEF)]} {
  set ::clock_tree_built 1
  read_sdc $::env(IECC_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(IECC_SPEF)
} else {
  read_sdc $::env(IECC_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set report $::env(IECC_REPORT)
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout input_pins} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
puts "timing report: $report"
