VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN yvetot_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1620 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 80 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 540 540 ) N ;
- flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 1890 540 ) N ;
- buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 3240 540 ) N ;
- flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 540 810 ) FS ;
- flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 1890 810 ) FS ;
- decap_0 DECAPx10_ASAP7_75t_L + PLACED ( 3240 810 ) FS ;
END COMPONENTS
END DESIGN
