VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cabac ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;

COMPONENTS 9 ;
    - gen_lanes\[0\].u_lane.u_select.u_aoi AOI22xp5_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - gen_lanes\[1\].u_lane.u_select.u_aoi AOI22xp5_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - gen_lanes\[0\].u_lane.u_weak INVxp33_ASAP7_75t_SL + PLACED ( 6480 2160 ) N ;
    - u_unit INVx1_ASAP7_75t_SL + PLACED ( 8640 2160 ) N ;
    - u_or_and OAI22xp5_ASAP7_75t_R + PLACED ( 2160 3240 ) FS ;
    - u_five AOI221xp5_ASAP7_75t_R + PLACED ( 4320 3240 ) FS ;
    - u_weak_regular INVxp33_ASAP7_75t_R + PLACED ( 6480 3240 ) FS ;
    - spare_aoi AOI31xp33_ASAP7_75t_L
      + PLACED ( 8640 3240 ) FS ;
    - FILLER_1 FILLERxp5_ASAP7_75t_SL + SOURCE DIST + PLACED ( 10800 3240 ) FS ;
END COMPONENTS

END DESIGN
