# Setup slack at SS of the ends and nets that the change reaches, in the base

foreach lib $::env(SLACK_LIBS) {
  read_liberty $lib
}
read_db $::env(SLACK_ODB)
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SLACK_SPEF)
source $::env(SLACK_POINTS)

proc driver_pin {name} {
  set pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
  if {[llength $pin] != 1} {
    error "candidate slack: net $name has [llength $pin] drivers"
  }
  return $pin
}

proc row {file lane kind name pin} {
  set slack [get_property $pin slack_max]
  set arrival [get_property $pin arrival_max_rise]
  puts $file [format "%d %-6s %-14s %8.1f %8.1f %s" $lane $kind $name $slack $arrival [get_full_name $pin]]
}

set file [open $::env(SLACK_OUT) w]
puts $file "# lane kind point slack_ps arrival_ps pin"
dict for {lane points} $::metal_points {
  set prefix "gen_lanes\\\[$lane\\\].u_lane.u_binarizer"
  for {set bit 0} {$bit < 3} {incr bit} {
    row $file $lane end mvds_owed\[$bit\] [get_pins "${prefix}.mvds_owed\\\[$bit\\\]*/D"]
  }
  row $file $lane end active_mask\[36\] [get_pins "[dict get $points mask_register]/D"]
  foreach key {take_settings setting lookup_take mask_next bi bi_inverse} {
    row $file $lane net $key [driver_pin [dict get $points $key]]
  }
}
close $file
puts "candidate slack: $::env(SLACK_OUT)"
