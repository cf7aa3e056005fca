# Written by make_case.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cabac ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240000 40000 ) ;

COMPONENTS 73 ;
    - gen_lanes\[0\].u_lane.u_binarizer.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 10800 ) N ;
    - gen_lanes\[0\].u_lane.u_binarizer.state\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 11000 10800 ) N ;
    - gen_lanes\[0\].u_lane.u_binarizer.state\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12000 10800 ) N ;
    - gen_lanes\[0\].u_lane.u_binarizer.state\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 13000 10800 ) N ;
    - gen_lanes\[0\].u_lane.u_binarizer.state\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 14000 10800 ) N ;
    - gen_lanes\[0\].u_lane.u_binarizer.state\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 15000 10800 ) N ;
    - gen_lanes\[0\].u_lane.u_binarizer.state\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 16000 10800 ) N ;
    - gen_lanes\[0\].u_lane.u_binarizer.state\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 17000 10800 ) N ;
    - gen_lanes\[0\].u_lane.u_config.state\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 18000 10800 ) N ;
    - gen_lanes\[0\].u_lane.u_config.state\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 19000 10800 ) N ;
    - gen_lanes\[1\].u_lane.u_binarizer.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 60000 10800 ) N ;
    - gen_lanes\[1\].u_lane.u_binarizer.state\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 61000 10800 ) N ;
    - gen_lanes\[1\].u_lane.u_binarizer.state\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 62000 10800 ) N ;
    - gen_lanes\[1\].u_lane.u_binarizer.state\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 63000 10800 ) N ;
    - gen_lanes\[1\].u_lane.u_binarizer.state\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 64000 10800 ) N ;
    - gen_lanes\[1\].u_lane.u_binarizer.state\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 65000 10800 ) N ;
    - gen_lanes\[1\].u_lane.u_binarizer.state\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 66000 10800 ) N ;
    - gen_lanes\[1\].u_lane.u_binarizer.state\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 67000 10800 ) N ;
    - gen_lanes\[1\].u_lane.u_config.state\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 68000 10800 ) N ;
    - gen_lanes\[1\].u_lane.u_config.state\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 69000 10800 ) N ;
    - gen_lanes\[2\].u_lane.u_binarizer.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 110000 10800 ) N ;
    - gen_lanes\[2\].u_lane.u_binarizer.state\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 111000 10800 ) N ;
    - gen_lanes\[2\].u_lane.u_binarizer.state\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 112000 10800 ) N ;
    - gen_lanes\[2\].u_lane.u_binarizer.state\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 113000 10800 ) N ;
    - gen_lanes\[2\].u_lane.u_binarizer.state\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 114000 10800 ) N ;
    - gen_lanes\[2\].u_lane.u_binarizer.state\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 115000 10800 ) N ;
    - gen_lanes\[2\].u_lane.u_binarizer.state\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 116000 10800 ) N ;
    - gen_lanes\[2\].u_lane.u_binarizer.state\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 117000 10800 ) N ;
    - gen_lanes\[2\].u_lane.u_config.state\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 118000 10800 ) N ;
    - gen_lanes\[2\].u_lane.u_config.state\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 119000 10800 ) N ;
    - gen_lanes\[3\].u_lane.u_binarizer.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 200000 10800 ) N ;
    - gen_lanes\[3\].u_lane.u_binarizer.state\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 201000 10800 ) N ;
    - gen_lanes\[3\].u_lane.u_binarizer.state\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 202000 10800 ) N ;
    - gen_lanes\[3\].u_lane.u_binarizer.state\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 203000 10800 ) N ;
    - gen_lanes\[3\].u_lane.u_binarizer.state\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 204000 10800 ) N ;
    - gen_lanes\[3\].u_lane.u_binarizer.state\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 205000 10800 ) N ;
    - gen_lanes\[3\].u_lane.u_binarizer.state\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 206000 10800 ) N ;
    - gen_lanes\[3\].u_lane.u_binarizer.state\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 207000 10800 ) N ;
    - gen_lanes\[3\].u_lane.u_config.state\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 208000 10800 ) N ;
    - gen_lanes\[3\].u_lane.u_config.state\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 209000 10800 ) N ;
    - spare_core_000_tie TIELOx1_ASAP7_75t_R + PLACED ( 12000 20520 ) N ;
    - spare_core_000_ff SDFHx1_ASAP7_75t_R + PLACED ( 12500 20520 ) N ;
    - spare_core_000_inv0 INVx1_ASAP7_75t_R + PLACED ( 13000 20520 ) N ;
    - spare_core_000_inv1 INVx1_ASAP7_75t_R + PLACED ( 13500 20520 ) N ;
    - spare_core_000_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 14000 20520 ) N ;
    - spare_core_000_nor2 NOR2x1_ASAP7_75t_R + PLACED ( 14500 20520 ) N ;
    - spare_core_000_aoi21 AOI21x1_ASAP7_75t_R + PLACED ( 15000 20520 ) N ;
    - spare_core_000_oai21 OAI21x1_ASAP7_75t_R + PLACED ( 15500 20520 ) N ;
    - spare_core_000_xor2 XOR2x1_ASAP7_75t_R + PLACED ( 16000 20520 ) N ;
    - spare_core_000_buf0 BUFx2_ASAP7_75t_R + PLACED ( 16500 20520 ) N ;
    - spare_core_000_buf1 BUFx2_ASAP7_75t_R + PLACED ( 17000 20520 ) N ;
    - spare_lane1_001_tie TIELOx1_ASAP7_75t_R + PLACED ( 62000 20520 ) N ;
    - spare_lane1_001_ff SDFHx1_ASAP7_75t_R + PLACED ( 62500 20520 ) N ;
    - spare_lane1_001_inv0 INVx1_ASAP7_75t_R + PLACED ( 63000 20520 ) N ;
    - spare_lane1_001_inv1 INVx1_ASAP7_75t_R + PLACED ( 63500 20520 ) N ;
    - spare_lane1_001_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 64000 20520 ) N ;
    - spare_lane1_001_nor2 NOR2x1_ASAP7_75t_R + PLACED ( 64500 20520 ) N ;
    - spare_lane1_001_aoi21 AOI21x1_ASAP7_75t_R + PLACED ( 65000 20520 ) N ;
    - spare_lane1_001_oai21 OAI21x1_ASAP7_75t_R + PLACED ( 65500 20520 ) N ;
    - spare_lane1_001_xor2 XOR2x1_ASAP7_75t_R + PLACED ( 66000 20520 ) N ;
    - spare_lane1_001_buf0 BUFx2_ASAP7_75t_R + PLACED ( 66500 20520 ) N ;
    - spare_lane1_001_buf1 BUFx2_ASAP7_75t_R + PLACED ( 67000 20520 ) N ;
    - spare_lane2_002_tie TIELOx1_ASAP7_75t_R + PLACED ( 112000 20520 ) N ;
    - spare_lane2_002_ff SDFHx1_ASAP7_75t_R + PLACED ( 112500 20520 ) N ;
    - spare_lane2_002_inv0 INVx1_ASAP7_75t_R + PLACED ( 113000 20520 ) N ;
    - spare_lane2_002_inv1 INVx1_ASAP7_75t_R + PLACED ( 113500 20520 ) N ;
    - spare_lane2_002_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 114000 20520 ) N ;
    - spare_lane2_002_nor2 NOR2x1_ASAP7_75t_R + PLACED ( 114500 20520 ) N ;
    - spare_lane2_002_aoi21 AOI21x1_ASAP7_75t_R + PLACED ( 115000 20520 ) N ;
    - spare_lane2_002_oai21 OAI21x1_ASAP7_75t_R + PLACED ( 115500 20520 ) N ;
    - spare_lane2_002_xor2 XOR2x1_ASAP7_75t_R + PLACED ( 116000 20520 ) N ;
    - spare_lane2_002_buf0 BUFx2_ASAP7_75t_R + PLACED ( 116500 20520 ) N ;
    - spare_lane2_002_buf1 BUFx2_ASAP7_75t_R + PLACED ( 117000 20520 ) N ;
END COMPONENTS

END DESIGN
