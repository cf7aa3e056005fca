VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cabac ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;

COMPONENTS 12 ;
    - gen_lanes\[0\].u_lane.u_byte_fifo.u_buffer.u_macro fakeregfile_64x64 + FIXED ( 60480 19776 ) N ;
    - u_above_store.u_bank0.u_macro fakeram7_256x32 + FIXED ( 80352 5760 ) N ;
    - flop_a SDFHx1_ASAP7_75t_SL + PLACED ( 20000 10260 ) N ;
    - flop_b SDFHx1_ASAP7_75t_SL + PLACED ( 30000 10260 ) N ;
    - clogging_buffer BUFx2_ASAP7_75t_SL + PLACED ( 57000 30240 ) N ;
    - out_flop SDFHx1_ASAP7_75t_SL + PLACED ( 40000 10260 ) N ;
    - reset_gate AND2x2_ASAP7_75t_SL + PLACED ( 35000 10260 ) N ;
    - gen_lanes\[0\].u_lane.stray_buffer BUFx2_ASAP7_75t_R + PLACED ( 45000 10260 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 5000 40500 ) N ;
    - FILLER_0_2 FILLERxp5_ASAP7_75t_SL + PLACED ( 5216 40500 ) N ;
    - DECAP_0_3 DECAPx1_ASAP7_75t_R + PLACED ( 5324 40500 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 6000 40500 ) N ;
END COMPONENTS

PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 40000 0 ) N ;
    - cu_valid + NET cu_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 100000 12000 ) N ;
    - out_clk + NET out_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 100000 15000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 10000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 14000 0 ) N ;
END PINS

NETS 9 ;
    - core_clk ( PIN core_clk ) ( flop_a CLK ) ( flop_b CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop_a SE ) ( flop_b SE ) + USE SIGNAL ;
    - scan_in\[0\] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - chain_0_1 ( flop_a QN ) ( flop_b SI ) ( clogging_buffer A ) + USE SIGNAL ;
    - scan_out\[0\] ( PIN scan_out[0] ) ( flop_b QN ) + USE SIGNAL ;
    - out_clk ( PIN out_clk ) ( out_flop CLK ) + USE SIGNAL ;
    - crossing ( out_flop QN ) ( reset_gate A ) + USE SIGNAL ;
    - gated_crossing ( reset_gate Y ) ( flop_b D ) + USE SIGNAL ;
    - cu_valid ( PIN cu_valid ) ( flop_a D ) ( out_flop D ) ( reset_gate B ) + USE SIGNAL ;
END NETS

END DESIGN
