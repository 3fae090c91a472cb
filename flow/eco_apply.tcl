# ECO change list played on the routed database of xdc
#
# No extraction runs in this session, so the routed wires stay exactly as the router wrote
# them. The touched nets lose their wires, global routing gives them new guides, and the
# flow's detailed route then routes those nets alone.

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_INPUT)
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set db [ord::get_db]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 770 "ECO change list names a missing cell $name."
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 771 "ECO change list names a missing net $name."
  }
  return $net
}

proc eco_net {name type} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType $type
}

set changed_cells {}
proc eco_inst {name master x y orient} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  lappend ::changed_cells $inst
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc eco_master {name master} {
  [find_inst $name] swapMaster [[ord::get_db] findMaster $master]
  lappend ::changed_cells [find_inst $name]
}

proc eco_place {name x y orient} {
  set inst [find_inst $name]
  lappend ::changed_cells $inst
  $inst setOrient $orient
  $inst setLocation $x $y
}

proc eco_disconnect {name pin} {
  [[find_inst $name] findITerm $pin] disconnect
}

proc eco_connect {name pin net} {
  set iterm [[find_inst $name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [find_net $net]
}

proc eco_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  $bterm disconnect
  $bterm connect [find_net $net]
}

proc eco_remove_inst {name} {
  odb::dbInst_destroy [find_inst $name]
}

proc eco_remove_net {name} {
  odb::dbNet_destroy [find_net $name]
}

set reroute {}
proc eco_reroute {name} {
  lappend ::reroute [find_net $name]
}

# Changes
remove_fillers
global_route -start_incremental
source $::env(ECO_DIR)/changes.tcl
source [file join [file dirname [info script]] connect.tcl]
check_placement -verbose

# Neighbours
# A new cell beside a routed pin can take that pin's access points, and the router then
# stops (DRT-1231) once it rips up the pin's net. The nets of every cell within 2 um of a
# new, moved or resized cell are therefore routed again too.
set microns [$block getDbUnitsPerMicron]
set bucket_size [expr {4 * $microns}]
set buckets {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bucket_size}]} {$bx <= [$box xMax] / $bucket_size} {incr bx} {
    for {set by [expr {[$box yMin] / $bucket_size}]} {$by <= [$box yMax] / $bucket_size} {incr by} {
      dict lappend buckets $bx,$by $inst
    }
  }
}
set margin [expr {2 * $microns}]
set neighbours {}
foreach cell [lsort -unique $changed_cells] {
  set box [$cell getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  for {set bx [expr {$x0 / $bucket_size}]} {$bx <= $x1 / $bucket_size} {incr bx} {
    for {set by [expr {$y0 / $bucket_size}]} {$by <= $y1 / $bucket_size} {incr by} {
      if {![dict exists $buckets $bx,$by]} {
        continue
      }
      foreach inst [dict get $buckets $bx,$by] {
        set other [$inst getBBox]
        if {[$other xMax] >= $x0 && [$other xMin] <= $x1 && [$other yMax] >= $y0 && [$other yMin] <= $y1} {
          dict set neighbours $inst 1
        }
      }
    }
  }
}
foreach inst [dict keys $neighbours] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend reroute $net
    }
  }
}
set reroute [lsort -unique $reroute]
utl::info FLW 774 "ECO: [llength $changed_cells] changed cells, [dict size $neighbours] cells within 2 um."

# Touched nets lose their wires
set wires 0
foreach net $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
global_route -end_incremental -congestion_report_file $::env(ECO_DIR)/congestion_apply.rpt
utl::info FLW 772 "ECO: [llength $reroute] nets to route again, $wires of them had wires."

set unguided 0
foreach net $reroute {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
    incr unguided
  }
}
if {$unguided > 0} {
  utl::error FLW 773 "$unguided nets of the ECO have no routing guide."
}

write_db $::env(ECO_OUTPUT)
