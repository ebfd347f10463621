VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN yvetot_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 47520 168480 ) ;
PINS 2 ;
- scan_west_in[0] + NET scan_west_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( 0 -12 ) ( 240 12 )
    + FIXED ( 0 80652 ) N ;
- scan_east_out[0] + NET scan_east_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -240 -12 ) ( 0 12 )
    + FIXED ( 47520 80652 ) N ;
END PINS
NETS 2 ;
- scan_west_in[0] ( PIN scan_west_in[0] ) ;
- scan_east_out[0] ( PIN scan_east_out[0] ) ;
END NETS
END DESIGN
