VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ocmp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2652960 1787940 ) ;
PINS 2 ;
    - VDD + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -8000 -5000 ) ( 8000 5000 )
        + FIXED ( 432160 5000 ) N
      + PORT
        + LAYER TopMetal1 ( -8000 -5000 ) ( 8000 5000 )
        + FIXED ( 432160 1782940 ) N
      + PORT
        + LAYER TopMetal1 ( -8000 -5000 ) ( 8000 5000 )
        + FIXED ( 1316480 5000 ) N
      + PORT
        + LAYER TopMetal1 ( -8000 -5000 ) ( 8000 5000 )
        + FIXED ( 1316480 1782940 ) N
      + PORT
        + LAYER TopMetal1 ( -8000 -5000 ) ( 8000 5000 )
        + FIXED ( 2194800 5000 ) N
      + PORT
        + LAYER TopMetal1 ( -8000 -5000 ) ( 8000 5000 )
        + FIXED ( 2194800 1782940 ) N ;
    - VSS + NET VSS + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -8000 -5000 ) ( 8000 5000 )
        + FIXED ( 452160 5000 ) N
      + PORT
        + LAYER TopMetal1 ( -8000 -5000 ) ( 8000 5000 )
        + FIXED ( 452160 1782940 ) N
      + PORT
        + LAYER TopMetal1 ( -8000 -5000 ) ( 8000 5000 )
        + FIXED ( 1336480 5000 ) N
      + PORT
        + LAYER TopMetal1 ( -8000 -5000 ) ( 8000 5000 )
        + FIXED ( 1336480 1782940 ) N
      + PORT
        + LAYER TopMetal1 ( -8000 -5000 ) ( 8000 5000 )
        + FIXED ( 2220800 5000 ) N
      + PORT
        + LAYER TopMetal1 ( -8000 -5000 ) ( 8000 5000 )
        + FIXED ( 2220800 1782940 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER ;
    - VSS ( PIN VSS ) + USE GROUND ;
END SPECIALNETS
END DESIGN
