VERSION 5.8 ;
DESIGN tl1_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000080 238680 ) ;
COMPONENTS 2 ;
    - u_slice0 tl1_slice + FIXED ( 6624 55080 ) N ;
    - u_slice2 tl1_slice + FIXED ( 462582 55080 ) FN ;
END COMPONENTS
END DESIGN
