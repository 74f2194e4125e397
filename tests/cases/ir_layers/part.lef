MACRO part
  SIZE 10 BY 4 ;
  PIN VDD
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0 1.856 10 2.144 ;
    END
  END VDD
END part
