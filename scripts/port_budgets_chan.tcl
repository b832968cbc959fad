# The partition alone in one mode at one corner (OpenROAD): its own mean clock arrival, from which its
# port budgets count (constraints/iecc_chan.*.sdc), and the worst hold and setup slack at each port
# (scripts/port_budgets.py).

set mode $::env(IECC_MODE)

suppress_message STA 1212
foreach lib $::env(IECC_LIBERTY) {
  read_liberty $lib
}
read_db $::env(IECC_ODB)
read_spef $::env(IECC_SPEF)

set ::clock_tree_built 1
cd $::env(IECC_ROOT)
source constraints/iecc_chan.$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(IECC_SPEF)

set clock [expr {$mode eq "func" ? "mclk" : "scan_clk"}]
puts "BUDGET chan_mean $clock [mean_clock_arrival $clock]"
if {![array exists ::min_budget]} {
  error "constraints/iecc_chan.$mode.sdc sets no min_budget array"
}
foreach key [lsort [array names ::min_budget]] {
  puts "BUDGET min_budget $key $::min_budget($key)"
}

# The worst hold slack of the paths from each input and into each output, in the partition's own
# constraints, whose minimum budgets are all 0 ps against its mean
proc value {pin property} {
  set found [get_property $pin $property]
  if {$found eq "" || $found eq "INF" || $found eq "-INF"} {
    return ""
  }
  return $found
}
proc earliest {values} {
  set kept {}
  foreach value $values {
    if {$value ne ""} {
      lappend kept $value
    }
  }
  if {![llength $kept]} {
    return NA
  }
  return [tcl::mathfunc::min {*}$kept]
}
# The maximum budgets of the sign-off configuration (IECC_MAX_BUDGETS: pattern direction ps ...), set
# here again over the SDC's, so that the setup slacks below are read against the budgets that
# scripts/port_budgets.py counts from.
if {$mode eq "func"} {
  foreach {pattern direction budget} $::env(IECC_MAX_BUDGETS) {
    set ports [get_ports $pattern -filter "direction == $direction"]
    if {![llength $ports]} {
      error "no $direction port matches $pattern"
    }
    if {$direction eq "input"} {
      set_input_delay {*}$::mclk_outside -max $budget $ports
    } else {
      set_output_delay {*}$::mclk_outside -max $budget $ports
    }
    puts "BUDGET max_budget $pattern $direction $budget"
  }
}

foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq "clk" || [string match V* $name]} continue
  set slack [earliest [list [value $port slack_min_rise] [value $port slack_min_fall]]]
  set setup [earliest [list [value $port slack_max_rise] [value $port slack_max_fall]]]
  puts "BUDGET port $name [get_property $port direction] $slack $setup"
}
puts "BUDGET end"
