# Shift mode beside the functional one

# Time the shift constraints at both corners beside the functional ones, which stay the mode that
# commands and written constraints use. The layout is built under the functional constraints alone,
# so hold in shift mode, such as the removal time of the reset synchronizers that test_mode turns
# into plain registers, is repaired only here.
proc add_shift_mode {functional_sdc} {
  set ::clock_tree_built 1
  read_sdc -mode func $functional_sdc
  read_sdc -mode shift $::env(FLOW_SHIFT_SDC_FILE)
  define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
  define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
  set_propagated_clock [all_clocks]
}
