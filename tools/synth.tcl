# Synthesis of cabac

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# Read the SS cell libraries, then the macros, since the first library sets the units
foreach lib [env_list SYNTH_CELL_LIBS] {
  read_liberty $lib
}
foreach lib [env_list SYNTH_MACRO_LIBS] {
  read_liberty $lib
}
set_dont_use [env_list SYNTH_DONT_USE]

# Keep every register of the RTL, with its polarity, while the outline is open
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the RTL
set options {}
foreach dir [env_list SYNTH_INCLUDES] {
  lappend options -include $dir
}
foreach word [env_list SYNTH_PARAMETERS] {
  lappend options -parameter $word
}
read_rtl -top $::env(SYNTH_TOP) {*}$options {*}[env_list SYNTH_RTL]
link_design

# Read the constraints, in ps
foreach sdc [env_list SYNTH_SDC] {
  read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc
}

# Price SLVT leakage, which holds the fast flavour to the late paths
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# Write the netlist and reports
write_netlist $out_dir/cabac.v
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
