# Repair after the tree, speed grade

source $::env(FLOW_DIR)/cts_finish.tcl

# Pad the link inputs for hold with SLVT buffers
source $::env(FLOW_DIR)/port_hold.tcl
repair_port_hold cts $::env(PORT_HOLD_SLACK_MARGIN)
estimate_parasitics -placement
slack_table port_hold
