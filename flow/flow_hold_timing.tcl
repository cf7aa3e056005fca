# Hold in the flow's own session

set out_dir $::env(HOLD_OUT_DIR)
file mkdir $out_dir

# Load both corners and a saved stage, as the flow's repairs see them
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(HOLD_ODB)
puts "flow hold: layout $::env(HOLD_ODB)"

# Add the shift mode beside the functional constraints
source $::env(FLOW_DIR)/shift_mode.tcl
add_shift_mode $::env(HOLD_SDC)

# Estimate from the placement or the global routes, or read an extraction into every scene
source $::env(LAYER_PARASITICS_FILE)
if {$::env(HOLD_PARASITICS) eq "placement"} {
  puts "flow hold: placement estimate"
  estimate_parasitics -placement
} elseif {$::env(HOLD_PARASITICS) eq "global_route"} {
  puts "flow hold: global route estimate"
  estimate_parasitics -global_routing
} else {
  puts "flow hold: reading $::env(HOLD_PARASITICS)"
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    read_spef -corner $scene $::env(HOLD_PARASITICS)
  }
}

# Write each end's hold slack at both functional corners
foreach scene {slow fast} {
  report_checks -path_delay min -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 -format end \
    -digits 1 > $out_dir/hold_ends_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -endpoint_path_count 1 -path_group core_clk \
    -fields {input_pins fanout} -digits 1 > $out_dir/hold_paths_$scene.rpt
  foreach link {bin cu} {
    report_checks -path_delay min -scenes $scene -from [get_ports ${link}_data[*]] -group_path_count 2 \
      -endpoint_path_count 1 -fields {input_pins fanout} -digits 1 > $out_dir/hold_${link}_$scene.rpt
  }
}
source $::env(FLOW_DIR)/slack_table.tcl
slack_table hold
puts "flow hold: done"
