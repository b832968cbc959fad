# iecc clock balance: every branch's mean insertion padded to near the latest branch's

# ORFS sources this file inside a procedure, so what the procedures below share is global.
set ::pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
# The last buffer of a chain drives the branch's tree in place of its root, so it is as strong as the
# trunk's taps' tree buffers.
set ::pad_last_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set ::row_height [expr {round(0.27 * [[ord::get_db_block] getDbUnitsPerMicron])}]
set ::pad_serial 0

# The partitions' own trees lie behind their Liberty views, so their mean insertion at the slow
# corner comes from the partition run.
set latency_file [open $::env(IECC_CHAN_CLOCK)]
set chan_clock [read $latency_file]
close $latency_file
if {![regexp {"mean_ps":\s*([0-9.]+)} $chan_clock -> ::chan_mean]} {
  error "clock balance: no mean_ps in $::env(IECC_CHAN_CLOCK)"
}

# Branches
# Each branch is the root pin of a subtree whose mean we measure and where pad buffers can go: the
# ungated west net and channel taps, the banks' cache taps, the partitions' gate outputs and the
# APB clock.
# The APB clock's tree joins them: in shift mode scan_clk drives both trees, and in run top-6r the
# APB slave's flops, clocked 0.6 ns before the mclk flops, missed hold into the register file's
# synchronizers and at the APB ports there.
set ::branch_roots [list clock_ungated_root u_pclk_mux/u_mux]
for {set k 0} {$k < 4} {incr k} {
  lappend ::branch_roots clock_ungated_tap$k
}
for {set bank 0} {$bank < 8} {incr bank} {
  lappend ::branch_roots clock_cache_bank$bank
}
for {set channel 0} {$channel < 8} {incr channel} {
  lappend ::branch_roots u_gate_chan$channel/u_icg
}

proc root_output {name} {
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock balance: no output on $name"
}

# A sink belongs to the branch whose root net it reaches by walking up through buffers and inverters.
proc branch_of {iterm roots} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[dict exists $roots [$net getName]]} {
      return [dict get $roots [$net getName]]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc branch_means {} {
  set roots [dict create]
  foreach name $::branch_roots {
    dict set roots [[[root_output $name] getNet] getName] $name
  }
  set_case_analysis 0 [get_ports scan_en]
  estimate_parasitics -placement
  set totals [dict create]
  set counts [dict create]
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set branch [branch_of $iterm $roots]
    set arrival [get_property $pin arrival_max_rise]
    if {$branch eq "" || $arrival eq ""} {
      continue
    }
    if {[[[$iterm getInst] getMaster] getName] eq "iecc_chan"} {
      set arrival [expr {$arrival + $::chan_mean}]
    }
    dict incr counts $branch
    set sum [expr {[dict exists $totals $branch] ? [dict get $totals $branch] : 0.0}]
    dict set totals $branch [expr {$sum + $arrival}]
  }
  unset_case_analysis [get_ports scan_en]
  set ::branch_counts $counts
  set means [dict create]
  foreach branch [dict keys $counts] {
    dict set means $branch [expr {[dict get $totals $branch] / [dict get $counts $branch]}]
  }
  return $means
}

# Pad chains
# Buffers go behind a branch's root pin, placed beside it for the legalizer to finish.
set ::pad_buffers [dict create]
proc pad_after {branch count} {
  set block [ord::get_db_block]
  set prefix [string map {/ _} $branch]_pad
  set driver [root_output $branch]
  set net [$driver getNet]
  set box [[$driver getInst] getBBox]
  $driver disconnect
  # Nets take _net and buffers no suffix, so that no net shares a buffer's name.
  set feed [odb::dbNet_create $block ${prefix}_net[incr ::pad_serial]]
  $feed setSigType CLOCK
  $driver connect $feed
  for {set index 1} {$index <= $count} {incr index} {
    set name ${prefix}_[incr ::pad_serial]
    set master [expr {$index < $count ? $::pad_master : $::pad_last_master}]
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $feed
    if {$index < $count} {
      set feed [odb::dbNet_create $block ${name}_out]
      $feed setSigType CLOCK
    } else {
      set feed $net
    }
    [$buffer findITerm Y] connect $feed
    set offset [expr {($index % 2 ? 1 : -1) * (($index + 1) / 2) * $::row_height}]
    $buffer setLocation [$box xMin] [expr {[$box yMin] + $offset}]
    $buffer setPlacementStatus PLACED
    dict lappend ::pad_buffers $branch $name
  }
}

proc report_means {label means} {
  set text "clock balance: $label"
  foreach branch [lsort [dict keys $means]] {
    append text [format " %s %.1f" $branch [dict get $means $branch]]
  }
  puts $text
}

# Leaf splitting
# The ungated taps' sinks are few and far apart (the ports' reset synchronizers beside each channel's
# ports, the pipeline registers beside the partition pins), and the builder's leaf nets there spanned
# up to 80 x 70 um: at the clock-tree stage of top-11 their flops read up to 168 ps of clock slew at SS
# by placement estimate, where sign-off allows 60 ps at TT. A leaf whose sinks span more than 40 um
# (half perimeter) gets a twin of its buffer, fed from the same net and placed among the half of its
# sinks away from the buffer, which it then drives; both halves are checked again. The twin adds no
# level, and the padding below measures the branches after it.
proc leaf_sink_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

proc leaf_span {points} {
  set xs {}; set ys {}
  foreach p $points { lappend xs [lindex $p 1]; lappend ys [lindex $p 2] }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc split_leaves {limit_um} {
  set block [ord::get_db_block]
  set work {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL"} continue
    set leaf 1
    foreach iterm [$out getITerms] {
      if {![$iterm isOutputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} { set leaf 0 }
    }
    if {$leaf} { lappend work $inst }
  }
  set made 0
  while {[llength $work]} {
    set driver [lindex $work 0]
    set work [lrange $work 1 end]
    set net [[$driver findITerm Y] getNet]
    set points [leaf_sink_points $net]
    if {[llength $points] < 2 || [leaf_span $points] <= $limit_um} continue
    set xs {}; set ys {}
    foreach p $points { lappend xs [lindex $p 1]; lappend ys [lindex $p 2] }
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) > ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    set dloc [$driver getLocation]
    set dpos [lindex $dloc [expr {$axis - 1}]]
    # The driver keeps the half on its own side.
    set low_mid [lindex [lindex $low end] $axis]
    set high_mid [lindex [lindex $high 0] $axis]
    set far [expr {abs($dpos - $low_mid) > abs($dpos - $high_mid) ? $low : $high}]
    set name [$driver getName]_split[incr made]
    set twin [odb::dbInst_create $block [$driver getMaster] $name]
    set twin_net [odb::dbNet_create $block ${name}_out]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$driver findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    set sx 0; set sy 0
    foreach p $far {
      [lindex $p 0] disconnect
      [lindex $p 0] connect $twin_net
      incr sx [lindex $p 1]; incr sy [lindex $p 2]
    }
    $twin setLocation [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]
    $twin setPlacementStatus PLACED
    lappend work $driver $twin
  }
  return $made
}

puts "clock balance: [split_leaves 40] leaf buffers added where a leaf's sinks spanned over 40 um"
global_connect

# Leaf places
# On the ungated branch a leaf buffer often stands far from the sinks it drives, and the twins above
# leave each driver where it was. On the clock-tree database of the grid with M5 and M7 every 2.7 um,
# 37 of the branch's 260 leaf buffers stood over 20 um from the centre of their sinks, up to 119 um,
# and those sinks were the latest of the region (partition 1's err_fail_addr_q, 29 ps after the
# region's mean by placement estimate). Each leaf buffer of the branch more than 5 um from the centre
# of its sinks is moved there, for the legalizer to finish.
proc centre_leaves {pattern limit_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || ![string match $pattern [$inst getName]]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL"} continue
    set sinks {}
    set dummies {}
    foreach p [leaf_sink_points $out] {
      set name [[[lindex $p 0] getInst] getName]
      if {[string match clkbuf_* $name]} {
        set sinks {}
        break
      }
      if {[string match clkload* $name]} {
        lappend dummies [[lindex $p 0] getInst]
      } else {
        lappend sinks $p
      }
    }
    if {![llength $sinks]} continue
    set sx 0
    set sy 0
    foreach p $sinks {
      incr sx [lindex $p 1]
      incr sy [lindex $p 2]
    }
    set box [$inst getBBox]
    set dx [expr {$sx / [llength $sinks] - [$box getDX] / 2 - [$box xMin]}]
    set dy [expr {$sy / [llength $sinks] - [$box getDY] / 2 - [$box yMin]}]
    if {abs($dx) + abs($dy) <= $limit_um * $dbu} continue
    # The builder's dummy load goes along with its buffer.
    foreach cell [concat [list $inst] $dummies] {
      set place [$cell getBBox]
      $cell setLocation [expr {[$place xMin] + $dx}] [expr {[$place yMin] + $dy}]
      $cell setPlacementStatus PLACED
    }
    incr moved
  }
  return $moved
}
puts "clock balance: [centre_leaves *clock_ungated_* 5] leaf buffers of the ungated branch moved to their sinks"

# SLVT trees
# The tree builder works from the LVT buffers of its list, since SLVT is barred for the flow's own
# repairs (mk/flow.mk). Its buffers take their SLVT twins here, in place, before the padding measures
# the branches.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $master]} continue
  set twin [[ord::get_db] findMaster [string range $master 0 end-1]SL]
  if {$twin eq "NULL"} {
    error "clock balance: no SLVT twin of $master"
  }
  $inst swapMaster $twin
  incr swapped
}
puts "clock balance: $swapped tree buffers swapped to SLVT"

# SRAM clock pins
# Each SRAM clock pin, left off the nets of the tree builder (flow/iecc/clock_trunk.tcl), gets a
# BUFx16f of its own beside it, fed from the net two levels above the leaf of its bank's tree nearest
# to it (the input of that leaf's parent). The SRAM is then clocked about one leaf's delay ahead of
# the bank's flops, which its fixed 50 ps hold needs, and no tree net carries the clock pin's 25 fF.
# In top-12e, where the builder gave the SRAMs a branch of their own, they were clocked about 150 ps
# ahead of the flops, and the register file's flush start missed setup into bank 7's tag SRAM by
# 36.7 ps. Fed one level above the leaf through a BUFx8, as up to top-19, the SRAMs came out the
# latest sinks of the cache region instead: in top-17e's clock report u_bank7/u_data_ram/u_ram/clk
# was 43.2 ps after the region's mean at SS, the end that set the top's 81.6 ps of skew, and at FF its
# BUFx8, at the far end of a leaf-parent net of 16 loads and 80 fF, took 58 ps against the leaf's
# 26 ps, so that the SRAM's ce_in missed hold by 2.25 ps (sign-off of top-17e). The clock estimate of
# top-17 had shown the same SRAM as the region's latest sink.
if {[llength $::sram_clock_pins] != 16} {
  error "clock balance: [llength $::sram_clock_pins] SRAM clock pins held back from the tree, expected 16"
}
set sram_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
foreach entry $::sram_clock_pins {
  lassign $entry iterm bank
  set pin [$iterm getBBox]
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "clkbuf_leaf_*_clock_cache_bank${bank}_out*" [$inst getName]]} continue
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock balance: no leaf buffer of bank $bank's tree for [[$iterm getInst] getName]"
  }
  set feed [[$best findITerm A] getNet]
  set parent [$feed getFirstOutput]
  if {$parent ne "NULL" && [string match "clkbuf_*_clock_cache_bank${bank}_out*" [[$parent getInst] getName]]} {
    set feed [[[$parent getInst] findITerm A] getNet]
  }
  set name [string map {/ _} [[$iterm getInst] getName]]_clock
  set buffer [odb::dbInst_create [ord::get_db_block] $sram_master $name]
  set net [odb::dbNet_create [ord::get_db_block] ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  # Beside the pin, outside the macro on the side that its pin faces: the legalizer finishes it.
  set box [[$iterm getInst] getBBox]
  set step [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set x [expr {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax] ? [$box xMin] - $step : [$box xMax] + $step}]
  $buffer setLocation $x [$pin yMin]
  $buffer setPlacementStatus PLACED
  puts "clock balance: [[$iterm getInst] getName] on $name, fed from [$feed getName] above [$best getName]"
}
global_connect

# Padding
# The top's port registers are the enable flops, the clock control's sleep flops and the port reset
# synchronizers on the ungated taps, and the partitions' edge registers behind their gates. All of
# them must lie within 30 ps of the top's mean, which the bank flops set (four fifths of the top's
# flops), so every branch is padded to the banks' mean. Padded only to within 20 ps of the latest
# branch, the ungated branches' means came out 18 ps apart on the clock-tree database of the grid
# with M5 and M7 every 2.7 um. A branch later than the banks by more than 10 ps raises the target
# instead. We start from an estimate of 30 ps a stage, which undershoots, and correct it with the
# measured gain of each round.
# IECC_CLOCK_PAD = 0 measures the branches and pads nothing.
set means [branch_means]
report_means "before padding (ps)" $means
set bank_total 0.0
set bank_count 0
dict for {branch mean} $means {
  if {[string match clock_cache_bank* $branch]} {
    set bank_total [expr {$bank_total + $mean * [dict get $::branch_counts $branch]}]
    incr bank_count [dict get $::branch_counts $branch]
  }
}
set target [expr {$bank_total / $bank_count}]
dict for {branch mean} $means {
  set target [expr {max($target, $mean - 10.0)}]
}
puts [format "clock balance: target %.1f ps, the banks' mean %.1f ps" $target [expr {$bank_total / $bank_count}]]

# The APB clock's branch is padded short of the target. Its pad chain is cells alone (22 buffers,
# about 490 ps at SS in top-20), where the banks' paths are mostly the trunk's wires, and the
# placement estimate that this balance reads is off by different amounts on the two: padded here to
# within 0.4 ps of the banks' mean, the APB slave's flops came out about 63 ps after the shift mode's
# reference register (a bank flop at the mean) in top-20e's sign-off (late edge 619.2 ps, early edge
# 500.6 ps at SS, each taken back through its 5% derate), so that shift hold missed by 19.8 ps from
# scan_in[32] and by up to 7.7 ps from the register file. The branch runs on scan_clk in the shift
# mode only; in the functional mode pclk is asynchronous to mclk and its ports take pclk's own mean.
set ::branch_offset [dict create u_pclk_mux/u_mux -60.0]
proc branch_target {branch target} {
  set offset [expr {[dict exists $::branch_offset $branch] ? [dict get $::branch_offset $branch] : 0.0}]
  return [expr {$target + $offset}]
}
set tree_nets [dict create]
foreach branch $::branch_roots {
  dict set tree_nets $branch [[root_output $branch] getNet]
}
set stage [dict create]
set rounds [expr {[info exists ::env(IECC_CLOCK_PAD)] && !$::env(IECC_CLOCK_PAD) ? 0 : 5}]
for {set round 0} {$round < $rounds} {incr round} {
  set added 0
  set pending [dict create]
  dict for {branch mean} $means {
    set gap [expr {[branch_target $branch $target] - $mean}]
    set per_stage [expr {[dict exists $stage $branch] ? [dict get $stage $branch] : 30.0}]
    if {$gap <= 8.0 || ($gap < 0.6 * $per_stage && [dict exists $::pad_buffers $branch])} {
      continue
    }
    set count [expr {max(1, int($gap / $per_stage))}]
    pad_after $branch $count
    dict set pending $branch [list $mean $count]
    incr added $count
  }
  if {$added == 0} {
    break
  }
  set means [branch_means]
  dict for {branch entry} $pending {
    lassign $entry before count
    set gain [expr {([dict get $means $branch] - $before) / $count}]
    if {$gain > 2.0} {
      dict set stage $branch $gain
    }
  }
  report_means "round $round (ps)" $means
}

# Trimming
# A BUFx4 stage moves a branch by about 25 ps, so the rounds leave a branch up to half a stage from
# the target. Each pad but the one that drives the branch's tree may then take another buffer, judged
# by the arrival at the end of the chain, until the branch lies within 3 ps of the target. In a chain
# of BUFx4 at SS, the RVT BUFx4 is about 7 ps slower and the LVT BUFx5, BUFx2 and BUFx6f about 4, 7
# and 10 ps faster: the LVT BUFx4 is the slowest of its flavour.
set trim_masters [lmap name {BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx2_ASAP7_75t_L \
  BUFx6f_ASAP7_75t_L} {[ord::get_db] findMaster $name}]
proc chain_end {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins [[$iterm getInst] getName]/Y]
    }
  }
  error "clock balance: no driver on [$net getName]"
}
set_case_analysis 0 [get_ports scan_en]
set trimmed 0
dict for {branch names} $::pad_buffers {
  set residual [expr {[branch_target $branch $target] - [dict get $means $branch]}]
  set end [chain_end [dict get $tree_nets $branch]]
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    if {abs($residual) <= 3.0 || [[$inst findITerm Y] getNet] eq [dict get $tree_nets $branch]} {
      continue
    }
    set before [get_property $end arrival_max_rise]
    set original [$inst getMaster]
    set best $original
    set best_delta 0.0
    foreach master $trim_masters {
      $inst swapMaster $master
      set delta [expr {[get_property $end arrival_max_rise] - $before}]
      if {abs($residual - $delta) < abs($residual - $best_delta)} {
        set best $master
        set best_delta $delta
      }
    }
    $inst swapMaster $best
    set residual [expr {$residual - $best_delta}]
    if {$best ne $original} {
      incr trimmed
    }
  }
}
unset_case_analysis [get_ports scan_en]
if {$rounds} {
  set means [branch_means]
  report_means "after trimming $trimmed pad buffers (ps)" $means
}
set low [tcl::mathfunc::min {*}[dict values $means]]
set high [tcl::mathfunc::max {*}[dict values $means]]
set pads [llength [concat {*}[dict values $::pad_buffers]]]
puts [format "clock balance: branch means from %.1f to %.1f ps after %d pad buffers, target %.1f ps" \
  $low $high $pads $target]
global_connect
detailed_placement

# Slew and capacitance
# The flow repairs them before the tree only (3_4_place_resized). What moves after that, the gate
# enable flops beside their gates (flow/iecc/clock_trunk.tcl) and the tree itself, is not repaired
# again before routing: on top-9 the cache gate's enable reached 569 ps at global route (limit 320).
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement

# Port buffers
# The placement put a buffer at each port, and timing repair's unbuffer move took some out again
# (scan_in[32] and scan_out[32] in top-15), so that the repair stage after routing had to add them and
# route the top again. Any port left without one gets it back here, before the repair and again after
# it. They are not marked do-not-touch as the partition's are (flow/cts_pre.tcl): a marked buffer
# cannot be resized either, and in top-17 the BUFx2 behind fab_rsp_ready[7], 55.9 ps across the die
# to partition 7, left setup 12.0 ps short after routing where top-16's repair had been free to mend
# it. The top's global route stage repairs no timing, so no buffer is taken out after this stage.
source $::env(IECC_FLOW)/eco_common.tcl
insert_port_buffers
global_connect

# Timing repair after the tree, in both modes
# The flow's constraints time the functional mode, with scan_en free. Shift mode times the scan chains
# on scan_clk against port budgets of its own, which only the repair stage after routing read (its
# merged constraints, flow/iecc/eco_hold.sdc): in top-15 it found shift hold 137.6 ps short at the
# APB slave's SI pins and put in 206 hold buffers, and the top then had to be routed again. The
# repair after the tree reads the merged constraints too (flow/iecc/merged.sdc), so that shift hold is
# mended before routing, but keeps the setup checks of the scan data, which sign-off's functional
# mode times.
set ::env(IECC_FLOW_SDC) $::env(IECC_FLOW)/iecc/merged.sdc
source $::env(IECC_FLOW)/cts_post.tcl
if {[llength [insert_port_buffers]]} {
  global_connect
  detailed_placement
  check_placement -verbose
}
