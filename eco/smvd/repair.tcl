# Timing of the whole block from sign-off's extraction, and repair of every failing end

source $::env(ECO_DIR)/load.tcl
eco_load $::env(SMVD_IN_DB)
set start [eco_cell_state]
set start_nets [eco_net_pins]

# Give each corner's scenes the extraction of that corner
proc read_extraction {} {
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    set corner [expr {[string match *slow* $scene] ? "SS" : "FF"}]
    read_spef -corner $scene $::env(SMVD_EXTRACTION)/$corner.spef
  }
}
read_extraction
report_parasitic_annotation
slack_table extracted
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end

# Repair setup and hold where an end misses its margin, at both corners, then hold in shift mode with
# the flow's own shift margin
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SMVD_SETUP_MARGIN) {*}$::env(SMVD_SETUP_REPAIR_ARGS) -verbose
repair_timing -hold -hold_margin $::env(SMVD_HOLD_MARGIN) {*}$::env(SMVD_HOLD_REPAIR_ARGS) -verbose
add_shift_mode $::env(ECO_SDC)
read_extraction
slack_table shift
repair_timing -hold -hold_margin $::env(SMVD_SHIFT_HOLD_MARGIN) {*}$::env(SMVD_HOLD_REPAIR_ARGS) -verbose
set touched [eco_changed_cells $start]
set locked [eco_lock_except $touched]
detailed_placement
eco_unlock $locked
check_placement -verbose

# Route the nets whose pins changed
set nets {}
dict for {name pins} [eco_net_pins] {
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins} {
    lappend nets $name
  }
}
set nets [lsort -unique [concat $nets [eco_cell_nets $touched]]]
puts "smvd repair: [llength $touched] cells added, resized or moved, wires taken off [eco_destroy_wires $nets] of [llength $nets] nets"
global_route -end_incremental
if {[llength $nets]} {
  detailed_route -output_drc $::env(SMVD_OUT_DRC) -verbose 1
}
if {![design_is_routed]} {
  error "smvd repair: nets are left unrouted"
}

# List what the repair touched, with its state before
set now [eco_cell_state]
set lines {}
foreach name $touched {
  set before [expr {[dict exists $start $name] ? [dict get $start $name] : "new"}]
  lappend lines "$name [lindex [dict get $now $name] 0] $before"
}
eco_write_list $::env(SMVD_OUT_TOUCHED) $lines
write_db $::env(SMVD_OUT_DB)
