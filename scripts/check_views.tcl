# Port timing of a routed level at one corner, under the conditions of write_timing_model (openroad)

foreach lib $::env(IECC_LIBERTY) {
  read_liberty $lib
}
read_db $::env(IECC_ODB)

# The views leave out input drivers, port delays and uncertainty, so we do the same, and time every
# port from a zero delay on its own clock. Input checks keep the constraints' derates and are timed
# at one transition of their tables. Outputs are timed without derates, as their tables are.
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_sdc $::env(IECC_SDC)

# The outputs' load goes in ahead of the parasitics: OpenSTA times a load set after read_spef wrongly
# until the SPEF is read again.
set load $::env(IECC_LOAD)
foreach {port clock} $::env(IECC_ARCS) {
  if {[get_property [get_ports $port] direction] eq "output"} {
    set_load $load [get_ports $port]
  }
}
read_spef $::env(IECC_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# Cells that a path passes through, by kind: the SRAMs' typical-only view, a partition's Liberty view
proc path_models {path} {
  set kinds {}
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq ""} {
      continue
    }
    set master [get_property $cell ref_name]
    if {[string match fakeram* $master]} {
      lappend kinds sram
    } elseif {$master eq "iecc_chan"} {
      lappend kinds partition
    }
  }
  return [lsort -unique $kinds]
}

proc report_path {port kind edge path value} {
  set models [path_models $path]
  set endpoint [get_full_name [get_property $path endpoint]]
  set startpoint [get_full_name [get_property $path startpoint]]
  puts [format "VIEWS arc %s %s %s %.3f %s %s %s" $port $kind $edge $value \
    [expr {[llength $models] ? [join $models ,] : "-"}] $startpoint $endpoint]
}

set ps 1e-12
foreach clock [lsort -unique [dict values $::env(IECC_ARCS)]] {
  puts "VIEWS clock $clock [get_full_name [get_property [get_clocks $clock] sources]]"
}
set inputs {}
foreach {port clock} $::env(IECC_ARCS) {
  if {[get_property [get_ports $port] direction] eq "input"} {
    lappend inputs $port
  }
}
if {[llength $inputs]} {
  set_input_transition $::env(IECC_TRANSITION) [get_ports $inputs]
}
foreach {port clock} $::env(IECC_ARCS) {
  set pin [get_ports $port]
  if {[get_property $pin direction] eq "input"} {
    set_input_delay 0 -clock $clock $pin
    foreach edge {rise fall} {
      foreach {kind delay} {setup max hold min} {
        set paths [find_timing_paths -${edge}_from $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        set worst ""
        foreach path $paths {
          if {[$path is_unconstrained] || ![$path is_check]} {
            continue
          }
          set arrival [$path data_arrival_time]
          set latency [$path target_clk_delay]
          set margin [$path margin]
          set value [expr {$kind eq "setup" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
          if {$worst eq "" || $value > [lindex $worst 0]} {
            set worst [list $value $path]
          }
        }
        if {$worst eq ""} {
          puts "VIEWS none $port $kind $edge"
        } else {
          report_path $port $kind $edge [lindex $worst 1] [expr {[lindex $worst 0] / $ps}]
        }
      }
    }
  }
}
unset_timing_derate
foreach {port clock} $::env(IECC_ARCS) {
  set pin [get_ports $port]
  if {[get_property $pin direction] eq "output"} {
    set_output_delay 0 -clock $clock $pin
    foreach edge {rise fall} {
      foreach {kind delay} {clock_to_output max clock_to_output_min min} {
        set path [lindex [find_timing_paths -${edge}_to $pin -path_delay $delay -group_path_count 1] 0]
        if {$path eq "" || [$path is_unconstrained]} {
          puts "VIEWS none $port $kind $edge"
        } else {
          report_path $port $kind $edge $path [expr {[$path data_arrival_time] / $ps}]
        }
      }
    }
  }
}

# Port paths through the SRAMs, whose view is typical only
set srams [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"]
set sram_paths 0
if {[llength $srams]} {
  set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
  set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
  foreach delay {max min} {
    incr sram_paths [llength [find_timing_paths -from [all_inputs] -to $sram_inputs -path_delay $delay \
      -group_path_count 1 -endpoint_path_count 1]]
    incr sram_paths [llength [find_timing_paths -through $sram_outputs -to [all_outputs] -path_delay $delay \
      -group_path_count 1 -endpoint_path_count 1]]
  }
}
puts "VIEWS srams [llength $srams] $sram_paths"
puts "VIEWS done"
