VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crowded ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1620 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 30 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 30 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 FS DO 30 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 N DO 30 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
- state_0 SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) FS ;
- state_1 SDFHx1_ASAP7_75t_R + PLACED ( 0 270 ) N ;
- next_0 NAND2x1_ASAP7_75t_L + PLACED ( 0 540 ) FS ;
- invert_0 INVx1_ASAP7_75t_SL + PLACED ( 324 540 ) FS ;
- invert_1 INVx1_ASAP7_75t_SL + PLACED ( 486 540 ) FS ;
- invert_2 INVx1_ASAP7_75t_SL + PLACED ( 648 540 ) FS ;
- drive_0 BUFx4_ASAP7_75t_R + PLACED ( 0 810 ) N ;
- hold1 BUFx2_ASAP7_75t_SL + PLACED ( 378 810 ) N ;
- hold2 BUFx2_ASAP7_75t_SL + PLACED ( 648 810 ) N ;
END COMPONENTS
END DESIGN
