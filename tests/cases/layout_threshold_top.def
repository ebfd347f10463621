VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN yvetot_eq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 2160 ) ;
ROW ROW_0 asap7sc7p5t 540 270 N DO 40 BY 1 STEP 54 0 ;
COMPONENTS 18 ;
- buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 540 270 ) N ;
- buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 864 270 ) N ;
- u_tile[0].tile yvetot_tile + PLACED ( 3240 270 ) N ;
- u_tile[1].tile yvetot_tile + PLACED ( 9180 270 ) N ;
- u_tile[2].tile yvetot_tile + PLACED ( 15120 270 ) N ;
- u_tile[3].tile yvetot_tile + PLACED ( 21060 270 ) N ;
- u_tile[4].tile yvetot_tile + PLACED ( 27000 270 ) N ;
- u_tile[5].tile yvetot_tile + PLACED ( 32940 270 ) N ;
- u_tile[6].tile yvetot_tile + PLACED ( 38880 270 ) N ;
- u_tile[7].tile yvetot_tile + PLACED ( 44820 270 ) N ;
- u_tile[8].tile yvetot_tile + PLACED ( 50760 270 ) N ;
- u_tile[9].tile yvetot_tile + PLACED ( 56700 270 ) N ;
- u_tile[10].tile yvetot_tile + PLACED ( 62640 270 ) N ;
- u_tile[11].tile yvetot_tile + PLACED ( 68580 270 ) N ;
- u_tile[12].tile yvetot_tile + PLACED ( 74520 270 ) N ;
- u_tile[13].tile yvetot_tile + PLACED ( 80460 270 ) N ;
- u_tile[14].tile yvetot_tile + PLACED ( 86400 270 ) N ;
- u_tile[15].tile yvetot_tile + PLACED ( 92340 270 ) N ;
END COMPONENTS
END DESIGN
