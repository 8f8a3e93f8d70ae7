VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50004 50004 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 888 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 888 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - inverter_1 INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - inverter_2 INVx1_ASAP7_75t_SL + PLACED ( 2376 1080 ) N ;
    - inverter_3 INVx1_ASAP7_75t_SL + PLACED ( 2592 1080 ) N ;
    - output_buffer BUFx2_ASAP7_75t_L + PLACED ( 2808 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
END COMPONENTS
END DESIGN
