# The layout of bad.def with a tie row above g_map[0] that holds, besides a
# tie and a tap that may stand there, a buffer that may not
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kcal ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1020240 1020240 ) ;
ROW ROW_0 unithd 10120 10880 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 1006400 FS DO 2174 BY 1 STEP 460 0 ;
ROW TIE_ROW_0 unithd 400000 935520 FS DO 80 BY 1 STEP 460 0 ;
COMPONENTS 7 ;
    - g_basis\[0\].u_basis.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 20240 21760 ) FN ;
    - g_map\[0\].u_map.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 300000 500000 ) N ;
    - u_core.u_ctl.swap_q$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 510120 435200 ) N ;
    - scan_out_gate_0 sky130_fd_sc_hd__and2_1 + PLACED ( 600000 100000 ) N ;
    - tie_on_row sky130_fd_sc_hd__conb_1 + FIXED ( 400460 935520 ) FS ;
    - tap_on_row sky130_fd_sc_hd__tapvpwrvgnd_1 + FIXED ( 400000 935520 ) FS ;
    - buffer_on_row sky130_fd_sc_hd__buf_2 + PLACED ( 410120 935520 ) FS ;
END COMPONENTS
PINS 3 ;
    - map_rd_en + NET map_rd_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 510120 1019998 ) S ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met5 ( -800 -800 ) ( 800 800 )
        + PLACED ( 400000 1019440 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 600000 242 ) N ;
END PINS
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - map_rd_en ( PIN map_rd_en ) ( u_core.u_ctl.swap_q$_DFF_PN0_ D ) + USE SIGNAL ;
END NETS
END DESIGN
