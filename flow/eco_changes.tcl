# Netlist snapshots and the change list of the ECO

# Instances {master x y orient}, signal pins {inst pin} to net, ports to net, nets to type
proc netlist_snapshot {} {
  set block [ord::get_db_block]
  set insts {}
  set pins {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set insts $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set pins [list $name [[$iterm getMTerm] getName]] [$net getName]
      }
    }
  }
  set ports {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set ports [$bterm getName] [$net getName]
    }
  }
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [$net getSigType]
    }
  }
  return [list $insts $pins $ports $nets]
}

# The change list is a Tcl script of eco_* commands (flow/eco_apply.tcl defines them).
# Every net whose pins change, or that reaches a cell that is new, removed, moved or
# resized, is listed for a new route.
proc write_changes {before after file_name} {
  lassign $before insts_before pins_before ports_before nets_before
  lassign $after insts_after pins_after ports_after nets_after
  set lines {}
  set reroute {}

  # Nets and cells
  dict for {net type} $nets_after {
    if {![dict exists $nets_before $net]} {
      lappend lines [list eco_net $net $type]
    }
  }
  set moved {}
  dict for {inst place} $insts_after {
    lassign $place master x y orient
    if {![dict exists $insts_before $inst]} {
      lappend lines [list eco_inst $inst $master $x $y $orient]
      continue
    }
    lassign [dict get $insts_before $inst] old_master old_x old_y old_orient
    if {$master ne $old_master} {
      lappend lines [list eco_master $inst $master]
      dict set moved $inst 1
    }
    if {$x != $old_x || $y != $old_y || $orient ne $old_orient} {
      lappend lines [list eco_place $inst $x $y $orient]
      dict set moved $inst 1
    }
  }
  dict for {inst place} $insts_before {
    if {![dict exists $insts_after $inst]} {
      dict set moved $inst 1
    }
  }

  # Connections
  dict for {pin net} $pins_before {
    lassign $pin inst
    if {![dict exists $pins_after $pin] && [dict exists $insts_after $inst]} {
      lappend lines [list eco_disconnect {*}$pin]
    }
    if {![dict exists $pins_after $pin] || [dict get $pins_after $pin] ne $net || [dict exists $moved $inst]} {
      dict set reroute $net 1
    }
  }
  dict for {pin net} $pins_after {
    lassign $pin inst
    if {![dict exists $pins_before $pin] || [dict get $pins_before $pin] ne $net} {
      lappend lines [list eco_connect {*}$pin $net]
      dict set reroute $net 1
    } elseif {[dict exists $moved $inst]} {
      dict set reroute $net 1
    }
  }
  dict for {port net} $ports_after {
    if {![dict exists $ports_before $port] || [dict get $ports_before $port] ne $net} {
      lappend lines [list eco_port $port $net]
      dict set reroute $net 1
      if {[dict exists $ports_before $port]} {
        dict set reroute [dict get $ports_before $port] 1
      }
    }
  }

  # Removals last, once nothing is connected to them
  dict for {inst place} $insts_before {
    if {![dict exists $insts_after $inst]} {
      lappend lines [list eco_remove_inst $inst]
    }
  }
  dict for {net type} $nets_before {
    if {![dict exists $nets_after $net]} {
      lappend lines [list eco_remove_net $net]
      dict unset reroute $net
    }
  }
  foreach net [dict keys $reroute] {
    lappend lines [list eco_reroute $net]
  }

  set channel [open $file_name w]
  puts $channel "# ECO change list of xdc, written by flow/eco.tcl"
  puts $channel [join $lines \n]
  close $channel
  utl::info FLW 759 "ECO: [llength $lines] changes written, [dict size $reroute] nets to route again."
}
