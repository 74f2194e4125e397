VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tl1_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;
COMPONENTS 10 ;
    - u_slice0 tl1_slice + FIXED ( 1080 10000 ) N ;
    - u_slice1 tl1_slice + FIXED ( 21080 10000 ) N ;
    - u_seq tl1_seq + FIXED ( 41080 10000 ) N ;
    - u_slice2 tl1_slice + FIXED ( 51080 10000 ) FN ;
    - u_slice3 tl1_slice + FIXED ( 71080 10000 ) FN ;
    - flop0 SDFHx1_ASAP7_75t_L + PLACED ( 20000 2000 ) N ;
    - flop1 SDFHx1_ASAP7_75t_L + PLACED ( 22000 2000 ) N ;
    - buffer0 BUFx2_ASAP7_75t_SL + PLACED ( 24000 2000 ) N ;
    - buffer1 BUFx2_ASAP7_75t_L + PLACED ( 26000 2000 ) N ;
    - tap0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
END COMPONENTS
END DESIGN
