VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cabac ;
UNITS DISTANCE MICRONS 2000 ;
DIEAREA ( 0 0 ) ( 481680 240840 ) ;

COMPONENTS 8 ;
    - gen_lanes\[0\].u_lane.u_bin_queue.u_buffer.u_macro fakeregfile_128x64 + PLACED ( 57984 169248 ) FN ;
    - gen_lanes\[0\].u_lane.u_byte_fifo.u_buffer.u_macro fakeregfile_64x64 + FIXED ( 396672 180482 ) FN ;
    - gen_lanes\[0\].u_lane.u_context_store.u_bank_a.u_macro fakeregfile_128x64 + FIXED ( 133920 169248 ) N ;
    - u_above_store.u_bank0.u_macro fakeram7_256x32 + FIXED ( 40672 152448 ) N ;
    - u_above_store.u_bank1.u_macro fakeram7_256x32 + FIXED ( 40672 4320 ) N ;
    - u_spare_store.u_macro fakeram7_256x32 + FIXED ( 100000 4320 ) N ;
    - u_logic INVx2_ASAP7_75t_R + PLACED ( 80000 80002 ) N ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 90000 80000 ) N ;
END COMPONENTS

END DESIGN
