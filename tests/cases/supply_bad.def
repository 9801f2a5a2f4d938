# ==============================================================================
# supply_bad.def: VSS mesh without M9, its pin on M7
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN supply_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -18000 ) ( 800 18000 )
        + FIXED ( 10000 20000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M7 ( -272 -18000 ) ( 272 18000 )
        + FIXED ( 20000 20000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 10000 2000 ) ( 10000 38000 )
      NEW M8 1600 + SHAPE STRIPE ( 2000 10000 ) ( 38000 10000 )
      NEW M8 0 + SHAPE STRIPE ( 10000 10000 ) M8_M9_via ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 20000 2000 ) ( 20000 38000 )
      NEW M8 1600 + SHAPE STRIPE ( 2000 20000 ) ( 38000 20000 ) ;
END SPECIALNETS
END DESIGN
