# Routed tie nets: one within the limit, one run 420 um to a far load and
# one left unrouted
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kcal ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 500000 100000 ) ;
COMPONENTS 5 ;
    - tie_near sky130_fd_sc_hd__conb_1 + PLACED ( 10120 10880 ) N ;
    - tie_far sky130_fd_sc_hd__conb_1 + PLACED ( 10120 38080 ) N ;
    - load_near sky130_fd_sc_hd__buf_1 + PLACED ( 20240 10880 ) N ;
    - load_far sky130_fd_sc_hd__buf_1 + PLACED ( 430100 38080 ) N ;
    - load_unrouted sky130_fd_sc_hd__buf_1 + PLACED ( 40020 10880 ) N ;
END COMPONENTS
NETS 3 ;
    - near_low ( tie_near LO ) ( load_near A )
      + ROUTED met1 ( 12000 14000 ) ( 21000 * ) ;
    - far_low ( tie_far LO ) ( load_far A )
      + ROUTED met1 ( 12000 41000 ) ( 432000 * ) ;
    - unrouted_high ( tie_near HI ) ( load_unrouted A ) ;
END NETS
END DESIGN
