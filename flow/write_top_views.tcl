# Timing view (and, at the slow corner, the abstract LEF) of the top

# One corner per session: the kit's cells, the SRAMs' typical view and the partition's own view of
# this corner (mk/views.mk names them)
set corner $::env(IECC_VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(IECC_ODB)

# write_timing_model counts the clock port's driving cell into every arc, so the SDC is read with
# set_driving_cell turned into a no-op, as for the partition's views.
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_sdc $::env(IECC_SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(IECC_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set view_dir $::env(IECC_VIEW_DIR)
set liberty $view_dir/iecc_$corner.lib
write_timing_model -library_name iecc_$corner -cell_name iecc $liberty

# Input checks go first, since the output tables are timed with the derates removed. The resets keep
# the model's arcs, because their bounds (set_max_delay -ignore_clock_latency) have no Liberty form.
source $::env(IECC_FLOW)/input_tables.tcl
rewrite_input_tables $liberty {5 20 40 80 160 320} {mrst_n presetn}

source $::env(IECC_FLOW)/output_tables.tcl
rewrite_output_tables $liberty $::env(IECC_SPEF)

if {$corner ne "slow"} {
  exit
}

# Supply pins on the M7 straps
# The top's grid has no block pins, and write_abstract_lef then gives the whole supply net, rails and
# via stacks included, as the pin. We make a pin of each net's M7 straps, in this session only.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set bpin [odb::dbBPin_create $bterm]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $m7} {
        odb::dbBox_create $bpin $m7 [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      }
    }
  }
  $bpin setPlacementStatus FIRM
}
write_abstract_lef -bloat_occupied_layers $view_dir/iecc.lef
