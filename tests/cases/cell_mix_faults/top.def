VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN seafarer_vrf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 517536 172260 ) ;
COMPONENTS 14 ;
    - u_part0 vrf_part + FIXED ( 864 4320 ) N ;
    - u_part1 vrf_part + FIXED ( 131328 4320 ) N ;
    - u_part2 vrf_part + FIXED ( 265744 4320 ) N ;
    - u_part3 vrf_part + FIXED ( 396208 4320 ) N ;
    - u_pair_buffer.u_queue_lo.u_macro fakeregfile_128x64 + FIXED ( 243648 136080 ) FN ;
    - u_pair_buffer.u_queue_hi.u_macro fakeregfile_128x64 + FIXED ( 263232 136080 ) N ;
    - _000101_ NAND2xp5_ASAP7_75t_SL + PLACED ( 100000 150120 ) N ;
    - _000102_ NAND2xp5_ASAP7_75t_SL + PLACED ( 100500 150120 ) N ;
    - _000103_ INVx1_ASAP7_75t_SL + PLACED ( 101000 150120 ) N ;
    - _000104_ INVx1_ASAP7_75t_R + PLACED ( 101500 150120 ) N ;
    - hold1 HB4xp67_ASAP7_75t_L + PLACED ( 102000 150120 ) N ;
    - hold2 HB4xp67_ASAP7_75t_L + PLACED ( 103000 150120 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 1000 150120 ) N ;
    - _000105_ DFFHQNx1_ASAP7_75t_L + PLACED ( 104000 150120 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
