# Input check tables of a timing view, from the derated checks over a range of input transitions

# write_timing_model writes each input's setup and hold as one value, timed with no derate and an
# ideal edge at the port. The next level then checks its own derated arrival against an underated
# constraint, and a slow edge at the pin costs nothing (43 ps short of flat timing on top-23). We
# rewrite each check as a table over the transition at the pin, from the timer's checks with the
# level's derates and each of the table's transitions set on every input.
# Inputs in kept keep the model's scalars.
proc rewrite_input_tables {liberty transitions {kept {}}} {
  set stream [open $liberty]
  set lines [split [read -nonewline $stream] \n]
  close $stream

  # Scalar checks of the inputs
  set pin ""
  set direction ""
  set related ""
  set type ""
  set edge ""
  set checks {}
  set template_line -1
  set number -1
  foreach line $lines {
    incr number
    if {$template_line < 0 && [regexp {^\s*lu_table_template\(} $line]} {
      set template_line $number
    }
    if {[regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> pin]} {
      set direction ""
    } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
    } elseif {$direction ne "input"} {
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
      set edge ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
      if {$type ni {setup_rising hold_rising min_clock_tree_path max_clock_tree_path}} {
        error "$liberty: input $pin has a $type arc, which this rewrite does not time"
      }
    } elseif {[regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge kind]} {
      if {$kind ne "scalar"} {
        error "$liberty: input $pin has a $kind ${edge}_constraint, where a scalar one was expected"
      }
      set header $number
    } elseif {$edge ne "" && [regexp {^\s*values\("([^"]*)"\)} $line -> value]} {
      if {$type ni {setup_rising hold_rising}} {
        error "$liberty: input $pin has a constraint in a $type arc"
      }
      if {$pin in $kept} {
        dict set kept_checks $pin 1
      } else {
        lappend checks [list $header $number $pin $related [string range $type 0 end-7] $edge $value]
      }
      set edge ""
    }
  }
  if {$checks eq {}} {
    error "$liberty has no input check"
  }
  foreach pin $kept {
    if {![info exists kept_checks] || ![dict exists $kept_checks $pin]} {
      error "$liberty: $pin, to be kept, has no input check"
    }
  }
  if {$template_line < 0} {
    error "$liberty has no table template"
  }

  # Ports, and the clock of each related pin
  set ports {}
  set clock_of {}
  foreach check $checks {
    lassign $check header number pin related
    if {![dict exists $clock_of $related]} {
      set clock ""
      foreach candidate [all_clocks] {
        foreach source [get_property $candidate sources] {
          if {[get_full_name $source] eq $related} {
            set clock [get_name $candidate]
          }
        }
      }
      if {$clock eq ""} {
        error "$liberty: no clock is defined on $related"
      }
      dict set clock_of $related $clock
    }
    dict set ports $pin [dict get $clock_of $related]
  }

  # Each input from a zero delay on its clock, with no uncertainty and the derates of the constraints
  dict for {pin clock} $ports {
    set_input_delay 0 -clock $clock [get_ports $pin]
  }
  foreach clock [all_clocks] {
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold 0 $clock
  }
  set inputs [get_ports [dict keys $ports]]

  foreach transition $transitions {
    set_input_transition $transition $inputs
    dict set timed $transition [input_checks $ports]
  }

  # The same at an ideal edge and with no derate gives the model's own figures.
  unset_timing_derate
  set_input_transition 0 $inputs
  set plain [input_checks $ports]
  set worst 0.0
  foreach check $checks {
    lassign $check header number pin related kind edge value
    set key [list $pin $kind $edge]
    if {![dict exists $plain $key]} {
      error "$liberty: the timer finds no $kind check from $edge at $pin"
    }
    set difference [expr {abs([dict get $plain $key] - $value)}]
    if {$difference > 1.0} {
      error "$liberty: $kind from $edge at $pin is $value in the model and [dict get $plain $key] in the timer"
    }
    set worst [expr {max($worst, $difference)}]
  }

  # Tables in place of the scalars
  set index "index_1(\"[join [lmap transition $transitions {format %.5f $transition}] {, }]\");"
  foreach check $checks {
    lassign $check header number pin related kind edge value
    set key [list $pin $kind $edge]
    set values {}
    foreach transition $transitions {
      if {![dict exists $timed $transition $key]} {
        error "$liberty: no $kind check from $edge at $pin with $transition ps on it"
      }
      lappend values [format %.5f [dict get $timed $transition $key]]
    }
    regexp {^\s*} [lindex $lines $header] indent
    lset lines $header "${indent}${edge}_constraint(input_transition) \{"
    regexp {^\s*} [lindex $lines $number] indent
    lset lines $number "${indent}$index\n${indent}values(\"[join $values ,]\");"
  }
  regexp {^\s*} [lindex $lines $template_line] indent
  set template [list "${indent}lu_table_template(input_transition) \{" \
    "${indent}  variable_1 : constrained_pin_transition;" "${indent}  $index" "${indent}\}"]
  set lines [linsert $lines $template_line {*}$template]

  set stream [open $liberty w]
  puts $stream [join $lines \n]
  close $stream
  puts [format "input tables: %d checks rewritten at %d transitions (%s ps), the model's figures matched within %.3f ps, %s kept" \
    [llength $checks] [llength $transitions] [join $transitions {, }] $worst [expr {[llength $kept] ? [join $kept {, }] : "none"}]]
}

# Setup and hold constraint from each edge at each input, in the constraints' time unit
# With a zero input delay the port's own slack gives the worst check behind it: setup is the
# period less the setup slack, and hold the negative hold slack.
proc input_checks {ports} {
  set checks {}
  dict for {name clock} $ports {
    set pin [sta::get_port_pin [get_ports $name]]
    set period [get_property [get_clocks $clock] period]
    foreach edge {rise fall} {
      set setup [get_property $pin slack_max_$edge]
      set hold [get_property $pin slack_min_$edge]
      if {[string is double -strict $setup] && abs($setup) < 1e6} {
        dict set checks [list $name setup $edge] [expr {$period - $setup}]
      }
      if {[string is double -strict $hold] && abs($hold) < 1e6} {
        dict set checks [list $name hold $edge] [expr {-$hold}]
      }
    }
  }
  return $checks
}
