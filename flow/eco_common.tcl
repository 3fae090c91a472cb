# Wires and router markers of the ECO's detailed route

# Wire of a net as a list of encoder steps, read with the wire decoder
# The decoder gives a patch rectangle's four offsets only through references, which Tcl
# cannot pass, so they are read from the wire's data after the patch's opcode.
set wire_decoder [odb::dbWireDecoder]
proc wire_ops {net} {
  set decoder $::wire_decoder
  set ops {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $ops
  }
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $op {
      0 {
        lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      1 {
        lappend ops [list junction [$decoder getJunctionValue] [$decoder getWireType]]
      }
      2 {
        lappend ops [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      3 {
        lappend ops [list virtual [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      4 {
        lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      }
      5 {
        lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      }
      6 {
        lappend ops [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
      }
      7 {
        lappend ops [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
      }
      8 {
        set index [$decoder getJunctionId]
        set deltas {}
        for {set k 0} {$k < 4} {incr k} {
          lappend deltas [$wire getData [expr {$index + $k}]]
        }
        lappend ops [list rect {*}$deltas]
      }
      11 {
        lappend ops [list rule [[[$decoder getRule] getNonDefaultRule] getName]]
      }
      default {
        utl::error FLW 783 "ECO route: wire of [$net getName] has opcode $op, which is not copied."
      }
    }
  }
  return $ops
}

# Router's check over a box (database units), as a list of markers, each a list of its lines
proc box_markers {box report} {
  drt::check_drc -box $box -output_file $report
  set markers {}
  set marker {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" $line] && [llength $marker]} {
      lappend markers $marker
      set marker {}
    }
    if {[string trim $line] ne ""} {
      lappend marker [string trim $line]
    }
  }
  close $channel
  if {[llength $marker]} {
    lappend markers $marker
  }
  return [lsort -unique $markers]
}

# Nets among the given ones (an array of names) that markers not in the earlier list name
proc marked_nets {markers earlier names_var} {
  upvar $names_var names
  set nets {}
  foreach marker $markers {
    if {[lsearch -exact $earlier $marker] >= 0 || ![regexp {^srcs:(.*)$} [lindex $marker 1] -> sources]} {
      continue
    }
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name] && [info exists names($name)]} {
        lappend nets $name
      }
    }
  }
  return [lsort -unique $nets]
}
