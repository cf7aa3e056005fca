# Slack on the extracted layout

# Add the shift mode, then read the parasitics into each scene, since one read serves only the
# first at hold
source $::env(FLOW_DIR)/shift_mode.tcl
add_shift_mode $::env(RESULTS_DIR)/6_1_fill.sdc
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
  error "final timing: no parasitics at $spef"
}
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  read_spef -corner $scene $spef
}

# Report slack and the tree
source $::env(FLOW_DIR)/slack_table.tcl
slack_table final
tree_table
report_clock_skew

# Check slew and load with the case analysis lifted, as sign-off reads them in every mode
foreach port [all_inputs] {
  if {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} {
    unset_case_analysis $port
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
