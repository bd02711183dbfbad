# Die one row pair taller than the frozen outline: the outline check must fail.
# python3 scripts/check_floorplan.py --only outline tests/cases/outline_moved.def
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vte ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 352350 182520 ) ;
COMPONENTS 0 ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
