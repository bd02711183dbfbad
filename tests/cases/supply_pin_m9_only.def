# VDD has lost its M8 shapes: the layers check must fail.
# python3 scripts/check_floorplan.py --only layers tests/cases/supply_pin_m9_only.def
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vte ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 352350 181980 ) ;
COMPONENTS 0 ;
END COMPONENTS
PINS 2 ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT
    + LAYER M9 ( -800 -89910 ) ( 800 89910 )
    + FIXED ( 8280 90990 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + PORT
    + LAYER M9 ( -800 -89910 ) ( 800 89910 )
    + FIXED ( 5080 90990 ) N
  + PORT
    + LAYER M8 ( -175095 -800 ) ( 175095 800 )
    + FIXED ( 176175 5080 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
