# Scan enable tree, then the spare gates, after global placement

source $::env(FLOW_DIR)/scan_enable_tree.tcl
source $::env(FLOW_DIR)/spare_cells.tcl
spare_gates
