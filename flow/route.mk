# Routing and final-report settings for xdc

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(XDC_ROOT)/flow/groute_repair.tcl
export POST_GLOBAL_ROUTE_TCL = $(XDC_ROOT)/flow/groute.tcl

# Detailed route
export PRE_DETAIL_ROUTE_TCL = $(XDC_ROOT)/flow/notch_edge.tcl

# Final report
# The platform's IR analysis in the final report feeds the grid from a 140 um bump pattern with
# the flow's own activity, and printed 9.66% on VDD in run 23, a figure that the block's 50 um
# bump plan does not have. It is left out. Static IR is judged by sign-off's ir check, fed at the
# bumps of signoff/xdc.sources.toml, and by the project's full-load map (make ir-map).
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export POST_FINAL_REPORT_TCL = $(XDC_ROOT)/flow/final.tcl

# Clock nets between clock cells, at the tree stage and in global route
export CLOCK_ROUTING_LAYERS = M5-M7
