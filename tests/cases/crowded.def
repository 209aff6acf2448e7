VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crowded ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1620 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 18 ;
 - u_driver_0_0 BUFx24_ASAP7_75t_R + PLACED ( 0 0 ) FS ;
 - u_driver_0_1 BUFx24_ASAP7_75t_R + PLACED ( 1620 0 ) FS ;
 - u_driver_0_2 BUFx24_ASAP7_75t_R + PLACED ( 3240 0 ) FS ;
 - u_driver_1_0 BUFx24_ASAP7_75t_R + PLACED ( 0 270 ) N ;
 - u_driver_1_1 BUFx24_ASAP7_75t_R + PLACED ( 1620 270 ) N ;
 - u_driver_1_2 BUFx24_ASAP7_75t_R + PLACED ( 3240 270 ) N ;
 - u_driver_2_0 BUFx24_ASAP7_75t_R + PLACED ( 0 540 ) FS ;
 - u_driver_2_1 BUFx24_ASAP7_75t_R + PLACED ( 1620 540 ) FS ;
 - u_driver_2_2 BUFx24_ASAP7_75t_R + PLACED ( 3240 540 ) FS ;
 - u_driver_3_0 BUFx24_ASAP7_75t_R + PLACED ( 0 810 ) N ;
 - u_driver_3_1 BUFx24_ASAP7_75t_R + PLACED ( 1620 810 ) N ;
 - u_driver_3_2 BUFx24_ASAP7_75t_R + PLACED ( 3240 810 ) N ;
 - u_driver_4_0 BUFx24_ASAP7_75t_R + PLACED ( 0 1080 ) FS ;
 - u_driver_4_1 BUFx24_ASAP7_75t_R + PLACED ( 1620 1080 ) FS ;
 - u_driver_4_2 BUFx24_ASAP7_75t_R + PLACED ( 3240 1080 ) FS ;
 - u_driver_5_0 BUFx24_ASAP7_75t_R + PLACED ( 0 1350 ) N ;
 - u_driver_5_1 BUFx24_ASAP7_75t_R + PLACED ( 1620 1350 ) N ;
 - u_driver_5_2 BUFx24_ASAP7_75t_R + PLACED ( 3240 1350 ) N ;
END COMPONENTS
END DESIGN
