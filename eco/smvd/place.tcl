# Placement of the patch's new cells, every other cell locked

source $::env(ECO_DIR)/load.tcl
eco_load $::env(SMVD_IN_DB)
set added [eco_read_list $::env(SMVD_IN_ADDED)]
set start [eco_cell_state]

# Place the new cells globally among the locked ones, then legalize them. Their start places, the mean of
# their neighbours', draw cells that share a long net (a reset or select tree) far from their cone.
set locked [eco_lock_except $added]
global_placement -skip_io -density $::env(SMVD_PLACE_DENSITY)
detailed_placement
eco_unlock $locked
check_placement -verbose

# Route the changed nets globally, the other nets' wires kept
global_route -start_incremental
puts "smvd place: wires taken off [eco_destroy_wires [eco_read_list $::env(SMVD_IN_NETS)]] nets"
global_route -end_incremental
estimate_parasitics -global_routing
slack_table placed

# Size and buffer the new cones for their wires, where a path through them misses the setup margin that every
# changed path must keep at sign-off, and legalize what changed with every other cell locked
global_route -start_incremental
set before [eco_cell_state]
repair_design
repair_timing -setup -setup_margin $::env(SMVD_PLACE_SETUP_MARGIN) {*}$::env(SMVD_SETUP_REPAIR_ARGS) -verbose
set repaired [eco_changed_cells $before]
set locked [eco_lock_except $repaired]
detailed_placement
eco_unlock $locked
check_placement -verbose
puts "smvd place: wires taken off [eco_destroy_wires [eco_cell_nets $repaired]] nets of repaired cells"
global_route -end_incremental
estimate_parasitics -global_routing

# Stop if a step moved a cell of the base that the repair did not take up; those that it resized and
# legalized again are listed as moved
set moved [eco_changed_cells $start]
set strays [eco_not_in [eco_not_in $moved $added] $repaired]
if {[llength $strays]} {
  error "smvd place: [llength $strays] locked cells moved, first [lindex $strays 0]"
}
puts "smvd place: [llength $added] new cells placed, [llength $repaired] cells added, resized or moved by repair"

# Nets whose pins changed since the patch, to be routed again with the patch's
set nets [lsort -unique [concat [eco_read_list $::env(SMVD_IN_NETS)] [eco_cell_nets $repaired]]]
eco_write_list $::env(SMVD_OUT_NETS) $nets
eco_write_list $::env(SMVD_OUT_REPAIRED) $repaired

# Judge the change on the global routes
add_shift_mode $::env(ECO_SDC)
estimate_parasitics -global_routing
slack_table place
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
write_db $::env(SMVD_OUT_DB)
