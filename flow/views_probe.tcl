# Port timing from the model or the routed layout

source $::env(FLOW_DIR)/views_ports.tcl
set corner $::env(VIEWS_CORNER)
set source $::env(VIEWS_SOURCE)
set ports [block_ports $::env(VIEWS_NETLIST)]

# Report a figure in ps from the clock edge at the block's clock pin
proc figure {label name kind args} {
  with_output_to_variable report {report_checks {*}$args -digits 2}
  puts $report
  if {![regexp {(-?[0-9.]+)\s+data arrival time} $report -> arrival]
      || ![regexp {(-?[0-9.]+)\s+slack \(} $report -> slack]} {
    error "views: no path for $name"
  }
  set period [get_property [get_clocks core_clk] period]
  switch $kind {
    arrival { set value $arrival }
    setup { set value [expr {$period - $slack}] }
    hold { set value [expr {-$slack}] }
  }
  puts [format "views-figure %s %s %s %.2f" $::corner $label $name $value]
}

# Time bs_tvalid and bin_data from and to the clock edge at the block's pins, without uncertainty
proc port_figures {label} {
  puts "views: port figures of the $::corner $label"
  set_clock_uncertainty 0 [all_clocks]
  set_input_delay 0 -clock core_clk [get_ports {bin_data[*]}]
  set_output_delay 0 -clock out_clk [get_ports bs_tvalid]
  figure $label bs_tvalid_clock_to_output_late arrival -to [get_ports bs_tvalid] -path_delay max
  figure $label bs_tvalid_clock_to_output_early arrival -to [get_ports bs_tvalid] -path_delay min
  figure $label bin_data_setup setup -from [get_ports {bin_data[*]}] -path_delay max
  figure $label bin_data_hold hold -from [get_ports {bin_data[*]}] -path_delay min
}

if {$source eq "model"} {
  # Read the model alone, with the driver cell that the constraints name
  read_liberty $::env(VIEWS_LIB)
  read_liberty $::env(VIEWS_DRIVER_LIB)

  # Instance the model in a wrapper that passes every port through
  set wrapper [file join [pwd] probe_top_$corner.v]
  set file [open $wrapper w]
  puts $file "module probe_top ([join [lmap port $ports {lindex $port 2}] {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $file "  $direction $range $name;"
  }
  puts $file "  cabac u_block ([join [lmap port $ports {format {.%s(%s)} [lindex $port 2] [lindex $port 2]}] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design probe_top

  # Clock and load the wrapper as the block's constraints do
  set file [open $::env(VIEWS_SDC)]
  set constraints [read $file]
  close $file
  foreach clock {core_clk out_clk} {
    if {![regexp "create_clock -name $clock -period (\[0-9.\]+)" $constraints -> period]} {
      error "views: no period for $clock in $::env(VIEWS_SDC)"
    }
    create_clock -name $clock -period $period [get_ports $clock]
  }
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
  set_load 10 [all_outputs]
  port_figures model_plain

  # Derate by the specification's 5% OCV, as the top will. The model's delay arcs leave the derate to the
  # top, while its setup and hold checks already carry the block's own.
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  port_figures model
} else {
  # Read the routed layout with this corner's libraries, parasitics and the model's constraints
  foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
  }
  read_db $::env(VIEWS_ODB)
  read_spef $::env(VIEWS_SPEF)
  report_parasitic_annotation
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  port_figures layout
}
