# Placed timing at the slow corner, read the way signoff reads it: one corner, the committed SDC

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(IECC_ODB)
read_sdc $::env(IECC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(IECC_REPORT)
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout input_pins} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
puts "timing report: $report"
