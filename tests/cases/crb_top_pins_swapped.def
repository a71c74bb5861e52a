VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 446000 176000 ) ;

COMPONENTS 4 ;
- u_chan0 crb_chan + FIXED ( 0 5000 ) N ;
- u_chan1 crb_chan + FIXED ( 86000 5000 ) N ;
- u_chan2 crb_chan + FIXED ( 279000 5000 ) FN ;
- u_chan3 crb_chan + FIXED ( 365000 5000 ) FN ;
END COMPONENTS

PINS 6 ;
- ch0_cmd_valid + NET ch0_cmd_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 40008 0 ) N ;
- ch1_cmd_valid + NET ch1_cmd_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 126000 0 ) N ;
- meta_req_valid + NET meta_req_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 200016 0 ) N ;
- host_req_valid + NET host_req_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 240000 0 ) N ;
- ch2_cmd_valid + NET ch2_cmd_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 320016 0 ) N ;
- ch3_cmd_valid + NET ch3_cmd_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 406008 0 ) N ;
END PINS

NETS 6 ;
- ch0_cmd_valid ( PIN ch0_cmd_valid ) + USE SIGNAL ;
- ch1_cmd_valid ( PIN ch1_cmd_valid ) + USE SIGNAL ;
- meta_req_valid ( PIN meta_req_valid ) + USE SIGNAL ;
- host_req_valid ( PIN host_req_valid ) + USE SIGNAL ;
- ch2_cmd_valid ( PIN ch2_cmd_valid ) + USE SIGNAL ;
- ch3_cmd_valid ( PIN ch3_cmd_valid ) + USE SIGNAL ;
END NETS

END DESIGN
