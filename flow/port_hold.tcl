# Hold at the link input ports

# Every picosecond of hold delay that a link input needs at FF costs close to two of setup at SS, and
# the bin link leaves about 160 ps inside the block. SLVT buffers give the most hold delay for the
# setup they take (SS over FF about 1.65, against 1.9 for RVT), so the port paths get their hold
# delay again from SLVT buffers alone, after the general repair has padded them with its own.
proc port_hold_buffers {} {
  set names {}
  foreach port [get_ports {bin_* cu_*} -filter "direction == input"] {
    set net [get_nets -of_objects $port]
    while {$net ne ""} {
      set loads [get_pins -of_objects $net -filter "direction == input"]
      if {[llength $loads] != 1} {
        break
      }
      set cell [get_cells -of_objects $loads]
      set master [get_name [get_lib_cells -of_objects $cell]]
      if {![string match BUF* $master]} {
        break
      }
      if {[string match hold* [get_name $cell]]} {
        lappend names [get_full_name $cell]
      }
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
  }
  return $names
}

proc repair_port_hold {stage margin} {
  # Take out the general repair's hold buffers on the port paths
  set names [port_hold_buffers]
  puts "port hold: $stage, [llength $names] hold buffers on the link input paths taken out"
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }

  # Pad them again with SLVT buffers only. Bar the RVT and LVT buffers that are still free, and free
  # again only those, so that a buffer barred before this stage stays barred.
  set others {}
  foreach cell [get_lib_cells {*/BUF*_ASAP7_75t_R */BUF*_ASAP7_75t_L}] {
    if {![get_property $cell dont_use]} {
      lappend others $cell
    }
  }
  puts "port hold: $stage, [llength $others] RVT and LVT buffers barred for the repair"
  set_dont_use $others
  repair_timing -hold -hold_margin $margin
  unset_dont_use $others
  detailed_placement
  puts "port hold: $stage, [llength [port_hold_buffers]] hold buffers on the link input paths after repair"
}
