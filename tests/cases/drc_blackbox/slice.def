VERSION 5.8 ;
DESIGN tl1_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 204930 150120 ) ;
COMPONENTS 1 ;
    - g_bank\[2\].u_bank.g_sram.g_macro\[0\].u_data.u_macro fakeram7_64x256 + FIXED ( 1080 64176 ) FN ;
END COMPONENTS
END DESIGN
