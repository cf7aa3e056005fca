# Functional mode constraints, 1 GHz speed grade

# Core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Output clock
create_clock -name out_clk -period 1666 [get_ports out_clk]
set_clock_uncertainty -setup 50 [get_clocks out_clk]
set_clock_uncertainty -hold 8 [get_clocks out_clk]

# Hold scan and test off, so that the scan muxes, clock-gate test enables and reset bypasses are not timed
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# CU decision link
set cu_inputs [get_ports {cu_valid cu_data[*]}]
set_input_delay {*}$core_reference -max 525 $cu_inputs
set_input_delay {*}$core_reference -min 0 $cu_inputs
set_output_delay {*}$core_reference -max 525 [get_ports cu_ready]
set_output_delay {*}$core_reference -min 0 [get_ports cu_ready]

# Non-motion bin link
set bin_inputs [get_ports {bin_valid bin_data[*]}]
set_input_delay {*}$core_reference -max 760 $bin_inputs
set_input_delay {*}$core_reference -min 0 $bin_inputs
set_output_delay {*}$core_reference -max 760 [get_ports bin_ready]
set_output_delay {*}$core_reference -min 0 [get_ports bin_ready]

# Bitstream
set bs_outputs [get_ports {bs_tvalid bs_tdata[*] bs_tkeep[*] bs_tlast bs_tid[*]}]
set_input_delay {*}$out_reference -max 667 [get_ports bs_tready]
set_input_delay {*}$out_reference -min 0 [get_ports bs_tready]
set_output_delay {*}$out_reference -max 833 $bs_outputs
set_output_delay {*}$out_reference -min 0 $bs_outputs

# Scan ports
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_reference -max 500 $core_scan_inputs
set_input_delay {*}$core_reference -min 0 $core_scan_inputs
set_output_delay {*}$core_reference -max 500 $core_scan_outputs
set_output_delay {*}$core_reference -min 0 $core_scan_outputs
set_input_delay {*}$out_reference -max 833 [get_ports {scan_in[7]}]
set_input_delay {*}$out_reference -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$out_reference -max 833 [get_ports {scan_out[7]}]
set_output_delay {*}$out_reference -min 0 [get_ports {scan_out[7]}]

# Reset inputs
set reset_inputs [get_ports {core_rst_n out_rst_n}]
# Bound the asynchronous resets to one core period, so that an assertion reaches the reset synchronizers by the next edge and the ports close after the second or third
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
# Skip hold from the resets, because they end at the reset synchronizers' asynchronous set pins and pass two more flops to the port gates
set_false_path -hold -from $reset_inputs

# Clock-domain crossings
set synchronized [get_cells {*.u_byte_fifo.write_gray* *.u_byte_fifo.read_gray* u_reset_control.core_running* u_reset_control.out_running*}]
set synchronizer_inputs [get_pins {*.first_stage*/D}]
# Bound each synchronized bit to one core period and skip hold, because the two-flop synchronizer absorbs the timing and the bits are Gray pointers or single levels
set_max_delay 1000 -ignore_clock_latency -from $synchronized -to $synchronizer_inputs
# Skip hold into the synchronizers, because their first stage may capture either value of a changing bit
set_false_path -hold -from $synchronized -to $synchronizer_inputs
set side_flags [get_cells {*.u_byte_fifo.side[*}]
# Bound the side flags to one core period and skip hold, because a word's flags are written before its pointer crosses and stay until it is read
set_max_delay 1000 -ignore_clock_latency -from $side_flags -to [get_clocks out_clk]
# Skip hold from the side flags, because they stay unchanged from before their pointer crosses until the word is read
set_false_path -hold -from $side_flags -to [get_clocks out_clk]
