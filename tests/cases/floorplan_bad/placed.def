VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gap_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 700 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_ring fakeram_256x128 + FIXED ( 2000 2000 ) E ;
    - u_counts fakeregfile_64x64 + FIXED ( 30000 2000 ) N ;
    - flop_a SDFHx1_ASAP7_75t_L + PLACED ( 20000 20000 ) N ;
    - flop_b SDFHx1_ASAP7_75t_L + PLACED ( 20500 20000 ) N ;
    - flop_c DFFHQNx1_ASAP7_75t_L + PLACED ( 21000 20000 ) N ;
END COMPONENTS
PINS 4 ;
    - pcs_data[0] + NET pcs_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -18 0 ) ( 18 100 )
        + PLACED ( 10000 40000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -18 0 ) ( 18 100 )
        + PLACED ( 1000 40000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -18 0 ) ( 18 100 )
        + PLACED ( 30000 40000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -18 0 ) ( 18 100 )
        + PLACED ( 31000 40000 ) N ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - chain_a ( flop_a QN ) ( flop_b D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_b QN ) + USE SIGNAL ;
END NETS
END DESIGN
