VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tl1_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 13 ;
    - data0 fakeram7_64x256 + FIXED ( 1080 10000 ) N ;
    - flop0 SDFHx1_ASAP7_75t_L + PLACED ( 2000 2000 ) N ;
    - flop1 SDFHx1_ASAP7_75t_L + PLACED ( 4000 2000 ) N ;
    - flop2 SDFHx1_ASAP7_75t_SL + PLACED ( 6000 2000 ) N ;
    - gate0 NAND2x1_ASAP7_75t_SL + PLACED ( 8000 2000 ) N ;
    - gate1 NAND2x1_ASAP7_75t_SL + PLACED ( 10000 2000 ) N ;
    - gate2 NOR2x1_ASAP7_75t_SL + PLACED ( 12000 2000 ) N ;
    - gate3 NOR2x1_ASAP7_75t_L + PLACED ( 14000 2000 ) N ;
    - buffer0 BUFx2_ASAP7_75t_L + PLACED ( 16000 2000 ) N ;
    - buffer1 BUFx2_ASAP7_75t_L + PLACED ( 2000 4000 ) N ;
    - buffer2 BUFx2_ASAP7_75t_L + PLACED ( 4000 4000 ) N ;
    - fill0 FILLERxp5_ASAP7_75t_SL + PLACED ( 6000 4000 ) N ;
    - tap0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
END COMPONENTS
END DESIGN
