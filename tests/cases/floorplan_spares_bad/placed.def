# Written by make_case.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cabac ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;

COMPONENTS 100 ;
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
    - spare_core_000_tie TIELOx1_ASAP7_75t_R + PLACED ( 10000 21600 ) N ;
    - spare_core_000_ff SDFHx1_ASAP7_75t_R + PLACED ( 12000 21600 ) N ;
    - spare_core_000_inv0 INVx1_ASAP7_75t_R + PLACED ( 14000 21600 ) N ;
    - spare_core_000_inv1 INVx1_ASAP7_75t_R + PLACED ( 16000 21600 ) N ;
    - spare_core_000_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 18000 21600 ) N ;
    - spare_core_000_nor2 NOR2x1_ASAP7_75t_R + PLACED ( 20000 21600 ) N ;
    - spare_core_000_aoi21 AOI21x1_ASAP7_75t_R + PLACED ( 22000 21600 ) N ;
    - spare_core_000_oai21 OAI21x1_ASAP7_75t_R + PLACED ( 24000 21600 ) N ;
    - spare_core_000_xor2 XOR2x1_ASAP7_75t_R + PLACED ( 26000 21600 ) N ;
    - spare_core_000_buf0 BUFx2_ASAP7_75t_R + PLACED ( 28000 21600 ) N ;
    - spare_core_000_buf1 BUFx2_ASAP7_75t_R + PLACED ( 30000 21600 ) N ;
    - spare_core_001_tie TIELOx1_ASAP7_75t_R + PLACED ( 10000 23760 ) N ;
    - spare_core_001_ff SDFHx1_ASAP7_75t_R + PLACED ( 12000 23760 ) N ;
    - spare_core_001_inv0 INVx1_ASAP7_75t_R + PLACED ( 14000 23760 ) N ;
    - spare_core_001_inv1 INVx1_ASAP7_75t_R + PLACED ( 16000 23760 ) N ;
    - spare_core_001_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 18000 23760 ) N ;
    - spare_core_001_nor2 NOR2x1_ASAP7_75t_R + PLACED ( 20000 23760 ) N ;
    - spare_core_001_aoi21 AOI21x1_ASAP7_75t_R + PLACED ( 22000 23760 ) N ;
    - spare_core_001_oai21 OAI21x1_ASAP7_75t_R + PLACED ( 24000 23760 ) N ;
    - spare_core_001_xor2 XOR2x1_ASAP7_75t_R + PLACED ( 26000 23760 ) N ;
    - spare_core_001_buf0 BUFx2_ASAP7_75t_R + PLACED ( 28000 23760 ) N ;
    - spare_core_001_buf1 BUFx2_ASAP7_75t_R + PLACED ( 30000 23760 ) N ;
    - spare_core_002_tie TIELOx1_ASAP7_75t_R + PLACED ( 10000 25920 ) N ;
    - spare_core_002_ff SDFHx1_ASAP7_75t_R + PLACED ( 12000 25920 ) N ;
    - spare_core_002_inv0 INVx1_ASAP7_75t_R + PLACED ( 14000 25920 ) N ;
    - spare_core_002_inv1 INVx1_ASAP7_75t_R + PLACED ( 16000 25920 ) N ;
    - spare_core_002_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 18000 25920 ) N ;
    - spare_core_002_nor2 NOR2x1_ASAP7_75t_R + PLACED ( 20000 25920 ) N ;
    - spare_core_002_aoi21 AOI21x1_ASAP7_75t_R + PLACED ( 22000 25920 ) N ;
    - spare_core_002_oai21 OAI21x1_ASAP7_75t_R + PLACED ( 24000 25920 ) N ;
    - spare_core_002_xor2 XOR2x1_ASAP7_75t_R + PLACED ( 26000 25920 ) N ;
    - spare_core_002_buf0 BUFx2_ASAP7_75t_R + PLACED ( 28000 25920 ) N ;
    - spare_core_002_buf1 BUFx2_ASAP7_75t_R + PLACED ( 30000 25920 ) N ;
    - spare_core_003_tie TIELOx1_ASAP7_75t_R + PLACED ( 10000 28080 ) N ;
    - spare_core_003_ff SDFHx1_ASAP7_75t_R + PLACED ( 12000 28080 ) N ;
    - spare_core_003_inv0 INVx1_ASAP7_75t_R + PLACED ( 14000 28080 ) N ;
    - spare_core_003_inv1 INVx1_ASAP7_75t_R + PLACED ( 16000 28080 ) N ;
    - spare_core_003_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 18000 28080 ) N ;
    - spare_core_003_nor2 NOR2x1_ASAP7_75t_R + PLACED ( 20000 28080 ) N ;
    - spare_core_003_aoi21 AOI21x1_ASAP7_75t_R + PLACED ( 22000 28080 ) N ;
    - spare_core_003_oai21 OAI21x1_ASAP7_75t_R + PLACED ( 24000 28080 ) N ;
    - spare_core_003_xor2 XOR2x1_ASAP7_75t_R + PLACED ( 26000 28080 ) N ;
    - spare_core_003_buf0 BUFx2_ASAP7_75t_R + PLACED ( 28000 28080 ) N ;
    - spare_core_003_buf1 BUFx2_ASAP7_75t_R + PLACED ( 30000 28080 ) N ;
    - spare_lane0_004_tie TIELOx1_ASAP7_75t_R + PLACED ( 10000 30240 ) N ;
    - spare_lane0_004_ff SDFHx1_ASAP7_75t_R + PLACED ( 12000 30240 ) N ;
    - spare_lane0_004_inv0 INVx1_ASAP7_75t_R + PLACED ( 14000 30240 ) N ;
    - spare_lane0_004_inv1 INVx1_ASAP7_75t_R + PLACED ( 16000 30240 ) N ;
    - spare_lane0_004_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 18000 30240 ) N ;
    - spare_lane0_004_nor2 NOR2x1_ASAP7_75t_R + PLACED ( 20000 30240 ) N ;
    - spare_lane0_004_aoi21 AOI21x1_ASAP7_75t_R + PLACED ( 22000 30240 ) N ;
    - spare_lane0_004_oai21 OAI21x1_ASAP7_75t_R + PLACED ( 24000 30240 ) N ;
    - spare_lane0_004_xor2 XOR2x1_ASAP7_75t_R + PLACED ( 26000 30240 ) N ;
    - spare_lane0_004_buf0 BUFx2_ASAP7_75t_R + PLACED ( 28000 30240 ) N ;
    - spare_lane0_004_buf1 BUFx2_ASAP7_75t_R + PLACED ( 30000 30240 ) N ;
    - spare_lane1_005_tie TIELOx1_ASAP7_75t_R + PLACED ( 10000 32400 ) N ;
    - spare_lane1_005_ff SDFHx1_ASAP7_75t_R + PLACED ( 12000 32400 ) N ;
    - spare_lane1_005_inv0 INVx1_ASAP7_75t_R + PLACED ( 14000 32400 ) N ;
    - spare_lane1_005_inv1 INVx1_ASAP7_75t_R + PLACED ( 16000 32400 ) N ;
    - spare_lane1_005_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 18000 32400 ) N ;
    - spare_lane1_005_nor2 NOR2x1_ASAP7_75t_R + PLACED ( 20000 32400 ) N ;
    - spare_lane1_005_aoi21 AOI21x1_ASAP7_75t_R + PLACED ( 22000 32400 ) N ;
    - spare_lane1_005_oai21 OAI21x1_ASAP7_75t_R + PLACED ( 24000 32400 ) N ;
    - spare_lane1_005_xor2 XOR2x1_ASAP7_75t_R + PLACED ( 26000 32400 ) N ;
    - spare_lane1_005_buf0 BUFx2_ASAP7_75t_R + PLACED ( 28000 32400 ) N ;
    - spare_lane1_005_buf1 BUFx2_ASAP7_75t_R + PLACED ( 30000 32400 ) N ;
    - spare_lane2_006_tie TIELOx1_ASAP7_75t_R + PLACED ( 10000 34560 ) N ;
    - spare_lane2_006_ff SDFHx1_ASAP7_75t_R + PLACED ( 12000 34560 ) N ;
    - spare_lane2_006_inv0 INVx1_ASAP7_75t_R + PLACED ( 14000 34560 ) N ;
    - spare_lane2_006_inv1 INVx1_ASAP7_75t_R + PLACED ( 16000 34560 ) N ;
    - spare_lane2_006_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 18000 34560 ) N ;
    - spare_lane2_006_nor2 NOR2x1_ASAP7_75t_R + PLACED ( 20000 34560 ) N ;
    - spare_lane2_006_aoi21 AOI21x1_ASAP7_75t_R + PLACED ( 22000 34560 ) N ;
    - spare_lane2_006_oai21 OAI21x1_ASAP7_75t_R + PLACED ( 24000 34560 ) N ;
    - spare_lane2_006_xor2 XOR2x1_ASAP7_75t_R + PLACED ( 26000 34560 ) N ;
    - spare_lane2_006_buf0 BUFx2_ASAP7_75t_R + PLACED ( 28000 34560 ) N ;
    - spare_lane2_006_buf1 BUFx2_ASAP7_75t_R + PLACED ( 30000 34560 ) N ;
    - spare_lane3_007_tie TIELOx1_ASAP7_75t_R + PLACED ( 10000 36720 ) N ;
    - spare_lane3_007_ff SDFHx1_ASAP7_75t_R + PLACED ( 12000 36720 ) N ;
    - spare_lane3_007_inv0 INVx1_ASAP7_75t_R + PLACED ( 14000 36720 ) N ;
    - spare_lane3_007_inv1 INVx1_ASAP7_75t_R + PLACED ( 16000 36720 ) N ;
    - spare_lane3_007_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 18000 36720 ) N ;
    - spare_lane3_007_nor2 NOR2x1_ASAP7_75t_R + PLACED ( 20000 36720 ) N ;
    - spare_lane3_007_aoi21 AOI21x1_ASAP7_75t_R + PLACED ( 22000 36720 ) N ;
    - spare_lane3_007_oai21 OAI21x1_ASAP7_75t_R + PLACED ( 24000 36720 ) N ;
    - spare_lane3_007_xor2 XOR2x1_ASAP7_75t_R + PLACED ( 26000 36720 ) N ;
    - spare_lane3_007_buf0 BUFx2_ASAP7_75t_R + PLACED ( 28000 36720 ) N ;
    - spare_lane3_007_buf1 BUFx2_ASAP7_75t_R + PLACED ( 30000 36720 ) N ;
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
