VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tl1_seq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40284 147960 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 706 BY 1 STEP 54 0 ;
ROW ROW_539 asap7sc7p5t 1080 146610 FS DO 706 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - queue0 fakeregfile_32x46 + FIXED ( 1080 130080 ) N ;
    - queue1 fakeregfile_32x46 + FIXED ( 1080 113280 ) FN ;
    - queue2 fakeregfile_32x46 + FIXED ( 1080 91440 ) FN ;
    - queue3 fakeregfile_32x46 + FIXED ( 1080 74640 ) FN ;
    - flop0 SDFHx1_ASAP7_75t_L + PLACED ( 20000 60000 ) N ;
    - flop1 SDFHx1_ASAP7_75t_L + PLACED ( 22000 60000 ) N ;
    - flop2 SDFHx1_ASAP7_75t_L + PLACED ( 24000 60000 ) N ;
    - tap0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20172 147918 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 900 147918 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1092 147918 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1284 147918 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1476 147918 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1668 147918 ) N ;
    - commit_valid + NET commit_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 16428 147918 ) N ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( flop0 CLK ) ( flop1 CLK ) ( flop2 CLK ) ( queue0 rclk ) ( queue0 wclk ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop0 SE ) ( flop1 SE ) + USE SIGNAL ;
    - scan_en_lost ( flop2 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop0 SI ) + USE SIGNAL ;
    - chain0 ( flop0 QN ) ( flop1 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop1 QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop2 SI ) + USE SIGNAL ;
    - chain1 ( flop2 QN ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) + USE SIGNAL ;
    - commit_valid ( PIN commit_valid ) ( flop1 D ) + USE SIGNAL ;
END NETS
END DESIGN
