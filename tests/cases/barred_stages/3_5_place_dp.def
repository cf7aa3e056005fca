VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cabac ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;

COMPONENTS 9 ;
    - u_slvt_weak NAND2xp5_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
    - u_select AOI22x1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - u_regular_weak INVxp33_ASAP7_75t_R + PLACED ( 6480 2160 ) N ;
    - u_wide_flop DFFHQx4_ASAP7_75t_R + PLACED ( 8640 2160 ) N ;
    - u_scan_flop SDFLx1_ASAP7_75t_R + PLACED ( 2160 3240 ) FS ;
    - u_gate ICGx1_ASAP7_75t_R + PLACED ( 4320 3240 ) FS ;
    - u_buffer BUFx4_ASAP7_75t_R + PLACED ( 6480 3240 ) FS ;
    - FILLER_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 10800 3240 ) FS ;
    - FILLER_2 FILLERxp5_ASAP7_75t_SL + SOURCE DIST + PLACED ( 11016 3240 ) FS ;
END COMPONENTS

END DESIGN
