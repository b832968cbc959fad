# The top's setup slack at each partition pin, in one mode at one corner (OpenROAD)
#
# Reads the top's database with the partition's view of this corner, with every hold buffer in place,
# and prints the worst setup slack at each partition pin (scripts/port_budgets.py, maximum budgets).

set mode $::env(IECC_MODE)

suppress_message STA 1212
foreach lib $::env(IECC_LIBERTY) {
  read_liberty $lib
}
read_db $::env(IECC_ODB)

source $::env(PLATFORM_DIR)/setRC.tcl
proc read_parasitics {} {
  if {$::env(IECC_SPEF) ne ""} {
    read_spef $::env(IECC_SPEF)
  } else {
    estimate_parasitics -global_routing
  }
}
read_parasitics

set ::clock_tree_built 1
cd $::env(IECC_ROOT)
source constraints/iecc.$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_parasitics

proc value {pin property} {
  set found [get_property $pin $property]
  if {$found eq "" || $found eq "INF" || $found eq "-INF"} {
    return ""
  }
  return $found
}

proc earliest {values} {
  set kept {}
  foreach value $values {
    if {$value ne ""} {
      lappend kept $value
    }
  }
  if {![llength $kept]} {
    return NA
  }
  return [tcl::mathfunc::min {*}$kept]
}

set instances [get_cells -filter "ref_name == iecc_chan"]
if {![llength $instances]} {
  error "no iecc_chan instance in $::env(IECC_ODB)"
}
foreach instance $instances {
  set name [get_full_name $instance]
  foreach pin [get_pins -of_objects $instance] {
    set port [get_property $pin lib_pin_name]
    if {$port eq "clk" || [string match V* $port]} continue
    set slack [earliest [list [value $pin slack_max_rise] [value $pin slack_max_fall]]]
    puts "SETUP pin $name $port [get_property $pin direction] $slack"
  }
}
puts "SETUP end"
