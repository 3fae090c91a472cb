# Clock tree hooks for xdc, sourced before and after clock_tree_synthesis

set block [ord::get_db_block]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}

if {![info exists ::sram_clock_nets]} {

  # Clock wires
  # Nets between clock cells are routed on a layer range of their own, and the tree is built
  # and timed against the same layers. The platform's 51 ohm/um would hold for none of them.
  lassign [split $::env(CLOCK_ROUTING_LAYERS) -] lowest highest
  set tech [ord::get_db_tech]
  set clock_layers {}
  for {set level [[$tech findLayer $lowest] getRoutingLevel]} \
    {$level <= [[$tech findLayer $highest] getRoutingLevel]} {incr level} {
    lappend clock_layers [[$tech findRoutingLayer $level] getName]
  }
  set_routing_layers -clock $::env(CLOCK_ROUTING_LAYERS)
  set_wire_rc -clock -layers $clock_layers

  # The tree builder puts the SRAMs on a macro tree of their own, which clocks them well
  # ahead of the flops around them. Their clock pins are taken off the tree here and hung
  # on the register tree once it is built.
  set ::sram_clock_nets {}
  foreach sram $srams {
    set clock_pin [$sram findITerm clk]
    dict set ::sram_clock_nets [$sram getName] [[$clock_pin getNet] getName]
    $clock_pin disconnect
  }

  # Trunk by script, local trees by the tree builder
  source [file join [file dirname [info script]] clock_tree.tcl]
  set local_nets [build_clock_tree]
  set ::env(CTS_ARGS) [list -sink_clustering_enable -delay_buffer_derate 0 -dont_use_dummy_load \
    -apply_ndr none -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $local_nets " "]]

} else {

  release_clock_tree

  # Leaf buffers at their loads
  # The tree builder leaves a leaf buffer where its branch of the tree ends, which can lie
  # 30 to 40 um from the registers it drives. In run 21 one such buffer, 39 um from the
  # centroid of its 12 registers, gave them 62.5 ps of clock-pin slew at TT against the
  # limit of 60 ps, although the estimate here had stayed within the 50 ps of the passes
  # below. Every leaf buffer (one that drives no buffer or inverter) more than 10 um from
  # the centroid of its loads is moved onto it, so that the long wire runs on its input,
  # from a larger driver with fewer loads. The legalisation below places it. The trunk's
  # own cells stay where they were placed.
  set leaf_distance 10.0
  set leaves_moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] \
      || [[$driver getInst] getPlacementStatus] eq "FIRM"} {
      continue
    }
    set buffer [$driver getInst]
    set loads 0
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
        set loads 0
        break
      }
      set box [$load getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr loads
    }
    if {$loads == 0} {
      continue
    }
    set box [$buffer getBBox]
    set centre_x [expr {$sum_x / $loads}]
    set centre_y [expr {$sum_y / $loads}]
    set distance [ord::dbu_to_microns [expr {round(abs($centre_x - ([$box xMin] + [$box xMax]) / 2.0) \
      + abs($centre_y - ([$box yMin] + [$box yMax]) / 2.0))}]]
    if {$distance > $leaf_distance} {
      $buffer setLocation [expr {round($centre_x - [$box getDX] / 2.0)}] \
        [expr {round($centre_y - [$box getDY] / 2.0)}]
      incr leaves_moved
    }
  }
  utl::info FLW 714 "$leaves_moved leaf clock buffers moved onto the centroid of their loads."

  # Branches and chains set by measured arrival
  # The branches of the ingress gate and the ungated registers and the chains ahead of the
  # registers on the block clock are set here, ahead of the SRAM feeds, because a feed may
  # hang on any buffered net of the register tree.
  source [file join [file dirname [info script]] port_clock.tcl]
  set_propagated_clock [all_clocks]
  balance_clock_branches

  # SRAM clock pins
  # Each SRAM is fed from the net of the register tree whose arrival, plus a chain of
  # buffers every 40 um to the SRAM (about 35 ps a stage at the slow corner), comes
  # nearest the mean arrival at the registers.
  # The tree's clock wires are resistive, so an unbuffered run to an SRAM at the edge
  # of the core would arrive late with a slow edge. The search passes only through
  # buffers, so an SRAM never ends up behind a clock gate.
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  proc slow_arrival {pin} {
    set best 0
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ slow \S+ clk \^} [$path tag]]} {
        set best [expr {max($best, [$path arrival] * 1e12)}]
      }
    }
    $paths finish
    return $best
  }
  set total 0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set arrival [slow_arrival $pin]
    if {$arrival > 0} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  set target [expr {$total / $count}]
  set stage_delay 35.0
  set stage_length 40.0

  foreach sram $srams {
    set clock_pin [$sram findITerm clk]
    set root [$block findNet [dict get $::sram_clock_nets [$sram getName]]]
    set pin_box [$clock_pin getBBox]
    set sram_box [$sram getBBox]
    set side [expr {[$pin_box xCenter] < ([$sram_box xMin] + [$sram_box xMax]) / 2 ? -1 : 1}]
    set pin_x [expr {[ord::dbu_to_microns [$pin_box xCenter]] + 4.0 * $side}]
    set pin_y [ord::dbu_to_microns [$pin_box yCenter]]

    set best_error inf
    set nets [list $root]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set box [[$driver getInst] getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        set stages [expr {max(1, int(ceil($distance / $stage_length)))}]
        set arrival [slow_arrival [sta::find_pin "[[$driver getInst] getName]/Y"]]
        set error [expr {abs($arrival + $stages * $stage_delay - $target)}]
        if {$error < $best_error} {
          set best_error $error
          set feed [list $net $x $y $stages]
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set output [[[$iterm getInst] findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend nets $output
          }
        }
      }
    }

    lassign $feed net x y stages
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] \
        [$sram getName]_clkbuf_$stage]
      set fraction [expr {double($stage) / $stages}]
      $buffer setLocation [ord::microns_to_dbu [expr {$x + ($pin_x - $x) * $fraction}]] \
        [ord::microns_to_dbu [expr {$y + ($pin_y - $y) * $fraction}]]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block [$sram getName]_clk_$stage]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
    }
    $clock_pin connect $net
    utl::info FLW 711 "[$sram getName] clocked through $stages buffers."
  }
  detailed_placement
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # Clock pin slew
  # The tree builder sizes against Liberty's 320 ps limit, and sign-off allows 60 ps at
  # the typical corner. Every driver in the tree whose loads see more than 50 ps at the
  # slow corner gets the next larger cell of its kind.
  set slew_limit 50
  set ladders {
    {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f BUFx24}
    {INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
    {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
    {AO22x1 AO22x2}
  }
  for {set pass 0} {$pass < 3} {incr pass} {
    set drivers {}
    set nets {}
    foreach port {clk scan_clk} {
      lappend nets [[$block findBTerm $port] getNet]
    }
    set visited {}
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $visited [$inst getName]]} {
          continue
        }
        if {![regexp {^(BUF|INV|ICG|AO22)} [[$inst getMaster] getName]]} {
          continue
        }
        dict set visited [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend drivers [list $inst [$output getNet]]
            lappend nets [$output getNet]
          }
        }
      }
    }

    set resized 0
    set worst_slew 0
    set worst_driver ""
    foreach driver $drivers {
      lassign $driver inst net
      set slew 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
          set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
      }
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_driver "[$inst getName] ([[$inst getMaster] getName])"
      }
      if {$slew <= $slew_limit} {
        continue
      }
      regexp {^([^_]+)(_.*)$} [[$inst getMaster] getName] -> size suffix
      foreach ladder $ladders {
        set step [lsearch $ladder $size]
        if {$step >= 0 && $step + 1 < [llength $ladder]} {
          set master [[ord::get_db] findMaster [lindex $ladder [expr {$step + 1}]]$suffix]
          if {$master ne "NULL"} {
            $inst swapMaster $master
            incr resized
          }
        }
      }
    }
    utl::info FLW 712 "Clock tree pass $pass: worst slew [format %.1f $worst_slew] ps from $worst_driver, $resized drivers upsized."
    if {$resized == 0} {
      break
    }
    estimate_parasitics -placement
  }

  # Port buffers
  # Every output port is driven through a buffer of its own, so that the block's timing
  # does not depend on the load outside. The scan outputs come from the chains' last flops.
  set port_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  set port_buffers 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$bterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    incr port_buffers
    set buffer [odb::dbInst_create $block $port_master port_buffer_$port_buffers]
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set inner [odb::dbNet_create $block port_net_$port_buffers]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    utl::info FLW 713 "Port buffer [$buffer getName] ahead of [$bterm getName]."
  }

  # Port budgets now count from the built tree
  set ::clock_tree_built 1
  source $::env(XDC_FLOW_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # Port registers
  # The trunk brings the registers of every route near the mean, but the local trees under the
  # gates differ by a stage or two. Late subtrees of port registers are moved up their clock
  # path and early registers get delay buffers. The aim is sign-off's target of 40 ps less the
  # drift from here to the routed result (see the specification).
  set ::port_limit 50.0
  set ::port_aim $::env(TREE_PORT_AIM)
  set ::clock_delay_prefix port_clkdelay_
  set port_registers [port_registers]
  report_port_offsets "Built tree" [port_offsets $port_registers]
  balance_port_registers $port_registers
  estimate_parasitics -placement

  set stage cts_built
  source [file join [file dirname [info script]] stage_report.tcl]

  repair_timing_helper -setup

  # Hold in one call with the kit's delay cells
  # The platform bars every cell with "xp" in its name, the hold delay cells HB1xp67 to
  # HB4xp67 among them. At FF, HB4xp67 delays about three times as long as BUFx2 for 1.4
  # times the area. The margin covers most of the drift to the routed result, and the ECO
  # repairs what is left.
  set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  unset_dont_use $hold_cells
  set before [instance_names]
  repair_timing -hold -hold_margin $::env(TREE_HOLD_MARGIN) -setup_margin 0 -verbose
  report_hold_buffers cts $before
  set_dont_use $hold_cells
  detailed_placement
  source [file join [file dirname [info script]] connect.tcl]
  check_placement -verbose
  estimate_parasitics -placement

  set stage cts
  source [file join [file dirname [info script]] stage_report.tcl]
  report_hold_classes cts
}
