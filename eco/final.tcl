# Fill, extraction, timing and views of the ECO's layout

source $::env(ECO_DIR)/load.tcl
eco_load $::env(ECO_IN_DB)
set block [ord::get_db_block]
set out $::env(ECO_OUT_DIR)

# Fill the rows again with the platform's fill cells that the update allows
set banned [eco_banned]
set fill {}
foreach master $::env(ECO_FILL_CELLS) {
  if {![dict exists $banned $master]} {
    lappend fill $master
  }
}
filler_placement $fill
check_placement -verbose
global_connect
write_db $out/6_final.odb

# Write the DEF without routing obstructions, as the flow's final step does
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $out/6_final.def

# Write the netlist with and without the physical cells (fill, decap, taps)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    switch -glob -- [$master getType] {
      CORE_SPACER - CORE_WELLTAP - ENDCAP* {
        lappend physical [$master getName]
      }
    }
  }
}
write_verilog -remove_cells $physical $out/6_final.v
write_verilog $out/6_final_physical.v

# Extract with the updated rules, and give each corner its own file. The rules carry one process
# corner, so both files hold the same extraction.
puts "eco: extracting with $::env(ECO_RCX_RULES)"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
foreach corner {slow fast} {
  write_spef $out/6_final_$corner.spef
}

# Time every mode at both corners, each scene with its corner's file
add_shift_mode $::env(ECO_SDC)
foreach scene [sta::scenes] {
  set corner [expr {[string match *slow [$scene name]] ? "slow" : "fast"}]
  read_spef -corner [$scene name] $out/6_final_$corner.spef
}
report_parasitic_annotation
slack_table final
tree_table
report_clock_skew

# Check slew and load with the case analysis lifted, as sign-off reads them in every mode
foreach port [all_inputs] {
  if {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} {
    unset_case_analysis $port
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_cell_usage
