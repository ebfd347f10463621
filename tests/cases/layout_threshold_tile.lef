VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO yvetot_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 5.4 BY 1.62 ;
END yvetot_tile

END LIBRARY
