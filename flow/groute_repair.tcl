# Global route repair of xdc: setup only
#
# Hold is repaired at the tree stage with placement parasitics, and after detailed routing by
# the threshold swaps or the ECO. Here each hold buffer is routed incrementally at once, and
# with the overflow that some of them leave, every later update searches the nets around it:
# in run 19 hold repair slowed to one buffer every two minutes and had not ended after 90.
rename repair_timing_helper repair_timing_helper_setup_and_hold
proc repair_timing_helper {args} {
  repair_timing_helper_setup_and_hold -setup {*}$args
}
