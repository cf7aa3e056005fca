VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cabac ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120420 240840 ) ;

COMPONENTS 45 ;
    - gen_lanes\[0\].u_lane.u_bin_queue.u_buffer.u_macro fakeregfile_128x64 + FIXED ( 30672 205056 ) FN ;
    - gen_lanes\[0\].u_lane.u_context_store.u_bank_a.u_macro fakeregfile_128x64 + FIXED ( 22064 205056 ) N ;
    - gen_lanes\[0\].u_lane.u_context_store.u_bank_b.u_macro fakeregfile_128x64 + FIXED ( 61808 205056 ) N ;
    - gen_lanes\[0\].u_lane.u_snapshot.u_store.u_macro fakeram_256x64 + FIXED ( 70456 196656 ) FN ;
    - gen_lanes\[0\].u_lane.u_byte_fifo.u_buffer.u_macro fakeregfile_64x64 + FIXED ( 109760 210672 ) N ;
    - gen_lanes\[1\].u_lane.u_bin_queue.u_buffer.u_macro fakeregfile_128x64 + FIXED ( 22064 145920 ) N ;
    - gen_lanes\[1\].u_lane.u_context_store.u_bank_a.u_macro fakeregfile_128x64 + FIXED ( 30672 145920 ) FN ;
    - gen_lanes\[1\].u_lane.u_context_store.u_bank_b.u_macro fakeregfile_128x64 + FIXED ( 61808 145920 ) N ;
    - gen_lanes\[1\].u_lane.u_snapshot.u_store.u_macro fakeram_256x64 + FIXED ( 70456 137520 ) FN ;
    - gen_lanes\[1\].u_lane.u_byte_fifo.u_buffer.u_macro fakeregfile_64x64 + FIXED ( 109760 61296 ) N ;
    - gen_lanes\[2\].u_lane.u_bin_queue.u_buffer.u_macro fakeregfile_128x64 + FIXED ( 22064 61296 ) N ;
    - gen_lanes\[2\].u_lane.u_context_store.u_bank_a.u_macro fakeregfile_128x64 + FIXED ( 30672 61296 ) FN ;
    - gen_lanes\[2\].u_lane.u_context_store.u_bank_b.u_macro fakeregfile_128x64 + FIXED ( 61808 61296 ) N ;
    - gen_lanes\[2\].u_lane.u_snapshot.u_store.u_macro fakeram_256x64 + FIXED ( 70456 61296 ) FN ;
    - gen_lanes\[2\].u_lane.u_byte_fifo.u_buffer.u_macro fakeregfile_64x64 + FIXED ( 109760 151536 ) N ;
    - gen_lanes\[3\].u_lane.u_bin_queue.u_buffer.u_macro fakeregfile_128x64 + FIXED ( 22064 25536 ) N ;
    - gen_lanes\[3\].u_lane.u_context_store.u_bank_a.u_macro fakeregfile_128x64 + FIXED ( 30672 2160 ) FN ;
    - gen_lanes\[3\].u_lane.u_context_store.u_bank_b.u_macro fakeregfile_128x64 + FIXED ( 55000 2160 ) N ;
    - gen_lanes\[3\].u_lane.u_snapshot.u_store.u_macro fakeram_256x64 + FIXED ( 70456 2160 ) FN ;
    - gen_lanes\[3\].u_lane.u_byte_fifo.u_buffer.u_macro fakeregfile_64x64 + FIXED ( 109760 2160 ) N ;
    - u_above_store.u_bank0.u_macro fakeram7_256x32 + FIXED ( 22064 99408 ) N ;
    - u_above_store.u_bank1.u_macro fakeram7_256x32 + FIXED ( 30672 99408 ) FN ;
    - gen_lanes\[0\].u_lane.u_bin_queue.west_buffer BUFx2_ASAP7_75t_R + PLACED ( 10000 220000 ) N ;
    - gen_lanes\[0\].u_lane.u_coder.loop_buffer BUFx2_ASAP7_75t_R + PLACED ( 50000 220000 ) N ;
    - gen_lanes\[0\].u_lane.u_byte_fifo.write_flop SDFHx1_ASAP7_75t_R + PLACED ( 95000 220000 ) N ;
    - gen_lanes\[0\].u_lane.u_byte_fifo.read_flop SDFHx1_ASAP7_75t_R + PLACED ( 50000 220000 ) N ;
    - gen_lanes\[1\].u_lane.u_bin_queue.west_buffer BUFx2_ASAP7_75t_R + PLACED ( 10000 165000 ) N ;
    - gen_lanes\[1\].u_lane.u_coder.loop_buffer BUFx2_ASAP7_75t_R + PLACED ( 50000 165000 ) N ;
    - gen_lanes\[1\].u_lane.u_byte_fifo.write_flop SDFHx1_ASAP7_75t_R + PLACED ( 95000 165000 ) N ;
    - gen_lanes\[1\].u_lane.u_byte_fifo.read_flop SDFHx1_ASAP7_75t_R + PLACED ( 100000 165000 ) N ;
    - gen_lanes\[2\].u_lane.u_bin_queue.west_buffer BUFx2_ASAP7_75t_R + PLACED ( 10000 75000 ) N ;
    - gen_lanes\[2\].u_lane.u_coder.loop_buffer BUFx2_ASAP7_75t_R + PLACED ( 50000 75000 ) N ;
    - gen_lanes\[2\].u_lane.u_byte_fifo.write_flop SDFHx1_ASAP7_75t_R + PLACED ( 95000 75000 ) N ;
    - gen_lanes\[2\].u_lane.u_byte_fifo.read_flop SDFHx1_ASAP7_75t_R + PLACED ( 100000 75000 ) N ;
    - gen_lanes\[3\].u_lane.u_bin_queue.west_buffer BUFx2_ASAP7_75t_R + PLACED ( 10000 15000 ) N ;
    - gen_lanes\[3\].u_lane.u_coder.loop_buffer BUFx2_ASAP7_75t_R + PLACED ( 50000 15000 ) N ;
    - gen_lanes\[3\].u_lane.u_byte_fifo.write_flop SDFHx1_ASAP7_75t_R + PLACED ( 95000 15000 ) N ;
    - gen_lanes\[3\].u_lane.u_byte_fifo.read_flop SDFHx1_ASAP7_75t_R + PLACED ( 100000 15000 ) N ;
    - gen_lanes\[0\].u_lane.u_coder.state_flop SDFHx1_ASAP7_75t_R + PLACED ( 47000 220000 ) N ;
    - gen_lanes\[1\].u_lane.u_coder.state_flop SDFHx1_ASAP7_75t_R + PLACED ( 47000 165000 ) N ;
    - gen_lanes\[2\].u_lane.u_coder.state_flop SDFHx1_ASAP7_75t_R + PLACED ( 47000 75000 ) N ;
    - u_link_input.stage_buffer BUFx2_ASAP7_75t_R + PLACED ( 10000 120000 ) N ;
    - u_above_store.port_buffer BUFx2_ASAP7_75t_R + PLACED ( 50000 120000 ) N ;
    - gen_lanes\[3\].u_lane.u_config.stray_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 50000 170000 ) N ;
    - gen_lanes\[3\].u_lane.u_config.stray_buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 50000 172000 ) N ;
END COMPONENTS

PINS 27 ;
    - cu_valid + NET cu_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 121000 ) N ;
    - bin_valid + NET bin_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 118000 ) N ;
    - bs_tvalid + NET bs_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 120420 121000 ) N ;
    - out_clk + NET out_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 120420 118000 ) N ;
    - out_rst_n + NET out_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 120420 115000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 60000 0 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 62000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 64000 0 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 66000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 20000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 80000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 22000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 82000 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 24000 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 84000 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 26000 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 86000 0 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 28000 0 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 88000 0 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 30000 0 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 90000 0 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 32000 0 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 92000 0 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 34000 0 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 94000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M9 ( -800 -100000 ) ( 800 100000 ) + FIXED ( 60000 120000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M9 ( -800 -100000 ) ( 800 100000 ) + FIXED ( 60000 120000 ) N ;
END PINS

NETS 22 ;
    - core_clk ( PIN core_clk ) ( gen_lanes\[0\].u_lane.u_byte_fifo.write_flop CLK ) ( gen_lanes\[1\].u_lane.u_byte_fifo.write_flop CLK ) ( gen_lanes\[2\].u_lane.u_byte_fifo.write_flop CLK ) ( gen_lanes\[3\].u_lane.u_byte_fifo.write_flop CLK ) ( gen_lanes\[0\].u_lane.u_coder.state_flop CLK ) ( gen_lanes\[1\].u_lane.u_coder.state_flop CLK ) ( gen_lanes\[2\].u_lane.u_coder.state_flop CLK ) + USE SIGNAL ;
    - out_clk ( PIN out_clk ) ( gen_lanes\[0\].u_lane.u_byte_fifo.read_flop CLK ) ( gen_lanes\[1\].u_lane.u_byte_fifo.read_flop CLK ) ( gen_lanes\[2\].u_lane.u_byte_fifo.read_flop CLK ) ( gen_lanes\[3\].u_lane.u_byte_fifo.read_flop CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( gen_lanes\[0\].u_lane.u_byte_fifo.write_flop SE ) ( gen_lanes\[1\].u_lane.u_byte_fifo.write_flop SE ) ( gen_lanes\[2\].u_lane.u_byte_fifo.write_flop SE ) ( gen_lanes\[3\].u_lane.u_byte_fifo.write_flop SE ) ( gen_lanes\[0\].u_lane.u_coder.state_flop SE ) ( gen_lanes\[1\].u_lane.u_coder.state_flop SE ) ( gen_lanes\[2\].u_lane.u_coder.state_flop SE ) ( gen_lanes\[0\].u_lane.u_byte_fifo.read_flop SE ) ( gen_lanes\[1\].u_lane.u_byte_fifo.read_flop SE ) ( gen_lanes\[2\].u_lane.u_byte_fifo.read_flop SE ) ( gen_lanes\[3\].u_lane.u_byte_fifo.read_flop SE ) + USE SIGNAL ;
    - scan_in\[0\] ( PIN scan_in[0] ) ( gen_lanes\[0\].u_lane.u_byte_fifo.write_flop SI ) + USE SIGNAL ;
    - scan_out\[0\] ( gen_lanes\[0\].u_lane.u_byte_fifo.write_flop QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in\[1\] ( PIN scan_in[1] ) ( gen_lanes\[1\].u_lane.u_byte_fifo.write_flop SI ) + USE SIGNAL ;
    - scan_out\[1\] ( gen_lanes\[1\].u_lane.u_byte_fifo.write_flop QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in\[2\] ( PIN scan_in[2] ) ( gen_lanes\[2\].u_lane.u_byte_fifo.write_flop SI ) + USE SIGNAL ;
    - scan_out\[2\] ( gen_lanes\[2\].u_lane.u_byte_fifo.write_flop QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in\[3\] ( PIN scan_in[3] ) ( gen_lanes\[3\].u_lane.u_byte_fifo.write_flop SI ) + USE SIGNAL ;
    - scan_out\[3\] ( gen_lanes\[3\].u_lane.u_byte_fifo.write_flop QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in\[4\] ( PIN scan_in[4] ) ( gen_lanes\[0\].u_lane.u_coder.state_flop SI ) + USE SIGNAL ;
    - scan_out\[4\] ( gen_lanes\[0\].u_lane.u_coder.state_flop QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in\[5\] ( PIN scan_in[5] ) ( gen_lanes\[1\].u_lane.u_coder.state_flop SI ) + USE SIGNAL ;
    - scan_out\[5\] ( gen_lanes\[1\].u_lane.u_coder.state_flop QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in\[6\] ( PIN scan_in[6] ) ( gen_lanes\[2\].u_lane.u_coder.state_flop SI ) + USE SIGNAL ;
    - scan_out\[6\] ( gen_lanes\[2\].u_lane.u_coder.state_flop QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in\[7\] ( PIN scan_in[7] ) ( gen_lanes\[0\].u_lane.u_byte_fifo.read_flop SI ) + USE SIGNAL ;
    - read_hop_0 ( gen_lanes\[0\].u_lane.u_byte_fifo.read_flop QN ) ( gen_lanes\[1\].u_lane.u_byte_fifo.read_flop SI ) + USE SIGNAL ;
    - read_hop_1 ( gen_lanes\[1\].u_lane.u_byte_fifo.read_flop QN ) ( gen_lanes\[2\].u_lane.u_byte_fifo.read_flop SI ) + USE SIGNAL ;
    - read_hop_2 ( gen_lanes\[2\].u_lane.u_byte_fifo.read_flop QN ) ( gen_lanes\[3\].u_lane.u_byte_fifo.read_flop SI ) + USE SIGNAL ;
    - scan_out\[7\] ( gen_lanes\[3\].u_lane.u_byte_fifo.read_flop QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
END NETS

END DESIGN
