# Legalization of the patch's new cells, every other cell locked

source $::env(ECO_DIR)/load.tcl
eco_load $::env(SMVD_IN_DB)
set added [eco_read_list $::env(SMVD_IN_ADDED)]
set start [eco_cell_state]

# Legalize the new cells alone, with the changed nets' wires taken off so that the end of the session
# routes them again globally
global_route -start_incremental
puts "smvd place: wires taken off [eco_destroy_wires [eco_read_list $::env(SMVD_IN_NETS)]] nets"
set locked [eco_lock_except $added]
detailed_placement
eco_unlock $locked
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing

# Stop if legalization moved a cell of the base
set moved [eco_changed_cells $start]
set strays [eco_not_in $moved $added]
if {[llength $strays]} {
  error "smvd place: legalization moved [llength $strays] locked cells, first [lindex $strays 0]"
}
puts "smvd place: [llength $moved] of the [llength $added] new cells moved to legal sites"

# Judge the change on the global routes
add_shift_mode $::env(ECO_SDC)
estimate_parasitics -global_routing
slack_table place
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
write_db $::env(SMVD_OUT_DB)
