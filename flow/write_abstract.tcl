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
set spef ""
if {[info exists ::env(IECC_SPEF)]} {
  set spef $::env(IECC_SPEF)
  read_spef $spef
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set view_dir $::env(IECC_VIEW_DIR)
set liberty $view_dir/iecc_chan_$corner.lib
write_timing_model $liberty

# Input checks go first, since the output tables are timed with the derates removed.
source $::env(IECC_FLOW)/input_tables.tcl
rewrite_input_tables $liberty {5 20 40 80 160 320}

source $::env(IECC_FLOW)/output_tables.tcl
rewrite_output_tables $liberty $spef

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/iecc_chan.lef

  # Obstructions over the outline
  # The bloated obstruction of each layer is the box of that layer's shapes, which grows by the
  # routing and fill near the outline after placement (its west edge moved from 0.54 to 0.247 um
  # between the placed and the routed partition). Each obstruction is widened to a fixed box, so that
  # the LEF of the placed partition, on which the top is floorplanned and placed, equals the final one.
  # The box leaves the west 0.1 um of the outline open, where the partition has no pin and, in chan-7,
  # no shape nearer than 0.247 um: an obstruction up to the west edge left the top's router six M2
  # spacing markers it could not mend against partition 0's west edge, beside the register file
  # (run top-15). A partition whose own shapes reach into that strip stops here.
  set west_open 0.1
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x_min [expr {[$die xMin] / double($dbu) + $west_open}]
  set die_rect [format "RECT  %g %g %g %g ;" $x_min \
    [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set lef_file [open $view_dir/iecc_chan.lef]
  set lef [read $lef_file]
  close $lef_file
  set obs_start [string first "  OBS\n" $lef]
  set obs_end [string first "  END\nEND iecc_chan" $lef $obs_start]
  if {$obs_start < 0 || $obs_end < 0} {
    error "abstract: no obstruction section in $view_dir/iecc_chan.lef"
  }
  set obs [string range $lef $obs_start [expr {$obs_end - 1}]]
  set boxes [regexp -all -inline {RECT +([-0-9.]+) +[-0-9.]+ +[-0-9.]+ +[-0-9.]+ +;} $obs]
  if {![llength $boxes]} {
    error "abstract: no obstruction box in $view_dir/iecc_chan.lef"
  }
  foreach {rect left} $boxes {
    if {$left < $x_min - 1e-6} {
      error "abstract: shapes of the partition reach $left um from its west edge, inside the open $west_open um"
    }
  }
  regsub -all {RECT +[-0-9.]+ +[-0-9.]+ +[-0-9.]+ +[-0-9.]+ +;} $obs $die_rect obs
  set lef [string replace $lef $obs_start [expr {$obs_end - 1}] $obs]
  set lef_file [open $view_dir/iecc_chan.lef w]
  puts -nonewline $lef_file $lef
  close $lef_file
}
