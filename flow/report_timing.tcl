# Timing of a saved stage

set check_dir $::env(CHECK_DIR)
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
if {[info exists ::env(TIMING_LAYER_RC)] && $::env(TIMING_LAYER_RC) != ""} {
  source $::env(TIMING_LAYER_RC)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
estimate_parasitics -placement

# Worst paths of each clock
foreach clock {core_clk out_clk} {
  report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -path_group $clock \
    -fields {fanout cap slew input_pins} -digits 1 > $check_dir/paths_$clock.rpt
  report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -path_group $clock \
    -format end -digits 1 > $check_dir/ends_$clock.rpt
}
report_worst_slack -max
report_tns
report_design_area
