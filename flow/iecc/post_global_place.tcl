# iecc after global placement: channel pipeline registers beside their partitions, then scan stitching

# Channel pipeline registers
# The carve-out bases and the error events pass one register in each macro channel (specification,
# section Register block and crossing). Global placement leaves those registers anywhere on the
# path between the register file and the partition, up to 400 um from their macro channel in run
# top-6, so that the channel taps' trees stretched over the die and sign-off read 645 ps of clock
# slew at them. Each register is put in the macro channel beside the partition pin that it serves,
# and the legalizer finds it a site there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inset [expr {round(3.0 * $dbu)}]
set widths {cfg_base_q 28 err_fail_kind_q 2 err_fail_addr_q 40}

proc chan_pin_of {net channel} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] eq "u_chan$channel"} {
      return $iterm
    }
  }
  return ""
}

# The partition pin on a register's nets, directly or through a chain of buffers and inverters
# (timing-driven placement may have added several)
proc served_pin {inst channel} {
  set seen [dict create [$inst getName] 1]
  set front [list $inst]
  for {set depth 0} {$depth < 6 && [llength $front]} {incr depth} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set pin [chan_pin_of $net $channel]
        if {$pin ne ""} {
          return $pin
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {[dict exists $seen [$neighbour getName]] || [[$neighbour getMaster] isBlock]
              || ![regexp {^(BUF|INV|HB)} [[$neighbour getMaster] getName]]} {
            continue
          }
          dict set seen [$neighbour getName] 1
          lappend next $neighbour
        }
      }
    }
    set front $next
  }
  return ""
}

set moved 0
set missing {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^(cfg_enable_q|cfg_base_q|err_[a-z_]+_q)\[([0-9]+)\]} $name -> register bit]} {
    continue
  }
  set width [expr {[dict exists $widths $register] ? [dict get $widths $register] : 1}]
  set channel [expr {$bit / $width}]
  set partition [$block findInst u_chan$channel]
  set pin [served_pin $inst $channel]
  if {$pin eq ""} {
    lappend missing $name
    continue
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  set box [$partition getBBox]
  if {[$partition getOrient] eq "MY"} {
    set x [expr {[$box xMin] - $inset - [[$inst getMaster] getWidth]}]
  } else {
    set x [expr {[$box xMax] + $inset}]
  }
  $inst setLocation $x $pin_y
  incr moved
}
if {[llength $missing]} {
  error "channel pipeline: no partition pin found for [llength $missing] registers: [lrange $missing 0 9]"
}
puts "channel pipeline: $moved registers placed beside their partitions"

# Port reset synchronizers
# A channel's synchronizer gates its partition's outbound valids and readies at the north and at the
# south edge, so no place at one edge suits it. Left to global placement they landed 35 to 75 um
# above mid-height, mostly in the plain channels between two ungated taps, on the far ends of those
# taps' trees: in run top-14 they were the latest sinks of the ungated region (+50.8 ps from the
# top's mean at SS), and on the placement of the grid with M5 and M7 every 2.7 um they spread over
# 60 ps by estimate. Each synchronizer's cells go beside its partition's clock pin in the macro
# channel, halfway between its port gates, where the channel's ungated tap and enable flop also sit.
# The legalizer finds them sites.
set sync_row [expr {round(0.27 * $dbu)}]
set sync_flops [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^u_port_rst_sync([0-7])/} [$inst getName] -> channel]} {
    continue
  }
  set partition [$block findInst u_chan$channel]
  set box [$partition getBBox]
  set pin [[$partition findITerm clk] getBBox]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - 4 * $sync_row}]
  if {[$partition getOrient] eq "MY"} {
    set x [expr {[$box xMin] - 2 * $inset - [[$inst getMaster] getWidth]}]
  } else {
    set x [expr {[$box xMax] + 2 * $inset}]
  }
  $inst setLocation $x $y
  if {[[$inst getMaster] isSequential]} {
    dict incr sync_flops $channel
  }
}
for {set channel 0} {$channel < 8} {incr channel} {
  if {![dict exists $sync_flops $channel] || [dict get $sync_flops $channel] != 2} {
    error "port reset synchronizers: channel $channel does not have two flops in u_port_rst_sync$channel"
  }
}
puts "port reset synchronizers: 16 flops and their gates placed beside the partitions' clock pins"

# Reset pipeline register
# mrst_pipe_q drives the synchronous resets of the whole block: the eight partitions' rst_n pins,
# whose input tables ask for about 518 ps of setup at SS because rst_n fans out inside the partition
# as well, and the register file's and banks' flops in and near the west strip. Left beside the reset
# synchronizer near the west edge (565 um from u_chan7/rst_n in top-25), it reached that pin 41.1 ps
# late in top-25 and 53.7 ps late in top-27. We put it at the rst_n pins' height and at x = 140 um.
# Read after the placement repair with ideal clocks and placement parasitics (run top-28, against
# top-27), the register file's worst reset sink (a flop path, which ideal clocks read about as
# routed) keeps +145.5 ps there against +156.7 ps before, and u_chan7/rst_n gains 168.6 ps. Beside u_chan3/rst_n (x = 224 um), nearer the
# centroid of the eight pins, u_chan7/rst_n gained 300 ps but that sink fell to -52.3 ps.
set reset_register_x 140.0
set reset_register ""
foreach inst [$block getInsts] {
  if {[string match {mrst_pipe_q*} [$inst getName]]} {
    if {$reset_register ne ""} {
      error "reset pipeline: more than one cell named mrst_pipe_q"
    }
    set reset_register $inst
  }
}
if {$reset_register eq ""} {
  error "reset pipeline: no cell mrst_pipe_q"
}
set pin_y [expr {([[[[$block findInst u_chan0] findITerm rst_n] getBBox] yMin] + \
  [[[[$block findInst u_chan0] findITerm rst_n] getBBox] yMax]) / 2}]
set x [expr {round($reset_register_x * $dbu)}]
$reset_register setLocation $x $pin_y
puts [format "reset pipeline: %s placed at (%.1f, %.1f) um" [$reset_register getName] \
  [expr {double($x) / $dbu}] [expr {double($pin_y) / $dbu}]]

# Global placement has already buffered the reset net toward the register's old place. Those
# buffers go, on both sides of the inverter that roots the reset net, and the inverter moves beside
# the register, so that the placement repair builds the reset tree out from the new place. Cells past
# the root inverter other than buffers are the reset's logic and stay where they are.
set reset_buffers {}
set reset_inverters {}
set front [list [list $reset_register 0]]
set seen [dict create]
for {set depth 0} {$depth < 32 && [llength $front]} {incr depth} {
  set next {}
  foreach entry $front {
    lassign $entry cell inverted
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $seen [$inst getName]]} continue
        if {[string match BUF* $master]} {
          dict set seen [$inst getName] 1
          lappend reset_buffers [$inst getName]
          lappend next [list $inst $inverted]
        } elseif {!$inverted && [regexp {^(INV|CKINV)} $master]} {
          dict set seen [$inst getName] 1
          lappend reset_inverters $inst
          lappend next [list $inst 1]
        }
      }
    }
  }
  set front $next
}
foreach inst $reset_inverters {
  $inst setLocation $x [expr {$pin_y + 2 * $sync_row}]
}
if {[llength $reset_buffers]} {
  remove_buffers {*}$reset_buffers
}
puts "reset pipeline: [llength $reset_buffers] buffers taken out and [llength $reset_inverters] inverters moved beside it"

source $::env(IECC_FLOW)/scan_stitch.tcl
