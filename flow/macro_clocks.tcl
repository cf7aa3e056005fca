# Macro clock pins of a routed layout at one corner

set check_dir $::env(CHECK_DIR)
set corner $::env(MACRO_CLOCK_CORNER)

# Load one corner's libraries, the layout, the constraints and the extraction
foreach lib $::env(MACRO_CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(MACRO_CLOCK_SPEF)

# Mean arrival of each clock at the register clock pins
set register_pins [get_pins -hierarchical -filter "is_register_clock==1"]
set sums [dict create]
set counts [dict create]
foreach pin $register_pins {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_property [get_cells -of_objects $pin] is_memory]} {
    continue
  }
  set name [get_name [lindex $clocks 0]]
  if {![dict exists $sums $name]} {
    dict set sums $name 0.0
  }
  dict set sums $name [expr {[dict get $sums $name] + [get_property $pin arrival_max_rise]}]
  dict incr counts $name
}

# Arrival and slew at each macro clock pin, with the cell that drives it
set out [open $check_dir/macro_clocks_$corner.tsv w]
puts $out "pin\tclock\tdriver\tarrival_ps\tslew_ps\tregister_mean_ps\tenable_setup_ps\tenable_hold_ps"
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::db_to_sta_pin $iterm]
    if {![sta::is_clock $pin]} {
      continue
    }
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    set mean [expr {[dict get $sums $clock] / [dict get $counts $clock]}]

    # Slack of the gate's enable check, where a gate drives the pin
    set enable [get_pins -quiet [get_full_name $driver]/ENA]
    set slacks {}
    foreach delay {max min} {
      set paths [find_timing_paths -to $enable -path_delay $delay]
      lappend slacks [expr {[llength $enable] && [llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "-"}]
    }
    puts $out [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%s\t%s" [get_full_name $pin] $clock [get_property $driver ref_name] \
      [get_property $pin arrival_max_rise] [get_property $pin slew_max] $mean {*}$slacks]
  }
}
close $out
puts "macro clocks: $corner written to $check_dir/macro_clocks_$corner.tsv"
