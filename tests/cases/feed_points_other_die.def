VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ocmp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2674080 1803060 ) ;
PINS 2 ;
    - VDD + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -8000 -5000 ) ( 8000 5000 )
        + FIXED ( 435680 5000 ) N
      + PORT
        + LAYER TopMetal1 ( -8000 -5000 ) ( 8000 5000 )
        + FIXED ( 435680 1798060 ) N
      + PORT
        + LAYER TopMetal1 ( -8000 -5000 ) ( 8000 5000 )
        + FIXED ( 1327040 5000 ) N
      + PORT
        + LAYER TopMetal1 ( -8000 -5000 ) ( 8000 5000 )
        + FIXED ( 1327040 1798060 ) N
      + PORT
        + LAYER TopMetal1 ( -8000 -5000 ) ( 8000 5000 )
        + FIXED ( 2218400 5000 ) N
      + PORT
        + LAYER TopMetal1 ( -8000 -5000 ) ( 8000 5000 )
        + FIXED ( 2218400 1798060 ) N ;
    - VSS + NET VSS + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -8000 -5000 ) ( 8000 5000 )
        + FIXED ( 455680 5000 ) N
      + PORT
        + LAYER TopMetal1 ( -8000 -5000 ) ( 8000 5000 )
        + FIXED ( 455680 1798060 ) N
      + PORT
        + LAYER TopMetal1 ( -8000 -5000 ) ( 8000 5000 )
        + FIXED ( 1347040 5000 ) N
      + PORT
        + LAYER TopMetal1 ( -8000 -5000 ) ( 8000 5000 )
        + FIXED ( 1347040 1798060 ) N
      + PORT
        + LAYER TopMetal1 ( -8000 -5000 ) ( 8000 5000 )
        + FIXED ( 2238400 5000 ) N
      + PORT
        + LAYER TopMetal1 ( -8000 -5000 ) ( 8000 5000 )
        + FIXED ( 2238400 1798060 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER ;
    - VSS ( PIN VSS ) + USE GROUND ;
END SPECIALNETS
END DESIGN
