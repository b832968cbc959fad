# ECO on the routed database: slew and capacitance repair
#
# The top's global route stage has no repair after it (flow/iecc/global_route_stage.tcl), and
# run top-6r reached sign-off with 2,429 slew misses and hold misses at FF that detailed routing had
# added. This stage repairs the routed design's slew and capacitance at both corners, legalizes only the new and resized
# cells, routes again the nets whose pins changed or moved, and reads the result on its extraction.
# It reads and writes 5_route.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]

proc eco_parasitics {stem} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stem.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$stem.spef
  }
}

proc eco_report {label} {
  puts "eco repair: $label"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_check_types -max_slew -max_capacitance -violators -max_count 10
}

# Timing before repair, on placement estimates
# Extraction stays out of this session until the database is written: on the routed database of
# top-9, with the extracted parasitics in, the next detailed route started from 2.6 million violations
# (as it had on top-6r's), while the port-buffer ECO, which extracts nothing, routed the same
# database clean. The routed figures come from the final stage's extraction and from sign-off.
set ::clock_tree_built 1
source $::env(IECC_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
eco_report "before repair (placement estimate)"

remove_fillers
global_route -start_incremental

# Snapshot of every cell's master and place, to find what the repair and the legalizer change
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The repair works on placement estimates, made once the incremental global route has begun: made
# before it, or with extracted parasitics read over them, repair_design stopped at once (EST-0104,
# inconsistent parasitics state, run top-9). Only slew and capacitance are repaired.
# On top-9 the estimate read setup at -198.3 ps and hold at -182.0 ps (TNS -32.0 ns), where the
# extracted wires gave +13.0 ps and -47.4 ps on 3 endpoints: timing repair on the estimate added 4,998
# hold buffers in a first try and would have resized the cross-die paths for nothing.
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Legalization moves only the new and resized cells: every other cell is locked around it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net on a cell that is new, resized or moved are routed again.
set changed_nets {}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[info exists before($name)] && $before($name) eq $now} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend changed_nets $net
    }
  }
}
set removed 0
foreach name [array names before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set changed_nets [lsort -unique $changed_nets]
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco repair: $changed_cells cells new, resized or moved, $removed removed, [llength $changed_nets] nets routed again"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "eco repair: design has unrouted nets"
}

if {[env_var_exists_and_non_empty FILL_CELLS]} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb

eco_parasitics 5_5_eco_after
eco_report "after repair (extracted)"
