# Slew repair of constant nets

# Repair slew and load on the nets that case analysis holds constant, such as the scan enable
# tree in functional mode. Repair skips those nets, while sign-off limits their slew in every mode.
proc repair_constant_nets {args} {
  set held {}
  foreach port [all_inputs] {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
      lappend held $port $value
      unset_case_analysis $port
    }
  }
  puts "constant nets: case analysis lifted on [lmap {port value} $held {get_full_name $port}]"
  repair_design {*}$args
  foreach {port value} $held {
    set_case_analysis $value $port
  }
}
