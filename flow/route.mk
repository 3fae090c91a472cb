# Routing and final-report settings for xdc

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(XDC_ROOT)/flow/groute_repair.tcl
export POST_GLOBAL_ROUTE_TCL = $(XDC_ROOT)/flow/groute.tcl

# Detailed route
export PRE_DETAIL_ROUTE_TCL = $(XDC_ROOT)/flow/notch_edge.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(XDC_ROOT)/flow/final.tcl
export POST_FINAL_REPORT_TCL = $(XDC_ROOT)/flow/final.tcl

# Clock nets between clock cells, at the tree stage and in global route
export CLOCK_ROUTING_LAYERS = M5-M7
