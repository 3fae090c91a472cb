# Detailed route of the ECO's open nets, one group of them at a time, in a cut-down copy of
# the routed database of xdc
#
# With every wire kept, the router still walks every tile of the block in its first three
# iterations, and a tile holds the shapes of its region until its batch of tiles ends. A few
# hundred open nets then cost nearly the time and memory of a full route (run 15: 27 minutes
# an iteration on 8 threads, 39 GB; run 24: 20 GB at 12% of the first iteration with half
# the nets hidden). This session therefore keeps only what lies in one group of windows
# around the open nets (ECO_GROUP, counted from 1), limits the gcell grid and so the router's
# tiles to the group's box, and writes the wires of the group's open nets, and of the kept
# nets that it had to open, to a file that flow/eco_merge.tcl puts into the database of the
# change list. No database is written here.

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] eco_common.tcl]
read_db $::env(ECO_OUTPUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Windows
# A window is an open net's guides and pins, 4 um larger on every side, on a grid of 2 um.
# The first iterations route within the guides, and a route moves by less than a tile of 7
# gcells (4 um) after that, so nothing outside the windows comes within the spacing rules of
# a new wire. flow/eco_merge.tcl checks the result in every window. Windows that touch form
# a group.
set margin [expr {4 * $dbu}]
set step [expr {2 * $dbu}]
array set window {}
proc mark_window {x0 y0 x1 y1} {
  global step margin window
  for {set i [expr {($x0 - $margin) / $step}]} {$i <= ($x1 + $margin) / $step} {incr i} {
    for {set j [expr {($y0 - $margin) / $step}]} {$j <= ($y1 + $margin) / $step} {incr j} {
      set window($i,$j) 0
    }
  }
}

proc in_window {x0 y0 x1 y1} {
  global step window group
  for {set i [expr {$x0 / $step}]} {$i <= $x1 / $step} {incr i} {
    for {set j [expr {$y0 / $step}]} {$j <= $y1 / $step} {incr j} {
      if {[info exists window($i,$j)] && $window($i,$j) == $group} {
        return 1
      }
    }
  }
  return 0
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc guide_boxes {net} {
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc pin_boxes {net} {
  set boxes {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    lappend boxes [box_of $term]
  }
  return $boxes
}

# Bounding box of a wire, from its shapes
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc wire_box {wire} {
  global path_itr path path_shape
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set x0 [expr {min($x0, [$shape xMin])}]
      set y0 [expr {min($y0, [$shape yMin])}]
      set x1 [expr {max($x1, [$shape xMax])}]
      set y1 [expr {max($y1, [$shape yMax])}]
    }
  }
  if {$x0 == inf} {
    return {}
  }
  return [list [list [expr {int($x0)}] [expr {int($y0)}] [expr {int($x1)}] [expr {int($y1)}]]]
}

set all_open {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  lappend all_open $net
  foreach box [concat [pin_boxes $net] [guide_boxes $net]] {
    mark_window {*}$box
  }
}
if {![llength $all_open]} {
  utl::error FLW 780 "ECO route: no open net."
}

# Groups, numbered from the lower left
set groups 0
foreach key [lsort -dictionary [array names window]] {
  if {$window($key) > 0} {
    continue
  }
  incr groups
  set window($key) $groups
  set stack [list $key]
  while {[llength $stack]} {
    lassign [split [lindex $stack end] ,] i j
    set stack [lrange $stack 0 end-1]
    foreach {di dj} {1 0 -1 0 0 1 0 -1} {
      set next "[expr {$i + $di}],[expr {$j + $dj}]"
      if {[info exists window($next)] && $window($next) == 0} {
        set window($next) $groups
        lappend stack $next
      }
    }
  }
}
set channel [open $::env(ECO_DIR)/groups.txt w]
puts $channel $groups
close $channel

# Groups beyond the router's memory
# Each kept net with a wire costs the router about 1 MB as it reads the copy, and the 18,255
# kept nets of one group took it past 20 GB (run 24). The first session therefore counts the
# kept nets of every group and, where one has more than 8,000, asks for the full detailed
# route instead (full_route.txt) and routes nothing.
set group $::env(ECO_GROUP)
if {$group == 1} {
  array set reach {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set touched {}
    foreach box [concat [pin_boxes $net] [wire_box [$net getWire]]] {
      lassign $box left bottom right top
      for {set i [expr {$left / $step}]} {$i <= $right / $step} {incr i} {
        for {set j [expr {$bottom / $step}]} {$j <= $top / $step} {incr j} {
          if {[info exists window($i,$j)]} {
            lappend touched $window($i,$j)
          }
        }
      }
    }
    foreach reached [lsort -unique $touched] {
      incr reach($reached)
    }
  }
  foreach reached [lsort -integer [array names reach]] {
    if {$reach($reached) > 8000} {
      set channel [open $::env(ECO_DIR)/full_route.txt w]
      puts $channel "group $reached reaches $reach($reached) kept nets"
      close $channel
      utl::warn FLW 788 "ECO route: group $reached reaches $reach($reached) kept nets, more than\
 8000; the full detailed route takes over."
      exit
    }
  }
}
set open_nets {}
foreach net $all_open {
  if {[in_window {*}[lindex [pin_boxes $net] 0]]} {
    lappend open_nets $net
  } else {
    odb::dbNet_destroy $net
  }
}

# Group's box, on the global route's gcells
set grid [$block getGCellGrid]
set pitch [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
set x0 inf
set y0 inf
set x1 -inf
set y1 -inf
set area 0
foreach key [array names window] {
  if {$window($key) != $group} {
    continue
  }
  lassign [split $key ,] i j
  set x0 [expr {min($x0, $i * $step)}]
  set y0 [expr {min($y0, $j * $step)}]
  set x1 [expr {max($x1, ($i + 1) * $step)}]
  set y1 [expr {max($y1, ($j + 1) * $step)}]
  incr area
}
set die [$block getDieArea]
set x0 [expr {max(0, int($x0) / $pitch * $pitch)}]
set y0 [expr {max(0, int($y0) / $pitch * $pitch)}]
set columns [expr {(min([$die xMax], int($x1)) - $x0 + $pitch - 1) / $pitch}]
set rows [expr {(min([$die yMax], int($y1)) - $y0 + $pitch - 1) / $pitch}]
set x1 [expr {$x0 + $columns * $pitch}]
set y1 [expr {$y0 + $rows * $pitch}]

# Signal nets
# A net that reaches the group's windows is kept whole, and every kept net loses its guides
# here, so that the router treats its wire as fixed and reads no guide of it. A kept net that
# a new marker names is opened below with its guides restored.
set kept {}
set removed 0
array set guides_of {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [lsearch -exact $open_nets $net] >= 0} {
    continue
  }
  set boxes [concat [pin_boxes $net] [guide_boxes $net]]
  if {[$net getWire] ne "NULL"} {
    lappend boxes {*}[wire_box [$net getWire]]
  }
  set inside 0
  foreach box $boxes {
    if {[in_window {*}$box]} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    odb::dbNet_destroy $net
    incr removed
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  set guides_of([$net getName]) $guides
  $net clearGuides
  lappend kept $net
}

# Cells outside the group's windows with no kept net
set cells_removed 0
foreach inst [$block getInsts] {
  if {[in_window {*}[box_of $inst]]} {
    continue
  }
  set connected 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      set connected 1
      break
    }
  }
  if {!$connected} {
    odb::dbInst_destroy $inst
    incr cells_removed
  }
}

# Supply shapes outside the group's windows
set grid_removed 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![in_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        odb::dbSBox_destroy $box
        incr grid_removed
      }
    }
  }
}

# Gcell grid over the group's box
$grid resetGrid
$grid addGridPatternX $x0 $columns $pitch
$grid addGridPatternY $y0 $rows $pitch

# The router stretches the outer gcells of its grid to the die's edges, so the die is cut to
# the grid as well.
set box [odb::Rect]
$box init $x0 $y0 $x1 $y1
$block setDieArea $box
set channel [open $::env(ECO_DIR)/box_$group.txt w]
puts $channel [list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
  [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
close $channel

utl::info FLW 781 "ECO route: group $group of $groups, [llength $open_nets] open nets in windows of\
 [expr {$area * 4}] um2, box ([expr {$x0 / $dbu}], [expr {$y0 / $dbu}]) to ([expr {$x1 / $dbu}],\
 [expr {$y1 / $dbu}]) um; [llength $kept] nets kept, $removed nets,\
 $cells_removed cells and $grid_removed grid shapes left out."

# Detailed route
# The router's tiles read spacing markers between kept wires of clock nets and the supply
# rails that its own check of the same database does not report (run 24), and they may not
# move kept wires, so the route need not end at zero. It stops after five iterations, of
# which the first three walk the whole grid. The router's own check over the box then judges
# the result. A marker that was not there before the route and names an open or kept net
# takes that net's wire out, a kept net gets its guides back, and the route runs again, at
# most twice more.
array set routed_names {}
foreach net [concat $open_nets $kept] {
  set routed_names([$net getName]) 1
}
set opened {}
set before [box_markers [list $x0 $y0 $x1 $y1] $::env(REPORTS_DIR)/5_route_drc_kept_$group.rpt]
for {set round 1} {1} {incr round} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_$group.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter 4 -verbose 1
  set after [box_markers [list $x0 $y0 $x1 $y1] $::env(REPORTS_DIR)/5_route_drc_check_$group.rpt]
  set marked [marked_nets $after $before routed_names]
  utl::info FLW 786 "ECO route: group $group, round $round: [llength $before] markers in the box\
 before, [llength $after] after, [llength $marked] nets on new ones."
  if {![llength $marked]} {
    break
  }
  if {$round == 3} {
    utl::error FLW 787 "ECO route: new markers on [join $marked {, }] after three rounds."
  }
  foreach name $marked {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[info exists guides_of($name)] && [lsearch -exact $opened $net] < 0} {
      foreach guide $guides_of($name) {
        lassign $guide layer via_layer box congested jumper to_term
        set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $to_term
      }
      lappend opened $net
    }
  }
}

# Wires of the open nets and of the kept nets that were opened
set channel [open $::env(ECO_DIR)/routes_$group.tcl w]
puts $channel "# Wires of the ECO's open nets, written by flow/eco_route.tcl"
set unrouted 0
foreach net $open_nets {
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    continue
  }
  puts $channel [list eco_wire [$net getName] [wire_ops $net]]
}
foreach net $opened {
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    continue
  }
  puts $channel [list eco_rewire [$net getName] [wire_ops $net]]
}
close $channel
if {$unrouted > 0} {
  utl::error FLW 782 "ECO route: $unrouted open or opened nets without a wire."
}
utl::info FLW 784 "ECO route: wires of [llength $open_nets] open and [llength $opened] opened kept nets of\
 group $group written."
