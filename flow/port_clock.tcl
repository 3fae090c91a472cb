# Clock arrival at the port registers of xdc, and the tree changes that bring them to the
# mean. The clock tree stage and the ECO both use these procs.

# Clock arrival at a pin for one corner, midway between the early and the late arrival,
# as the port budgets count it
proc clock_arrival {pin corner} {
  set times {}
  foreach min_max {max min} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $min_max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner \\S+ clk \\^ \\(clock prop" [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e12}]
}

proc iterm_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]
}

proc is_clock_cell {inst} {
  return [regexp {^(BUF|INV|ICG|AO22)} [[$inst getMaster] getName]]
}

# Port registers
# Registers that an input reaches, or that drive an output, through logic alone. Clock gates
# are not counted, because their registers are. The first flops of the scan chains count,
# since scan_in has a budget in functional mode too. The test inputs are left out, as they
# are held by case analysis and reach nearly every flop.
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  set visited {}
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [regexp {^(in_|out_ready|rst_n|scan_in)} [$bterm getName]]} {
      lappend nets [$bterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $visited [$inst getName]]} {
        continue
      }
      dict set visited [$inst getName] 1
      if {[is_register $inst]} {
        dict set found [$inst getName] $inst
      } elseif {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  set visited {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend nets [$bterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $visited [$inst getName]]} {
      continue
    }
    dict set visited [$inst getName] 1
    if {[is_register $inst]} {
      dict set found [$inst getName] $inst
    } elseif {![[$inst getMaster] isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return [dict values $found]
}

# Clock pin of a register or clock cell, and the clock cells ahead of it up to the root
proc clock_input {inst} {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc clock_path {inst} {
  set path {}
  set iterm [clock_input $inst]
  while {$iterm ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_cell [$driver getInst]]} {
      break
    }
    set inst [$driver getInst]
    lappend path $inst
    set iterm [clock_input $inst]
  }
  return $path
}

proc port_offsets {registers} {
  set means {}
  foreach corner {slow fast} {
    dict set means $corner [mean_clock_arrival clk $corner]
  }
  set offsets {}
  foreach inst $registers {
    set pin [iterm_pin [clock_input $inst]]
    foreach corner {slow fast} {
      set arrival [clock_arrival $pin $corner]
      if {$arrival ne ""} {
        dict set offsets [$inst getName] $corner [expr {$arrival - [dict get $means $corner]}]
      }
    }
  }
  return $offsets
}

proc report_port_offsets {label offsets} {
  foreach corner {slow fast} {
    set worst 0
    set worst_name ""
    set over 0
    dict for {name corners} $offsets {
      set offset [dict get $corners $corner]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_name $name
      }
      if {abs($offset) > $::port_limit} {
        incr over
      }
    }
    utl::info FLW 750 "$label, $corner corner: port registers up to [format %.1f $worst] ps from the mean ($worst_name), $over over [format %.0f $::port_limit] ps."
  }
}

# Registers in the clock subtree that starts at a clock cell
proc subtree_registers {inst} {
  set found {}
  set cells [list $inst]
  while {[llength $cells]} {
    set cell [lindex $cells 0]
    set cells [lrange $cells 1 end]
    foreach output [$cell getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[is_register $load]} {
          lappend found $load
        } elseif {[is_clock_cell $load]} {
          lappend cells $load
        }
      }
    }
  }
  return $found
}

# A buffer that drives one load only, such as a stage of a delay chain or of a branch
# without a split
proc is_chain_buffer {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  set loads 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads == 1}]
}

# Late port registers
# A late subtree is moved to a net further up its own clock path, whose arrival is earlier
# by the shift that brings its port registers nearest the mean at both corners. The
# subtree starts at the cell that the nearest chain of single-load buffers drives, if port
# registers are at least half of its registers, and otherwise at the register itself.
# Chain buffers left without a load are removed. Subtrees can lie inside one another, so
# each pass moves only the outermost ones and the next pass measures again.
proc move_late_subtrees {registers offsets} {
  set block [ord::get_db_block]
  set is_port {}
  foreach inst $registers {
    dict set is_port [$inst getName] 1
  }
  set groups {}
  set shares {}
  foreach inst $registers {
    set name [$inst getName]
    if {[tcl::mathfunc::max {*}[dict values [dict get $offsets $name]]] <= $::port_aim} {
      continue
    }
    set path [clock_path $inst]
    set top $inst
    for {set index 0} {$index < [llength $path]} {incr index} {
      if {[is_chain_buffer [lindex $path $index]]} {
        if {$index > 0} {
          set top [lindex $path [expr {$index - 1}]]
        }
        break
      }
    }
    if {$top ne $inst} {
      if {![dict exists $shares [$top getName]]} {
        set below [subtree_registers $top]
        set ports 0
        foreach register $below {
          if {[dict exists $is_port [$register getName]]} {
            incr ports
          }
        }
        dict set shares [$top getName] [expr {double($ports) / max(1, [llength $below])}]
      }
      if {[dict get $shares [$top getName]] < 0.5} {
        set top $inst
      }
    }
    dict lappend groups [$top getName] $inst
  }

  # Outermost subtrees only
  set tops {}
  foreach name [dict keys $groups] {
    lappend tops [$block findInst $name]
  }
  set outer {}
  foreach top $tops {
    set inside 0
    foreach cell [clock_path $top] {
      if {[lsearch $tops $cell] >= 0} {
        set inside 1
      }
    }
    if {!$inside} {
      lappend outer $top
    }
  }

  set moved 0
  foreach top $outer {
    set input [clock_input $top]
    set here {}
    foreach corner {slow fast} {
      dict set here $corner [clock_arrival [iterm_pin $input] $corner]
    }
    set below {}
    foreach inst $registers {
      if {$inst eq $top || [lsearch [clock_path $inst] $top] >= 0} {
        lappend below $inst
      }
    }

    # Candidate nets up the clock path, through buffers only
    set best_score inf
    set best_net ""
    set net [$input getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set driver_input [[$driver getInst] findITerm A]
      set shift {}
      foreach corner {slow fast} {
        dict set shift $corner [expr {[dict get $here $corner] - [clock_arrival [iterm_pin $driver_input] $corner]}]
      }
      set score 0
      foreach inst $below {
        foreach corner {slow fast} {
          set offset [expr {[dict get $offsets [$inst getName] $corner] - [dict get $shift $corner]}]
          set score [expr {max($score, abs($offset))}]
        }
      }
      set net [$driver_input getNet]
      if {$score < $best_score} {
        set best_score $score
        set best_net $net
        set best_shift $shift
      }
    }
    if {$best_net eq ""} {
      continue
    }

    set old_net [$input getNet]
    $input disconnect
    $input connect $best_net
    incr moved
    while {1} {
      set loads 0
      foreach iterm [$old_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      set driver [$old_net getFirstOutput]
      if {$loads > 0 || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set buffer [$driver getInst]
      set next_net [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $old_net
      set old_net $next_net
    }
    utl::info FLW 752 "Clock balance: [$top getName] and [llength $below] port registers moved to [$best_net getName], [format %.1f [dict get $best_shift slow]] ps earlier at the slow corner, worst offset [format %.1f $best_score] ps."
  }
  return $moved
}

# Early port registers
# Each gets a chain of small buffers of its own ahead of its clock pin, about 18 ps a
# stage at the slow corner.
proc delay_early_registers {registers offsets} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  set added 0
  foreach inst $registers {
    set name [$inst getName]
    set earliest [tcl::mathfunc::min {*}[dict values [dict get $offsets $name]]]
    if {$earliest >= -$::port_aim} {
      continue
    }
    set count [expr {int(ceil((-$::port_aim - [dict get $offsets $name slow]) / 18.0))}]
    set clock_pin [clock_input $inst]
    set net [$clock_pin getNet]
    lassign [$inst getLocation] x y
    for {set stage 1} {$stage <= $count} {incr stage} {
      incr ::clock_delay_count
      while {[$block findInst $::clock_delay_prefix$::clock_delay_count] ne "NULL"} {
        incr ::clock_delay_count
      }
      set buffer [odb::dbInst_create $block $master $::clock_delay_prefix$::clock_delay_count]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block ${::clock_delay_prefix}net_$::clock_delay_count]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
    }
    $clock_pin disconnect
    $clock_pin connect $net
    incr added $count
    utl::info FLW 753 "Clock balance: $name [format %.1f [dict get $offsets $name slow]] ps early at the slow corner, $count delay buffers."
  }
  return $added
}

# Moves and delays in up to three passes, each measured again
# The delay buffers are named after ::clock_delay_prefix, which each stage sets
set ::clock_delay_count 0
proc balance_port_registers {registers} {
  set offsets [port_offsets $registers]
  for {set pass 1} {$pass <= 3} {incr pass} {
    set moved [move_late_subtrees $registers $offsets]
    set offsets [port_offsets $registers]
    set delayed [delay_early_registers $registers $offsets]
    set offsets [port_offsets $registers]
    report_port_offsets "Clock balance pass $pass" $offsets
    if {$moved == 0 && $delayed == 0} {
      break
    }
  }
  return $offsets
}

proc worst_port_offset {offsets} {
  set worst 0
  dict for {name corners} $offsets {
    foreach offset [dict values $corners] {
      set worst [expr {max($worst, abs($offset))}]
    }
  }
  return $worst
}
