# Lane fences off after global placement, then the scan enable tree and the spare gates

source $::env(FLOW_DIR)/lane_fences.tcl
lane_fences_remove
source $::env(FLOW_DIR)/speed_grade_place.tcl
