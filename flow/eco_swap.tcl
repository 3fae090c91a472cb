# Threshold swaps on the routed result of the ECO, for slew, setup and hold
#
# A threshold twin has the same footprint and pins, so these swaps keep the routing.
# repair_design sizes for slew at the slow corner only, while at the fast corner the
# kit's tables give some long nets more slew than at the slow one (up to 333 ps against
# Liberty's 320 on the scan-enable buffers of run 13). The driver of every net over the
# aim at either corner takes its SLVT twin. The few setup and hold misses that the
# detailed route leaves are then mended the same way: cells on a late path take a faster
# twin, and cells with setup slack to spare on an early path a slower one.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_dir/routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $eco_dir/routed.spef
}
set ::clock_tree_built 1
source $::env(XDC_FLOW_SDC)
set_propagated_clock [all_clocks]

set stage eco_routed
source [file join [file dirname [info script]] stage_report.tcl]

# Nets over the aim, worst load pin at either corner
proc slew_violators {aim} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set worst 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$worst > $aim} {
      lappend found [list $driver $worst]
    }
  }
  return $found
}

set swaps {}

# The limit is Liberty's 320 ps. We aim at 305 ps, for the difference between this
# extraction and sign-off's.
set aim 305.0
set swapped 0
foreach violator [slew_violators $aim] {
  lassign $violator driver slew
  set inst [$driver getInst]
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> base]} {
    utl::warn FLW 761 "[$inst getName] ($name) drives [format %.1f $slew] ps and has no faster twin."
    continue
  }
  set twin [[ord::get_db] findMaster ${base}SL]
  if {$twin eq "NULL"} {
    utl::warn FLW 761 "[$inst getName] ($name) drives [format %.1f $slew] ps and has no faster twin."
    continue
  }
  replace_cell [$inst getName] [$twin getName]
  dict set swaps [$inst getName] [$twin getName]
  incr swapped
  utl::info FLW 760 "[$inst getName] $name to ${base}SL, [format %.1f $slew] ps before."
}
utl::info FLW 762 "Swap ECO: $swapped drivers swapped to SLVT."

set remaining [llength [slew_violators $aim]]
utl::info FLW 763 "Swap ECO: $remaining nets still over [format %.0f $aim] ps."

# After a round of swaps, OpenSTA's worst and total slack can read a required time of 0 ps at
# endpoints whose paths were rebuilt (-6754 ps of setup at scan-enable pins in run 23). The
# timer therefore starts afresh after each round, before anything reads it.
sta::arrivals_invalid

# Setup and hold
# The aims leave room for the difference between this session, which times both corners
# at once, and sign-off's one corner at a time (5 ps of hold at the fast corner on run 13).
# A cell takes a slower twin only with 30 ps of setup slack, about three times what the
# swap costs at the slow corner. The swaps go through replace_cell, so that the timer
# follows them, and each step reads the timing left by the step before.
proc twin {inst faster} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> base flavor]} {
    return NULL
  }
  set order {R L SL}
  set step [expr {[lsearch $order $flavor] + ($faster ? 1 : -1)}]
  if {$step < 0 || $step >= [llength $order]} {
    return NULL
  }
  return [[ord::get_db] findMaster $base[lindex $order $step]]
}

# Data-path cells of a path, clock cells left out
proc path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {!$clock && [lsearch $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return $cells
}

proc setup_slack {inst} {
  set slack inf
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
  }
  return $slack
}

set setup_aim 4.0
set hold_aim 8.0
set setup_swaps 0
set hold_swaps 0
for {set pass 1} {$pass <= 4} {incr pass} {
  # The paths are read in full before any swap, which would free them
  set changed 0
  set late {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max $setup_aim \
                      -group_path_count 200 -endpoint_path_count 1] {
    lappend late {*}[path_cells $path_end]
  }
  foreach inst [lsort -unique $late] {
    set master [twin $inst 1]
    if {$master ne "NULL"} {
      replace_cell [$inst getName] [$master getName]
      dict set ::swaps [$inst getName] [$master getName]
      incr setup_swaps
      incr changed
    }
  }
  sta::arrivals_invalid

  set early {}
  foreach path_end [find_timing_paths -path_delay min -scenes {slow fast} -slack_max $hold_aim \
                      -group_path_count 200 -endpoint_path_count 1] {
    lappend early {*}[path_cells $path_end]
  }
  foreach inst [lsort -unique $early] {
    set master [twin $inst 0]
    if {$master ne "NULL" && [setup_slack $inst] > 30.0} {
      replace_cell [$inst getName] [$master getName]
      dict set ::swaps [$inst getName] [$master getName]
      incr hold_swaps
      incr changed
    }
  }
  sta::arrivals_invalid

  set setup [expr {[sta::worst_slack_scene slow max] * 1e12}]
  set hold_slow [expr {[sta::worst_slack_scene slow min] * 1e12}]
  set hold_fast [expr {[sta::worst_slack_scene fast min] * 1e12}]
  set hold [expr {min($hold_slow, $hold_fast)}]
  utl::info FLW 764 [format "Swap ECO pass %d: %d swaps, then setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF." \
                       $pass $changed $setup $hold_slow $hold_fast]
  if {$changed == 0 || ($setup >= $setup_aim && $hold >= $hold_aim)} {
    break
  }
}
utl::info FLW 765 "Swap ECO: $setup_swaps cells to a faster threshold, $hold_swaps to a slower one."

# Worst slack against the worst path
foreach scene {slow fast} {
  foreach min_max {max min} {
    set worst [expr {[sta::worst_slack_scene $scene $min_max] * 1e12}]
    set path_end [lindex [find_timing_paths -path_delay $min_max -scenes $scene -sort_by_slack \
                            -group_path_count 1 -endpoint_path_count 1] 0]
    set path_slack [get_property $path_end slack]
    if {abs($worst - $path_slack) > 0.5} {
      utl::error FLW 767 [format "Swap ECO: worst %s slack at %s is %.1f ps, but its worst path has %.1f ps." \
                            $min_max $scene $worst $path_slack]
    }
  }
}

set stage eco_swap
source [file join [file dirname [info script]] stage_report.tcl]

# Extraction rewrites the wires of this session's database and drops the router's patches,
# which the GDS then misses. The swaps are therefore made again on a fresh copy of the
# routed database, which is what this stage writes.
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(ECO_INPUT)
set routed_block [[$routed getChip] getBlock]
dict for {name master} $swaps {
  [$routed_block findInst $name] swapMaster [$routed findMaster $master]
}
odb::write_db $routed $::env(ECO_OUTPUT)
utl::info FLW 766 "Swap ECO: [dict size $swaps] swaps written on the routed database."
