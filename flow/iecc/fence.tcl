# iecc register-file fence
#
# The register file belongs in the west strip (specification, section Register block and crossing),
# on the ungated west branch. Left free, the placer pulls each channel's registers toward that
# channel's pipeline, and in run top-6 they lay across the whole die (4,356 of 8,310 cells in macro
# channel 1): the read selection then crossed the die (u_regs/fail_addr_q -> u_regs/ack_rdata, 3.7 ns
# of arrival on the global routes, with 405 ps of clock skew between the two ends), and the cells
# crowded the macro channels.
#
# Two exclusive regions cover the west strip for global placement. The register file takes its
# rows north and south of a gap at mid-height, and the gap takes the root muxes, the APB slave and
# the reset synchronizers beside the west pins. With the gap left open (run top-7), 260 cells of
# bank 0's writeback and data port spilled into it from macro channel 0, and 80 of bank 0's nets
# crossed partition 0 on M6 beside the register file's 600, where global routing overflowed.
# The legalizer keeps every cell outside a group out of an exclusive region too, so the clock,
# port and repair buffers that the later stages add beside the register file could not be placed
# (DPL-0036, run top-7, with the fence cut into bands). The regions are therefore released before
# legalization, once global placement has put their cells in the strip.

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
  set gap {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [$first yMin] - $halo || [$box yMin] >= [$first yMax] + $halo} {
      continue
    }
    set site [[$row getSite] getWidth]
    set east [expr {[$box xMin] + (([$first xMin] - $halo - [$box xMin]) / $site) * $site}]
    set part [expr {[$box yMax] <= $gap_low ? "south" : ([$box yMin] >= $gap_high ? "north" : "gap")}]
    set span [set $part]
    if {$span eq ""} {
      set $part [list [$box xMin] [$box yMin] $east [$box yMax]]
    } else {
      set $part [list [lindex $span 0] [expr {min([lindex $span 1], [$box yMin])}] $east \
        [expr {max([lindex $span 3], [$box yMax])}]]
    }
  }
  if {$south eq "" || $north eq "" || $gap eq ""} {
    error "iecc fence: no rows beside partition 0"
  }
  iecc_fence_region west_regs [list $south $north] {u_regs/*}
  iecc_fence_region west_root [list $gap] {u_apb/* u_mclk_mux/* u_pclk_mux/* u_mrst_sync/* u_prst_sync/* u_mrst_pclk_sync/*}
}

proc iecc_fence_region {name spans patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  set area 0.0
  foreach span $spans {
    lassign $span x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0) / double($dbu) / $dbu}]
  }
  set group [odb::dbGroup_create $region $name]
  set cells 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr cells
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        break
      }
    }
  }
  if {$cells == 0} {
    error "iecc fence: no cells for $name"
  }
  puts [format "iecc fence: %s holds %d cells (%.0f um2) in %.0f um2 of the west strip" $name $cells $cell_area $area]
}

proc iecc_fence_release {} {
  set block [ord::get_db_block]
  foreach name {west_regs west_root} {
    set group [$block findGroup $name]
    set region [$block findRegion $name]
    if {$group eq "NULL" || $region eq "NULL"} {
      error "iecc fence: no fence $name to release"
    }
    set cells [llength [$group getInsts]]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
    puts "iecc fence: $name released, $cells cells placed in it"
  }
}
