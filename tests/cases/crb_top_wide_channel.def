VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 446000 176000 ) ;

COMPONENTS 4 ;
- u_chan0 crb_chan + FIXED ( 0 5000 ) N ;
- u_chan1 crb_chan + FIXED ( 95000 5000 ) N ;
- u_chan2 crb_chan + FIXED ( 284000 5000 ) FN ;
- u_chan3 crb_chan + FIXED ( 370000 5000 ) FN ;
END COMPONENTS

END DESIGN
