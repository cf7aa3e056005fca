# Port register window of a saved stage

set check_dir $::env(CHECK_DIR)
set corner $::env(WINDOW_CORNER)

# Load one corner's libraries, the stage and the constraints
foreach lib $::env(WINDOW_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)

# Count port delays from the mean arrival once the tree is built, as sign-off does
set propagated [expr {[info exists ::env(WINDOW_PROPAGATED)] && $::env(WINDOW_PROPAGATED)}]
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc $::env(CHECK_SDC)
source $::env(LAYER_PARASITICS_FILE)
if {$propagated} {
  set_propagated_clock [all_clocks]
}
# Read a sign-off extraction of the same layout where one is given, else estimate from placement
if {[info exists ::env(WINDOW_SPEF)] && $::env(WINDOW_SPEF) ne ""} {
  read_spef $::env(WINDOW_SPEF)
} else {
  estimate_parasitics -placement
}

# Worst setup and hold slack at each link port
proc path_slack {paths} {
  if {[llength $paths] == 0} {
    return unconstrained
  }
  return [get_property [lindex $paths 0] slack]
}

set out [open $check_dir/port_window_$corner.tsv w]
puts $out "port\tdirection\tsetup_ps\thold_ps"
foreach port [get_ports {bin_* cu_*}] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction == "input"} {
    set setup [path_slack [find_timing_paths -from $port -path_delay max]]
    set hold [path_slack [find_timing_paths -from $port -path_delay min]]
  } else {
    set setup [path_slack [find_timing_paths -to $port -path_delay max]]
    set hold [path_slack [find_timing_paths -to $port -path_delay min]]
  }
  puts $out "$name\t$direction\t$setup\t$hold"
}
close $out

# Worst paths into the bin and CU port registers
report_checks -path_delay max -from [get_ports {bin_* cu_*}] -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $check_dir/port_window_${corner}_setup.rpt
report_checks -path_delay min -from [get_ports {bin_* cu_*}] -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $check_dir/port_window_${corner}_hold.rpt
report_checks -path_delay max -to [get_ports {bin_ready cu_ready}] -group_path_count 2 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $check_dir/port_window_${corner}_outputs.rpt
