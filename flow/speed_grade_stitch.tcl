# Spare flops, then the scan stitch, after the global placement without pins

source $::env(FLOW_DIR)/spare_cells.tcl
spare_flops
source $::env(FLOW_DIR)/scan_stitch.tcl
