VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vrf_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 114048 117180 ) ;
COMPONENTS 19 ;
    - u_bank_array.u_bank0_col0.u_macro fakeregfile_128x64 + FIXED ( 1080 82080 ) W ;
    - u_bank_array.u_bank0_col1.u_macro fakeregfile_128x64 + FIXED ( 29052 82080 ) FN ;
    - u_bank_array.u_bank0_col2.u_macro fakeregfile_128x64 + FIXED ( 57024 82080 ) FN ;
    - u_bank_array.u_bank0_col3.u_macro fakeregfile_128x64 + FIXED ( 84996 82080 ) FN ;
    - u_bank_array.u_bank1_col0.u_macro fakeregfile_128x64 + FIXED ( 20692 82080 ) N ;
    - u_bank_array.u_bank1_col1.u_macro fakeregfile_128x64 + FIXED ( 48664 82080 ) N ;
    - u_bank_array.u_bank1_col2.u_macro fakeregfile_128x64 + FIXED ( 76636 82080 ) N ;
    - u_bank_array.u_bank1_col3.u_macro fakeregfile_128x64 + FIXED ( 104608 82080 ) N ;
    - u_bank_array.u_bank2_col0.u_macro fakeregfile_128x64 + FIXED ( 1080 47520 ) FN ;
    - u_bank_array.u_bank2_col1.u_macro fakeregfile_128x64 + FIXED ( 29052 47520 ) FN ;
    - u_bank_array.u_bank2_col2.u_macro fakeregfile_128x64 + FIXED ( 57024 47520 ) FN ;
    - u_bank_array.u_bank2_col3.u_macro fakeregfile_128x64 + FIXED ( 84996 47520 ) FN ;
    - u_bank_array.u_bank3_col0.u_macro fakeregfile_128x64 + FIXED ( 20692 47520 ) N ;
    - u_bank_array.u_bank3_col1.u_macro fakeregfile_128x64 + FIXED ( 48664 47520 ) N ;
    - u_bank_array.u_bank3_col2.u_macro fakeregfile_128x64 + FIXED ( 76636 47520 ) N ;
    - u_bank_array.u_bank3_col3.u_macro fakeregfile_128x64 + FIXED ( 104608 47520 ) N ;
    - g_column\[0\].g_lr\[0\].u_entry.q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 9600 90450 ) N ;
    - g_column\[0\].g_lr\[0\].u_entry.q\[10\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 13770 55890 ) S ;
    - g_column\[0\].g_lr\[0\].u_entry.q\[11\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 12690 59130 ) FS ;
END COMPONENTS
PINS 10 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -55944 -144 ) ( 55944 144 )
        + LAYER M6 ( -55944 -10944 ) ( 55944 -10656 )
        + LAYER M6 ( -55944 -21744 ) ( 55944 -21456 )
        + LAYER M6 ( -55944 -32544 ) ( 55944 -32256 )
        + LAYER M6 ( -55944 -43344 ) ( 55944 -43056 )
        + LAYER M6 ( -55944 -54144 ) ( 55944 -53856 )
        + LAYER M6 ( -55944 -64944 ) ( 55944 -64656 )
        + LAYER M6 ( -55944 -75744 ) ( 55944 -75456 )
        + LAYER M6 ( -55944 -86544 ) ( 55944 -86256 )
        + LAYER M6 ( -55944 -97344 ) ( 55944 -97056 )
        + LAYER M6 ( -55944 -108144 ) ( 55944 -107856 )
        + FIXED ( 57024 112464 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -55944 -144 ) ( 55944 144 )
        + LAYER M6 ( -55944 -10944 ) ( 55944 -10656 )
        + LAYER M6 ( -55944 -21744 ) ( 55944 -21456 )
        + LAYER M6 ( -55944 -32544 ) ( 55944 -32256 )
        + LAYER M6 ( -55944 -43344 ) ( 55944 -43056 )
        + LAYER M6 ( -55944 -54144 ) ( 55944 -53856 )
        + LAYER M6 ( -55944 -64944 ) ( 55944 -64656 )
        + LAYER M6 ( -55944 -75744 ) ( 55944 -75456 )
        + LAYER M6 ( -55944 -86544 ) ( 55944 -86256 )
        + LAYER M6 ( -55944 -97344 ) ( 55944 -97056 )
        + LAYER M6 ( -55944 -108144 ) ( 55944 -107856 )
        + FIXED ( 57024 112080 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 47052 117138 ) N ;
    - lr_data[70] + NET lr_data[70] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 38961 117161 ) N ;
    - opnd_x0[3] + NET opnd_x0[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 2385 19 ) N ;
    - opnd_x0[40] + NET opnd_x0[40] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 18369 117161 ) S ;
    - rd_en[0] + NET rd_en[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 49836 117138 ) N ;
    - res_y[200] + NET res_y[200] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 89196 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 6300 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 114006 6300 ) N ;
END PINS
END DESIGN
