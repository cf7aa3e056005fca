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

# Size and buffer the new cones for their wires, where a path through them misses the setup margin, with every
# base cell left as it is. The margin on the global routes stands above the base's own worst paths, so that the
# changed paths come out of extraction no worse than the paths that the change does not touch.
global_route -start_incremental
set before [eco_cell_state]
set base_cells [get_cells [eco_not_in [dict keys $start] $added]]
set_dont_touch $base_cells
set locked [eco_lock_except $added]
repair_design
repair_timing -setup -setup_margin $::env(SMVD_PLACE_SETUP_MARGIN) {*}$::env(SMVD_SETUP_REPAIR_ARGS) -verbose
set repaired [eco_changed_cells $before]
detailed_placement
eco_unlock $locked
unset_dont_touch $base_cells
check_placement -verbose
puts "smvd place: wires taken off [eco_destroy_wires [eco_cell_nets $repaired]] nets of repaired cells"
global_route -end_incremental
estimate_parasitics -global_routing

# Stop if a step changed a cell of the base
set strays [eco_not_in [eco_not_in [eco_changed_cells $start] $added] $repaired]
foreach name [eco_not_in $repaired $added] {
  if {[dict exists $start $name]} {
    lappend strays $name
  }
}
if {[llength $strays]} {
  error "smvd place: [llength $strays] locked cells changed, first [lindex $strays 0]"
}
puts "smvd place: [llength $added] new cells placed, [llength $repaired] new cells added or resized by repair"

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
