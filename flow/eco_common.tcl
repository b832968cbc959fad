# Procedures shared by the repair stage's sessions (flow/eco_repair.tcl, flow/eco_route.tcl)

proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

# A port is served when every cell pin on its net is a buffer's: for an output, only its driver;
# for an input, only loads.
proc unbuffered_ports {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    if {![llength $iterms]} {
      continue
    }
    set served 1
    foreach iterm $iterms {
      if {![is_buffer [$iterm getInst]] || ([$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal])} {
        set served 0
      }
    }
    if {!$served} {
      lappend found $bterm
    }
  }
  return $found
}

proc eco_report {label} {
  puts "eco repair: $label"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_check_types -max_slew -max_capacitance -violators -max_count 10
}
