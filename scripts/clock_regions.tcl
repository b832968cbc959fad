# Sinks of mclk by clock region, insertion, skew and the regional gates

# Regions and levels
# IECC_CLOCK_GATES pairs each regional gate with the region behind it, and IECC_CLOCK_PARTITIONS names
# the regions that are partition levels. The other regions and the ungated one make up the top level.
set gate_regions $::env(IECC_CLOCK_GATES)
set partitions $::env(IECC_CLOCK_PARTITIONS)
set gates [dict keys $gate_regions]
set region_gate [dict create ungated none]
dict for {gate region} $gate_regions {
  dict set region_gate $region $gate
}
proc level_of {region} {
  global partitions
  expr {$region in $partitions ? $region : "top"}
}

# A hardened partition read as a Liberty view stands for its own sinks, from its latency file:
# cell, mean, earliest and latest arrival from its clock pin, and the number of pins behind it.
set block_cell ""
if {[info exists ::env(IECC_CLOCK_BLOCK)] && $::env(IECC_CLOCK_BLOCK) ne ""} {
  lassign $::env(IECC_CLOCK_BLOCK) block_cell block_mean block_min block_max block_pins
}

# Sinks
set sink_set [dict create]
foreach pin [all_registers -clock mclk -edge_triggered -clock_pins] {
  dict set sink_set $pin flop
}
set macro_count 0
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"] {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      dict set sink_set $pin macro
      incr macro_count
    }
  }
}
if {$block_cell ne ""} {
  foreach cell [get_cells -quiet -filter "ref_name == $block_cell"] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        dict set sink_set $pin block
      }
    }
  }
}

# Regional gates
# Each gate is the clock-gating cell under the gate's instance name, and it must be on mclk's network.
set gate_inputs [dict create]
foreach gate $gates {
  set cell [get_cells -quiet $gate/u_icg]
  if {$cell eq ""} {
    error "clock regions: no clock gate $gate/u_icg in the design"
  }
  set clock_pin [get_pins $gate/u_icg/CLK]
  dict set gate_inputs $clock_pin $gate
}

# Walk of the clock network
# We follow wires and combinational arcs from the mclk port. A sink ends a branch, and so does any
# other register's clock pin (the scan lockup latches). A pin whose cell checks a data pin against it
# and passes the clock on is a clock gate's input: a listed gate starts its region there, and any
# other gate is an error, as is a pin that two regions reach.
proc out_edges {pin} {
  set onward {}
  set checks 0
  set launches 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      set role [$edge role]
      if {$role eq "wire" || $role eq "combinational"} {
        lappend onward [$edge to_pin]
      } elseif {$role eq "setup" || $role eq "hold"} {
        set checks 1
      } elseif {$role eq "Reg Clk to Q" || $role eq "Latch En to Q"} {
        set launches 1
      }
    }
    $edges finish
  }
  list [lsort -unique $onward] $checks $launches
}

set region_of [dict create]
set reached_gates [dict create]
set register_ends 0
set other_ends {}
set queue [list [list [sta::find_pin mclk] ungated]]
for {set index 0} {$index < [llength $queue]} {incr index} {
  lassign [lindex $queue $index] pin region
  if {[dict exists $region_of $pin]} {
    if {[dict get $region_of $pin] ne $region} {
      error "clock regions: [get_full_name $pin] is reached from both [dict get $region_of $pin] and $region"
    }
    continue
  }
  dict set region_of $pin $region
  if {[dict exists $sink_set $pin]} {
    continue
  }
  lassign [out_edges $pin] onward checks launches
  if {$checks && [llength $onward] && !$launches} {
    if {![dict exists $gate_inputs $pin]} {
      error "clock regions: [get_full_name $pin] is the input of a clock gate that is not a regional gate"
    }
    if {$region ne "ungated"} {
      error "clock regions: regional gate [dict get $gate_inputs $pin] lies behind the gate of region $region"
    }
    set gate [dict get $gate_inputs $pin]
    dict set reached_gates $gate 1
    set region [dict get $gate_regions $gate]
  } elseif {$launches} {
    incr register_ends
    continue
  } elseif {![llength $onward]} {
    lappend other_ends [get_full_name $pin]
    continue
  }
  foreach next $onward {
    lappend queue [list $next $region]
  }
}

foreach gate $gates {
  if {![dict exists $reached_gates $gate]} {
    error "clock regions: gate $gate is not reached from mclk"
  }
}
set unreached 0
dict for {pin kind} $sink_set {
  if {![dict exists $region_of $pin]} {
    if {!$unreached} {
      set first [get_full_name $pin]
    }
    incr unreached
  }
}
if {$unreached} {
  error "clock regions: $unreached sinks of mclk are not reached by the walk from the mclk port, first $first"
}

# Hierarchy check
# The walk alone decides the regions. A sink of a partition region must still lie inside that
# partition, and a sink of the top's regions inside none, or the gate list does not fit the netlist.
dict for {pin kind} $sink_set {
  set name [get_full_name $pin]
  set region [dict get $region_of $pin]
  set level [level_of $region]
  foreach partition $partitions {
    set inside [expr {[string match $partition/* $name]}]
    if {$inside != ($level eq $partition)} {
      error "clock regions: $name is behind the gate of region $region but [expr {$inside ? {inside} : {outside}}] $partition"
    }
  }
}
puts "CLOCK ends $register_ends [llength $other_ends] [lindex [lsort [concat $other_ends none]] 0]"

# Arrivals
# A sink's arrival is taken midway between its early and late rising edge, as sign-off takes the
# mean, and the insertion limit is held against the late edge. A block sink adds its latency file's
# mean, earliest and latest figures to its clock pin.
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

set late_max -1e30
set late_pin none
set block_low 1e30
set block_high -1e30
set block_count 0
dict for {pin kind} $sink_set {
  set name [get_full_name $pin]
  set region [dict get $region_of $pin]
  set level [level_of $region]
  set time [arrival $pin]
  set late [get_property $pin arrival_max_rise]
  if {$kind eq "block"} {
    set weight $block_pins
    set mean [expr {$time + $block_mean}]
    set low [expr {$time + $block_min}]
    set high [expr {$time + $block_max}]
    set late [expr {$late + $block_max}]
  } else {
    set weight 1
    set mean $time
    set low $time
    set high $time
    set sink_time($name) $time
  }
  foreach key [list region:$region level:$level] {
    if {![info exists count($key)]} {
      set count($key) 0
      set total($key) 0.0
      set low_of($key) $low
      set high_of($key) $high
      set low_pin_of($key) $name
      set high_pin_of($key) $name
      set late_of($key) $late
      set late_pin_of($key) $name
    }
    incr count($key) $weight
    set total($key) [expr {$total($key) + $weight * $mean}]
    if {$low < $low_of($key)} {
      set low_of($key) $low
      set low_pin_of($key) $name
    }
    if {$high > $high_of($key)} {
      set high_of($key) $high
      set high_pin_of($key) $name
    }
    if {$late > $late_of($key)} {
      set late_of($key) $late
      set late_pin_of($key) $name
    }
  }
  # A level's mean counts flops only, as sign-off's port reference skips macros.
  if {$kind ne "macro"} {
    if {![info exists flop_count($level)]} {
      set flop_count($level) 0
      set flop_total($level) 0.0
    }
    incr flop_count($level) $weight
    set flop_total($level) [expr {$flop_total($level) + $weight * $mean}]
  }
  set block_low [expr {min($block_low, $low)}]
  set block_high [expr {max($block_high, $high)}]
  incr block_count $weight
  if {$late > $late_max} {
    set late_max $late
    set late_pin $name
  }
}
puts "CLOCK sinks $block_count $macro_count"
puts "CLOCK insertion $late_max $late_pin"

# Regions and levels
foreach region [concat [dict values $gate_regions] ungated] {
  set key region:$region
  if {![info exists count($key)]} {
    error "clock regions: no sink in region $region"
  }
  puts "CLOCK region $region [dict get $region_gate $region] $count($key) [expr {$total($key) / $count($key)}] $low_of($key) $high_of($key) $late_of($key) $late_pin_of($key) $low_pin_of($key) $high_pin_of($key)"
}
foreach level [concat top $partitions] {
  set key level:$level
  set level_mean($level) [expr {$flop_total($level) / $flop_count($level)}]
  puts "CLOCK level $level $count($key) $low_of($key) $high_of($key) $level_mean($level)"
}
puts "CLOCK block $block_count $block_low $block_high"

# Trunk and gate enables
foreach gate $gates {
  set clock_pin [get_pins $gate/u_icg/CLK]
  set enable_pin [get_pins $gate/u_icg/ENA]
  set setup [get_property [lindex [find_timing_paths -to $enable_pin -path_delay max] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to $enable_pin -path_delay min] 0] slack]
  puts "CLOCK gate $gate [arrival $clock_pin] $setup $hold"
}
