# Frozen layout under the updated extraction rules

source $::env(ECO_DIR)/load.tcl
eco_load $::env(ECO_IN_DB)
add_shift_mode $::env(ECO_SDC)

# Extract the unchanged layout with the updated rules
puts "eco: extracting the frozen layout with $::env(ECO_RCX_RULES)"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
write_spef $::env(ECO_OUT_SPEF)
eco_read_spef $::env(ECO_OUT_SPEF)
report_parasitic_annotation

# Report slack by mode, clock and corner
slack_table frozen
tree_table
