# Constant nets and slack at global route

# Repair slew on the nets that the constraints hold constant, now that the routes are known
source $::env(FLOW_DIR)/constant_nets.tcl
global_route -start_incremental
repair_constant_nets -slew_margin 20
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Repair hold in shift mode on the global routes
source $::env(FLOW_DIR)/shift_mode.tcl
add_shift_mode $::env(RESULTS_DIR)/4_cts.sdc
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Report slack and the tree
source $::env(FLOW_DIR)/slack_table.tcl
slack_table grt
tree_table
