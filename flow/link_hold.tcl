# Hold of the link inputs at one corner

set out_dir $::env(LINK_HOLD_DIR)
set sdc_file $::env(LINK_HOLD_SDC)

# Load the corner's libraries, the routed layout and the sign-off run's extraction
foreach lib $::env(LINK_HOLD_LIBS) {
  read_liberty $lib
}
read_db $::env(LINK_HOLD_ODB)
read_spef $::env(LINK_HOLD_SPEF)

# Read the sign-off run's own constraints of the corner. They are written in ns, with the reference pin
# of every port budget already chosen, so the session times the ports from the register that sign-off took.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $sdc_file
set_operating_conditions -analysis_type on_chip_variation

# Find the reference pin of the CU inputs' budget
set channel [open $sdc_file]
set sdc_text [read $channel]
close $channel
if {![regexp {set_input_delay [0-9.]+ -clock \[get_clocks \{core_clk\}\] -min -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{cu_valid\}\]} \
        $sdc_text -> reference]} {
  puts "link hold: FAIL no reference pin for cu_valid in $sdc_file"
  exit 1
}
puts "link hold: reference pin $reference"

# Read a pin's rising clock arrival, early or late, in ps
proc clock_arrival {pin side} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    puts "link hold: FAIL no core_clk arrival at $pin"
    exit 1
  }
  return [expr {1000 * ($side eq "early" ? $early : $late)}]
}

# Time every link input's worst hold path, with its hold buffers' count and delay, and sum each link
proc port_table {file label} {
  upvar #0 reference reference
  set reference_ps [clock_arrival $reference early]
  set sums [dict create]
  set out [open $file w]
  puts $out "port\tslack_ps\treference_ps\tregister_ps\tdata_ps\thold_buffers\thold_delay_ps\tregister"
  foreach port [get_ports {cu_* bin_*} -filter "direction == input"] {
    set name [get_full_name $port]
    set path [lindex [find_timing_paths -from $port -path_delay min] 0]
    if {$path eq ""} {
      continue
    }
    set slack [expr {1000 * [get_property $path slack]}]
    set clock_pin [get_full_name [get_property $path endpoint_clock_pin]]
    set register_ps [clock_arrival $clock_pin late]
    set buffers 0
    set hold_delay 0.0
    set input_arrival 0.0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [expr {1000 * [get_property $point arrival]}]
      set instance [get_full_name [get_cells -of_objects $pin]]
      if {[string match hold* $instance]} {
        if {[get_property $pin direction] eq "input"} {
          set input_arrival $arrival
        } else {
          incr buffers
          set hold_delay [expr {$hold_delay + $arrival - $input_arrival}]
        }
      }
    }
    set data_ps [expr {$arrival - $reference_ps}]
    puts $out [format "%s\t%.1f\t%.1f\t%.1f\t%.1f\t%d\t%.1f\t%s" $name $slack $reference_ps $register_ps $data_ps \
      $buffers $hold_delay $clock_pin]
    set link [lindex [split $name _] 0]
    if {![dict exists $sums $link worst] || $slack < [dict get $sums $link worst]} {
      dict set sums $link worst $slack
    }
    foreach {key value} [list ports 1 slack $slack register $register_ps buffers $buffers delay $hold_delay] {
      dict set sums $link $key [expr {([dict exists $sums $link $key] ? [dict get $sums $link $key] : 0) + $value}]
    }
  }
  close $out

  # Print each link's worst slack and means
  foreach link {cu bin} {
    if {![dict exists $sums $link]} {
      puts "link hold: FAIL no $link input has a hold path"
      exit 1
    }
    set ports [dict get $sums $link ports]
    puts [format "link hold: %s, %s inputs: %d timed, worst %+.1f ps, mean %+.1f ps, reference %.1f ps, port registers %.1f ps on mean, %d hold buffers (%.1f a port, %.1f ps)" \
      $label $link $ports [dict get $sums $link worst] [expr {[dict get $sums $link slack] / $ports}] $reference_ps \
      [expr {[dict get $sums $link register] / $ports}] [dict get $sums $link buffers] \
      [expr {double([dict get $sums $link buffers]) / $ports}] [expr {[dict get $sums $link delay] / $ports}]]
  }
}

# Report the worst CU input path in full
proc worst_cu_path {file} {
  set worst ""
  foreach port [get_ports {cu_*} -filter "direction == input"] {
    set path [lindex [find_timing_paths -from $port -path_delay min] 0]
    if {$path ne "" && ($worst eq "" || [get_property $path slack] < [get_property [lindex $worst 1] slack])} {
      set worst [list $port $path]
    }
  }
  if {$worst eq ""} {
    puts "link hold: FAIL no hold path from a CU input"
    exit 1
  }
  set port [lindex $worst 0]
  report_checks -path_delay min -from $port -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $file
  return [get_full_name $port]
}

# Time the ports with sign-off's derates
puts "link hold: timing the link inputs with the constraints' derates"
port_table $out_dir/link_hold_derated.tsv derated
set port [worst_cu_path $out_dir/link_hold_derated.rpt]
puts "link hold: worst CU input $port"

# Time them again without derates, to part the skew from the derates' spread
puts "link hold: timing the link inputs without derates"
unset_timing_derate
port_table $out_dir/link_hold_nominal.tsv nominal
report_checks -path_delay min -from [get_ports $port] -format full_clock_expanded -fields {slew cap fanout} -digits 4 \
  > $out_dir/link_hold_nominal.rpt
puts "link hold: wrote $out_dir"
