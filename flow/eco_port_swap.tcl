# ECO on the routed top: the input-port paths into the partitions swapped in place to SLVT
#
# The fabric inputs reach the partitions through one input buffer each (590 ps outside the block,
# then the buffer and a few microns of wire), and the partition's input table asks for the rest of the
# cycle. On top-26's routed extraction the eight fab_rsp_ready paths kept 0 to 5 ps at SS, and
# u_chan7/fab_rsp_ready read -0.01 ps in the sign-off's functional constraints: its buffer is already
# an LVT BUFx12f, so the VT swaps of the repair stage (flow/eco_vt_swap.tcl, LVT and RVT only) have
# nothing left there, and a larger buffer (BUFx16f) read 1.1 ps worse on the same wires.
#
# This stage swaps, in place, each cell on the worst setup path from a top-level input port to an
# endpoint under IECC_PORT_SWAP_TARGET (ps) for its SLVT twin, which has the same footprint and pins,
# so no cell moves and no wire changes. A swap is undone when the worst hold of its endpoint falls
# under IECC_ECO_HOLD_FLOOR (ps). The flow bars SLVT from synthesis and its repairs (mk/flow.mk), so
# these swaps and the clock's own buffers and gates are the top's only SLVT cells; the specification
# allows up to 35%. It runs on the routed design's own extraction (IECC_ECO_SPEF) with the repair
# stage's constraints (IECC_ECO_SDC, both modes at once), and reads and writes 5_route.odb.

source $::env(SCRIPTS_DIR)/load.tcl
close [open $::env(RESULTS_DIR)/5_9_port_empty.sdc w]
load_design 5_route.odb 5_9_port_empty.sdc
set block [ord::get_db_block]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(IECC_ECO_SPEF)
}
set ::clock_tree_built 1
source $::env(IECC_ECO_SDC)
set_propagated_clock [all_clocks]

set target $::env(IECC_PORT_SWAP_TARGET)
set floor $::env(IECC_ECO_HOLD_FLOOR)

proc port_report {label} {
  puts [format "eco port swap: %s: worst setup %.2f ps (TNS %.2f), worst hold %.2f ps (TNS %.2f)" $label \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
}

proc slvt_twin {master} {
  if {![regsub {_ASAP7_75t_[LR]$} [$master getName] {_ASAP7_75t_SL} twin]} {
    return NULL
  }
  return [[ord::get_db] findMaster $twin]
}

proc worst_at {pin_name delay} {
  set path_end [lindex [find_timing_paths -to [get_pins $pin_name] -path_delay $delay] 0]
  if {$path_end eq ""} {
    return ""
  }
  return [get_property $path_end slack]
}

port_report "before (extracted)"

# Endpoints under the target whose worst path starts at a top-level input port, and the cells on it.
# Names are collected before any edit (flow/eco_repair.tcl).
set paths {}
foreach path_end [find_timing_paths -path_delay max -slack_max $target -group_path_count 500 \
    -endpoint_path_count 1] {
  set start [get_property $path_end startpoint]
  if {![$start is_top_level_port]} continue
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    set name [get_full_name $cell]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    if {[slvt_twin [$inst getMaster]] eq "NULL"} continue
    if {$name ni $cells} {
      lappend cells $name
    }
  }
  lappend paths [list $endpoint [get_property $path_end slack] [get_full_name $start] $cells]
}
puts "eco port swap: [llength $paths] input-port paths under $target ps"

set swapped 0
foreach entry $paths {
  lassign $entry endpoint slack start cells
  if {![llength $cells]} {
    puts [format "eco port swap: %s from %s, setup %.2f ps: no cell with an SLVT twin" $endpoint $start $slack]
    continue
  }
  set hold_before [worst_at $endpoint min]
  set done {}
  foreach name $cells {
    set inst [$block findInst $name]
    set old [$inst getMaster]
    $inst swapMaster [slvt_twin $old]
    lappend done [list $inst $old]
  }
  set setup_after [worst_at $endpoint max]
  set hold_after [worst_at $endpoint min]
  if {$hold_after ne "" && $hold_after < $floor && ($hold_before eq "" || $hold_after < $hold_before)} {
    foreach undo $done {
      lassign $undo inst old
      $inst swapMaster $old
    }
    puts [format "eco port swap: %s from %s: undone, hold would fall to %.2f ps" $endpoint $start $hold_after]
    continue
  }
  incr swapped [llength $done]
  puts [format "eco port swap: %s from %s: %s to SLVT, setup %.2f to %.2f ps, hold %s to %s ps" \
    $endpoint $start [join $cells ", "] $slack $setup_after $hold_before $hold_after]
}
port_report "after $swapped swaps"
puts "eco port swap: no cell placed and no wire changed"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
