VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tl1_seq ;
UNITS DISTANCES MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 31050 48060 ) ;
COMPONENTS 8 ;
    - u_queue.u_lane0 fakeregfile_32x46 + FIXED ( 1080 2160 ) N ;
    - clkbuf_0_clk BUFx12f_ASAP7_75t_SL + PLACED ( 10800 40500 ) N ;
    - u_control.commit_valid$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 13284 1620 ) FN ;
    - u_control.stopped$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 14500 1620 ) N ;
    - _101_ NAND2xp5_ASAP7_75t_L + PLACED ( 15000 1890 ) N ;
    - eco2_clkbuf BUFx4_ASAP7_75t_L + PLACED ( 12000 1890 ) N ;
    - u_control.head_faulted$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 12500 1890 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_L + PLACED ( 16200 1890 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10917 46668 ) N ;
    - commit_valid + NET commit_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 13133 19 ) S ;
    - debug_fault + NET debug_fault + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 14933 19 ) S ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK
      + ROUTED M4 ( 10917 46620 ) ( 10917 40500 ) ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_control.commit_valid$_SDFF_PP0_ CLK )
      ( u_control.stopped$_SDFF_PP0_ CLK ) ( u_queue.u_lane0 clk ) ( eco2_clkbuf A ) + USE CLOCK
      + ROUTED M4 ( 10800 40500 ) ( 10800 1620 )
      NEW M3 ( 10800 1620 ) ( 14000 1620 ) ;
    - eco2_clknet ( eco2_clkbuf Y ) ( u_control.head_faulted$_SDFF_PP0_ CLK ) + USE CLOCK ;
    - commit_valid ( PIN commit_valid ) ( u_control.commit_valid$_SDFF_PP0_ QN ) + USE SIGNAL ;
    - debug_fault ( PIN debug_fault ) ( u_control.head_faulted$_SDFF_PP0_ QN ) + USE SIGNAL ;
END NETS
END DESIGN
