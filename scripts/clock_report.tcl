# Clock arrivals, skew and gate enable slack of the flat design at one corner (OpenSTA)

set mode $::env(IECC_MODE)
set partitions {u_chan0 u_chan1 u_chan2 u_chan3 u_chan4 u_chan5 u_chan6 u_chan7}
set gates {u_gate_chan0 u_gate_chan1 u_gate_chan2 u_gate_chan3 u_gate_chan4 u_gate_chan5 u_gate_chan6 u_gate_chan7 u_gate_cache}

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
# scripts/clock_report.py hands over copies of sign-off's SPEF files with the slashes in their flat
# names escaped and / as the divider (scripts/flat_timing.py). Every partition copy takes the same
# SPEF under its own instance.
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
set ::clock_tree_built 1
cd $::env(IECC_ROOT)
source constraints/iecc.$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics

# Clock-path slew
# Only a limit that an SDC sets is measured, at every pin that the clock network reaches.
set slew_limit $::env(IECC_CLOCK_SLEW_LIMIT)
if {$slew_limit ne ""} {
  set worst 0
  set worst_pin none
  set over 0
  set measured 0
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} continue
    incr measured
    set slew [get_property $pin slew_max]
    if {$slew > $slew_limit} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts "CLOCK slew $worst $worst_pin $over $measured"
}
if {$mode ne "func"} {
  exit
}

# Sinks of mclk
# A sink's arrival is taken midway between its early and late rising edge, as sign-off takes the
# mean, and the insertion limit is held against the late edge.
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

set sinks [all_registers -clock mclk -edge_triggered -clock_pins]
set macro_pins [get_pins -quiet -hierarchical {*u_ram/clk}]
foreach pin $macro_pins {
  if {[lsearch -exact $sinks $pin] < 0} {
    lappend sinks $pin
  }
}
set late_max -1e30
set late_pin none
foreach pin $sinks {
  set name [get_full_name $pin]
  set region top
  if {[regexp {^(u_chan[0-7])/} $name -> instance]} {
    set region $instance
  }
  set macro [string match *u_ram/clk $name]
  set time [arrival $pin]
  dict lappend times $region $time
  if {!$macro} {
    dict lappend flop_times $region $time
  }
  set sink_time($name) $time
  set late [get_property $pin arrival_max_rise]
  if {$late > $late_max} {
    set late_max $late
    set late_pin $name
  }
}
puts "CLOCK sinks [llength $sinks] [llength $macro_pins]"
puts "CLOCK insertion $late_max $late_pin"

# Spread and mean of each region
# A region's mean counts its flops only, as sign-off's port reference skips macros.
set all_times {}
dict for {region values} $times {
  set all_times [concat $all_times $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set flops [dict get $flop_times $region]
  set mean [expr {[tcl::mathop::+ {*}$flops] / double([llength $flops])}]
  set region_mean($region) $mean
  puts "CLOCK region $region [llength $values] $low $high $mean"
}
puts "CLOCK block [llength $all_times] [tcl::mathfunc::min {*}$all_times] [tcl::mathfunc::max {*}$all_times]"

# Trunk and gate enables
foreach gate $gates {
  set clock_pin [get_pins $gate/u_icg/CLK]
  set enable_pin [get_pins $gate/u_icg/ENA]
  set setup [get_property [lindex [find_timing_paths -to $enable_pin -path_delay max] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to $enable_pin -path_delay min] 0] slack]
  puts "CLOCK gate $gate [arrival $clock_pin] $setup $hold"
}

# Registers on port paths
# Top ports are held against the top's own mean and partition pins against their partition's mean.
# We leave out clk, rst_n and the scan pins, whose fan-out is every register of the partition.
proc clock_pins_of {pins} {
  set found {}
  foreach pin $pins {
    if {[sta::is_clock $pin]} {
      dict set found [get_full_name $pin] 1
      continue
    }
    if {[catch {get_cells -quiet -of_objects $pin} cell] || $cell eq ""} continue
    foreach one [get_pins -quiet -of_objects $cell] {
      if {[get_property $one direction] eq "input" && [sta::is_clock $one]} {
        dict set found [get_full_name $one] 1
      }
    }
  }
  dict keys $found
}

proc report_offsets {level registers mean} {
  global sink_time
  set worst 0
  set worst_pin none
  set counted 0
  foreach name $registers {
    if {![info exists sink_time($name)]} continue
    incr counted
    set offset [expr {$sink_time($name) - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_pin $name
    }
  }
  puts "CLOCK ports $level $counted [llength $registers] $worst $worst_pin"
}

set top_inputs [get_ports {fab_* ctl_*} -filter "direction == input"]
set top_outputs [get_ports {fab_* ctl_*} -filter "direction == output"]
set ends [get_fanout -from $top_inputs -flat -endpoints_only -trace_arcs timing]
set starts [get_fanin -to $top_outputs -flat -startpoints_only -trace_arcs timing]
report_offsets top [concat [clock_pins_of $ends] [clock_pins_of $starts]] $region_mean(top)

foreach instance $partitions {
  set pins [get_pins $instance/* -filter "name =~ fab_* || name =~ ctl_* || name =~ cb_* || name =~ cfg_* || name =~ pm_* || name =~ err_*"]
  set ends [get_fanout -from [get_pins $pins -filter "direction == input"] -flat -endpoints_only -trace_arcs timing]
  set starts [get_fanin -to [get_pins $pins -filter "direction == output"] -flat -startpoints_only -trace_arcs timing]
  set registers {}
  foreach name [concat [clock_pins_of $ends] [clock_pins_of $starts]] {
    if {[string match $instance/* $name]} {
      lappend registers $name
    }
  }
  report_offsets $instance $registers $region_mean($instance)
}
