VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
VIAS 3 ;
    - via6_7_544_288_4_7_78_78 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 46 46  + ROWCOL 4 7  ;
    - via7_8_544_1600_21_7_78_78 + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 46 46  + ROWCOL 21 7  ;
    - via8_9_1600_1600_14_14_114_114 + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ROWCOL 14 14  ;
END VIAS
COMPONENTS 1 ;
    - u_part part + FIXED ( 0 0 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 5000 0 ) ( 5000 4000 )
      NEW M8 1600 + SHAPE STRIPE ( 0 2000 ) ( 10000 2000 )
      NEW M9 1600 + SHAPE STRIPE ( 5000 0 ) ( 5000 10000 )
      NEW M6 0 + SHAPE STRIPE ( 5000 2000 ) via6_7_544_288_4_7_78_78
      NEW M7 0 + SHAPE STRIPE ( 5000 2000 ) via7_8_544_1600_21_7_78_78
      NEW M8 0 + SHAPE STRIPE ( 5000 2000 ) via8_9_1600_1600_14_14_114_114 ;
END SPECIALNETS
END DESIGN
