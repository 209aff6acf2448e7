VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
 - u_state DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) FS ;
 - u_invert_0 INVx1_ASAP7_75t_R + PLACED ( 1080 0 ) FS ;
 - u_invert_1 INVx1_ASAP7_75t_R + PLACED ( 1242 0 ) FS ;
 - hold1 BUFx2_ASAP7_75t_R + PLACED ( 0 270 ) N ;
 - hold2 BUFx2_ASAP7_75t_R + PLACED ( 270 270 ) N ;
 - hold3 BUFx2_ASAP7_75t_R + PLACED ( 540 270 ) N ;
 - hold4 BUFx4_ASAP7_75t_R + PLACED ( 810 270 ) N ;
 - u_tap TAPCELL_ASAP7_75t_R + PLACED ( 5292 270 ) N ;
END COMPONENTS
END DESIGN
