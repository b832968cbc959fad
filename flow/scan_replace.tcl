# Scan flop replacement, sourced after floorplan (POST_FLOORPLAN_TCL)

set scan_level $::env(IECC_SCAN_LEVEL)
if {$scan_level ni {chan top}} {
  error "IECC_SCAN_LEVEL must be chan or top, not '$scan_level'"
}

set block [ord::get_db_block]
set db [ord::get_db]

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  error "no scan_en port in [$block getName]"
}
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# Flops by eligibility
# Synchronizer flops stay plain and out of the chains, so that no chain starts or ends on a
# first stage that samples an asynchronous level.
set swapped [dict create]
set plain [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set master_name [$master getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
    continue
  }

  set module [$inst getModule]
  set module_name [expr {$module eq "NULL" ? "" : [$module getName]}]
  if {[string match iecc_sync* $module_name]} {
    dict incr plain "two-flop synchronizer (iecc_sync)"
    continue
  }
  if {[string match iecc_reset_sync* $module_name]} {
    dict incr plain "reset synchronizer with asynchronous clear (iecc_reset_sync)"
    continue
  }

  if {[string match SDF* $master_name]} {
    dict incr plain "already a scan flop"
    continue
  }
  if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive flavor]} {
    dict incr plain "$master_name has no scan twin"
    continue
  }

  # Nearest drive of the same threshold flavor
  set scan_master "NULL"
  for {set candidate $drive} {$candidate <= 4} {incr candidate} {
    set scan_master [$db findMaster SDFHx${candidate}_$flavor]
    if {$scan_master ne "NULL"} {
      break
    }
  }
  if {$scan_master eq "NULL"} {
    dict incr plain "$master_name has no SDFH of its flavor in the database"
    continue
  }

  # The scan twin has two more pins, which dbInst swapMaster refuses (ODB-0045), so we build
  # the twin under the same name and module and move every connection across.
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set connections {}
  foreach iterm [$inst getITerms] {
    lappend connections [[$iterm getMTerm] getName] [$iterm getNet] [$iterm getModNet]
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block $scan_master $name 0 $module]
  foreach {pin net mod_net} $connections {
    set iterm [$twin findITerm $pin]
    if {$net ne "NULL"} {
      $iterm connect $net
    }
    if {$mod_net ne "NULL"} {
      $iterm connect $mod_net
    }
  }
  [$twin findITerm SE] connect $scan_en_net
  $twin setOrient $orient
  if {$status ne "NONE"} {
    $twin setLocation {*}$location
    $twin setPlacementStatus $status
  }
  dict incr swapped [$scan_master getName]
}

# SI stays open until scan_stitch.tcl links the chains after global placement. An open input
# changes neither placement nor the functional timing, and no tie cells need removing later.

# Report
set swapped_total 0
dict for {name count} $swapped {
  puts "scan_replace: $count flops swapped to $name"
  incr swapped_total $count
}
dict for {reason count} $plain {
  puts "scan_replace: $count flops left plain: $reason"
}
puts "scan_replace: $swapped_total scan flops at level $scan_level, SE on net [$scan_en_net getName]"

if {$swapped_total == 0} {
  error "scan_replace found no flop to swap in [$block getName]"
}

# The top's RTL has iecc_sync instances, so finding none means the database lost its module
# hierarchy and their flops were swapped with the rest.
if {$scan_level eq "top" && ![dict exists $plain "two-flop synchronizer (iecc_sync)"]} {
  error "scan_replace found no iecc_sync flop at the top: the database has no module hierarchy"
}
