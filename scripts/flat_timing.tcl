# Flat timing of the top and its eight partitions in one mode at one corner (OpenSTA)

set mode $::env(IECC_MODE)
set report $::env(IECC_REPORT)
set partitions {u_chan0 u_chan1 u_chan2 u_chan3 u_chan4 u_chan5 u_chan6 u_chan7}

# Libraries
suppress_msg 1212
foreach lib $::env(IECC_LIBERTY) {
  read_liberty $lib
}

# Netlists
read_verilog $::env(IECC_CHAN_NETLIST)
read_verilog $::env(IECC_TOP_NETLIST)
link_design iecc

# Parasitics
# scripts/flat_timing.py hands over copies of sign-off's SPEF files with the slashes in their flat
# names escaped and / as the divider. Every partition copy takes the same SPEF under its own instance.
proc read_parasitics {} {
  global partitions
  set files [list {} $::env(IECC_TOP_SPEF)]
  foreach instance $partitions {
    lappend files $instance $::env(IECC_CHAN_SPEF)
  }
  foreach {instance spef} $files {
    if {$instance eq ""} {
      read_spef $spef
    } else {
      read_spef -path $instance $spef
    }
  }
}
read_parasitics

# Constraints
# The SDC takes its port references from the propagated tree, as in sign-off. Flat, the mean also
# counts the partitions' registers, so the reference can lie a few ps from the top's own mean.
set ::clock_tree_built 1
cd $::env(IECC_ROOT)
source constraints/iecc.$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# A load set by the SDC reaches the reduced nets only once the parasitics are read again.
read_parasitics

# Annotation
# A driver that no SPEF reaches counts only when its net has a load, because dummy-load cells and
# unused inputs leave drivers with no net or no load behind.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}
puts "FLAT unannotated_loaded_drivers [llength $unannotated] [lrange $unannotated 0 4]"

# Clock reach
# A register that no clock reaches has no check at all, so it would pass silently.
set registers [llength [all_registers -edge_triggered -clock_pins]]
set clocked [llength [all_registers -edge_triggered -clock_pins -clock [all_clocks]]]
puts "FLAT unclocked_registers [expr {$registers - $clocked}] of $registers"

# Port references
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts "FLAT reference $clock $pin"
}

# Figures
puts "FLAT setup_wns_ps [worst_slack -max]"
puts "FLAT setup_tns_ps [total_negative_slack -max]"
puts "FLAT setup_failing [sta::endpoint_violation_count max]"
puts "FLAT hold_wns_ps [worst_slack -min]"
puts "FLAT hold_tns_ps [total_negative_slack -min]"
puts "FLAT hold_failing [sta::endpoint_violation_count min]"

# Worst paths
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -format end > $report
report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
puts "FLAT report $report"
