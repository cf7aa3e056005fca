# Slack on the extracted layout

# Read the parasitics into each corner, since one read serves only the first at hold
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
  error "final timing: no parasitics at $spef"
}
foreach corner [lmap scene [sta::scenes] {$scene name}] {
  read_spef -corner $corner $spef
}

source $::env(FLOW_DIR)/slack_table.tcl
slack_table final
foreach row [cts::measure -by_clock] {
  lassign $row clock first last skew slew
  puts [format "clock tree: %-8s arrivals %.1f to %.1f ps, skew %.1f ps, largest slew %.1f ps" $clock $first $last $skew $slew]
}
report_clock_skew

# Check slew and load with the case analysis lifted, as sign-off reads them in every mode
foreach port [all_inputs] {
  if {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} {
    unset_case_analysis $port
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
