VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 237296 170802 ) ;
COMPONENTS 9 ;
    - u_tile0 tile + FIXED ( 4320 5400 ) N ;
    - u_tile1 tile + FIXED ( 58644 5400 ) N ;
    - u_tile2 tile + FIXED ( 128648 5400 ) N ;
    - u_tile3 tile + FIXED ( 182972 5400 ) N ;
    - u_tile4 tile + FIXED ( 4320 115398 ) FS ;
    - u_tile5 tile + FIXED ( 58644 115398 ) FS ;
    - u_tile6 tile + FIXED ( 128648 115398 ) FS ;
    - u_tile7 tile + FIXED ( 182972 115398 ) FS ;
    - spine_buffer BUFx2_ASAP7_75t_SL + PLACED ( 100000 80000 ) N ;
END COMPONENTS
END DESIGN
