VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cells_slvt_share ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2160 ) ;
COMPONENTS 6 ;
    - u_first INVx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_second NAND2x2_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
    - u_third NOR2x2_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - u_hold DFFHQNx1_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
    - u_tap TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
    - u_fill FILLER_ASAP7_75t_R + PLACED ( 540 1080 ) N ;
END COMPONENTS
END DESIGN
