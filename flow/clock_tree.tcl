# Upper levels of the xdc clock tree, built by script ahead of the tree builder

proc tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc tree_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tree_centroid {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 0]}]
    set sum_y [expr {$sum_y + [lindex $item 1]}]
  }
  return [list [expr {round($sum_x / [llength $items])}] [expr {round($sum_y / [llength $items])}]]
}

proc tree_span {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Places that take no clock cell: the macros with their halo, and the notch
proc tree_keepouts {} {
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu 3.0]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# A point inside a keep-out goes to the nearest edge of it that lies in the core
proc tree_legal_point {x y} {
  set core [[ord::get_db_block] getCoreArea]
  for {set pass 0} {$pass < 3} {incr pass} {
    set moved 0
    foreach box $::tree_keepouts {
      lassign $box x0 y0 x1 y1
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
        continue
      }
      set best inf
      foreach {cx cy} [list [expr {$x0 - 1}] $y [expr {$x1 + 1}] $y $x [expr {$y0 - 1}] $x [expr {$y1 + 1}]] {
        if {$cx < [$core xMin] || $cx > [$core xMax] || $cy < [$core yMin] || $cy > [$core yMax]} {
          continue
        }
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best} {
          set best $distance
          set new [list $cx $cy]
        }
      }
      lassign $new x y
      set moved 1
    }
    if {!$moved} {
      break
    }
  }
  return [list $x $y]
}

proc tree_place {inst x y} {
  lassign [tree_legal_point $x $y] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Buffer at (x, y) on net, driving a new clock net
proc tree_buffer {master net x y} {
  set block [ord::get_db_block]
  incr ::tree_count
  set buffer [odb::dbInst_create $block $master clock_tree_$::tree_count]
  tree_place $buffer $x $y
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block clock_tree_net_$::tree_count]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  lappend ::tree_cells $buffer
  lappend ::tree_nets $output
  return $buffer
}

# Median cuts along the longer side until every part spans at most span and holds at most
# count items. Items are lists that begin with x and y.
proc tree_split {items span count} {
  set done {}
  set parts [list $items]
  while {[llength $parts]} {
    set part [lindex $parts 0]
    set parts [lrange $parts 1 end]
    if {[llength $part] <= 1 || ([tree_span $part] <= $span && [llength $part] <= $count)} {
      lappend done $part
      continue
    }
    set xs [lmap item $part {lindex $item 0}]
    set ys [lmap item $part {lindex $item 1}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $index $part]
    set half [expr {[llength $sorted] / 2}]
    lappend parts [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }
  return $done
}

# Trunk from net, driven at (x, y), through levels of buffers to the ends. An end is
# {x y input}: its input pin is driven at the last level. Each buffer stands on the line from
# its driver to the centroid of its ends, a level's share of the way along, so that every end
# is reached through the same number of buffers and the hops of a route are equal.
# A buffer's ends are split until each group spans at most the tap span times 2^(levels - 1)
# and holds at most 4^levels ends.
proc tree_grow {net x y ends levels master} {
  if {$levels == 0} {
    foreach end $ends {
      set input [lindex $end 2]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $net
    }
    return
  }
  set span [expr {$::tree_span_limit * (1 << ($levels - 1))}]
  set groups [tree_split $ends $span [expr {1 << (2 * $levels)}]]
  if {[llength $groups] > $::tree_fanout} {
    utl::warn FLW 770 "Clock trunk node at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) drives [llength $groups] branches."
  }
  foreach group $groups {
    lassign [tree_centroid $group] centre_x centre_y
    set fraction [expr {1.0 / ($levels + 1)}]
    set buffer [tree_buffer $master $net [expr {round($x + ($centre_x - $x) * $fraction)}] \
      [expr {round($y + ($centre_y - $y) * $fraction)}]]
    lassign [tree_centre $buffer] buffer_x buffer_y
    tree_grow [[$buffer findITerm Y] getNet] $buffer_x $buffer_y $group [expr {$levels - 1}] $master
  }
}

# Clock objects, found by connectivity
proc tree_objects {} {
  set block [ord::get_db_block]
  set port [$block findBTerm clk]
  set port_net [$port getNet]
  set mux [[lindex [tree_loads $port_net] 0] getInst]
  set core_net [[$mux findITerm Y] getNet]

  # Gates and registers on the core clock, through buffers only
  set gates {}
  set flops {}
  set nets [list $core_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [tree_loads $net] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match ICG* $master]} {
        lappend gates [$iterm getInst]
      } elseif {[string match BUF* $master]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } else {
        lappend flops $iterm
      }
    }
  }

  # The block gate clocks the SRAMs, the ingress gate does not
  set sram_nets [lsort -unique [dict values $::sram_clock_nets]]
  if {[llength $gates] != 2 || [llength $sram_nets] != 1} {
    utl::error FLW 777 "Expected two gates on the core clock and one SRAM clock net, found [llength $gates] and [llength $sram_nets]."
  }
  if {[[[lindex $gates 0] findITerm GCLK] getNet] eq [[ord::get_db_block] findNet $sram_nets]} {
    lassign $gates block_gate ingress_gate
  } else {
    lassign $gates ingress_gate block_gate
  }
  set engine_gates {}
  set block_loads {}
  foreach iterm [tree_loads [[$block_gate findITerm GCLK] getNet]] {
    set inst [$iterm getInst]
    set inner 0
    if {[string match ICG* [[$inst getMaster] getName]]} {
      foreach load [tree_loads [[$inst findITerm GCLK] getNet]] {
        if {[string match ICG* [[[$load getInst] getMaster] getName]]} {
          set inner 1
        }
      }
    }
    if {$inner} {
      lappend engine_gates $inst
    } else {
      lappend block_loads $iterm
    }
  }
  return [dict create port $port port_net $port_net mux $mux core_net $core_net \
    block_gate $block_gate ingress_gate $ingress_gate ungated $flops \
    engine_gates $engine_gates block_loads $block_loads]
}

proc build_clock_tree {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set ::tree_count 0
  set ::tree_cells {}
  set ::tree_nets {}
  set ::tree_keepouts [tree_keepouts]
  set objects [tree_objects]
  dict with objects {}
  set trunk_master [$db findMaster $::env(TREE_TRUNK_BUFFER)]
  set branch_master [$db findMaster $::env(TREE_BRANCH_BUFFER)]
  set levels $::env(TREE_TRUNK_LEVELS)
  set ::tree_span_limit [ord::microns_to_dbu $::env(TREE_TAP_SPAN)]
  set ::tree_fanout 4

  # Clock mux and block gate beside the clock pin
  # In run 23 both had ended about 150 um from the pin after the tree stage, and repair had put
  # two repeaters between the pin and the mux. They are held here from now on, and the port
  # nets are dont_touch.
  lassign [tree_centre $port] pin_x pin_y
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set mux_x [expr {[$core xMin] + [[$mux getMaster] getWidth] / 2}]
  tree_place $mux $mux_x $pin_y
  $block_gate swapMaster [$db findMaster $::env(TREE_BLOCK_GATE)]
  set gate_x [expr {[$core xMin] + [[$mux getMaster] getWidth] + [[$block_gate getMaster] getWidth] / 2}]
  tree_place $block_gate $gate_x $pin_y
  lassign [tree_centre $block_gate] root_x root_y

  # The mux drives one buffer beside it, which drives the block gate and the branches
  set core_master [$db findMaster $::env(TREE_ROOT_BUFFER)]
  set core_buffer [tree_buffer $core_master $core_net [expr {$mux_x + [[$mux getMaster] getWidth] / 2 \
    + [$core_master getWidth] / 2}] [expr {$pin_y + $row_height}]]
  set ::tree_clock_net [[$core_buffer findITerm Y] getNet]
  [$block_gate findITerm CLK] disconnect
  [$block_gate findITerm CLK] connect $::tree_clock_net

  # Taps: the block clock's register-group gates in groups, each driven from a buffer at
  # its centroid
  set gate_items {}
  set register_items {}
  foreach iterm $block_loads {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gate_items [concat [tree_centre $iterm] $iterm]
    } else {
      lappend register_items [concat [tree_centre $iterm] $iterm]
    }
  }
  set ends {}
  set ::tree_taps {}
  foreach group [tree_split $gate_items $::tree_span_limit $::env(TREE_TAP_LOADS)] {
    lassign [tree_centroid $group] x y
    incr ::tree_count
    set tap [odb::dbInst_create $block $trunk_master clock_tree_$::tree_count]
    tree_place $tap $x $y
    set tap_net [odb::dbNet_create $block clock_tree_net_$::tree_count]
    $tap_net setSigType CLOCK
    [$tap findITerm Y] connect $tap_net
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $tap_net
    }
    lappend ::tree_cells $tap
    lappend ::tree_taps $tap_net
    lappend ends [concat [tree_centre $tap] [$tap findITerm A]]
  }

  # Registers on the block clock
  # A register on the block clock or on an engine gate would arrive a register-group gate and
  # its local tree (about 110 ps at SS) ahead of the registers behind such gates. The block
  # clock's registers are grouped like the gates, and each group is driven through a short
  # chain of buffers at its centroid. The groups are reached through a trunk of their own
  # with more levels than the gates' trunk, so that most of the delay sits in the few
  # buffers near the root that every group shares. The registers beside the gates under an
  # engine gate get a chain from the engine gate. The chain lengths are measured once the
  # local trees are built.
  set ::tree_register_groups {}
  set register_ends {}
  set groups {}
  foreach group [tree_split $register_items $::tree_span_limit $::env(TREE_TAP_LOADS)] {
    lappend groups [list $group 1]
  }
  foreach gate $engine_gates {
    set items {}
    foreach iterm [tree_loads [[$gate findITerm GCLK] getNet]] {
      if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend items [concat [tree_centre $iterm] $iterm]
      }
    }
    if {[llength $items]} {
      lappend groups [list $items 0]
    }
  }
  foreach entry $groups {
    lassign $entry group on_trunk
    lassign [tree_centroid $group] x y
    set chain_net [[lindex $group 0 2] getNet]
    set chain {}
    for {set stage 0} {$stage < $::env(TREE_REGISTER_STAGES)} {incr stage} {
      set buffer [tree_buffer $branch_master $chain_net $x $y]
      lappend chain $buffer
      set chain_net [[$buffer findITerm Y] getNet]
    }
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $chain_net
    }
    # The last net of the chain is left to the tree builder
    set ::tree_nets [lrange $::tree_nets 0 end-1]
    lappend ::tree_taps $chain_net
    lappend ::tree_register_groups [list $chain $chain_net]
    if {$on_trunk} {
      set chain_input [[lindex $chain 0] findITerm A]
      $chain_input disconnect
      lappend register_ends [concat [tree_centre [lindex $chain 0]] $chain_input]
    }
  }

  # Engine gates at the tap level, at the centroid of their loads
  foreach gate $engine_gates {
    set items {}
    foreach iterm [tree_loads [[$gate findITerm GCLK] getNet]] {
      lappend items [tree_centre $iterm]
    }
    tree_place $gate {*}[tree_centroid $items]
    lappend ends [concat [tree_centre $gate] [$gate findITerm CLK]]
  }

  # The block gate drives one large buffer beside it, which drives the first trunk level
  set block_net [[$block_gate findITerm GCLK] getNet]
  set root_master [$db findMaster $::env(TREE_ROOT_BUFFER)]
  set root [tree_buffer $root_master $block_net \
    [expr {$root_x + ([[$block_gate getMaster] getWidth] + [$root_master getWidth]) / 2}] $root_y]
  lassign [tree_centre $root] root_x root_y
  tree_grow [[$root findITerm Y] getNet] $root_x $root_y $ends $levels $trunk_master
  tree_grow [[$root findITerm Y] getNet] $root_x $root_y $register_ends \
    [expr {$levels + $::env(TREE_REGISTER_LEVELS)}] $trunk_master

  grow_clock_branches

  # Legal sites, then held there
  detailed_placement
  foreach inst [concat $::tree_cells [list $mux $block_gate] $engine_gates] {
    $inst setPlacementStatus FIRM
  }
  foreach net [concat $::tree_nets [list $port_net $core_net $block_net]] {
    set_dont_touch [sta::find_net [$net getName]]
  }

  # Local trees under each tap and clock gate, and nothing above them
  set local_nets $::tree_taps
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && $inst ne $block_gate} {
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        lappend local_nets $output
      }
    }
  }
  utl::info FLW 771 "Clock trunk: [llength $::tree_cells] buffers, [llength $::tree_taps] taps, [llength $engine_gates] engine gates at the tap level, [llength $local_nets] nets for the tree builder."
  return [lmap net $local_nets {$net getName}]
}

# Branches of the ingress gate and the ungated registers
# The ingress gate stays beside the ingress register at the notch edge. It and the five
# registers on the ungated clock are reached from the mux output through a branch of their
# own, with its stages spread evenly over the route. Once the local trees are built, the
# stage count of each branch is set so that the mean arrival at its registers comes within
# half a stage of the mean at the registers of the block clock, in place of the tree
# builder's delay chains.
proc branch_destroy {name} {
  if {![dict exists $::tree_branches $name]} {
    return
  }
  lassign [dict get $::tree_branches $name] cells nets
  foreach cell $cells {
    odb::dbInst_destroy $cell
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  set ::tree_cells [lmap cell $::tree_cells {expr {$cell in $cells ? [continue] : $cell}}]
  set ::tree_nets [lmap net $::tree_nets {expr {$net in $nets ? [continue] : $net}}]
  dict unset ::tree_branches $name
}

proc branch_grow {name net ends stages master} {
  branch_destroy $name
  set first_cell [llength $::tree_cells]
  set first_net [llength $::tree_nets]
  lassign [tree_centre [[$net getFirstOutput] getInst]] x y
  tree_grow $net $x $y $ends $stages $master
  dict set ::tree_branches $name [list [lrange $::tree_cells $first_cell end] [lrange $::tree_nets $first_net end]]
}

proc branch_ends {} {
  set objects [tree_objects]
  dict with objects {}
  set ends [dict create ingress [list [concat [tree_centre $ingress_gate] [$ingress_gate findITerm CLK]]]]
  foreach iterm $ungated {
    dict lappend ends ungated [concat [tree_centre $iterm] $iterm]
  }
  return $ends
}

# The first stage counts, ahead of the tree builder
proc grow_clock_branches {} {
  set ::tree_branches {}
  set ::tree_branch_stages [dict create ingress [expr {2 * $::env(TREE_TRUNK_LEVELS) + 2}] \
    ungated [expr {4 * $::env(TREE_TRUNK_LEVELS) + 4}]]
  set master [[ord::get_db] findMaster $::env(TREE_BRANCH_BUFFER)]
  dict for {name ends} [branch_ends] {
    branch_grow $name $::tree_clock_net $ends [dict get $::tree_branch_stages $name] $master
  }
}

# Stage counts measured against the block clock, once the local trees are built
proc balance_clock_branches {} {
  set objects [tree_objects]
  dict with objects {}
  set master [[ord::get_db] findMaster $::env(TREE_BRANCH_BUFFER)]
  set root [iterm_pin [[[$::tree_clock_net getFirstOutput] getInst] findITerm Y]]

  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach register [subtree_registers $block_gate] {
    set arrival [clock_arrival [iterm_pin [clock_input $register]] slow]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  set target [expr {$sum / $count}]

  dict for {name ends} [branch_ends] {
    if {$name eq "ingress"} {
      set registers [subtree_registers $ingress_gate]
    } else {
      set registers [lmap end $ends {[lindex $end 2] getInst}]
    }
    set stages [dict get $::tree_branch_stages $name]
    if {![llength $registers]} {
      utl::error FLW 778 "No registers behind the $name branch."
    }
    for {set attempt 0} {$attempt < 6} {incr attempt} {
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set sum 0.0
      foreach register $registers {
        set sum [expr {$sum + [clock_arrival [iterm_pin [clock_input $register]] slow]}]
      }
      set mean [expr {$sum / [llength $registers]}]
      set end_arrival [clock_arrival [iterm_pin [lindex $ends 0 2]] slow]
      set stage_delay [expr {($end_arrival - [clock_arrival $root slow]) / $stages}]
      if {$stage_delay <= 0} {
        utl::warn FLW 776 "Clock branch to the $name registers: no stage delay ($end_arrival ps at [[[lindex $ends 0 2] getInst] getName], [clock_arrival $root slow] ps at the mux)."
        break
      }
      set change [expr {round(($target - $mean) / $stage_delay)}]
      utl::info FLW 774 [format "Clock branch to the %s registers: %d stages of %.1f ps, registers at %.1f ps against %.1f ps." \
        $name $stages $stage_delay $mean $target]
      if {$change == 0 || $stages + $change < 1} {
        break
      }
      incr stages $change
      branch_grow $name $::tree_clock_net $ends $stages $master
    }
  }

  # Registers on the block clock: chains set in three rounds, each measured
  set master [[ord::get_db] findMaster $::env(TREE_BRANCH_BUFFER)]
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set changes {}
    foreach group $::tree_register_groups {
      lassign $group chain chain_net
      set registers [subtree_registers [lindex $chain end]]
      set sum 0.0
      foreach register $registers {
        set sum [expr {$sum + [clock_arrival [iterm_pin [clock_input $register]] slow]}]
      }
      set mean [expr {$sum / max(1, [llength $registers])}]
      set start [clock_arrival [iterm_pin [[lindex $chain 0] findITerm A]] slow]
      set end [clock_arrival [iterm_pin [[lindex $chain end] findITerm Y]] slow]
      set stage_delay [expr {max(10.0, ($end - $start) / [llength $chain])}]
      lappend changes [expr {max(1 - [llength $chain], round(($target - $mean) / $stage_delay))}]
    }
    set added 0
    set removed 0
    set groups {}
    foreach group $::tree_register_groups change $changes {
      lassign $group chain chain_net
      set net [[[lindex $chain 0] findITerm A] getNet]
      while {$change > 0} {
        set first [lindex $chain 0]
        lassign [tree_centre $first] x y
        [$first findITerm A] disconnect
        set buffer [tree_buffer $master $net $x $y]
        [$first findITerm A] connect [[$buffer findITerm Y] getNet]
        set chain [linsert $chain 0 $buffer]
        incr change -1
        incr added
      }
      while {$change < 0} {
        set first [lindex $chain 0]
        set next_input [[lindex $chain 1] findITerm A]
        set old_net [$next_input getNet]
        $next_input disconnect
        $next_input connect $net
        odb::dbInst_destroy $first
        odb::dbNet_destroy $old_net
        set chain [lrange $chain 1 end]
        incr change
        incr removed
      }
      lappend groups [list $chain $chain_net]
    }
    set ::tree_register_groups $groups
    utl::info FLW 779 "Registers on the block clock, round $round: [llength $groups] chains, $added buffers added, $removed removed."
  }

  detailed_placement
  foreach group $::tree_register_groups {
    foreach cell [lindex $group 0] {
      $cell setPlacementStatus FIRM
    }
  }
  dict for {name branch} $::tree_branches {
    foreach cell [lindex $branch 0] {
      $cell setPlacementStatus FIRM
    }
  }
  $ingress_gate setPlacementStatus FIRM
  estimate_parasitics -placement
}

# After the tree builder: the trunk nets are free for the later steps again
proc release_clock_tree {} {
  foreach net $::tree_nets {
    unset_dont_touch [sta::find_net [$net getName]]
  }
  set objects [tree_objects]
  dict with objects {}
  foreach net [list $port_net $core_net [[$block_gate findITerm GCLK] getNet]] {
    foreach iterm [tree_loads $net] {
      set inst [$iterm getInst]
      if {[lsearch $::tree_cells $inst] < 0 && [string match BUF* [[$inst getMaster] getName]]} {
        utl::warn FLW 775 "Tree builder cell [$inst getName] on [$net getName]."
      }
    }
    set_dont_touch [sta::find_net [$net getName]]
  }
}

# Hold repair figures
# Buffers that a repair call adds are told from a list of the instances taken before it. A hold
# buffer counts as scan when every register pin at the end of its buffer chain is a scan input.
proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc report_hold_buffers {stage before} {
  set block [ord::get_db_block]
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      dict set added [$inst getName] $inst
    }
  }
  set scan 0
  dict for {name inst} $added {
    set kinds {}
    set nets [list [[$inst findITerm Y] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
    foreach iterm [tree_loads $net] {
        set load [$iterm getInst]
        if {[dict exists $added [$load getName]]} {
          lappend nets [[$load findITerm Y] getNet]
        } else {
          dict set kinds [expr {[[$iterm getMTerm] getName] eq "SI" ? "scan" : "functional"}] 1
        }
      }
    }
    if {[dict keys $kinds] eq "scan"} {
      incr scan
    }
  }
  set total [dict size $added]
  utl::info FLW 772 "$stage hold buffers $total: scan [expr {$scan}], functional [expr {$total - $scan}]."
}

# Worst hold slack of each kind of path at each corner: from an input port, into a scan
# input, and the rest. The 3,000 worst endpoints of each corner are read, and a kind that
# has none among them is reported as beyond the last of them.
proc report_hold_classes {stage} {
  set inputs {}
  foreach port [all_inputs] {
    dict set inputs [get_full_name $port] 1
  }
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict unset inputs [get_full_name $source]
    }
  }
  foreach scene {slow fast} {
    set worst [dict create scan {} input {} functional {}]
    set last 0
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 3000 \
      -endpoint_path_count 1 -sort_by_slack] {
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      set last $slack
      if {[dict exists $inputs $start]} {
        set class input
      } elseif {[string match */SI $end]} {
        set class scan
      } else {
        set class functional
      }
      if {[dict get $worst $class] eq ""} {
        dict set worst $class [list $slack $end]
      }
    }
    set line "$stage $scene hold slack:"
    foreach class {scan input functional} {
      if {[dict get $worst $class] eq ""} {
        append line [format " %s above %.1f ps," $class $last]
      } else {
        append line [format " %s %.1f ps (%s)," $class {*}[dict get $worst $class]]
      }
    }
    utl::info FLW 773 [string trimright $line ,]
  }
}
