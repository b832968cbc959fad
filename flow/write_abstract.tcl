# Timing view (and, at the slow corner, the abstract LEF) of the partition

set corner $::env(IECC_VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(IECC_ODB)

# write_timing_model counts the clock port's driving cell into every arc, which would show the top
# 25 ps of hold that it doesn't have, so we read the SDC with set_driving_cell turned into a no-op.
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_sdc $::env(IECC_SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(IECC_SPEF)]} {
  read_spef $::env(IECC_SPEF)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set view_dir $::env(IECC_VIEW_DIR)
write_timing_model $view_dir/iecc_chan_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/iecc_chan.lef
}
