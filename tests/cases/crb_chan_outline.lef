VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO crb_chan
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 81 BY 170.91 ;
END crb_chan

END LIBRARY
