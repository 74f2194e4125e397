VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tl1_seq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8000 20000 ) ;
COMPONENTS 7 ;
    - queue0 fakeregfile_32x46 + FIXED ( 1080 10000 ) N ;
    - flop0 SDFHx1_ASAP7_75t_L + PLACED ( 2000 2000 ) N ;
    - flop1 SDFHx1_ASAP7_75t_L + PLACED ( 4000 2000 ) N ;
    - gate0 AND2x2_ASAP7_75t_L + PLACED ( 6000 2000 ) N ;
    - gate1 AND2x2_ASAP7_75t_L + PLACED ( 2000 4000 ) N ;
    - gate2 INVx1_ASAP7_75t_L + PLACED ( 4000 4000 ) N ;
    - tap0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
END COMPONENTS
END DESIGN
