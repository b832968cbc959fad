# iecc_chan pins: fabric on the north edge, controller on the south, cache side on the east

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc bits {base} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      lappend found [list 0 $name]
    } elseif {[regexp "^${base}\\\[(\\d+)\\\]$" $name -> index]} {
      lappend found [list $index $name]
    }
  }
  if {![llength $found]} {
    error "iecc_chan floorplan: no port $base"
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc interleave {first second} {
  set merged {}
  foreach a $first b $second {
    foreach name [list $a $b] {
      if {$name ne ""} {
        lappend merged $name
      }
    }
  }
  return $merged
}

proc nearest_track {layer coordinate axis} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $coordinate) < abs($best - $coordinate)} {
      set best $track
    }
  }
  return $best
}

# Pin order
# The write data and read data bits alternate so that bit i of a beat lies at the same x on both edges
# (the queue carries write data north to south, the decoder read data south to north). Both edges have
# 59 control and address pins ahead of the 256 data pins.
set north [concat \
  [bits fab_req_valid] [bits fab_req_ready] [bits fab_req_write] [bits fab_req_addr] [bits fab_req_wstrb] \
  [interleave [bits fab_req_wdata] [bits fab_rsp_rdata]] \
  [bits fab_rsp_status] [bits fab_rsp_valid] [bits fab_rsp_ready]]
set south [concat \
  [bits ctl_req_valid] [bits ctl_req_ready] [bits ctl_req_write] [bits ctl_req_addr] [bits ctl_req_wstrb] \
  [interleave [bits ctl_req_wdata] [bits ctl_rsp_rdata]] \
  [bits ctl_rsp_valid] [bits ctl_rsp_ready]]

# The clock pin sits at mid-height, with the bank interfaces packed around it and the slower
# configuration, error, power and test pins at the ends.
set cache_upper [concat \
  [bits cfg_enable] [bits cfg_base] [bits pm_sleep_req] [bits pm_flush_req] [bits pm_idle] [bits pm_drained] \
  [bits cb_op_valid] [bits cb_op_ready] [bits cb_op_kind] [bits cb_op_id] [bits cb_op_set] [bits cb_op_tag] \
  [bits cb_op_word] [bits cb_op_half] [bits cb_op_mask] [bits cb_op_check] \
  [bits cb_res_valid] [bits cb_res_id] [bits cb_res_hit] [bits cb_res_check]]
set cache_lower [concat \
  [bits cb_fill_valid] [bits cb_fill_data] \
  [bits cb_mem_valid] [bits cb_mem_ready] [bits cb_mem_write] [bits cb_mem_busy] [bits cb_mem_set] \
  [bits cb_mem_tag] [bits cb_mem_word] [bits cb_mem_wdata] \
  [bits err_corr] [bits err_uncorr] [bits err_addr] [bits err_spurious] [bits err_fail_valid] \
  [bits err_fail_kind] [bits err_fail_addr] \
  [bits rst_n] [bits scan_en] [bits scan_in] [bits scan_out]]

set placed [llength [concat $north $south $cache_upper $cache_lower [list clk]]]
set signal_ports [llength [lsearch -all -not -regexp [lmap b [$block getBTerms] {$b getSigType}] {POWER|GROUND}]]
if {$placed != $signal_ports} {
  error "iecc_chan floorplan: $signal_ports ports but $placed placed by this script"
}

# North and south edges
# The 319 north pins spread evenly over the edge on M3, and the south pins take the same pitch
# (about 0.15 um, every fourth M3 track, at a 47 um width). We keep them on one layer because
# partition 2k+1 is mirrored: no placement puts both the M3 (36 nm) and the M5 (48 nm) pins of a
# mirrored copy on the top's tracks, and place_macro stops with MPL-0005 on the first pin off grid.
set edge_margin [expr {round(0.5 * $dbu)}]
set edge_pitch [expr {([$die dx] - 2 * $edge_margin) / double(max([llength $north], [llength $south]))}]
set pin_length 0.3

foreach {pins y} [list $north [$die yMax] $south [$die yMin]] {
  set index 0
  foreach pin $pins {
    set x [nearest_track M3 [expr {round([$die xMin] + $edge_margin + ($index + 0.5) * $edge_pitch)}] x]
    place_pin -pin_name $pin -layer M3 -pin_size [list 0.018 $pin_length] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -force_to_die_boundary
    incr index
  }
}

# Cache side
# The cache side is the east edge, which faces the macro channel in partition 2k and, mirrored, in
# partition 2k+1. About 560 pins on M4 every third track (0.144 um) take 81 um centred on the clock pin.
set cache_pitch [expr {round(0.144 * $dbu)}]
set middle [nearest_track M4 [expr {([$die yMin] + [$die yMax]) / 2}] y]
place_pin -pin_name clk -layer M4 -pin_size [list $pin_length 0.024] \
  -location [list [expr {[$die xMax] / double($dbu)}] [expr {$middle / double($dbu)}]] -force_to_die_boundary
foreach {pins direction} [list [lreverse $cache_upper] 1 $cache_lower -1] {
  set index 1
  foreach pin $pins {
    set y [expr {$middle + $direction * $index * $cache_pitch}]
    place_pin -pin_name $pin -layer M4 -pin_size [list $pin_length 0.024] \
      -location [list [expr {[$die xMax] / double($dbu)}] [expr {$y / double($dbu)}]] -force_to_die_boundary
    incr index
  }
}
