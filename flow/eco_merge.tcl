# Wires of the ECO's open nets put into the database of the change list of xdc
#
# flow/eco_route.tcl routed the open nets in cut-down copies, one group at a time, and wrote
# their wires as the wire decoder reads them, together with the kept nets that it opened.
# They are encoded here in the same order, so every other wire stays as the first detailed
# route left it.

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] eco_common.tcl]
read_db $::env(ECO_OUTPUT)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set encoder [odb::dbWireEncoder]

proc layer_rule {ops index layer} {
  set next [lindex $ops [expr {$index + 1}]]
  if {[lindex $next 0] ne "rule"} {
    return {}
  }
  set name [lindex $next 1]
  set rule [[ord::get_db_block] findNonDefaultRule $name]
  if {$rule eq "NULL"} {
    set rule [[ord::get_db_tech] findNonDefaultRule $name]
  }
  if {$rule eq "NULL"} {
    utl::error FLW 791 "ECO merge: non-default rule $name is missing."
  }
  return [list [$rule getLayerRule $layer]]
}

proc eco_rewire {name ops} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    utl::error FLW 798 "ECO merge: opened net $name is missing or has no wire."
  }
  odb::dbWire_destroy [$net getWire]
  eco_wire $name $ops
}

proc eco_wire {name ops} {
  global block tech encoder
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 792 "ECO merge: net $name is missing."
  }
  if {[$net getWire] ne "NULL"} {
    utl::error FLW 793 "ECO merge: net $name has a wire already."
  }
  $encoder begin [odb::dbWire_create $net]
  set layer NULL
  set index 0
  foreach op $ops {
    switch [lindex $op 0] {
      path {
        lassign $op kind layer_name type
        set layer [$tech findLayer $layer_name]
        $encoder newPath $layer $type {*}[layer_rule $ops $index $layer]
      }
      junction {
        lassign $op kind junction type
        $encoder newPath $ids($junction) $type {*}[layer_rule $ops $index $layer]
      }
      short {
        lassign $op kind junction layer_name type
        set layer [$tech findLayer $layer_name]
        $encoder newPathShort $ids($junction) $layer $type {*}[layer_rule $ops $index $layer]
      }
      virtual {
        lassign $op kind junction layer_name type
        set layer [$tech findLayer $layer_name]
        $encoder newPathVirtualWire $ids($junction) $layer $type {*}[layer_rule $ops $index $layer]
      }
      point {
        set ids([lindex $op 1]) [$encoder addPoint {*}[lrange $op 2 end]]
      }
      via {
        set via [$block findVia [lindex $op 2]]
        if {$via eq "NULL"} {
          utl::error FLW 794 "ECO merge: via [lindex $op 2] of $name is missing."
        }
        set ids([lindex $op 1]) [$encoder addVia $via]
      }
      tech_via {
        set ids([lindex $op 1]) [$encoder addTechVia [$tech findVia [lindex $op 2]]]
      }
      rect {
        $encoder addRect {*}[lrange $op 1 end]
      }
      rule {
      }
    }
    incr index
  }
  $encoder end
  if {[wire_ops $net] ne $ops} {
    utl::error FLW 799 "ECO merge: wire of $name reads back differently."
  }
}

proc group_box {group} {
  set channel [open $::env(ECO_DIR)/box_$group.txt]
  set box {}
  foreach coordinate [string trim [read $channel]] {
    lappend box [expr {int(round($coordinate * [[ord::get_db_block] getDbUnitsPerMicron]))}]
  }
  close $channel
  return $box
}

set channel [open $::env(ECO_DIR)/groups.txt]
set groups [string trim [read $channel]]
close $channel

# Markers of the kept wires alone, before the new ones go in
set before {}
for {set group 1} {$group <= $groups} {incr group} {
  lappend before {*}[box_markers [group_box $group] $::env(REPORTS_DIR)/5_route_drc_kept_$group.rpt]
}

set open_names {}
for {set group 1} {$group <= $groups} {incr group} {
  set channel [open $::env(ECO_DIR)/routes_$group.tcl]
  foreach line [split [read $channel] \n] {
    if {[lindex $line 0] in {eco_wire eco_rewire}} {
      lappend open_names [lindex $line 1]
    }
  }
  close $channel
  source $::env(ECO_DIR)/routes_$group.tcl
}

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  utl::error FLW 795 "ECO merge: $unrouted nets without a wire."
}

# Markers that the new and moved wires bring
# Markers that were there before are left, since the first route stands for them. A new
# marker on a new or moved wire stops the flow.
set after {}
for {set group 1} {$group <= $groups} {incr group} {
  lappend after {*}[box_markers [group_box $group] $::env(REPORTS_DIR)/5_route_drc_merged_$group.rpt]
}
array set routed_names {}
foreach name $open_names {
  set routed_names($name) 1
}
set marked [marked_nets $after $before routed_names]
foreach name $marked {
  utl::warn FLW 790 "ECO merge: new marker on $name."
}
set new_markers [llength $marked]
utl::info FLW 796 "ECO merge: [llength $before] markers in the groups' boxes before, [llength $after]\
 after, $new_markers new or moved nets on new ones."
if {$new_markers > 0} {
  utl::error FLW 797 "ECO merge: new markers on $new_markers new or moved nets."
}

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
write_db $::env(RESULTS_DIR)/5_2_route.odb
