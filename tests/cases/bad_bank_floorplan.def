VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cgs_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60048 95040 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1112 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 94770 FS DO 1112 BY 1 STEP 54 0 ;
TRACKS Y 116 DO 1188 STEP 80 LAYER M8 ;
COMPONENTS 5 ;
    - g_lane\[0\].u_lane.g_port\[0\].u_ram.u_high fakeregfile_128x64 + FIXED ( 10044 0 ) N ;
    - g_lane\[0\].u_lane.g_port\[0\].u_ram.u_low fakeregfile_128x64 + FIXED ( 30024 0 ) N ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 50004 270 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 50004 540 ) FS ;
    - flop_c DFFHQNx1_ASAP7_75t_R + PLACED ( 50004 810 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + FIXED ( 35 47520 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 60013 90016 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 60013 90144 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( flop_a CLK ) ( flop_b CLK ) ( flop_c CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - chain_a ( flop_a QN ) ( flop_c D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_b QN ) + USE SIGNAL ;
END NETS
END DESIGN
