# Spare flops and the scan stitch, then the spare flops into their fences

source $::env(FLOW_DIR)/speed_grade_stitch.tcl
source $::env(FLOW_DIR)/lane_fences.tcl
lane_fences_adopt spare_*
