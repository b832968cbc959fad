# Partition clock insertion at the slow corner, for the top's clock balance

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(IECC_ODB)
set ::clock_tree_built 1
read_sdc $::env(IECC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(IECC_SPEF)

# Mean, earliest and latest arrival at every flop's clock pin, from the clk port
set total 0.0
set count 0
set earliest ""
set latest ""
foreach pin [get_pins -hierarchical */CLK] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    continue
  }
  set total [expr {$total + $arrival}]
  incr count
  if {$earliest eq "" || $arrival < $earliest} {
    set earliest $arrival
  }
  if {$latest eq "" || $arrival > $latest} {
    set latest $arrival
  }
}
if {$count == 0} {
  error "clock latency: no clocked pin found"
}
set out [open $::env(IECC_LATENCY) w]
puts $out [format "{\"corner\": \"slow\", \"pins\": %d, \"mean_ps\": %.2f, \"min_ps\": %.2f, \"max_ps\": %.2f}" \
  $count [expr {$total / $count}] $earliest $latest]
close $out
puts "clock latency: $count pins, mean [format %.1f [expr {$total / $count}]] ps, $earliest to $latest ps"
