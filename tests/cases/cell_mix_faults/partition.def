VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vrf_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 124416 129600 ) ;
COMPONENTS 4 ;
    - _000201_ NOR2xp33_ASAP7_75t_SL + PLACED ( 10000 10800 ) N ;
    - _000202_ INVx1_ASAP7_75t_SL + PLACED ( 11000 10800 ) N ;
    - hold3 HB4xp67_ASAP7_75t_L + PLACED ( 12000 10800 ) N ;
    - _000203_ SDFHx1_ASAP7_75t_L + PLACED ( 13000 10800 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
