# Repair at global route, speed grade

source $::env(FLOW_DIR)/grt_report.tcl

# Pad the link inputs for hold with SLVT buffers
source $::env(FLOW_DIR)/port_hold.tcl
global_route -start_incremental
repair_port_hold grt $::env(PORT_HOLD_SLACK_MARGIN)
global_route -end_incremental
estimate_parasitics -global_routing
slack_table port_hold
