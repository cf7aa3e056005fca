# Macro clocks, constraints and repair after the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(FLOW_DIR)/slack_table.tcl

# Reorder the chains by clock leaf, where the level asks for it
if {[info exists ::env(SCAN_REORDER_BY_LEAF)] && $::env(SCAN_REORDER_BY_LEAF) == 1} {
  source $::env(FLOW_DIR)/scan_reorder.tcl
}

# Hang the macros on the tree
source $::env(FLOW_DIR)/cts_macros.tcl

# Time ports against the built tree, as sign-off does
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the tree
tree_table
set root [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports core_clk]] -filter "direction == input"]]
lassign [[sta::sta_to_db_inst $root] getLocation] root_x root_y
puts [format "clock tree: core_clk root %s at %.1f %.1f um" [get_full_name $root] \
  [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]

# Repair slew on the nets that the constraints hold constant
source $::env(FLOW_DIR)/constant_nets.tcl
repair_constant_nets -slew_margin 20

# Repair setup and hold at both corners
slack_table tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Repair hold in shift mode too
source $::env(FLOW_DIR)/shift_mode.tcl
add_shift_mode $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
slack_table shift
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_SLACK_MARGIN)
detailed_placement
estimate_parasitics -placement

# Report slack by mode, clock and corner
slack_table cts
