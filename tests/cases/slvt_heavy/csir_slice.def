VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN csir_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2160 ) ;
ROW ROW_0 asap7sc7p5t 540 270 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 540 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 810 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1080 N DO 180 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- fast_a INVx1_ASAP7_75t_SL + PLACED ( 540 270 ) FS ;
- fast_b BUFx2_ASAP7_75t_SL + PLACED ( 540 540 ) N ;
- regular BUFx2_ASAP7_75t_R + PLACED ( 540 810 ) FS ;
- slow INVx1_ASAP7_75t_L + PLACED ( 540 1080 ) N ;
END COMPONENTS
END DESIGN
