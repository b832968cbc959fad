# Clock tree: port budgets and repair with the built tree

# The port budgets count from the mean clock arrival at the port registers, which the SDC can only
# find once the tree exists, so we read it again before timing repair.
set ::clock_tree_built 1
source $::env(IECC_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Port buffers stay through the setup repair, whose unbuffer move took some out (flow/cts_pre.tcl marks
# the partition's do-not-touch; the top's are left unmarked, since a marked buffer cannot be resized
# either, and put back after the repair, flow/iecc/clock_balance.tcl). Hold repair puts its
# delay on a port's own net, ahead of that buffer, and stops with RSZ-3009 when the buffer there is
# marked (ctl_rsp_rdata[4] in the partition and scan_in[32] at the top, in their first builds with the
# marks), so the marks are lifted before the hold repair, which removes no buffer. They stay lifted:
# the partition's global route stage repairs setup and hold in one call. A buffer that a later repair
# takes out is put back by the ECO stage after routing (flow/eco_port_buffers.tcl, flow/eco_repair.tcl).
set kept_port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend kept_port_buffers $inst
    }
  }
}
set kept_port_buffers [lsort -unique $kept_port_buffers]
repair_timing_helper -setup
foreach inst $kept_port_buffers {
  $inst setDoNotTouch 0
}
puts "port buffers kept through the setup repair: [llength $kept_port_buffers]"

# Hold repair
# A level's hook may raise the repair's buffer limit (20% of the instances by default).
set hold_args {}
if {[info exists ::env(IECC_HOLD_BUFFER_PERCENT)]} {
  lappend hold_args -max_buffer_percent $::env(IECC_HOLD_BUFFER_PERCENT)
}
repair_timing_helper -hold {*}$hold_args
detailed_placement
check_placement -verbose
