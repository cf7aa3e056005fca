VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cabac ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240840 120420 ) ;

COMPONENTS 7 ;
    - gen_lanes\[0\].u_lane.u_bin_queue.u_buffer.u_macro fakeregfile_128x64 + FIXED ( 28992 84624 ) FN ;
    - gen_lanes\[0\].u_lane.u_byte_fifo.u_buffer.u_macro fakeregfile_64x64 + FIXED ( 198336 90240 ) FN ;
    - gen_lanes\[0\].u_lane.u_context_store.u_bank_a.u_macro fakeregfile_128x64 + FIXED ( 66960 84624 ) FN ;
    - gen_lanes\[0\].u_lane.u_snapshot.u_store.u_macro fakeram_256x64 + FIXED ( 143896 76224 ) FN ;
    - u_above_store.u_bank0.u_macro fakeram7_256x32 + FIXED ( 20336 76224 ) N ;
    - u_above_store.u_bank1.u_macro fakeram7_256x32 + FIXED ( 20336 2160 ) N ;
    - u_logic INVx1_ASAP7_75t_R + PLACED ( 40000 40000 ) N ;
END COMPONENTS

END DESIGN
