# Routed layout at one corner

set out_dir $::env(SPEED_OUT_DIR)
set corner $::env(SPEED_CORNER)
file mkdir $out_dir

# Load one corner's libraries and the routed database
foreach lib $::env(SPEED_LIBS) {
  read_liberty $lib
}
read_db $::env(SPEED_ODB)
puts "speed grade: $corner, layout $::env(SPEED_ODB)"

# Read the constraints behind the built tree
set ::clock_tree_built 1
read_sdc $::env(SPEED_SDC)
set_propagated_clock [all_clocks]

# Extract with the given rules, or read a finished extraction
if {[info exists ::env(SPEED_SPEF)] && $::env(SPEED_SPEF) ne ""} {
  set spef $::env(SPEED_SPEF)
  puts "speed grade: reading $spef"
} else {
  set spef $out_dir/$corner.spef
  puts "speed grade: extracting with $::env(SPEED_RCX_RULES)"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(SPEED_RCX_RULES)
  write_spef $spef
}
read_spef $spef
report_parasitic_annotation

# Write every end's slack, each failing path in full and the worst five of the core clock
foreach {side check} {max setup min hold} {
  report_checks -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 1 \
    > $out_dir/${check}_ends.rpt
  report_checks -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 \
    -fields {input_pins fanout} -digits 1 > $out_dir/${check}_failing.rpt
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -path_group core_clk \
    -fields {input_pins fanout} -digits 1 > $out_dir/${check}_paths.rpt
  puts "speed grade: $corner $check"
  report_worst_slack -$side -digits 1
  report_tns -$side -digits 1
}

# Write the worst hold paths from the link inputs
report_checks -path_delay min -from [get_ports {bin_data[*] cu_data[*]}] -group_path_count 2 -endpoint_path_count 1 \
  -fields {input_pins fanout} -digits 1 > $out_dir/hold_ports.rpt

# Record the clock tree and port reference
report_clock_skew -digits 1
report_clock_latency -digits 1
puts "speed grade: $corner done"
