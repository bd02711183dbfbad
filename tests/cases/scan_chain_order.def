# Two chains where sixteen are due, one of them rising-edge first and two flops
# longer than the other: the scan check must fail.
# python3 scripts/check_floorplan.py --only scan --scan-chains tests/cases/scan_chain_order.txt tests/cases/scan_chain_order.def
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vte ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 352350 191700 ) ;

COMPONENTS 4 ;
    - flop_a SDFHx1_ASAP7_75t_L + PLACED ( 10000 150000 ) N ;
    - flop_b SDFLx1_ASAP7_75t_L + PLACED ( 12000 150000 ) N ;
    - flop_c SDFHx1_ASAP7_75t_L + PLACED ( 14000 150000 ) N ;
    - flop_d SDFLx1_ASAP7_75t_L + PLACED ( 16000 150000 ) N ;
END COMPONENTS

NETS 6 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) ;
    - chain_0_1 ( flop_a QN ) ( flop_b SI ) ;
    - chain_0_2 ( flop_b QN ) ( flop_c SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_c QN ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop_d SI ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( flop_d QN ) ;
END NETS

END DESIGN
