VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN yvetot_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1620 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 80 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
- tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 540 540 ) N ;
- buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 756 540 ) N ;
- buffer_1 BUFx2_ASAP7_75t_SL + PLACED ( 1080 540 ) N ;
- buffer_2 BUFx2_ASAP7_75t_SL + PLACED ( 1404 540 ) N ;
- inverter_0 INVx1_ASAP7_75t_SL + PLACED ( 1728 540 ) N ;
END COMPONENTS
END DESIGN
