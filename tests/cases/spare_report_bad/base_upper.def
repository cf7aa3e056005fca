VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cabac ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;

VIAS 1 ;
    - via6_7_test + VIARULE M7_M6 + CUTSIZE 32 32 + LAYERS M6 V6 M7 + CUTSPACING 46 46 + ROWCOL 1 1 ;
END VIAS

COMPONENTS 21 ;
    - u_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 2160 ) N ;
    - u_logic_a NAND2x1_ASAP7_75t_R + PLACED ( 8000 2160 ) N ;
    - u_logic_b INVx1_ASAP7_75t_R + PLACED ( 9000 2160 ) N ;
    - u_logic_c BUFx2_ASAP7_75t_R + PLACED ( 10000 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1000 2160 ) N ;
    - FILLER_0_0 FILLER_ASAP7_75t_R + PLACED ( 1500 2160 ) N ;
    - spare_core_000_tie TIELOx1_ASAP7_75t_R + PLACED ( 20000 10260 ) N ;
    - spare_core_000_ff SDFHx1_ASAP7_75t_R + PLACED ( 20500 10260 ) N ;
    - spare_core_000_inv0 INVx1_ASAP7_75t_R + PLACED ( 25000 10260 ) N ;
    - spare_core_000_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 25500 10260 ) N ;
    - spare_core_000_aoi21 AOI21x1_ASAP7_75t_R + PLACED ( 26000 10260 ) N ;
    - spare_lane0_001_tie TIELOx1_ASAP7_75t_R + PLACED ( 5000 10260 ) N ;
    - spare_lane0_001_ff SDFHx1_ASAP7_75t_R + PLACED ( 5500 10260 ) N ;
    - spare_lane0_001_inv0 INVx1_ASAP7_75t_R + PLACED ( 10000 10260 ) N ;
    - spare_lane0_001_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 10500 10260 ) N ;
    - spare_lane0_001_nor2 NOR2x1_ASAP7_75t_R + PLACED ( 11000 10260 ) N ;
    - spare_lane1_002_tie TIELOx1_ASAP7_75t_R + PLACED ( 5000 15120 ) N ;
    - spare_lane1_002_ff SDFHx1_ASAP7_75t_R + PLACED ( 5500 15120 ) N ;
    - spare_lane1_002_inv0 INVx1_ASAP7_75t_R + PLACED ( 10000 15120 ) N ;
    - spare_lane1_002_buf0 BUFx2_ASAP7_75t_R + PLACED ( 10500 15120 ) N ;
    - spare_lane1_002_buf1 BUFx2_ASAP7_75t_R + PLACED ( 11000 15120 ) N ;
END COMPONENTS

PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 20000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 22000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 24000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 26000 0 ) N ;
END PINS

NETS 12 ;
    - core_clk ( PIN core_clk ) ( u_reg CLK ) ( spare_core_000_ff CLK ) ( spare_lane0_001_ff CLK ) ( spare_lane1_002_ff CLK )
      + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( spare_core_000_ff SE ) ( spare_lane0_001_ff SE ) ( spare_lane1_002_ff SE ) + USE SIGNAL ;
    - scan_in\[0\] ( PIN scan_in[0] ) ( spare_core_000_ff SI ) + USE SIGNAL ;
    - chain_0_1 ( spare_core_000_ff QN ) ( spare_lane0_001_ff SI ) + USE SIGNAL ;
    - chain_0_2 ( spare_lane0_001_ff QN ) ( spare_lane1_002_ff SI ) + USE SIGNAL
      + ROUTED M2 ( 5600 10395 ) ( 5700 * )
      NEW M5 ( 5700 10395 ) VIA56 ;
    - scan_out\[0\] ( PIN scan_out[0] ) ( spare_lane1_002_ff QN ) + USE SIGNAL ;
    - n1 ( u_reg QN ) ( u_logic_a A ) ( u_logic_a B ) + USE SIGNAL
      + ROUTED M2 ( 4500 2295 ) ( 8100 * ) ;
    - n2 ( u_logic_a Y ) ( u_logic_b A ) ( u_logic_c A ) + USE SIGNAL
      + ROUTED M2 ( 8200 2295 ) ( 10100 * ) ;
    - n3 ( u_logic_b Y ) ( u_reg D ) + USE SIGNAL
      + ROUTED M3 ( 9100 2295 ) ( * 3000 ) M2_M3
      NEW M2 ( 4100 3000 ) ( 9100 * ) ;
    - spare_core_000_low ( spare_core_000_tie L ) ( spare_core_000_ff D ) ( spare_core_000_inv0 A )
      ( spare_core_000_nand2 A ) ( spare_core_000_nand2 B ) ( spare_core_000_aoi21 A1 ) ( spare_core_000_aoi21 A2 )
      ( spare_core_000_aoi21 B ) + USE SIGNAL
      + ROUTED M2 ( 20100 10395 ) ( 26100 * )
      NEW M6 ( 20100 10500 ) ( 26100 * )
      NEW M6 ( 26100 10500 ) via6_7_test ;
    - spare_lane0_001_low ( spare_lane0_001_tie L ) ( spare_lane0_001_ff D ) ( spare_lane0_001_inv0 A )
      ( spare_lane0_001_nand2 A ) ( spare_lane0_001_nand2 B ) ( spare_lane0_001_nor2 A ) ( spare_lane0_001_nor2 B )
      + USE SIGNAL
      + ROUTED M2 ( 5100 10395 ) ( 11100 * ) ;
    - spare_lane1_002_low ( spare_lane1_002_tie L ) ( spare_lane1_002_ff D ) ( spare_lane1_002_inv0 A )
      ( spare_lane1_002_buf0 A ) ( spare_lane1_002_buf1 A ) + USE SIGNAL
      + ROUTED M2 ( 5100 15255 ) ( 11100 * ) ;
END NETS

END DESIGN
