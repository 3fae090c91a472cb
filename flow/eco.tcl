# ECO on the routed database of xdc
#
# The clock tree stage brings the port registers to the mean arrival and repairs hold, and the
# global route stage repairs setup, both with estimated parasitics. Here the routed database is
# timed with extracted parasitics, and every setup and hold miss is repaired, together with
# port registers that routing took too far from the mean. Only new and resized cells are
# legalized, and the changes are applied to the routed database in a session of its own. An
# empty change list leaves the routed database as it is.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

# Starting point
source [file join [file dirname [info script]] eco_changes.tcl]
remove_fillers
set before_netlist [netlist_snapshot]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Extracted parasitics, read for each corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_dir/before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $eco_dir/before.spef
}

# Constraints as the tree stands. They are read only once, since the session cannot read
# them over port delays that already count from a reference pin. The mean that they
# count from moves by under a picosecond in this ECO.
set ::clock_tree_built 1
source $::env(XDC_FLOW_SDC)
set_propagated_clock [all_clocks]
global_route -start_incremental

set stage eco_start
source [file join [file dirname [info script]] stage_report.tcl]

source [file join [file dirname [info script]] port_clock.tcl]

# Clock nets split where their loads are spread too far
# The tree stage sizes each clock driver against estimated wires. A net that drives a register
# as well as buffers counts as a leaf in global routing and is routed on the signal layers, whose
# resistance the estimate does not have. In run 37 two such nets of register-group trees, each
# one BUFx12 driving eleven leaf buffers and a register across 57 um, gave the register 67.3 and
# 60.8 ps of clock-pin slew at TT against sign-off's limit of 60 ps (74.3 and 65.1 ps at SS, the
# buffers' inputs as much). Every clock net driven by a buffer, one of whose loads sees more than
# 60 ps at SS here, is split in two: its loads are divided into two groups by location (two
# means, from the two loads farthest apart), and a copy of the buffer, fed from the same net,
# drives the second group. Each buffer moves to the centroid of its group. The new nets have no
# extracted parasitics in this round, so the next round judges them once they are routed.
set clock_split_limit 60.0
set clock_split_moved {}
proc load_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc group_centre {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point iterm x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
proc place_at_centre {inst centre} {
  lassign $centre x y
  set box [$inst getBBox]
  $inst setLocation [expr {round($x - [$box getDX] / 2.0)}] [expr {round($y - [$box getDY] / 2.0)}]
  $inst setPlacementStatus PLACED
}
set split_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set slew 0.0
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [expr {max($slew, [get_property [iterm_pin $iterm] slew_max])}]
      lappend loads $iterm
    }
  }
  if {$slew > $clock_split_limit && [llength $loads] > 1} {
    lappend split_nets [list $net $slew $loads]
  }
}
set split_count 0
foreach entry $split_nets {
  lassign $entry net slew loads
  set buffer [[$net getFirstOutput] getInst]
  set points {}
  foreach iterm $loads {
    lappend points [list $iterm {*}[load_centre $iterm]]
  }
  set farthest -1
  foreach a $points {
    foreach b $points {
      set distance [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
      if {$distance > $farthest} {
        set farthest $distance
        set centres [list [lrange $a 1 2] [lrange $b 1 2]]
      }
    }
  }
  for {set pass 0} {$pass < 10} {incr pass} {
    set groups {{} {}}
    foreach point $points {
      lassign $point iterm x y
      set distances {}
      foreach centre $centres {
        lassign $centre cx cy
        lappend distances [expr {abs($x - $cx) + abs($y - $cy)}]
      }
      set side [expr {[lindex $distances 1] < [lindex $distances 0] ? 1 : 0}]
      lset groups $side [linsert [lindex $groups $side] end $point]
    }
    if {![llength [lindex $groups 0]] || ![llength [lindex $groups 1]]} {
      break
    }
    set centres [list [group_centre [lindex $groups 0]] [group_centre [lindex $groups 1]]]
  }
  if {![llength [lindex $groups 0]] || ![llength [lindex $groups 1]]} {
    utl::warn FLW 744 "ECO: clock net [$net getName] at [format %.1f $slew] ps could not be split."
    continue
  }
  # The buffer keeps the group nearer to it
  lassign [load_centre [$buffer findITerm A]] bx by
  set near {}
  foreach centre $centres {
    lassign $centre cx cy
    lappend near [expr {abs($bx - $cx) + abs($by - $cy)}]
  }
  set keep [expr {[lindex $near 1] < [lindex $near 0] ? 1 : 0}]
  set move [expr {1 - $keep}]
  incr split_count
  set copy [odb::dbInst_create $block [$buffer getMaster] eco_clksplit_$split_count]
  set copy_net [odb::dbNet_create $block eco_clksplit_net_$split_count]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach point [lindex $groups $move] {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  place_at_centre $buffer [lindex $centres $keep]
  place_at_centre $copy [lindex $centres $move]
  dict set clock_split_moved [$buffer getName] 1
  utl::info FLW 745 [format "ECO: clock net %s at %.1f ps split, %d loads kept, %d loads on %s." \
    [$net getName] $slew [llength [lindex $groups $keep]] [llength [lindex $groups $move]] [$copy getName]]
}
utl::info FLW 746 "ECO: $split_count clock nets split."
sta::arrivals_invalid

# Port registers against the mean arrival
# The limit is 5% of the period at every corner, and sign-off judges it. Routing took the
# worst register to 42.6 ps in run 19, 45.4 ps in run 21 and 42.5 ps in run 23, about 13 ps
# beyond the tree stage, which now aims at 25 ps. A register beyond 40 ps here makes this ECO
# move the tree, aiming at 30 ps. In run 21 such a move took setup from -4.1 to -38.6 ps and
# hold from +1.8 to -7.6 ps, which the repair below mends.
set ::port_limit 50.0
set ::port_aim 30.0
set ::clock_delay_prefix eco_clkdelay_
set registers [port_registers]
set offsets [port_offsets $registers]
report_port_offsets "Before the ECO" $offsets
if {[worst_port_offset $offsets] > 40.0} {
  balance_port_registers $registers
}

# Slew, setup and hold
# This extraction gives exactly sign-off's parasitics (run 24). The threshold swaps that follow
# mend setup misses of a few picoseconds (-18.3 to +4.6 ps in run 19c, -4.0 to +7.7 ps in run
# 26) and small hold misses where a cell on the path has setup to spare, without touching the
# routing. They cannot delay a scan input that its neighbour drives directly or an input fed
# straight from its port. Repair therefore runs here for any hold miss at such an endpoint, for
# hold misses past 10 ps and for setup misses past 15 ps. A non-empty change list costs a second
# detailed route. The timer is brought up to date first, since the tree may have moved above.
sta::arrivals_invalid
set setup_wns [expr {[sta::worst_slack_scene slow max] * 1e12}]
set hold_wns [expr {min([sta::worst_slack_scene slow min], [sta::worst_slack_scene fast min]) * 1e12}]
set from_ports {}
foreach pin [get_fanout -from [all_inputs] -endpoints_only -flat -trace_arcs enabled] {
  dict set from_ports [get_full_name $pin] 1
}
set unswappable 0
foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 \
                    -endpoint_path_count 1] {
  set pin [get_full_name [$path_end pin]]
  if {[string match */SI $pin] || [dict exists $from_ports $pin]} {
    incr unswappable
  }
}

# Slew and capacitance at the slow corner, where the flow repairs them. A net that the ECO does
# not touch can still pass the limit once its neighbours are routed again beside it (run 33:
# in_data[58] from 297 to 331 ps), which the next round of this ECO sees and repairs.
set drv_report $eco_dir/drv.rpt
report_check_types -scenes slow -max_slew -max_capacitance -violators > $drv_report
set stream [open $drv_report]
set drv [regexp -all {VIOLATED} [read $stream]]
close $stream
utl::info FLW 757 [format "ECO: setup %.1f ps, hold %.1f ps, %d hold misses at scan inputs or inputs, %d slew or capacitance misses at SS before repair." \
                     $setup_wns $hold_wns $unswappable $drv]
if {$setup_wns < -15.0 || $hold_wns < -10.0 || $unswappable > 0 || $drv > 0} {
  set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_design -slew_margin 5 -cap_margin 5
  repair_timing -setup -setup_margin 2 -skip_last_gasp
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin 3 -setup_margin 0
  set_dont_use $hold_cells

  # Repair can leave an endpoint behind (RSZ-0064), such as a scan input fed straight from
  # its port (run 30: scan_in[4] at -5.0 ps). Each such endpoint gets a delay cell of its own
  # ahead of its pin, for up to three rounds.
  set delay_cell [lindex [get_lib_cells */HB4xp67_ASAP7_75t_R] 0]
  set delays 0
  for {set round 0} {$round < 3} {incr round} {
    sta::arrivals_invalid
    set ends [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
    if {![llength $ends]} {
      break
    }
    set pins {}
    foreach path_end $ends {
      dict set pins [get_full_name [$path_end pin]] [$path_end pin]
    }
    dict for {name pin} $pins {
      incr delays
      insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] \
        -buffer_name eco_hold_$delays -net_name eco_hold_net_$delays
    }
  }
  utl::info FLW 758 "ECO: $delays delay cells ahead of endpoints that repair left."
}

# Legalize only the new, resized and moved cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName] \
      || [dict exists $clock_split_moved $name]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
utl::info FLW 756 "ECO: [llength $changed] new, resized or moved cells."
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Change list
# Extraction has rewritten this session's wires, so the database is not written here. The
# changes go to a script that flow/eco_apply.tcl plays on the router's own database.
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt
write_changes $before_netlist [netlist_snapshot] $eco_dir/changes.tcl

set stage eco
source [file join [file dirname [info script]] stage_report.tcl]
