# Legalization, repair and global route of the changed cells

source $::env(ECO_DIR)/load.tcl
eco_load $::env(ECO_IN_DB)
set replaced [eco_read_list $::env(ECO_IN_CELLS)]
set movable [eco_read_list $::env(ECO_IN_MOVABLE)]
set start [eco_cell_state]
set start_nets [eco_net_pins]

# Legalize the new cells and the replaced ones that overlap a neighbour, with every other cell locked
# in place. The replaced cells' nets lose their wires first, so that the end of the session routes
# them again.
global_route -start_incremental
eco_destroy_wires [eco_read_list $::env(ECO_IN_NETS)]
set locked [eco_lock_except $movable]
detailed_placement
eco_unlock $locked
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing

# Stop if legalization moved a cell that it should have left
set moved [eco_changed_cells $start]
set strays [eco_not_in $moved $movable]
if {[llength $strays]} {
  error "eco: legalization moved [llength $strays] locked cells, first [lindex $strays 0]"
}
puts "eco: legalization moved [llength $moved] of the [llength $movable] cells free to move"
slack_table replaced

# Repair slew and load under the updated layer RC, and setup only where it misses the margin, so that
# the rest of the frozen layout keeps its cells. The repair options that keep a change small are the
# layout tool's own and come from the make variables.
global_route -start_incremental
set before [eco_cell_state]
repair_design
set worst [worst_slack -max]
puts [format "eco: worst setup slack %.1f ps on the global routes, margin %s ps" $worst $::env(ECO_SETUP_MARGIN)]
if {$worst < $::env(ECO_SETUP_MARGIN)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$::env(ECO_SETUP_REPAIR_ARGS) -verbose
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_HOLD_REPAIR_ARGS) -verbose
set locked [eco_lock_except [eco_changed_cells $before]]
detailed_placement
eco_unlock $locked
global_route -end_incremental
estimate_parasitics -global_routing

# Repair hold in shift mode too, with the frozen flow's smaller margin
add_shift_mode $::env(ECO_SDC)
estimate_parasitics -global_routing
global_route -start_incremental
set before [eco_cell_state]
repair_timing -hold -hold_margin $::env(ECO_SHIFT_HOLD_MARGIN) {*}$::env(ECO_HOLD_REPAIR_ARGS) -verbose
set locked [eco_lock_except [eco_changed_cells $before]]
detailed_placement
eco_unlock $locked
global_route -end_incremental
estimate_parasitics -global_routing
check_placement -verbose

# Stop if a repair chose a banned cell
set banned [eco_banned]
set found {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $banned [[$inst getMaster] getName]]} {
    lappend found "[$inst getName] ([[$inst getMaster] getName])"
  }
}
if {[llength $found]} {
  error "eco: [llength $found] banned cells after repair: [lrange $found 0 9]"
}

# Report slack on the global routes, where the ECO is judged before detailed routing
slack_table grt
tree_table

# Keep every cell that changed or moved, and every net whose pins changed or moved
set changed [eco_changed_cells $start]
set nets [dict create]
foreach name [concat [eco_read_list $::env(ECO_IN_NETS)] [eco_cell_nets [concat $replaced $changed]]] {
  dict set nets $name 1
}
dict for {name pins} [eco_net_pins] {
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins} {
    dict set nets $name 1
  }
}
set cells [lsort -unique [concat $replaced $changed]]
puts "eco: [llength $cells] cells changed or moved, [dict size $nets] nets to route again"
eco_write_list $::env(ECO_OUT_CELLS) $cells

# List the frozen layout's cells that the ECO moved or removed. The cells that the replacement added
# are not the frozen layout's.
set now [eco_cell_state]
set frozen_changes {}
dict for {name state} $start {
  if {[string match kit_update_cell_* $name]} {
    continue
  }
  if {![dict exists $now $name]} {
    lappend frozen_changes "$name removed"
  } elseif {[lrange [dict get $now $name] 1 end] ne [lrange $state 1 end]} {
    lappend frozen_changes "$name moved"
  }
}
puts "eco: [llength $frozen_changes] cells of the frozen layout moved or removed"
eco_write_list $::env(ECO_OUT_MOVED) $frozen_changes
eco_write_list $::env(ECO_OUT_NETS) [lsort [dict keys $nets]]
write_db $::env(ECO_OUT_DB)
