# ECO detailed route: the repaired database of flow/eco_repair.tcl routed in detail, filled, written
# as 5_route.odb and read again on its own extraction
#
# The repair session destroyed the wires of every changed net and left their new global routes in
# 5_5_eco_groute.odb. On the routed top-12 the incremental detailed route stopped 12 minutes in with
# DRT-1231 (an unchanged flop's SE pin without an access point). A stopped route is run again from
# the repaired database with the wires of every signal net on and around the named cells destroyed
# as well (IECC_ECO_REROUTE_FILE, taken from the stopped runs' logs by mk/flow.mk), and as a last resort
# with IECC_ECO_FULL_REROUTE = 1: every signal net's wires go, the guides stay, and the whole design
# is routed again in detail (on top-12 that still had 5 violations after 27 iterations).

source $::env(SCRIPTS_DIR)/load.tcl
# The design is loaded without constraints, and IECC_ECO_SDC is read once the parasitics are in. Since
# the top's tree stage reads the merged constraints, 5_route.sdc holds them already, and reading
# IECC_ECO_SDC over it stopped the first timing update of top-17's repair session (ORD-2018 in
# enqueueRefPinInputDelays, at the reference pin of an input delay).
close [open $::env(RESULTS_DIR)/5_5_eco_empty.sdc w]
load_design 5_5_eco_groute.odb 5_5_eco_empty.sdc
source $::env(IECC_FLOW)/eco_common.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

proc destroy_wire {net} {
  if {[$net isSpecial]} {
    return 0
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}

# One cell name a line, as the log prints it (its escapes kept: no Tcl list parsing).
set cells {}
if {[info exists ::env(IECC_ECO_REROUTE_FILE)] && [file exists $::env(IECC_ECO_REROUTE_FILE)]} {
  set file [open $::env(IECC_ECO_REROUTE_FILE)]
  set cells [regexp -all -inline {\S+} [read $file]]
  close $file
}
# On top-13b the stopped pin (an unchanged flop's SI, whose net had a new hold buffer) had the same
# neighbours before and after the repair, so the other nets' wires around it are cleared too: those
# of every cell within 3 um of a named cell, in its row and the rows above and below (clock nets
# aside).
set named {}
foreach name $cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco route: no cell $name"
  }
  lappend named $inst
}
set reach [expr {3 * [$block getDbUnitsPerMicron]}]
set row [expr {round(0.27 * [$block getDbUnitsPerMicron])}]
set around {}
foreach inst $named {
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {![[$other getMaster] isBlock]
        && [$other_box xMax] >= [$box xMin] - $reach && [$other_box xMin] <= [$box xMax] + $reach
        && [$other_box yMax] >= [$box yMin] - $row && [$other_box yMin] <= [$box yMax] + $row} {
      lappend around $other
    }
  }
}
set destroyed 0
foreach inst [lsort -unique $around] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
      incr destroyed [destroy_wire $net]
    }
  }
}
puts "eco route: wires of $destroyed more nets destroyed on [llength [lsort -unique $around]] cells around [llength $named] named cells: $cells"

# Destroyed before the repair session's incremental global route instead, the wires sent all 91,893
# nets back to it, which had not ended after 25 minutes on one thread (top-12).
if {[info exists ::env(IECC_ECO_FULL_REROUTE)] && $::env(IECC_ECO_FULL_REROUTE)} {
  set all 0
  foreach net [$block getNets] {
    incr all [destroy_wire $net]
  }
  puts "eco route: wires of $all more signal nets destroyed, every signal net is routed again"
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "eco route: design has unrouted nets"
}

if {[env_var_exists_and_non_empty FILL_CELLS]} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement

set left [unbuffered_ports]
if {[llength $left]} {
  error "eco route: still without a buffer: [lmap b $left {$b getName}]"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# Extraction only once the database is written (it drops the router's patches). The parasitics are
# read before the constraints, as in the repair session.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_5_eco_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_5_eco_after.spef
}
set ::clock_tree_built 1
source $::env(IECC_ECO_SDC)
set_propagated_clock [all_clocks]
eco_report "after repair (extracted)"
