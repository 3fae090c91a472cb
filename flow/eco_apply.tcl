# ECO change list played on the routed database of xdc
#
# No extraction runs in this session, so the database stays as the router wrote it, apart
# from the changes and the wires taken out below.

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

proc eco_inst {name master x y orient} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc eco_master {name master} {
  [find_inst $name] swapMaster [[ord::get_db] findMaster $master]
}

proc eco_place {name x y orient} {
  set inst [find_inst $name]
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

# Routing
# Only the touched nets lose their wires, so the detailed route keeps every other wire and the
# parasitics that the ECO judged. The router can still stop on a pin of a kept net that it had
# to rip up (DRT-1231, run 15). Each such pin is added to no_access.txt and the route is tried
# again with that net's wire taken out as well (run 32). ECO_ROUTE_ALL takes out every signal
# wire, the fallback of runs 15 and 30.
global_route -end_incremental -congestion_report_file $::env(ECO_DIR)/congestion_apply.rpt
set unguided 0
foreach net $reroute {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
    incr unguided
  }
}
if {$unguided > 0} {
  utl::error FLW 773 "$unguided nets of the ECO have no routing guide."
}
set no_access $::env(ECO_DIR)/no_access.txt
if {[file exists $no_access]} {
  set stream [open $no_access]
  foreach name [split [string trim [read $stream]] "\n"] {
    set pin [$block findITerm $name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      utl::error FLW 780 "No net on the pin $name that the router named."
    }
    lappend reroute [$pin getNet]
  }
  close $stream
}
set cleared $reroute
if {$::env(ECO_ROUTE_ALL)} {
  set cleared {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend cleared $net
    }
  }
}
set wires 0
foreach net [lsort -unique $cleared] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
utl::info FLW 772 "ECO: [llength $reroute] nets touched, wires of $wires nets taken out."

write_db $::env(ECO_OUTPUT)
