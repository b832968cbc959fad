# iecc register-file fence
#
# The register file belongs in the west strip (specification, section Register block and crossing),
# on the ungated west branch. Left free, the placer pulls each channel's registers toward that
# channel's pipeline, and in run top-6 they lay across the whole die (4,356 of 8,310 cells in macro
# channel 1): the read selection then crossed the die (u_regs/fail_addr_q -> u_regs/ack_rdata, 3.7 ns
# of arrival on the global routes, with 405 ps of clock skew between the two ends), and the cells
# crowded the macro channels.
#
# The fence is an exclusive region over the west strip's rows for global placement, which keeps the
# register file in it and every other cell out. A gap at mid-height is left for the root muxes, the
# trunk's first buffers, the APB slave and the buffers and reset synchronizers beside the west pins.
# The legalizer keeps every cell outside the group out of an exclusive region too, so the clock,
# port and repair buffers that the later stages add beside the register file could not be placed
# (DPL-0036, run top-7, with the fence cut into bands). The fence is therefore released before
# legalization, once global placement has put the register file in the strip.

proc iecc_fence_create {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set first [[$block findInst u_chan0] getBBox]
  set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
  set gap_low [expr {$middle - round(18.0 * $dbu)}]
  set gap_high [expr {$middle + round(20.0 * $dbu)}]
  # The rows are cut around the partitions only later (tapcell), so the strip is the part of each
  # row beside partition 0 and its halo: from the core's west edge to the halo, on the site grid.
  set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
  set south {}
  set north {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [$first yMin] - $halo || [$box yMin] >= [$first yMax] + $halo} {
      continue
    }
    set site [[$row getSite] getWidth]
    set east [expr {[$box xMin] + (([$first xMin] - $halo - [$box xMin]) / $site) * $site}]
    set part [expr {[$box yMax] <= $gap_low ? "south" : ([$box yMin] >= $gap_high ? "north" : "")}]
    if {$part eq ""} {
      continue
    }
    set span [set $part]
    if {$span eq ""} {
      set $part [list [$box xMin] [$box yMin] $east [$box yMax]]
    } else {
      set $part [list [lindex $span 0] [expr {min([lindex $span 1], [$box yMin])}] $east \
        [expr {max([lindex $span 3], [$box yMax])}]]
    }
  }
  if {$south eq "" || $north eq ""} {
    error "iecc fence: no rows beside partition 0"
  }
  set region [odb::dbRegion_create $block west_regs]
  $region setRegionType EXCLUSIVE
  set area 0.0
  foreach span [list $south $north] {
    lassign $span x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0) / double($dbu) / $dbu}]
  }
  set group [odb::dbGroup_create $region west_regs]
  set cells 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    if {[string match u_regs/* [$inst getName]]} {
      $group addInst $inst
      incr cells
      set master [$inst getMaster]
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
  }
  puts [format "iecc fence: %d cells (%.0f um2) of u_regs in %.0f um2 of the west strip" $cells $cell_area $area]
}

proc iecc_fence_release {} {
  set block [ord::get_db_block]
  set group [$block findGroup west_regs]
  set region [$block findRegion west_regs]
  if {$group eq "NULL" || $region eq "NULL"} {
    error "iecc fence: no fence west_regs to release"
  }
  set cells [llength [$group getInsts]]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  puts "iecc fence: released, $cells cells placed in it"
}
