VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cabac ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 25000 ) ;
COMPONENTS 13 ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 1000 10000 ) N ;
    - gen_lanes\[0\].u_lane.u_binarizer.flag$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3000 10000 ) N ;
    - gen_lanes\[0\].u_lane.u_config.mode$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 8000 13000 ) FS ;
    - output1 BUFx2_ASAP7_75t_R + PLACED ( 12000 13000 ) N ;
    - input2 BUFx2_ASAP7_75t_R + PLACED ( 1000 20000 ) N ;
    - gen_lanes\[1\].u_lane.u_cu_queue.count$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3000 20000 ) N ;
    - hold10 BUFx2_ASAP7_75t_R + PLACED ( 9000 20000 ) N ;
    - output2 BUFx2_ASAP7_75t_R + PLACED ( 12000 20000 ) N ;
    - _001_ NAND2xp5_ASAP7_75t_R + PLACED ( 6000 15000 ) N ;
    - _002_ INVx1_ASAP7_75t_R + PLACED ( 5000 17000 ) N ;
    - _003_ INVx1_ASAP7_75t_R + PLACED ( 6000 11000 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 7000 17000 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 17000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -36 0 ) ( 36 72 )
        + PLACED ( 0 15000 ) N ;
    - se + NET se + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 72 + SHAPE FOLLOWPIN ( 0 10000 ) ( 20000 10000 ) ;
END SPECIALNETS
NETS 15 ;
    - scan_in[0] ( PIN scan_in[0] ) ( input1 A ) + USE SIGNAL
      + ROUTED M3 ( 0 10000 ) ( 1000 * ) ;
    - si0 ( input1 Y ) ( gen_lanes\[0\].u_lane.u_binarizer.flag$_DFF_P_ SI ) + USE SIGNAL
      + ROUTED M2 ( 1000 10000 ) ( 3000 * ) ;
    - q0 ( gen_lanes\[0\].u_lane.u_binarizer.flag$_DFF_P_ QN ) ( gen_lanes\[0\].u_lane.u_config.mode$_DFF_P_ SI ) ( _001_ A ) ( _003_ A ) + USE SIGNAL
      + ROUTED M2 ( 3000 10000 ) ( 8000 * )
      NEW M2 ( 6000 10000 ) VIA23
      NEW M3 ( 6000 10000 ) ( * 15000 )
      NEW M2 ( 8000 10000 ) ( * 13000 ) ;
    - q1 ( gen_lanes\[0\].u_lane.u_config.mode$_DFF_P_ QN ) ( output1 A ) ( _001_ B ) + USE SIGNAL
      + ROUTED M2 ( 8000 13000 ) ( 12000 * )
      NEW M3 ( 8000 13000 ) ( * 15000 ) ;
    - scan_out[0] ( output1 Y ) ( PIN scan_out[0] ) + USE SIGNAL
      + ROUTED M3 ( 12000 13000 ) ( 20000 * ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( input2 A ) + USE SIGNAL
      + ROUTED M3 ( 0 20000 ) ( 1000 * ) ;
    - si1 ( input2 Y ) ( gen_lanes\[1\].u_lane.u_cu_queue.count$_DFF_P_ SI ) + USE SIGNAL
      + ROUTED M2 ( 1000 20000 ) ( 3000 * ) ;
    - q2 ( gen_lanes\[1\].u_lane.u_cu_queue.count$_DFF_P_ QN ) ( hold10 A ) ( _002_ A ) + USE SIGNAL
      + ROUTED M2 ( 3000 20000 ) ( 9000 * )
      NEW M4 ( 5000 20000 ) ( * 17000 ) ;
    - h2 ( hold10 Y ) ( output2 A ) + USE SIGNAL
      + ROUTED M2 ( 9000 20000 ) ( 12000 * ) ;
    - scan_out[1] ( output2 Y ) ( PIN scan_out[1] ) + USE SIGNAL
      + ROUTED M3 ( 12000 20000 ) ( 20000 * ) ;
    - d0 ( _002_ Y ) ( gen_lanes\[0\].u_lane.u_binarizer.flag$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M3 ( 5000 17000 ) ( * 10000 ) ;
    - d1 ( _003_ Y ) ( gen_lanes\[0\].u_lane.u_config.mode$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M2 ( 6000 11000 ) ( 8000 * )
      NEW M3 ( 8000 11000 ) ( * 13000 ) ;
    - d2 ( _001_ Y ) ( gen_lanes\[1\].u_lane.u_cu_queue.count$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M4 ( 6000 15000 ) ( * 20000 )
      NEW M4 ( 3000 20000 ) ( 6000 * ) ;
    - clk ( PIN clk ) ( gen_lanes\[0\].u_lane.u_binarizer.flag$_DFF_P_ CLK ) ( gen_lanes\[0\].u_lane.u_config.mode$_DFF_P_ CLK ) ( gen_lanes\[1\].u_lane.u_cu_queue.count$_DFF_P_ CLK ) + USE CLOCK
      + ROUTED M5 ( 0 15000 ) ( 3000 * )
      NEW M5 ( 3000 10000 ) ( * 20000 )
      NEW M6 ( 3000 13000 ) ( 8000 * ) ;
    - se ( PIN se ) ( gen_lanes\[0\].u_lane.u_binarizer.flag$_DFF_P_ SE ) ( gen_lanes\[0\].u_lane.u_config.mode$_DFF_P_ SE ) ( gen_lanes\[1\].u_lane.u_cu_queue.count$_DFF_P_ SE ) + USE SIGNAL
      + ROUTED M4 ( 0 12000 ) ( 8000 * ) ;
END NETS
END DESIGN
