# Global route repair of xdc: setup, and hold only where few endpoints need it
#
# Hold is repaired at the tree stage with placement parasitics, and after detailed routing by
# the threshold swaps or the ECO. Here each hold buffer is routed incrementally at once, and
# with the overflow that some of them leave, every later update searches the nets around it:
# in run 19 hold repair slowed to one buffer every two minutes and had not ended after 90.
#
# The tree stage estimates the wires into the clock sinks, and global route can put them on
# other layers. In the trial of run 22 that left one scan input at -11.0 ps of hold at FF after
# global route, where the tree stage had read +5.3 ps, and after detailed routing such a miss
# reaches the ECO's trigger of -10 ps, which costs a second detailed route. Hold is therefore
# repaired here too, with 5 ps to spare, but only when at most 100 endpoints lie within that
# margin; beyond that the step is skipped with a warning and the misses go on to the ECO.

# Hold figures by class, before and after the repair
source [file join [file dirname [info script]] clock_tree.tcl]

rename repair_timing_helper repair_timing_helper_setup_and_hold
proc repair_timing_helper {args} {
  repair_timing_helper_setup_and_hold -setup {*}$args
  report_hold_classes grt_unrepaired
  set before [instance_names]

  set hold_margin 5.0
  set hold_limit 100
  set ends [find_timing_paths -path_delay min -slack_max $hold_margin \
    -group_path_count [expr {$hold_limit + 1}] -endpoint_path_count 1]
  set count [llength $ends]
  if {$count == 0} {
    utl::info FLW 730 "Global route: no endpoint within $hold_margin ps of a hold miss."
  } elseif {$count > $hold_limit} {
    utl::warn FLW 731 "Global route: over $hold_limit endpoints within $hold_margin ps of a hold miss, hold repair skipped."
  } else {
    utl::info FLW 732 "Global route: $count endpoints within $hold_margin ps of a hold miss, repairing hold."
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
  }
  report_hold_buffers grt $before
  report_hold_classes grt
}
