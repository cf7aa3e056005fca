# Scan shift mode constraints

# Shift clocks on both clock ports
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 50 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name out_clk -period 10000 [get_ports out_clk]
set_clock_uncertainty -setup 50 [get_clocks out_clk]
set_clock_uncertainty -hold 8 [get_clocks out_clk]

# Hold scan enable and test mode on, so that the chains shift and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the macros by 10% because their Liberty has a typical view only, which every corner reuses
foreach master {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram7_256x32} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$master]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set out_reference [at_mean_arrival out_clk]

# Core clock ports at half the shift period
set core_inputs [get_ports {cu_valid cu_data[*] bin_valid bin_data[*]}]
set core_outputs [get_ports {cu_ready bin_ready}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_reference -max 5000 $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max 5000 $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs
set_input_delay {*}$core_reference -max 5000 $core_scan_inputs
set_input_delay {*}$core_reference -min 0 $core_scan_inputs
set_output_delay {*}$core_reference -max 5000 $core_scan_outputs
set_output_delay {*}$core_reference -min 0 $core_scan_outputs

# Output clock ports at half the shift period
set out_outputs [get_ports {bs_tvalid bs_tdata[*] bs_tkeep[*] bs_tlast bs_tid[*] scan_out[7]}]
set out_inputs [get_ports {bs_tready scan_in[7]}]
set_input_delay {*}$out_reference -max 5000 $out_inputs
set_input_delay {*}$out_reference -min 0 $out_inputs
set_output_delay {*}$out_reference -max 5000 $out_outputs
set_output_delay {*}$out_reference -min 0 $out_outputs

# Reset inputs
set reset_inputs [get_ports {core_rst_n out_rst_n}]
# Hold both resets released, because the tester keeps them high while the chains shift; a reset during shift would clear the reset synchronizers' flops and gate the handshake outputs, which no shift pattern uses
set_case_analysis 1 $reset_inputs
