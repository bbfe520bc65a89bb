VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN seafarer_vrf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 495072 185220 ) ;
COMPONENTS 4 ;
    - u_pair_buffer.u_queue_hi.u_macro fakeregfile_128x64 + FIXED ( 227088 149040 ) FN ;
    - u_pair_buffer.u_queue_lo.u_macro fakeregfile_128x64 + FIXED ( 259480 149040 ) N ;
    - u_part0 vrf_part + FIXED ( 864 4320 ) N ;
    - u_part1 vrf_part + FIXED ( 126144
END COMPONENTS
PINS 1 ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 122364 ) N ;
END PINS
END DESIGN
