# Scan chain stitching by location, sourced after global placement without IOs (POST_GLOBAL_PLACE_SKIP_IO_TCL)

proc scan_clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return [$inst getName]
    }
  }
}

# A serpentine over the flops: bands across the long axis, taken in order along it (descending with
# backward set), each band walked across, the first band in increasing order unless first_reverse.
proc scan_serpentine {flops long_axis aspect {backward 0} {first_reverse 0}} {
  set points {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    if {$long_axis eq "y"} {
      lappend points [list $inst $y $x]
    } else {
      lappend points [list $inst $x $y]
    }
  }
  if {$backward} {
    set points [lsort -integer -decreasing -index 1 $points]
  } else {
    set points [lsort -integer -increasing -index 1 $points]
  }

  # Bands hold equal counts rather than equal widths, so that flops bunched by a rough
  # placement still get an order that follows their neighbours.
  set count [llength $points]
  set band [expr {max(1, int(round(2.0 * sqrt($count * $aspect))))}]
  set order {}
  set reverse $first_reverse
  for {set first 0} {$first < $count} {incr first $band} {
    set slice [lrange $points $first [expr {$first + $band - 1}]]
    if {$reverse} {
      set slice [lsort -integer -decreasing -index 2 $slice]
    } else {
      set slice [lsort -integer -increasing -index 2 $slice]
    }
    foreach point $slice {
      lappend order [lindex $point 0]
    }
    set reverse [expr {!$reverse}]
  }
  return $order
}

proc scan_remove_constant {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return
    }
  }
  odb::dbNet_destroy $net
  if {$driver eq "NULL" || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    scan_remove_constant $input
  }
}

set scan_level $::env(IECC_SCAN_LEVEL)
switch $scan_level {
  chan {
    set first_port 0
  }
  top {
    set first_port 32
  }
  default {
    error "IECC_SCAN_LEVEL must be chan or top, not '$scan_level'"
  }
}
set chain_count 4
if {![info exists ::env(IECC_SCAN_CHAINS)]} {
  error "IECC_SCAN_CHAINS must name the chain list to write"
}
set chain_file $::env(IECC_SCAN_CHAINS)

set block [ord::get_db_block]
set db [ord::get_db]

# Scan flops
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "[$inst getName] already has its SI connected: the design is stitched"
  }
  lappend flops $inst
}
if {[llength $flops] < $chain_count} {
  error "scan_stitch found [llength $flops] scan flops for $chain_count chains; run scan_replace.tcl first"
}

# Flop positions
# The floorplan places every IO pin, so ORFS skips the placement of this stage and the flops
# have no position yet. We then run a rough global placement of our own, stopped at 30%
# overflow, which is enough to order the chains. The next stage places the design again from
# the start, with the chains in.
set unplaced 0
foreach inst $flops {
  if {[$inst getPlacementStatus] eq "NONE"} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  puts "scan_stitch: $unplaced of [llength $flops] scan flops unplaced, placing roughly first"
  set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.7}]
  global_placement -density $density -overflow 0.3
}

set core [$block getCoreArea]
set core_width [$core dx]
set core_height [$core dy]
if {$core_height > $core_width} {
  set long_axis y
  set aspect [expr {double($core_width) / $core_height}]
} else {
  set long_axis x
  set aspect [expr {double($core_height) / $core_width}]
}

# Clock regions in shift
# Every region runs on scan_clk in shift, but behind its own branch, mux or gate, so their
# insertion delays differ. Regions are taken in the order of their mean x, west first.
set regions [dict create]
foreach inst $flops {
  dict lappend regions [scan_clock_root [[$inst findITerm CLK] getNet]] $inst
}
set region_order {}
dict for {region members} $regions {
  set sum 0
  foreach inst $members {
    incr sum [lindex [$inst getLocation] 0]
  }
  lappend region_order [list $region [expr {$sum / [llength $members]}]]
}
#
# Where the sequence passes from one region to the next, the link runs through a lockup latch that
# gives it only half a period in the functional mode, since sign-off times the scan data there too.
# Each region after the first is therefore walked in whichever of its four serpentines (along the
# long axis forward or backward, the first band either way) begins nearest the flop that ended the
# region before. With every region walked forward, the ungated region ended at the die's east edge
# and the cache region began at its west edge, and that link (scan_lockup_0_1868 to
# u_bank1/u_lines/dirty[46]/SI, five wire buffers) missed setup by 38.3 ps at SS in run top-17e.
set sequence {}
set region_of [dict create]
set previous_end ""
foreach entry [lsort -integer -index 1 $region_order] {
  set region [lindex $entry 0]
  set members [dict get $regions $region]
  set best_order {}
  set best_distance -1
  foreach {backward first_reverse} {0 0 0 1 1 0 1 1} {
    set order [scan_serpentine $members $long_axis $aspect $backward $first_reverse]
    if {$previous_end eq ""} {
      set best_order $order
      break
    }
    lassign [[lindex $order 0] getLocation] x0 y0
    lassign [$previous_end getLocation] x1 y1
    set distance [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best_order $order
    }
  }
  if {$best_distance < 0} {
    puts "scan_stitch: region $region has [llength $members] scan flops"
  } else {
    set dbu [$block getDbUnitsPerMicron]
    puts [format "scan_stitch: region %s has %d scan flops, entered %.1f um from the region before" \
      $region [llength $members] [expr {double($best_distance) / $dbu}]]
  }
  foreach inst $best_order {
    lappend sequence $inst
    dict set region_of [$inst getName] $region
  }
  set previous_end [lindex $best_order end]
}

# Chains
# Cutting the region-ordered sequence into equal pieces keeps the lengths within one flop of
# each other and changes region only where the sequence itself does.
set total [llength $sequence]
set chains {}
set lockup_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port_index [expr {$first_port + $chain}]
  set in_port [$block findBTerm "scan_in\[$port_index\]"]
  set out_port [$block findBTerm "scan_out\[$port_index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "no port scan_in\[$port_index\] or scan_out\[$port_index\] in [$block getName]"
  }
  set previous_net [$in_port getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in\[$port_index\]"]
    $in_port connect $previous_net
  }

  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set elements {}
  set previous_inst "NULL"
  set previous_region ""
  foreach inst [lrange $sequence $first $last] {
    set region [dict get $region_of [$inst getName]]

    # Lockup latch
    # A latch that is open while the launching region's clock is low holds the data for half a
    # shift period, which covers any skew between the two regions' insertion delays.
    if {$previous_region ne "" && $region ne $previous_region} {
      set flavor [lindex [regexp -inline {ASAP7_75t_[A-Z]+$} [[$previous_inst getMaster] getName]] 0]
      set latch_name "scan_lockup_${chain}_[llength $elements]"
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_$flavor] $latch_name]
      foreach pin {VDD VSS CLK} {
        set net [[$previous_inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$latch findITerm $pin] connect $net
        }
      }
      [$latch findITerm D] connect $previous_net
      set previous_net [odb::dbNet_create $block "${latch_name}_q"]
      [$latch findITerm Q] connect $previous_net
      if {[$previous_inst getPlacementStatus] ne "NONE"} {
        $latch setLocation {*}[$previous_inst getLocation]
        $latch setPlacementStatus PLACED
      }
      lappend elements [dict create instance $latch_name cell [[$latch getMaster] getName] \
        kind lockup inverts false region $previous_region]
      incr lockup_total
    }

    [$inst findITerm SI] connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous_net
    }
    lappend elements [dict create instance [$inst getName] cell [[$inst getMaster] getName] \
      kind flop inverts true region $region]
    set previous_inst $inst
    set previous_region $region
  }

  # The RTL ties scan_out low, so we take the port off its constant driver first.
  set constant_net [$out_port getNet]
  if {$constant_net ne "NULL"} {
    $out_port disconnect
    scan_remove_constant $constant_net
  }
  $out_port connect $previous_net

  lappend chains [list "scan_in\[$port_index\]" "scan_out\[$port_index\]" $elements]
  puts "scan_stitch: chain $chain scan_in\[$port_index\] to scan_out\[$port_index\]:\
    [llength $elements] elements"
}

# Chain list for the shift simulation
file mkdir [file dirname $chain_file]
set stream [open $chain_file w]
puts $stream "{"
puts $stream "  \"design\": \"[$block getName]\","
puts $stream "  \"level\": \"$scan_level\","
puts $stream "  \"chains\": \["
set chain_texts {}
foreach entry $chains {
  lassign $entry in_name out_name elements
  set element_texts {}
  foreach element $elements {
    set fields {}
    foreach key {instance cell kind region} {
      set value [string map {\\ \\\\ \" \\\"} [dict get $element $key]]
      lappend fields "\"$key\": \"$value\""
    }
    lappend fields "\"inverts\": [dict get $element inverts]"
    lappend element_texts "      {[join $fields {, }]}"
  }
  lappend chain_texts "    {\"scan_in\": \"$in_name\", \"scan_out\": \"$out_name\", \"elements\": \[\n[join $element_texts ",\n"]\n    \]}"
}
puts $stream [join $chain_texts ",\n"]
puts $stream "  \]"
puts $stream "}"
close $stream

puts "scan_stitch: $total scan flops in $chain_count chains, $lockup_total lockup latches, list in $chain_file"
