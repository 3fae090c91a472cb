# Scan flops and chains of xdc

set db [ord::get_db]
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock gate that drives a net, or else the net itself
proc clock_source {net} {
  set source [list net $net]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [master_of $driver]
    if {[string match ICG* $master]} {
      return [list gate [$driver getInst]]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $source
}

# Flops {inst x y} of the pool below an item of the gate tree
proc tree_flops {tree pool item} {
  if {[lindex $item 0] eq "group"} {
    set source [lindex $item 1]
    return [expr {[dict exists $pool $source] ? [dict get $pool $source] : {}}]
  }
  set flops {}
  foreach child [dict get $tree $item] {
    lappend flops {*}[tree_flops $tree $pool $child]
  }
  return $flops
}

proc centre {flops} {
  set x 0.0
  set y 0.0
  foreach flop $flops {
    set x [expr {$x + [lindex $flop 1]}]
    set y [expr {$y + [lindex $flop 2]}]
  }
  return [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
}

proc angle {point origin} {
  return [expr {atan2([lindex $point 1] - [lindex $origin 1], [lindex $point 0] - [lindex $origin 0])}]
}

proc distance {flop point} {
  return [expr {abs([lindex $flop 1] - [lindex $point 0]) + abs([lindex $flop 2] - [lindex $point 1])}]
}

# Groups {source flops} below an item, children in order of angle round origin
proc sweep_groups {tree pool item origin} {
  if {[lindex $item 0] eq "group"} {
    set flops [tree_flops $tree $pool $item]
    return [expr {[llength $flops] ? [list [list [lindex $item 1] $flops]] : {}}]
  }
  set keyed {}
  foreach child [dict get $tree $item] {
    set flops [tree_flops $tree $pool $child]
    if {[llength $flops]} {
      lappend keyed [list $child [angle [centre $flops] $origin]]
    }
  }
  set groups {}
  foreach child [lsort -real -index 1 $keyed] {
    lappend groups {*}[sweep_groups $tree $pool [lindex $child 0] $origin]
  }
  return $groups
}

# Groups {source flops} of one chain below an item. The child nearest the entry comes
# first and the one nearest the exit last, with the others in order round their common
# centre between them, so that the chain leaves its ports and comes back to them.
proc loop_groups {tree pool item entry exit} {
  if {[lindex $item 0] eq "group"} {
    set flops [tree_flops $tree $pool $item]
    return [expr {[llength $flops] ? [list [list [lindex $item 1] $flops]] : {}}]
  }
  set children {}
  foreach child [dict get $tree $item] {
    set flops [tree_flops $tree $pool $child]
    if {[llength $flops]} {
      lappend children [list $child $flops]
    }
  }
  if {[llength $children] == 0} {
    return {}
  }
  if {[llength $children] == 1} {
    return [loop_groups $tree $pool [lindex $children 0 0] $entry $exit]
  }
  foreach end {first last} point [list $entry $exit] {
    set best inf
    foreach child $children {
      foreach flop [lindex $child 1] {
        if {[distance $flop $point] < $best} {
          set best [distance $flop $point]
          set $end $child
        }
      }
    }
    set children [lsearch -all -inline -exact -not $children [set $end]]
  }
  set all {}
  foreach child [list $first $last {*}$children] {
    lappend all {*}[lindex $child 1]
  }
  set middle [centre $all]
  set start [angle [centre [lindex $first 1]] $middle]
  set keyed {}
  foreach child $children {
    set turn [expr {fmod([angle [centre [lindex $child 1]] $middle] - $start + 8 * atan(1), 8 * atan(1))}]
    lappend keyed [list {*}$child $turn]
  }
  set sequence [list $first {*}[lsort -real -index 2 $keyed] $last]
  set groups {}
  for {set index 0} {$index < [llength $sequence]} {incr index} {
    set from [expr {$index == 0 ? $entry : [centre [lindex $sequence $index-1 1]]}]
    set to [expr {$index == [llength $sequence] - 1 ? $exit : [centre [lindex $sequence $index+1 1]]}]
    lappend groups {*}[loop_groups $tree $pool [lindex $sequence $index 0] $from $to]
  }
  return $groups
}

# Strips across axis (1 for x, 2 for y), run in alternating directions
proc serpentine {flops width axis forward up} {
  set along [expr {3 - $axis}]
  set keyed {}
  foreach flop $flops {
    set strip [expr {int(floor([lindex $flop $axis] / $width))}]
    set position [lindex $flop $along]
    lappend keyed [list $flop [expr {$forward ? $strip : -$strip}] \
      [expr {($strip % 2 == 0) == $up ? $position : -$position}]]
  }
  set order {}
  foreach item [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
    lappend order [lindex $item 0]
  }
  return $order
}

proc chain_wire {flops} {
  set length 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    set length [expr {$length + [distance $from [lrange $to 1 2]]}]
  }
  return $length
}

# Path through one group from entry to exit
proc group_path {flops entry exit} {
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lsort -integer [lmap flop $flops {lindex $flop 1}]]
  set ys [lsort -integer [lmap flop $flops {lindex $flop 2}]]
  set area [expr {max(([lindex $xs end] - [lindex $xs 0]) * double([lindex $ys end] - [lindex $ys 0]), $microns * $microns)}]
  set pitch [expr {sqrt($area / [llength $flops])}]
  set best inf
  foreach width [list [expr {3 * $microns}] [expr {5 * $microns}] [expr {8 * $microns}] $pitch [expr {1.4 * $pitch}] [expr {2 * $pitch}]] {
    foreach axis {1 2} {
      foreach forward {0 1} {
        foreach up {0 1} {
          set order [serpentine $flops $width $axis $forward $up]
          set length [expr {[distance [lindex $order 0] $entry] + [chain_wire $order] + [distance [lindex $order end] $exit]}]
          if {$length < $best} {
            set best $length
            set path $order
          }
        }
      }
    }
  }

  # Crossings out. A reversal spans at most 20 flops, which keeps the run to seconds.
  set points [list [list {} {*}$entry] {*}$path [list {} {*}$exit]]
  set count [llength $points]
  for {set pass 0} {$pass < 10} {incr pass} {
    set changed 0
    for {set i 0} {$i < $count - 3} {incr i} {
      lassign [lindex $points $i] flop ax ay
      lassign [lindex $points $i+1] flop bx by
      for {set j [expr {$i + 2}]} {$j < min($count - 1, $i + 20)} {incr j} {
        lassign [lindex $points $j] flop cx cy
        lassign [lindex $points $j+1] flop dx dy
        if {abs($ax - $cx) + abs($ay - $cy) + abs($bx - $dx) + abs($by - $dy) <
            abs($ax - $bx) + abs($ay - $by) + abs($cx - $dx) + abs($cy - $dy)} {
          set points [lreplace $points $i+1 $j {*}[lreverse [lrange $points $i+1 $j]]]
          lassign [lindex $points $i+1] flop bx by
          set changed 1
        }
      }
    }
    if {!$changed} {
      break
    }
  }
  return [lrange $points 1 end-1]
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc net_of {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

set scan_enable [net_of [$block findBTerm scan_en]]

set plain_flops {}
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    lappend plain_flops $inst
  }
}

if {[llength $plain_flops] > 0} {

  # Scan flops. SDFH has the same QN output as DFFHQN, so data paths are unchanged. SI takes
  # the flop's own QN until the chains are stitched, so that no input floats before then.
  foreach flop $plain_flops {
    set name [$flop getName]
    regsub {^DFFHQN} [[$flop getMaster] getName] SDFH scan_master
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$flop findITerm $pin] getNet]
    }
    odb::dbInst_destroy $flop
    set scan_flop [odb::dbInst_create $block [$db findMaster $scan_master] $name]
    dict for {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets QN]
  }
  utl::info FLW 701 "Swapped [llength $plain_flops] flops for scan flops."

  # Every flop must now be a scan flop
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
      utl::error FLW 702 "[$inst getName] ($master) has no scan twin."
    }
  }

  # Clock gates from synthesis have SE tied low. They must open in shift like the RTL's own.
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set test_enable [$inst findITerm SE]
    set tie_net [$test_enable getNet]
    if {$tie_net eq $scan_enable} {
      continue
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      set tie [[driver_of $tie_net] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  utl::info FLW 703 "Connected SE of $gates clock gates to scan_en."

} else {

  # Chains by clock gate. Two flops on different branches of the clock tree see clock that
  # they do not share, and on a shift path the 5% derate turns that into hold repair. The
  # flops are therefore grouped by the clock gate that drives them (or by clock net where
  # there is none), and groups below one gate stay together at every level up to the root.
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }

  set chains {}
  for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    lappend chains [list $index $scan_in $scan_out [[$scan_in getBBox] yCenter] [[$scan_out getBBox] yCenter]]
  }
  set chains [lsort -integer -index 3 [lsort -integer -index 0 $chains]]
  set chain_count [llength $chains]
  if {$chain_count == 0 || [llength $flops] == 0} {
    utl::error FLW 707 "Found $chain_count scan inputs and [llength $flops] scan flops."
  }

  # Gate tree
  set groups {}
  foreach flop $flops {
    set net [[[lindex $flop 0] findITerm CLK] getNet]
    if {$net ne "NULL"} {
      dict lappend groups [clock_source $net] $flop
    }
  }
  set tree [dict create root {}]
  foreach source [dict keys $groups] {
    dict lappend tree $source [list group $source]
    set node $source
    while {$node ne "root"} {
      if {[lindex $node 0] eq "gate"} {
        set parent [clock_source [[[lindex $node 1] findITerm CLK] getNet]]
      } else {
        set parent root
      }
      if {[dict exists $tree $parent] && [lsearch -exact [dict get $tree $parent] $node] >= 0} {
        break
      }
      dict lappend tree $parent $node
      set node $parent
    }
  }

  # Partition
  # The groups are taken in order of angle round the scan ports, from the bottom edge over
  # the right to the top, and the sequence is cut into chains of equal length. A group is
  # split only where a cut falls.
  set origin_x 0.0
  set origin_y 0.0
  foreach chain $chains {
    foreach port [lrange $chain 1 2] {
      set origin_x [expr {$origin_x + [[$port getBBox] xCenter] / (2.0 * $chain_count)}]
      set origin_y [expr {$origin_y + [[$port getBBox] yCenter] / (2.0 * $chain_count)}]
    }
  }
  set origin [list $origin_x $origin_y]
  set sequence {}
  foreach group [sweep_groups $tree $groups root $origin] {
    lassign $group source members
    set keyed [lmap flop $members {list {*}$flop [angle [lrange $flop 1 2] $origin]}]
    foreach flop [lsort -real -index 3 $keyed] {
      lappend sequence [list $source [lrange $flop 0 2]]
    }
  }

  set flop_count [llength $sequence]
  set first 0
  set orders {}
  set on_chains {}
  for {set piece 0} {$piece < $chain_count} {incr piece} {
    lassign [lindex $chains $piece] index scan_in scan_out
    set length [expr {$flop_count / $chain_count + ($piece < $flop_count % $chain_count)}]
    set pool {}
    foreach item [lrange $sequence $first [expr {$first + $length - 1}]] {
      dict lappend pool {*}$item
    }
    incr first $length

    # Order inside the chain
    set entry [list [[$scan_in getBBox] xCenter] [[$scan_in getBBox] yCenter]]
    set exit [list [[$scan_out getBBox] xCenter] [[$scan_out getBBox] yCenter]]
    set chain_groups [loop_groups $tree $pool root $entry $exit]
    set order {}
    set at $entry
    for {set position 0} {$position < [llength $chain_groups]} {incr position} {
      if {$position + 1 < [llength $chain_groups]} {
        set next [centre [lindex $chain_groups $position+1 1]]
      } else {
        set next $exit
      }
      set stretch [group_path [lindex $chain_groups $position 1] $at $next]
      lappend order {*}$stretch
      set at [lrange [lindex $stretch end] 1 2]
    }
    foreach flop $order {
      dict set on_chains [lindex $flop 0] $index
    }
    if {[llength $order] == 0} {
      utl::error FLW 708 "Scan chain $index is empty."
    }
    set wire_length [expr {([distance [lindex $order 0] $entry] + [chain_wire $order] + [distance [lindex $order end] $exit]) / double([$block getDbUnitsPerMicron])}]
    lappend orders [list $index $scan_in $scan_out [lmap flop $order {lindex $flop 0}] [expr {[llength $chain_groups] - 1}] $wire_length]
  }

  # Every scan flop on exactly one chain, before any net is changed
  set missing [lsearch -all -inline -not -exact [lmap flop $flops {
    expr {[dict exists $on_chains [lindex $flop 0]] ? "" : [[lindex $flop 0] getName]}
  }] ""]
  set total 0
  foreach chain $orders {
    incr total [llength [lindex $chain 3]]
  }
  if {[llength $missing] > 0 || $total != [llength $flops]} {
    utl::error FLW 709 "[llength $missing] of [llength $flops] scan flops are on no chain and [expr {$total - [dict size $on_chains]}] on more than one (first: [join [lrange $missing 0 4] {, }])."
  }

  set chain_list [open $::env(WORK_HOME)/scan_chains.txt w]
  puts $chain_list "# Scan chains of xdc, written by flow/scan.tcl"
  puts $chain_list "# chain INDEX SCAN_IN SCAN_OUT LENGTH, then its flops from scan_in to scan_out (QN to SI, so every flop inverts)"

  foreach chain $orders {
    lassign $chain index scan_in scan_out order changes wire_length
    set length [llength $order]

    # Head: scan_in had no load when buffer_ports ran, so the chain gets its port buffer here
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] scan_in_buffer_$index]
    set previous [odb::dbNet_create $block scan_in_buffered_$index]
    [$buffer findITerm A] connect [net_of $scan_in]
    [$buffer findITerm Y] connect $previous
    set pin_box [$scan_in getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    foreach flop $order {
      [$flop findITerm SI] disconnect
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan"]
        $output connect $previous
      }
    }

    # Tail: scan_out is tied low in the RTL. The input that the tie drives, through the port
    # buffers, is moved to the last flop.
    set sink $scan_out
    set driver [driver_of [$scan_out getNet]]
    while {$driver ne "NULL" && [string match BUF* [master_of $driver]]} {
      set sink [[$driver getInst] findITerm A]
      set driver [driver_of [$sink getNet]]
    }
    if {$driver eq "NULL" || ![string match TIELO* [master_of $driver]]} {
      utl::error FLW 704 "[$scan_out getName] is not tied low."
    }
    set tie_net [$driver getNet]
    $sink disconnect
    $sink connect $previous
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $tie_net
    }

    puts $chain_list "chain $index [$scan_in getName] [$scan_out getName] $length"
    foreach flop $order {
      puts $chain_list [string map {\\ {}} [$flop getName]]
    }
    utl::info FLW 705 "Chain $index: [$scan_in getName] to [$scan_out getName], $length flops, $changes changes of clock gate, [format %.0f $wire_length] um."
  }
  close $chain_list
}

# Every endpoint constrained, clocked and free of loops. Several clocks at one register are
# expected here, since clk and scan_clk both pass the clock mux.
if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks]} {
  utl::error FLW 706 "check_setup found unconstrained or unclocked timing paths."
}
