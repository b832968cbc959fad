# Procedures shared by the repair stage's sessions (flow/eco_repair.tcl, flow/eco_route.tcl) and the
# top's tree stage (flow/iecc/clock_balance.tcl)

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

# A buffer at each port that lacks one (the port's net keeps the port's name), placed at the pin and
# left for the caller's legalization; returns the ports served.
proc insert_port_buffers {} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set missing [unbuffered_ports]
  puts "port buffers: [llength $missing] ports without a buffer: [lmap b $missing {$b getName}]"
  set serial 0
  while {[$block findInst "port_buffer_[expr {$serial + 1}]"] ne "NULL"} {
    incr serial
  }
  foreach bterm $missing {
    set net [$bterm getNet]
    set pin_box [$bterm getBBox]
    set name "port_buffer_[incr serial]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set port_name [$bterm getName]
    if {[$net getName] eq $port_name} {
      $net rename "${name}_logic"
    }
    set port_net [odb::dbNet_create $block $port_name]
    $port_net setSigType SIGNAL
    $bterm disconnect
    $bterm connect $port_net
    if {[$bterm getIoType] eq "OUTPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $port_net
    } else {
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $net
    }
    # Clamp the pin's place into the core; the legalizer takes it to the nearest free site.
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$buffer_master getWidth], [$pin_box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$buffer_master getHeight], [$pin_box yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "port buffers: $name on [$bterm getName]"
  }
  return $missing
}

# Marks the buffer at each signal port do-not-touch, so that timing repair's unbuffer move leaves it
# in place; returns how many were marked.
proc keep_port_buffers {} {
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[is_buffer $inst] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        incr kept
      }
    }
  }
  return $kept
}

proc eco_report {label} {
  puts "eco repair: $label"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_check_types -max_slew -max_capacitance -violators -max_count 10
}

# Pins over the slew limit, as report_check_types lists them
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin slack]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# The next stronger master of a kit cell's family in the same flavour (OR4x1_ASAP7_75t_L to
# OR4x2_ASAP7_75t_L), among the masters that the flow may use; "" if there is none.
proc stronger_master {master} {
  set pattern {^(.*)x([0-9p]+)f?(_ASAP7_75t_[A-Z]+)$}
  if {![regexp $pattern [$master getName] -> stem drive flavour]} {
    return ""
  }
  set own [string map {p .} $drive]
  set best ""
  set best_drive ""
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {![regexp $pattern $name -> other_stem other_drive other_flavour]} continue
      if {$other_stem ne $stem || $other_flavour ne $flavour} continue
      set value [string map {p .} $other_drive]
      if {$value <= $own} continue
      set barred 0
      foreach bar $::env(DONT_USE_CELLS) {
        if {[string match $bar $name]} {
          set barred 1
        }
      }
      if {$barred} continue
      if {$best eq "" || $value < $best_drive} {
        set best $other
        set best_drive $value
      }
    }
  }
  return $best
}

# Slew misses left after routing: the driver of each net with a pin over the limit is swapped for the
# next stronger cell of its family until the net passes or the family ends. This is for the last few
# nets that the routed wires made slower than the placement's estimate; slew is repaired at its
# cause in placement.
proc upsize_slew_drivers {rounds} {
  set swapped {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set drivers {}
    foreach name [slew_violators] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
    if {![dict size $drivers]} {
      break
    }
    set changed 0
    foreach name [dict keys $drivers] {
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
      set master [stronger_master [$inst getMaster]]
      if {$master eq ""} {
        puts "eco repair: no stronger cell for $name ([[$inst getMaster] getName])"
        continue
      }
      puts "eco repair: slew driver $name [[$inst getMaster] getName] -> [$master getName]"
      $inst swapMaster $master
      lappend swapped $name
      incr changed
    }
    if {!$changed} {
      break
    }
  }
  return $swapped
}
