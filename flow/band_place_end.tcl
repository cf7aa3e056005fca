# Read-side pointers into their gaps after global placement, then the scan enable tree and the spare gates

source $::env(FLOW_DIR)/east_gap_guide.tcl
east_gap_guide
source $::env(FLOW_DIR)/speed_grade_place.tcl
