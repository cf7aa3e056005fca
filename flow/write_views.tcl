# Timing model and parasitics of one corner

set corner $::env(VIEWS_CORNER)
set views_dir $::env(VIEWS_DIR)

# Load this corner's libraries and the routed design
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)

# Extract the routed wires as the flow's final report does, since the flow writes one file for both corners
puts "views: extracting the $corner parasitics"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views_dir/cabac_$corner.spef
read_spef $views_dir/cabac_$corner.spef
report_parasitic_annotation

# Read the model's constraints behind the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Write the model
puts "views: writing the $corner timing model"
write_timing_model -library_name cabac_$corner -cell_name cabac $views_dir/cabac_$corner.lib
