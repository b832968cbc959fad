# iecc floorplan: partitions, SRAMs and their keep-outs, then the ports

source $::env(IECC_FLOORPLAN_PLAN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Partitions and SRAMs
# flow/floorplan.py holds the arithmetic. Partition 2k+1 and bank 2k+1's macros are mirrored (MY) so
# that their cache-side edge and their pins face the macro channel.
foreach entry [concat $plan_partitions $plan_macros] {
  lassign $entry name x y orient
  if {[$block findInst $name] eq "NULL"} {
    error "iecc floorplan: no instance $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# Keep-outs
# The kit's 10 um macro halo does not fit a 35 um macro channel, so every SRAM gets a 2 um halo.
# tapcell cuts the rows by the same width (MACRO_ROWS_HALO_X and _Y).
set halo [expr {round($plan_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

# No fence
# The west strip holds the APB slave, the root muxes and the reset synchronizers, which their pins
# pull there, and the part of the register file that fits. We tried a fence for the whole register
# file, but the legalizer keeps every cell outside the group out of a fenced region, so the strip's
# repair, port and clock buffers could not be placed (DPL-0036).

# Ports
proc bits {base} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${base}\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
      lappend found [list $index [$bterm getName]]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc partition_pin {bterm} {
  # The partition pin behind a top port: on the port's own net, or one gate away for the
  # outputs that the reset gating ANDs.
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "iecc_chan"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    foreach input [[$iterm getInst] getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      foreach far [[$input getNet] getITerms] {
        if {[[[$far getInst] getMaster] getName] eq "iecc_chan"} {
          return $far
        }
      }
    }
  }
  return ""
}

proc pin_layer {iterm} {
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      return [[$box getTechLayer] getName]
    }
  }
}

# Fabric and controller ports
# Each fabric port goes straight above its partition pin on the same layer, and each controller
# port straight below, so that every connection is a short vertical hop through the port strip.
set pin_length 0.3
set unmatched {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match fab_* $name] && ![string match ctl_* $name] || [string match ctl_wake* $name]} {
    continue
  }
  set iterm [partition_pin $bterm]
  if {$iterm eq ""} {
    lappend unmatched $name
    continue
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set layer [pin_layer $iterm]
  set width [expr {$layer eq "M3" ? 0.018 : 0.024}]
  set y [expr {[string match fab_* $name] ? [$die yMax] : [$die yMin]}]
  place_pin -pin_name $name -layer $layer -pin_size [list $width $pin_length] \
    -location [list $x [expr {$y / double($dbu)}]] -force_to_die_boundary
}
if {[llength $unmatched]} {
  error "iecc floorplan: no partition pin behind [llength $unmatched] ports, such as [lrange $unmatched 0 4]"
}

# ctl_wake goes to its channel's enable flop beside the gate, so its pin sits at the south corner
# of the partition's cache side.
for {set channel 0} {$channel < 8} {incr channel} {
  set box [[$block findInst u_chan$channel] getBBox]
  set x [expr {$channel % 2 ? [$box xMin] + 0.25 * $dbu : [$box xMax] - 0.25 * $dbu}]
  place_pin -pin_name "ctl_wake\[$channel\]" -layer M3 -pin_size [list 0.018 $pin_length] \
    -location [list [expr {$x / double($dbu)}] [expr {[$die yMin] / double($dbu)}]] -force_to_die_boundary
}

# West edge
# mclk enters at mid-height where the root mux and the trunk start. pclk, presetn and the APB pins
# lie north of it, and scan_clk, mrst_n, scan_en and the chains south of it, on M4 and M6 in turn,
# 0.768 um apart. At 0.192 um (run top-8) the 159 pins took 31 um of the edge, and global routing
# overflowed there by about 1,000 in the strip, vertically between the pins and the register file.
set west_north [concat pclk presetn psel penable pwrite [bits paddr] [bits pwdata] [bits prdata] pready pslverr]
set west_south [concat scan_clk mrst_n scan_en [bits scan_in] [bits scan_out]]

set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
place_pin -pin_name mclk -layer M4 -pin_size [list $pin_length 0.024] \
  -location [list 0 $middle] -force_to_die_boundary
foreach {pins direction} [list $west_north 1 $west_south -1] {
  set index 1
  foreach name $pins {
    set layer [expr {$index % 2 ? "M6" : "M4"}]
    set width [expr {$layer eq "M6" ? 0.032 : 0.024}]
    place_pin -pin_name $name -layer $layer -pin_size [list $pin_length $width] \
      -location [list 0 [expr {$middle + $direction * $index * 0.768}]] -force_to_die_boundary
    incr index
  }
}
