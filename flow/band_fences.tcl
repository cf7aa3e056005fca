# Lane fences, before the global placement without pins

source $::env(FLOW_DIR)/lane_fences.tcl
lane_fences_create
