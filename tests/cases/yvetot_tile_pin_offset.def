VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN yvetot_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 44496 159840 ) ;
PINS 2 ;
- hist_west_in[0] + NET hist_west_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( 0 -12 ) ( 240 12 )
    + FIXED ( 0 120044 ) N ;
- hist_east_out[0] + NET hist_east_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -240 -12 ) ( 0 12 )
    + FIXED ( 44496 120092 ) N ;
END PINS
NETS 2 ;
- hist_west_in[0] ( PIN hist_west_in[0] ) ;
- hist_east_out[0] ( PIN hist_east_out[0] ) ;
END NETS
END DESIGN
