# Spare cells of kcal.def and the clock paths of their flops, the cells on the nets of the used spares
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kcal ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2420980 1523200 ) ;
COMPONENTS 284 ;
    - _31464_ sky130_fd_sc_hd__a22o_1 + PLACED ( 527620 1058080 ) FS ;
    - _31466_ sky130_fd_sc_hd__a22o_1 + PLACED ( 524860 1088000 ) FN ;
    - clock_branch_ahb_11 sky130_fd_sc_hd__clkbuf_16 + PLACED ( 645840 1041760 ) FS ;
    - clock_branch_ahb_11_pad13386 sky130_fd_sc_hd__clkdlybuf4s15_2 + PLACED ( 641700 1041760 ) FS ;
    - clock_branch_ahb_11_pad_trim16515 sky130_fd_sc_hd__clkbuf_2 + PLACED ( 645840 1044480 ) N ;
    - clock_branch_ahb_17 sky130_fd_sc_hd__clkbuf_16 + PLACED ( 649520 1370880 ) N ;
    - clock_branch_ahb_17_pad13392 sky130_fd_sc_hd__clkdlybuf4s15_2 + PLACED ( 645380 1370880 ) N ;
    - clock_branch_ahb_17_pad_trim16521 sky130_fd_sc_hd__clkbuf_2 + PLACED ( 652280 1373600 ) FS ;
    - clock_branch_core_16 sky130_fd_sc_hd__clkbuf_16 + PLACED ( 649060 845920 ) FS ;
    - clock_branch_core_16_pad_trim16488 sky130_fd_sc_hd__clkbuf_2 + PLACED ( 649060 848640 ) N ;
    - clock_branch_core_34 sky130_fd_sc_hd__clkbuf_16 + PLACED ( 1621960 70720 ) N ;
    - clock_branch_core_34_pad13407 sky130_fd_sc_hd__clkbuf_2 + PLACED ( 1620120 70720 ) N ;
    - clock_branch_core_48 sky130_fd_sc_hd__clkbuf_16 + PLACED ( 2096680 522240 ) N ;
    - clock_branch_core_50 sky130_fd_sc_hd__clkbuf_16 + PLACED ( 1583320 878560 ) FS ;
    - clock_branch_core_53 sky130_fd_sc_hd__clkbuf_16 + PLACED ( 1584240 1272960 ) N ;
    - clock_branch_core_61 sky130_fd_sc_hd__clkbuf_16 + PLACED ( 2209840 1014560 ) FS ;
    - clock_branch_smp_19 sky130_fd_sc_hd__clkbuf_16 + PLACED ( 643540 612000 ) FS ;
    - clock_branch_smp_19_pad_trim16447 sky130_fd_sc_hd__clkbuf_2 + PLACED ( 643080 603840 ) N ;
    - clock_branch_smp_32 sky130_fd_sc_hd__clkbuf_16 + PLACED ( 701040 68000 ) FS ;
    - clock_branch_smp_32_pad13397 sky130_fd_sc_hd__clkbuf_2 + PLACED ( 699200 68000 ) FS ;
    - clock_branch_smp_32_pad_trim16453 sky130_fd_sc_hd__clkbuf_2 + PLACED ( 698740 65280 ) N ;
    - clock_branch_smp_45 sky130_fd_sc_hd__clkbuf_16 + PLACED ( 1587460 380800 ) N ;
    - clock_branch_smp_5 sky130_fd_sc_hd__clkbuf_16 + PLACED ( 270940 68000 ) FS ;
    - clock_branch_smp_52 sky130_fd_sc_hd__clkbuf_16 + PLACED ( 645380 1267520 ) N ;
    - clock_branch_smp_5_pad13331 sky130_fd_sc_hd__clkbuf_2 + PLACED ( 269100 68000 ) FS ;
    - clock_branch_smp_5_pad_trim16434 sky130_fd_sc_hd__clkbuf_2 + PLACED ( 265420 68000 ) FS ;
    - clock_branch_smp_5_pad_trim16526 sky130_fd_sc_hd__clkbuf_2 + PLACED ( 266800 62560 ) FS ;
    - clock_feed_ahb_648_0_1 sky130_fd_sc_hd__clkinv_16 + PLACED ( 50600 70720 ) N ;
    - clock_feed_core_1588_0_1 sky130_fd_sc_hd__clkinv_16 + PLACED ( 89700 81600 ) N ;
    - clock_feed_core_1588_1_1 sky130_fd_sc_hd__clkinv_16 + PLACED ( 78200 76160 ) N ;
    - clock_feed_core_648_0_1 sky130_fd_sc_hd__clkinv_16 + PLACED ( 81880 62560 ) FS ;
    - clock_feed_smp_1588_0_1 sky130_fd_sc_hd__clkinv_16 + PLACED ( 90620 73440 ) FS ;
    - clock_feed_smp_648_1_1 sky130_fd_sc_hd__clkinv_16 + PLACED ( 80500 78880 ) FS ;
    - clock_lane_ahb_648_1489_north_0 sky130_fd_sc_hd__clkinv_16 + PLACED ( 644000 62560 ) FS ;
    - clock_lane_core_1588_1013_east_0 sky130_fd_sc_hd__clkinv_16 + PLACED ( 1593900 68000 ) FS ;
    - clock_lane_core_1588_1013_east_1 sky130_fd_sc_hd__clkinv_16 + PLACED ( 1583320 927520 ) FS ;
    - clock_lane_core_1588_1145_north_0 sky130_fd_sc_hd__clkinv_16 + PLACED ( 1582400 57120 ) FS ;
    - clock_lane_core_1588_1449_north_0 sky130_fd_sc_hd__clkinv_16 + PLACED ( 1580100 81600 ) N ;
    - clock_lane_core_1588_520_east_0 sky130_fd_sc_hd__clkinv_16 + PLACED ( 1607700 70720 ) N ;
    - clock_lane_core_648_1411_north_0 sky130_fd_sc_hd__clkinv_16 + PLACED ( 642620 78880 ) FS ;
    - clock_lane_smp_1588_1415_north_0 sky130_fd_sc_hd__clkinv_16 + PLACED ( 1579640 73440 ) FS ;
    - clock_lane_smp_648_1491_north_0 sky130_fd_sc_hd__clkinv_16 + PLACED ( 640780 68000 ) FS ;
    - clock_lane_smp_648_904_north_0 sky130_fd_sc_hd__clkinv_16 + PLACED ( 641240 73440 ) FS ;
    - clock_leaf_ahb_11_1 sky130_fd_sc_hd__clkinv_8 + PLACED ( 522560 1063520 ) FS ;
    - clock_leaf_ahb_11_2 sky130_fd_sc_hd__clkinv_8 + PLACED ( 529920 1047200 ) FS ;
    - clock_leaf_ahb_17_3 sky130_fd_sc_hd__clkinv_8 + PLACED ( 553840 1338240 ) N ;
    - clock_leaf_ahb_17_4 sky130_fd_sc_hd__clkinv_8 + PLACED ( 562580 1368160 ) FS ;
    - clock_leaf_core_16_3 sky130_fd_sc_hd__clkinv_8 + PLACED ( 746120 805120 ) N ;
    - clock_leaf_core_34_3 sky130_fd_sc_hd__clkinv_8 + PLACED ( 1595740 100640 ) FS ;
    - clock_leaf_core_48_4 sky130_fd_sc_hd__clkinv_8 + PLACED ( 2073680 519520 ) FS ;
    - clock_leaf_core_50_3 sky130_fd_sc_hd__clkinv_8 + PLACED ( 1610920 856800 ) FS ;
    - clock_leaf_core_53_5 sky130_fd_sc_hd__clkinv_8 + PLACED ( 1592520 1275680 ) FS ;
    - clock_leaf_core_61_4 sky130_fd_sc_hd__clkbuf_8 + PLACED ( 2134400 1011840 ) N ;
    - clock_leaf_core_61_5 sky130_fd_sc_hd__clkbuf_8 + PLACED ( 2083800 1011840 ) N ;
    - clock_leaf_smp_19_3 sky130_fd_sc_hd__clkinv_8 + PLACED ( 631580 601120 ) FS ;
    - clock_leaf_smp_19_4 sky130_fd_sc_hd__clkinv_8 + PLACED ( 625140 617440 ) FS ;
    - clock_leaf_smp_32_2 sky130_fd_sc_hd__clkbuf_8 + PLACED ( 662860 122400 ) FS ;
    - clock_leaf_smp_45_2 sky130_fd_sc_hd__clkinv_8 + PLACED ( 1547900 350880 ) FS ;
    - clock_leaf_smp_52_3 sky130_fd_sc_hd__clkinv_8 + PLACED ( 663780 1226720 ) FS ;
    - clock_leaf_smp_5_3 sky130_fd_sc_hd__clkbuf_8 + PLACED ( 246100 70720 ) N ;
    - clock_root_ahb sky130_fd_sc_hd__clkinv_16 + PLACED ( 22540 114240 ) N ;
    - clock_root_core sky130_fd_sc_hd__clkinv_16 + PLACED ( 59340 106080 ) FS ;
    - clock_root_smp sky130_fd_sc_hd__clkinv_16 + PLACED ( 62560 114240 ) N ;
    - clock_spine_core_1 sky130_fd_sc_hd__clkinv_16 + PLACED ( 85560 68000 ) FS ;
    - clock_spine_core_2 sky130_fd_sc_hd__clkinv_16 + PLACED ( 1205200 70720 ) N ;
    - clock_spine_smp_1 sky130_fd_sc_hd__clkinv_16 + PLACED ( 78200 65280 ) N ;
    - rebuffer1094 sky130_fd_sc_hd__inv_1 + PLACED ( 524400 864960 ) FN ;
    - rebuffer1099 sky130_fd_sc_hd__inv_4 + PLACED ( 530380 1079840 ) FS ;
    - rebuffer7532 sky130_fd_sc_hd__inv_1 + PLACED ( 440680 1014560 ) S ;
    - spare_a_ahb_1_a21oi_1 sky130_fd_sc_hd__a21oi_2 + PLACED ( 520720 1044480 ) N ;
    - spare_a_ahb_1_a22o_1 sky130_fd_sc_hd__a22o_2 + PLACED ( 526240 1047200 ) FS ;
    - spare_a_ahb_1_and2_1 sky130_fd_sc_hd__and2_2 + PLACED ( 520720 1047200 ) FS ;
    - spare_a_ahb_1_buf_1 sky130_fd_sc_hd__buf_4 + PLACED ( 523480 1047200 ) FS ;
    - spare_a_ahb_1_dfrtp_1 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 523940 1044480 ) N ;
    - spare_a_ahb_1_dfrtp_2 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 525320 1039040 ) N ;
    - spare_a_ahb_1_inv_1 sky130_fd_sc_hd__inv_2 + PLACED ( 520720 1041760 ) FS ;
    - spare_a_ahb_1_inv_2 sky130_fd_sc_hd__inv_2 + PLACED ( 522100 1041760 ) FS ;
    - spare_a_ahb_1_mux2_1 sky130_fd_sc_hd__mux2_2 + PLACED ( 523940 1049920 ) N ;
    - spare_a_ahb_1_nand2_1 sky130_fd_sc_hd__nand2_2 + PLACED ( 517960 1039040 ) N ;
    - spare_a_ahb_1_nand2_2 sky130_fd_sc_hd__nand2_2 + PLACED ( 519800 1036320 ) FS ;
    - spare_a_ahb_1_nor2_1 sky130_fd_sc_hd__nor2_2 + PLACED ( 520720 1039040 ) N ;
    - spare_a_ahb_1_nor2_2 sky130_fd_sc_hd__nor2_2 + PLACED ( 523020 1039040 ) N ;
    - spare_a_ahb_1_or2_1 sky130_fd_sc_hd__or2_2 + PLACED ( 523480 1041760 ) FS ;
    - spare_a_ahb_1_tie sky130_fd_sc_hd__conb_1 + PLACED ( 516120 1039040 ) N ;
    - spare_a_ahb_1_xor2_1 sky130_fd_sc_hd__xor2_1 + PLACED ( 520720 1049920 ) N ;
    - spare_a_ahb_2_a21oi_1 sky130_fd_sc_hd__a21oi_2 + PLACED ( 547860 1349120 ) N ;
    - spare_a_ahb_2_a22o_1 sky130_fd_sc_hd__a22o_2 + PLACED ( 544640 1351840 ) FS ;
    - spare_a_ahb_2_and2_1 sky130_fd_sc_hd__and2_2 + PLACED ( 545560 1357280 ) FS ;
    - spare_a_ahb_2_buf_1 sky130_fd_sc_hd__buf_4 + PLACED ( 541880 1349120 ) N ;
    - spare_a_ahb_2_dfrtp_1 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 549700 1357280 ) FS ;
    - spare_a_ahb_2_dfrtp_2 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 552920 1349120 ) N ;
    - spare_a_ahb_2_inv_1 sky130_fd_sc_hd__inv_2 + PLACED ( 541880 1357280 ) FS ;
    - spare_a_ahb_2_inv_2 sky130_fd_sc_hd__inv_2 + PLACED ( 542800 1354560 ) N ;
    - spare_a_ahb_2_mux2_1 sky130_fd_sc_hd__mux2_2 + PLACED ( 546480 1354560 ) N ;
    - spare_a_ahb_2_nand2_1 sky130_fd_sc_hd__nand2_2 + PLACED ( 548780 1351840 ) FS ;
    - spare_a_ahb_2_nand2_2 sky130_fd_sc_hd__nand2_2 + PLACED ( 539580 1349120 ) FN ;
    - spare_a_ahb_2_nor2_1 sky130_fd_sc_hd__nor2_2 + PLACED ( 543260 1357280 ) FS ;
    - spare_a_ahb_2_nor2_2 sky130_fd_sc_hd__nor2_2 + PLACED ( 542340 1351840 ) FS ;
    - spare_a_ahb_2_or2_1 sky130_fd_sc_hd__or2_2 + PLACED ( 544180 1354560 ) N ;
    - spare_a_ahb_2_tie sky130_fd_sc_hd__conb_1 + PLACED ( 540960 1354560 ) FN ;
    - spare_a_ahb_2_xor2_1 sky130_fd_sc_hd__xor2_1 + PLACED ( 544640 1349120 ) N ;
    - spare_a_core_1_a21oi_1 sky130_fd_sc_hd__a21oi_2 + PLACED ( 738300 796960 ) FS ;
    - spare_a_core_1_a22o_1 sky130_fd_sc_hd__a22o_2 + PLACED ( 737840 802400 ) FS ;
    - spare_a_core_1_and2_1 sky130_fd_sc_hd__and2_2 + PLACED ( 730940 802400 ) FS ;
    - spare_a_core_1_buf_1 sky130_fd_sc_hd__buf_4 + PLACED ( 736920 794240 ) N ;
    - spare_a_core_1_dfrtp_1 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 741980 796960 ) FS ;
    - spare_a_core_1_dfrtp_2 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 736920 805120 ) N ;
    - spare_a_core_1_inv_1 sky130_fd_sc_hd__inv_2 + PLACED ( 731860 799680 ) N ;
    - spare_a_core_1_inv_2 sky130_fd_sc_hd__inv_2 + PLACED ( 731400 796960 ) FS ;
    - spare_a_core_1_mux2_1 sky130_fd_sc_hd__mux2_2 + PLACED ( 739680 794240 ) N ;
    - spare_a_core_1_nand2_1 sky130_fd_sc_hd__nand2_2 + PLACED ( 734620 794240 ) N ;
    - spare_a_core_1_nand2_2 sky130_fd_sc_hd__nand2_2 + PLACED ( 732780 796960 ) FS ;
    - spare_a_core_1_nor2_1 sky130_fd_sc_hd__nor2_2 + PLACED ( 733240 799680 ) N ;
    - spare_a_core_1_nor2_2 sky130_fd_sc_hd__nor2_2 + PLACED ( 735540 799680 ) N ;
    - spare_a_core_1_or2_1 sky130_fd_sc_hd__or2_2 + PLACED ( 737840 799680 ) N ;
    - spare_a_core_1_tie sky130_fd_sc_hd__conb_1 + PLACED ( 729560 796960 ) FS ;
    - spare_a_core_1_xor2_1 sky130_fd_sc_hd__xor2_1 + PLACED ( 735080 796960 ) FS ;
    - spare_a_smp_1_a21oi_1 sky130_fd_sc_hd__a21oi_2 + PLACED ( 667460 138720 ) FS ;
    - spare_a_smp_1_a22o_1 sky130_fd_sc_hd__a22o_2 + PLACED ( 668840 141440 ) N ;
    - spare_a_smp_1_and2_1 sky130_fd_sc_hd__and2_2 + PLACED ( 666080 141440 ) N ;
    - spare_a_smp_1_buf_1 sky130_fd_sc_hd__buf_4 + PLACED ( 670220 144160 ) FS ;
    - spare_a_smp_1_dfrtp_1 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 672060 138720 ) FS ;
    - spare_a_smp_1_dfrtp_2 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 672980 146880 ) N ;
    - spare_a_smp_1_inv_1 sky130_fd_sc_hd__inv_2 + PLACED ( 658720 141440 ) FN ;
    - spare_a_smp_1_inv_2 sky130_fd_sc_hd__inv_2 + PLACED ( 660100 141440 ) N ;
    - spare_a_smp_1_mux2_1 sky130_fd_sc_hd__mux2_2 + PLACED ( 668380 136000 ) N ;
    - spare_a_smp_1_nand2_1 sky130_fd_sc_hd__nand2_2 + PLACED ( 661480 141440 ) N ;
    - spare_a_smp_1_nand2_2 sky130_fd_sc_hd__nand2_2 + PLACED ( 663320 144160 ) FS ;
    - spare_a_smp_1_nor2_1 sky130_fd_sc_hd__nor2_2 + PLACED ( 665620 144160 ) FS ;
    - spare_a_smp_1_nor2_2 sky130_fd_sc_hd__nor2_2 + PLACED ( 667920 144160 ) FS ;
    - spare_a_smp_1_or2_1 sky130_fd_sc_hd__or2_2 + PLACED ( 663780 141440 ) N ;
    - spare_a_smp_1_tie sky130_fd_sc_hd__conb_1 + PLACED ( 661480 144160 ) S ;
    - spare_a_smp_1_xor2_1 sky130_fd_sc_hd__xor2_1 + PLACED ( 665160 136000 ) N ;
    - spare_a_smp_2_a21oi_1 sky130_fd_sc_hd__a21oi_2 + PLACED ( 624220 603840 ) N ;
    - spare_a_smp_2_a22o_1 sky130_fd_sc_hd__a22o_2 + PLACED ( 622380 601120 ) FS ;
    - spare_a_smp_2_and2_1 sky130_fd_sc_hd__and2_2 + PLACED ( 624220 606560 ) FS ;
    - spare_a_smp_2_buf_1 sky130_fd_sc_hd__buf_4 + PLACED ( 622840 598400 ) N ;
    - spare_a_smp_2_dfrtp_1 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 628820 598400 ) N ;
    - spare_a_smp_2_dfrtp_2 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 624220 609280 ) N ;
    - spare_a_smp_2_inv_1 sky130_fd_sc_hd__inv_2 + PLACED ( 614560 603840 ) N ;
    - spare_a_smp_2_inv_2 sky130_fd_sc_hd__inv_2 + PLACED ( 615940 603840 ) N ;
    - spare_a_smp_2_mux2_1 sky130_fd_sc_hd__mux2_2 + PLACED ( 626060 601120 ) FS ;
    - spare_a_smp_2_nand2_1 sky130_fd_sc_hd__nand2_2 + PLACED ( 618240 598400 ) N ;
    - spare_a_smp_2_nand2_2 sky130_fd_sc_hd__nand2_2 + PLACED ( 620540 598400 ) N ;
    - spare_a_smp_2_nor2_1 sky130_fd_sc_hd__nor2_2 + PLACED ( 619620 603840 ) N ;
    - spare_a_smp_2_nor2_2 sky130_fd_sc_hd__nor2_2 + PLACED ( 621920 606560 ) FS ;
    - spare_a_smp_2_or2_1 sky130_fd_sc_hd__or2_2 + PLACED ( 621920 603840 ) N ;
    - spare_a_smp_2_tie sky130_fd_sc_hd__conb_1 + PLACED ( 612720 603840 ) N ;
    - spare_a_smp_2_xor2_1 sky130_fd_sc_hd__xor2_1 + PLACED ( 625600 598400 ) N ;
    - spare_a_smp_3_a21oi_1 sky130_fd_sc_hd__a21oi_2 + PLACED ( 655500 1221280 ) FS ;
    - spare_a_smp_3_a22o_1 sky130_fd_sc_hd__a22o_2 + PLACED ( 658720 1213120 ) N ;
    - spare_a_smp_3_and2_1 sky130_fd_sc_hd__and2_2 + PLACED ( 651360 1218560 ) N ;
    - spare_a_smp_3_buf_1 sky130_fd_sc_hd__buf_4 + PLACED ( 654580 1210400 ) FS ;
    - spare_a_smp_3_dfrtp_1 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 654120 1218560 ) N ;
    - spare_a_smp_3_dfrtp_2 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 663320 1218560 ) N ;
    - spare_a_smp_3_inv_1 sky130_fd_sc_hd__inv_2 + PLACED ( 649980 1218560 ) N ;
    - spare_a_smp_3_inv_2 sky130_fd_sc_hd__inv_2 + PLACED ( 650440 1215840 ) FS ;
    - spare_a_smp_3_mux2_1 sky130_fd_sc_hd__mux2_2 + PLACED ( 659180 1221280 ) FS ;
    - spare_a_smp_3_nand2_1 sky130_fd_sc_hd__nand2_2 + PLACED ( 650900 1213120 ) N ;
    - spare_a_smp_3_nand2_2 sky130_fd_sc_hd__nand2_2 + PLACED ( 651820 1215840 ) FS ;
    - spare_a_smp_3_nor2_1 sky130_fd_sc_hd__nor2_2 + PLACED ( 653200 1213120 ) N ;
    - spare_a_smp_3_nor2_2 sky130_fd_sc_hd__nor2_2 + PLACED ( 654120 1215840 ) FS ;
    - spare_a_smp_3_or2_1 sky130_fd_sc_hd__or2_2 + PLACED ( 656420 1215840 ) FS ;
    - spare_a_smp_3_tie sky130_fd_sc_hd__conb_1 + PLACED ( 648140 1218560 ) N ;
    - spare_a_smp_3_xor2_1 sky130_fd_sc_hd__xor2_1 + PLACED ( 655500 1213120 ) N ;
    - spare_b_core_1_a21oi_1 sky130_fd_sc_hd__a21oi_2 + PLACED ( 1580100 116960 ) FS ;
    - spare_b_core_1_a22o_1 sky130_fd_sc_hd__a22o_2 + PLACED ( 1583780 116960 ) FS ;
    - spare_b_core_1_and2_1 sky130_fd_sc_hd__and2_2 + PLACED ( 1577340 116960 ) FS ;
    - spare_b_core_1_buf_1 sky130_fd_sc_hd__buf_4 + PLACED ( 1580560 114240 ) N ;
    - spare_b_core_1_dfrtp_1 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 1587460 116960 ) FS ;
    - spare_b_core_1_dfrtp_2 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 1586540 122400 ) FS ;
    - spare_b_core_1_inv_1 sky130_fd_sc_hd__inv_2 + PLACED ( 1575960 116960 ) FS ;
    - spare_b_core_1_inv_2 sky130_fd_sc_hd__inv_2 + PLACED ( 1574120 119680 ) FN ;
    - spare_b_core_1_mux2_1 sky130_fd_sc_hd__mux2_2 + PLACED ( 1583780 114240 ) N ;
    - spare_b_core_1_nand2_1 sky130_fd_sc_hd__nand2_2 + PLACED ( 1575500 119680 ) N ;
    - spare_b_core_1_nand2_2 sky130_fd_sc_hd__nand2_2 + PLACED ( 1577800 119680 ) N ;
    - spare_b_core_1_nor2_1 sky130_fd_sc_hd__nor2_2 + PLACED ( 1580100 119680 ) N ;
    - spare_b_core_1_nor2_2 sky130_fd_sc_hd__nor2_2 + PLACED ( 1582400 119680 ) N ;
    - spare_b_core_1_or2_1 sky130_fd_sc_hd__or2_2 + PLACED ( 1584700 119680 ) N ;
    - spare_b_core_1_tie sky130_fd_sc_hd__conb_1 + PLACED ( 1578260 114240 ) FN ;
    - spare_b_core_1_xor2_1 sky130_fd_sc_hd__xor2_1 + PLACED ( 1581480 125120 ) N ;
    - spare_b_core_2_a21oi_1 sky130_fd_sc_hd__a21oi_2 + PLACED ( 1583320 862240 ) FS ;
    - spare_b_core_2_a22o_1 sky130_fd_sc_hd__a22o_2 + PLACED ( 1582860 859520 ) N ;
    - spare_b_core_2_and2_1 sky130_fd_sc_hd__and2_2 + PLACED ( 1580100 862240 ) FS ;
    - spare_b_core_2_buf_1 sky130_fd_sc_hd__buf_4 + PLACED ( 1580100 859520 ) N ;
    - spare_b_core_2_dfrtp_1 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 1586540 867680 ) FS ;
    - spare_b_core_2_dfrtp_2 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 1586540 859520 ) N ;
    - spare_b_core_2_inv_1 sky130_fd_sc_hd__inv_2 + PLACED ( 1578720 862240 ) FS ;
    - spare_b_core_2_inv_2 sky130_fd_sc_hd__inv_2 + PLACED ( 1576880 867680 ) S ;
    - spare_b_core_2_mux2_1 sky130_fd_sc_hd__mux2_2 + PLACED ( 1586540 862240 ) S ;
    - spare_b_core_2_nand2_1 sky130_fd_sc_hd__nand2_2 + PLACED ( 1578260 867680 ) FS ;
    - spare_b_core_2_nand2_2 sky130_fd_sc_hd__nand2_2 + PLACED ( 1580560 867680 ) FS ;
    - spare_b_core_2_nor2_1 sky130_fd_sc_hd__nor2_2 + PLACED ( 1577340 864960 ) FN ;
    - spare_b_core_2_nor2_2 sky130_fd_sc_hd__nor2_2 + PLACED ( 1579640 864960 ) N ;
    - spare_b_core_2_or2_1 sky130_fd_sc_hd__or2_2 + PLACED ( 1581940 864960 ) N ;
    - spare_b_core_2_tie sky130_fd_sc_hd__conb_1 + PLACED ( 1576880 862240 ) FS ;
    - spare_b_core_2_xor2_1 sky130_fd_sc_hd__xor2_1 + PLACED ( 1583320 867680 ) FS ;
    - spare_b_core_3_a21oi_1 sky130_fd_sc_hd__a21oi_2 + PLACED ( 1574580 1283840 ) N ;
    - spare_b_core_3_a22o_1 sky130_fd_sc_hd__a22o_2 + PLACED ( 1580560 1272960 ) N ;
    - spare_b_core_3_and2_1 sky130_fd_sc_hd__and2_2 + PLACED ( 1576420 1272960 ) N ;
    - spare_b_core_3_buf_1 sky130_fd_sc_hd__buf_4 + PLACED ( 1580100 1270240 ) FS ;
    - spare_b_core_3_dfrtp_1 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 1583320 1275680 ) FS ;
    - spare_b_core_3_dfrtp_2 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 1583320 1281120 ) FS ;
    - spare_b_core_3_inv_1 sky130_fd_sc_hd__inv_2 + PLACED ( 1574580 1275680 ) FS ;
    - spare_b_core_3_inv_2 sky130_fd_sc_hd__inv_2 + PLACED ( 1575960 1275680 ) FS ;
    - spare_b_core_3_mux2_1 sky130_fd_sc_hd__mux2_2 + PLACED ( 1584240 1270240 ) S ;
    - spare_b_core_3_nand2_1 sky130_fd_sc_hd__nand2_2 + PLACED ( 1577340 1275680 ) FS ;
    - spare_b_core_3_nand2_2 sky130_fd_sc_hd__nand2_2 + PLACED ( 1574120 1272960 ) N ;
    - spare_b_core_3_nor2_1 sky130_fd_sc_hd__nor2_2 + PLACED ( 1578260 1281120 ) FS ;
    - spare_b_core_3_nor2_2 sky130_fd_sc_hd__nor2_2 + PLACED ( 1575960 1281120 ) FS ;
    - spare_b_core_3_or2_1 sky130_fd_sc_hd__or2_2 + PLACED ( 1580560 1281120 ) FS ;
    - spare_b_core_3_tie sky130_fd_sc_hd__conb_1 + PLACED ( 1572740 1275680 ) FS ;
    - spare_b_core_3_xor2_1 sky130_fd_sc_hd__xor2_1 + PLACED ( 1579640 1275680 ) FS ;
    - spare_b_smp_1_a21oi_1 sky130_fd_sc_hd__a21oi_2 + PLACED ( 1552040 326400 ) FN ;
    - spare_b_smp_1_a22o_1 sky130_fd_sc_hd__a22o_2 + PLACED ( 1551580 329120 ) FS ;
    - spare_b_smp_1_and2_1 sky130_fd_sc_hd__and2_2 + PLACED ( 1548820 329120 ) FS ;
    - spare_b_smp_1_buf_1 sky130_fd_sc_hd__buf_4 + PLACED ( 1549280 326400 ) N ;
    - spare_b_smp_1_dfrtp_1 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 1546060 334560 ) FS ;
    - spare_b_smp_1_dfrtp_2 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 1549280 331840 ) N ;
    - spare_b_smp_1_inv_1 sky130_fd_sc_hd__inv_2 + PLACED ( 1544220 326400 ) N ;
    - spare_b_smp_1_inv_2 sky130_fd_sc_hd__inv_2 + PLACED ( 1545600 326400 ) N ;
    - spare_b_smp_1_mux2_1 sky130_fd_sc_hd__mux2_2 + PLACED ( 1551120 323680 ) S ;
    - spare_b_smp_1_nand2_1 sky130_fd_sc_hd__nand2_2 + PLACED ( 1544680 331840 ) N ;
    - spare_b_smp_1_nand2_2 sky130_fd_sc_hd__nand2_2 + PLACED ( 1546980 331840 ) N ;
    - spare_b_smp_1_nor2_1 sky130_fd_sc_hd__nor2_2 + PLACED ( 1546980 326400 ) N ;
    - spare_b_smp_1_nor2_2 sky130_fd_sc_hd__nor2_2 + PLACED ( 1544220 329120 ) FS ;
    - spare_b_smp_1_or2_1 sky130_fd_sc_hd__or2_2 + PLACED ( 1546520 329120 ) FS ;
    - spare_b_smp_1_tie sky130_fd_sc_hd__conb_1 + PLACED ( 1542380 326400 ) N ;
    - spare_b_smp_1_xor2_1 sky130_fd_sc_hd__xor2_1 + PLACED ( 1547900 323680 ) FS ;
    - spare_corner_smp_1_a21oi_1 sky130_fd_sc_hd__a21oi_2 + PLACED ( 236440 68000 ) FS ;
    - spare_corner_smp_1_a22o_1 sky130_fd_sc_hd__a22o_2 + PLACED ( 237360 62560 ) FS ;
    - spare_corner_smp_1_and2_1 sky130_fd_sc_hd__and2_2 + PLACED ( 230000 65280 ) N ;
    - spare_corner_smp_1_buf_1 sky130_fd_sc_hd__buf_4 + PLACED ( 234600 62560 ) FS ;
    - spare_corner_smp_1_dfrtp_1 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 238280 59840 ) N ;
    - spare_corner_smp_1_dfrtp_2 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 232760 65280 ) N ;
    - spare_corner_smp_1_inv_1 sky130_fd_sc_hd__inv_2 + PLACED ( 231840 68000 ) FS ;
    - spare_corner_smp_1_inv_2 sky130_fd_sc_hd__inv_2 + PLACED ( 227700 59840 ) FN ;
    - spare_corner_smp_1_mux2_1 sky130_fd_sc_hd__mux2_2 + PLACED ( 241500 62560 ) S ;
    - spare_corner_smp_1_nand2_1 sky130_fd_sc_hd__nand2_2 + PLACED ( 229080 59840 ) N ;
    - spare_corner_smp_1_nand2_2 sky130_fd_sc_hd__nand2_2 + PLACED ( 231380 59840 ) N ;
    - spare_corner_smp_1_nor2_1 sky130_fd_sc_hd__nor2_2 + PLACED ( 233680 59840 ) N ;
    - spare_corner_smp_1_nor2_2 sky130_fd_sc_hd__nor2_2 + PLACED ( 235980 59840 ) N ;
    - spare_corner_smp_1_or2_1 sky130_fd_sc_hd__or2_2 + PLACED ( 232300 62560 ) FS ;
    - spare_corner_smp_1_tie sky130_fd_sc_hd__conb_1 + PLACED ( 228160 65280 ) N ;
    - spare_corner_smp_1_xor2_1 sky130_fd_sc_hd__xor2_1 + PLACED ( 233220 68000 ) FS ;
    - spare_east_core_1_a21oi_1 sky130_fd_sc_hd__a21oi_2 + PLACED ( 2078280 511360 ) N ;
    - spare_east_core_1_a22o_1 sky130_fd_sc_hd__a22o_2 + PLACED ( 2077360 505920 ) N ;
    - spare_east_core_1_and2_1 sky130_fd_sc_hd__and2_2 + PLACED ( 2072300 511360 ) N ;
    - spare_east_core_1_buf_1 sky130_fd_sc_hd__buf_4 + PLACED ( 2072760 514080 ) FS ;
    - spare_east_core_1_dfrtp_1 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 2081500 511360 ) N ;
    - spare_east_core_1_dfrtp_2 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 2080120 514080 ) FS ;
    - spare_east_core_1_inv_1 sky130_fd_sc_hd__inv_2 + PLACED ( 2070920 511360 ) N ;
    - spare_east_core_1_inv_2 sky130_fd_sc_hd__inv_2 + PLACED ( 2069080 508640 ) S ;
    - spare_east_core_1_mux2_1 sky130_fd_sc_hd__mux2_2 + PLACED ( 2075520 514080 ) FS ;
    - spare_east_core_1_nand2_1 sky130_fd_sc_hd__nand2_2 + PLACED ( 2075060 505920 ) N ;
    - spare_east_core_1_nand2_2 sky130_fd_sc_hd__nand2_2 + PLACED ( 2070460 508640 ) FS ;
    - spare_east_core_1_nor2_1 sky130_fd_sc_hd__nor2_2 + PLACED ( 2072760 508640 ) FS ;
    - spare_east_core_1_nor2_2 sky130_fd_sc_hd__nor2_2 + PLACED ( 2075060 508640 ) FS ;
    - spare_east_core_1_or2_1 sky130_fd_sc_hd__or2_2 + PLACED ( 2077360 508640 ) FS ;
    - spare_east_core_1_tie sky130_fd_sc_hd__conb_1 + PLACED ( 2073220 505920 ) FN ;
    - spare_east_core_1_xor2_1 sky130_fd_sc_hd__xor2_1 + PLACED ( 2075060 511360 ) N ;
    - spare_east_core_2_a21oi_1 sky130_fd_sc_hd__a21oi_2 + PLACED ( 2098980 1009120 ) FS ;
    - spare_east_core_2_a22o_1 sky130_fd_sc_hd__a22o_2 + PLACED ( 2098060 1006400 ) N ;
    - spare_east_core_2_and2_1 sky130_fd_sc_hd__and2_2 + PLACED ( 2098060 1011840 ) N ;
    - spare_east_core_2_buf_1 sky130_fd_sc_hd__buf_4 + PLACED ( 2094840 1011840 ) N ;
    - spare_east_core_2_dfrtp_1 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 2102200 1003680 ) FS ;
    - spare_east_core_2_dfrtp_2 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 2102200 1009120 ) FS ;
    - spare_east_core_2_inv_1 sky130_fd_sc_hd__inv_2 + PLACED ( 2087940 1006400 ) FN ;
    - spare_east_core_2_inv_2 sky130_fd_sc_hd__inv_2 + PLACED ( 2089320 1006400 ) N ;
    - spare_east_core_2_mux2_1 sky130_fd_sc_hd__mux2_2 + PLACED ( 2098060 1003680 ) FS ;
    - spare_east_core_2_nand2_1 sky130_fd_sc_hd__nand2_2 + PLACED ( 2089780 1009120 ) FS ;
    - spare_east_core_2_nand2_2 sky130_fd_sc_hd__nand2_2 + PLACED ( 2092080 1009120 ) FS ;
    - spare_east_core_2_nor2_1 sky130_fd_sc_hd__nor2_2 + PLACED ( 2095300 1003680 ) FS ;
    - spare_east_core_2_nor2_2 sky130_fd_sc_hd__nor2_2 + PLACED ( 2090700 1006400 ) N ;
    - spare_east_core_2_or2_1 sky130_fd_sc_hd__or2_2 + PLACED ( 2095300 1006400 ) N ;
    - spare_east_core_2_tie sky130_fd_sc_hd__conb_1 + PLACED ( 2088400 1009120 ) S ;
    - spare_east_core_2_xor2_1 sky130_fd_sc_hd__xor2_1 + PLACED ( 2100820 1011840 ) N ;
    - u_ahb.hrdata\[26\]$_DFFE_PN0P_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 527160 1041760 ) FS ;
    - u_ahb.wdata_q\[25\]$_DFFE_PP_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 520720 1098880 ) FN ;
    - u_ahb.wdata_q\[27\]$_DFFE_PP_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 530840 1052640 ) S ;
    - u_ahb.wdata_q\[29\]$_DFFE_PP_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 520720 1082560 ) N ;
    - u_ahb_root_mux.u_cell sky130_fd_sc_hd__mux2_8 + PLACED ( 27600 106080 ) FS ;
    - u_occ_core.u_root_mux.u_cell sky130_fd_sc_hd__mux2_8 + PLACED ( 51980 108800 ) N ;
    - u_occ_smp.u_root_mux.u_cell sky130_fd_sc_hd__mux2_8 + PLACED ( 51980 111520 ) FS ;
END COMPONENTS
NETS 124 ;
    - _00577_ ( clock_root_ahb Y ) ( clock_feed_ahb_648_0_1 A ) ;
    - _00578_ ( clock_root_smp Y ) ( clock_spine_smp_1 A ) ( clock_feed_smp_648_1_1 A ) ( clock_feed_smp_1588_0_1 A ) ;
    - _00579_ ( clock_root_core Y ) ( clock_spine_core_1 A ) ( clock_feed_core_648_0_1 A ) ( clock_feed_core_1588_0_1 A ) ( clock_feed_core_1588_1_1 A ) ;
    - _00580_ ( u_occ_smp.u_root_mux.u_cell A0 ) ;
    - _00581_ ( u_occ_core.u_root_mux.u_cell A0 ) ;
    - _00974_ ( u_occ_smp.u_root_mux.u_cell S ) ( u_occ_core.u_root_mux.u_cell S ) ;
    - _01667_ ( u_ahb.hrdata\[26\]$_DFFE_PN0P_ D ) ;
    - _01741_ ( u_ahb.wdata_q\[25\]$_DFFE_PP_ D ) ;
    - _01743_ ( _31464_ X ) ( u_ahb.wdata_q\[27\]$_DFFE_PP_ D ) ;
    - _01745_ ( _31466_ X ) ( u_ahb.wdata_q\[29\]$_DFFE_PP_ D ) ;
    - clock_branch_ahb_11_out ( clock_branch_ahb_11 X ) ( clock_leaf_ahb_11_1 A ) ( clock_leaf_ahb_11_2 A ) ;
    - clock_branch_ahb_11_pad_in12903 ( clock_branch_ahb_11_pad13386 X ) ( clock_branch_ahb_11_pad_trim16515 A ) ;
    - clock_branch_ahb_11_pad_trim_in15143 ( clock_branch_ahb_11_pad_trim16515 X ) ( clock_branch_ahb_11 A ) ;
    - clock_branch_ahb_17_out ( clock_branch_ahb_17 X ) ( clock_leaf_ahb_17_3 A ) ( clock_leaf_ahb_17_4 A ) ;
    - clock_branch_ahb_17_pad_in12909 ( clock_branch_ahb_17_pad13392 X ) ( clock_branch_ahb_17_pad_trim16521 A ) ;
    - clock_branch_ahb_17_pad_trim_in15149 ( clock_branch_ahb_17_pad_trim16521 X ) ( clock_branch_ahb_17 A ) ;
    - clock_branch_core_16_out ( clock_branch_core_16 X ) ( clock_leaf_core_16_3 A ) ;
    - clock_branch_core_16_pad_trim_in15116 ( clock_branch_core_16_pad_trim16488 X ) ( clock_branch_core_16 A ) ;
    - clock_branch_core_34_out ( clock_branch_core_34 X ) ( clock_leaf_core_34_3 A ) ;
    - clock_branch_core_34_pad_in12924 ( clock_branch_core_34_pad13407 X ) ( clock_branch_core_34 A ) ;
    - clock_branch_core_48_out ( clock_branch_core_48 X ) ( clock_leaf_core_48_4 A ) ;
    - clock_branch_core_50_out ( clock_branch_core_50 X ) ( clock_leaf_core_50_3 A ) ;
    - clock_branch_core_53_out ( clock_branch_core_53 X ) ( clock_leaf_core_53_5 A ) ;
    - clock_branch_core_61_out ( clock_branch_core_61 X ) ( clock_leaf_core_61_4 A ) ( clock_leaf_core_61_5 A ) ;
    - clock_branch_smp_19_out ( clock_branch_smp_19 X ) ( clock_leaf_smp_19_3 A ) ( clock_leaf_smp_19_4 A ) ;
    - clock_branch_smp_19_pad_trim_in15075 ( clock_branch_smp_19_pad_trim16447 X ) ( clock_branch_smp_19 A ) ;
    - clock_branch_smp_32_out ( clock_branch_smp_32 X ) ( clock_leaf_smp_32_2 A ) ;
    - clock_branch_smp_32_pad_in12914 ( clock_branch_smp_32_pad13397 X ) ( clock_branch_smp_32_pad_trim16453 A ) ;
    - clock_branch_smp_32_pad_trim_in15081 ( clock_branch_smp_32_pad_trim16453 X ) ( clock_branch_smp_32 A ) ;
    - clock_branch_smp_45_out ( clock_branch_smp_45 X ) ( clock_leaf_smp_45_2 A ) ;
    - clock_branch_smp_52_out ( clock_branch_smp_52 X ) ( clock_leaf_smp_52_3 A ) ;
    - clock_branch_smp_5_out ( clock_branch_smp_5 X ) ( clock_leaf_smp_5_3 A ) ;
    - clock_branch_smp_5_pad_in12848 ( clock_branch_smp_5_pad13331 X ) ( clock_branch_smp_5_pad_trim16434 A ) ;
    - clock_branch_smp_5_pad_trim_in15062 ( clock_branch_smp_5_pad_trim16434 X ) ( clock_branch_smp_5_pad_trim16526 A ) ;
    - clock_branch_smp_5_pad_trim_in15154 ( clock_branch_smp_5_pad_trim16526 X ) ( clock_branch_smp_5 A ) ;
    - clock_feed_ahb_648_0_1_out ( clock_feed_ahb_648_0_1 Y ) ( clock_lane_ahb_648_1489_north_0 A ) ;
    - clock_feed_core_1588_0_1_out ( clock_feed_core_1588_0_1 Y ) ( clock_lane_core_1588_520_east_0 A ) ( clock_lane_core_1588_1013_east_0 A ) ;
    - clock_feed_core_1588_1_1_out ( clock_feed_core_1588_1_1 Y ) ( clock_lane_core_1588_1145_north_0 A ) ( clock_lane_core_1588_1449_north_0 A ) ;
    - clock_feed_core_648_0_1_out ( clock_feed_core_648_0_1 Y ) ( clock_lane_core_648_1411_north_0 A ) ;
    - clock_feed_smp_1588_0_1_out ( clock_feed_smp_1588_0_1 Y ) ( clock_lane_smp_1588_1415_north_0 A ) ;
    - clock_feed_smp_648_1_1_out ( clock_feed_smp_648_1_1 Y ) ( clock_lane_smp_648_904_north_0 A ) ( clock_lane_smp_648_1491_north_0 A ) ;
    - clock_lane_ahb_648_1489_north_0_out ( clock_lane_ahb_648_1489_north_0 Y ) ( clock_branch_ahb_11_pad13386 A ) ( clock_branch_ahb_17_pad13392 A ) ;
    - clock_lane_core_1588_1013_east_0_out ( clock_lane_core_1588_1013_east_0 Y ) ( clock_lane_core_1588_1013_east_1 A ) ;
    - clock_lane_core_1588_1013_east_1_out ( clock_lane_core_1588_1013_east_1 Y ) ( clock_branch_core_61 A ) ;
    - clock_lane_core_1588_1145_north_0_out ( clock_lane_core_1588_1145_north_0 Y ) ( clock_branch_core_50 A ) ;
    - clock_lane_core_1588_1449_north_0_out ( clock_lane_core_1588_1449_north_0 Y ) ( clock_branch_core_53 A ) ;
    - clock_lane_core_1588_520_east_0_out ( clock_lane_core_1588_520_east_0 Y ) ( clock_branch_core_48 A ) ;
    - clock_lane_core_648_1411_north_0_out ( clock_lane_core_648_1411_north_0 Y ) ( clock_branch_core_16_pad_trim16488 A ) ;
    - clock_lane_smp_1588_1415_north_0_out ( clock_lane_smp_1588_1415_north_0 Y ) ( clock_branch_smp_45 A ) ;
    - clock_lane_smp_648_1491_north_0_out ( clock_lane_smp_648_1491_north_0 Y ) ( clock_branch_smp_52 A ) ;
    - clock_lane_smp_648_904_north_0_out ( clock_lane_smp_648_904_north_0 Y ) ( clock_branch_smp_19_pad_trim16447 A ) ;
    - clock_leaf_ahb_11_1_out ( clock_leaf_ahb_11_1 Y ) ( u_ahb.wdata_q\[29\]$_DFFE_PP_ CLK ) ( spare_a_ahb_1_dfrtp_1 CLK ) ;
    - clock_leaf_ahb_11_2_out ( clock_leaf_ahb_11_2 Y ) ( spare_a_ahb_1_dfrtp_2 CLK ) ( u_ahb.hrdata\[26\]$_DFFE_PN0P_ CLK ) ( u_ahb.wdata_q\[27\]$_DFFE_PP_ CLK ) ;
    - clock_leaf_ahb_15_5_out ( u_ahb.wdata_q\[25\]$_DFFE_PP_ CLK ) ;
    - clock_leaf_ahb_17_3_out ( clock_leaf_ahb_17_3 Y ) ( spare_a_ahb_2_dfrtp_2 CLK ) ;
    - clock_leaf_ahb_17_4_out ( clock_leaf_ahb_17_4 Y ) ( spare_a_ahb_2_dfrtp_1 CLK ) ;
    - clock_leaf_core_16_3_out ( clock_leaf_core_16_3 Y ) ( spare_a_core_1_dfrtp_1 CLK ) ( spare_a_core_1_dfrtp_2 CLK ) ;
    - clock_leaf_core_34_3_out ( clock_leaf_core_34_3 Y ) ( spare_b_core_1_dfrtp_2 CLK ) ( spare_b_core_1_dfrtp_1 CLK ) ;
    - clock_leaf_core_48_4_out ( clock_leaf_core_48_4 Y ) ( spare_east_core_1_dfrtp_2 CLK ) ( spare_east_core_1_dfrtp_1 CLK ) ;
    - clock_leaf_core_50_3_out ( clock_leaf_core_50_3 Y ) ( spare_b_core_2_dfrtp_2 CLK ) ( spare_b_core_2_dfrtp_1 CLK ) ;
    - clock_leaf_core_53_5_out ( clock_leaf_core_53_5 Y ) ( spare_b_core_3_dfrtp_2 CLK ) ( spare_b_core_3_dfrtp_1 CLK ) ;
    - clock_leaf_core_61_4_out ( clock_leaf_core_61_4 X ) ( spare_east_core_2_dfrtp_2 CLK ) ;
    - clock_leaf_core_61_5_out ( clock_leaf_core_61_5 X ) ( spare_east_core_2_dfrtp_1 CLK ) ;
    - clock_leaf_smp_19_3_out ( clock_leaf_smp_19_3 Y ) ( spare_a_smp_2_dfrtp_1 CLK ) ;
    - clock_leaf_smp_19_4_out ( clock_leaf_smp_19_4 Y ) ( spare_a_smp_2_dfrtp_2 CLK ) ;
    - clock_leaf_smp_32_2_out ( clock_leaf_smp_32_2 X ) ( spare_a_smp_1_dfrtp_1 CLK ) ( spare_a_smp_1_dfrtp_2 CLK ) ;
    - clock_leaf_smp_45_2_out ( clock_leaf_smp_45_2 Y ) ( spare_b_smp_1_dfrtp_1 CLK ) ( spare_b_smp_1_dfrtp_2 CLK ) ;
    - clock_leaf_smp_52_3_out ( clock_leaf_smp_52_3 Y ) ( spare_a_smp_3_dfrtp_1 CLK ) ( spare_a_smp_3_dfrtp_2 CLK ) ;
    - clock_leaf_smp_5_3_out ( clock_leaf_smp_5_3 X ) ( spare_corner_smp_1_dfrtp_1 CLK ) ( spare_corner_smp_1_dfrtp_2 CLK ) ;
    - clock_root_ahb_in ( u_ahb_root_mux.u_cell X ) ( clock_root_ahb A ) ;
    - clock_root_core_in ( u_occ_core.u_root_mux.u_cell X ) ( clock_root_core A ) ;
    - clock_root_smp_in ( u_occ_smp.u_root_mux.u_cell X ) ( clock_root_smp A ) ;
    - clock_spine_core_1_out ( clock_spine_core_1 Y ) ( clock_spine_core_2 A ) ;
    - clock_spine_core_2_out ( clock_spine_core_2 Y ) ( clock_branch_core_34_pad13407 A ) ;
    - clock_spine_smp_1_out ( clock_spine_smp_1 Y ) ( clock_branch_smp_5_pad13331 A ) ( clock_branch_smp_32_pad13397 A ) ;
    - eco_toy_buffered ( spare_a_ahb_1_buf_1 X ) ( _31464_ A2 ) ;
    - eco_toy_inverted ( spare_a_ahb_1_inv_1 Y ) ( spare_a_ahb_1_inv_2 A ) ;
    - eco_toy_restored ( spare_a_ahb_1_inv_2 Y ) ( _31466_ A2 ) ;
    - hclk_port12841 ( u_ahb_root_mux.u_cell A0 ) ;
    - net10847 ( u_ahb.wdata_q\[29\]$_DFFE_PP_ SCD ) ;
    - net1093 ( rebuffer1094 A ) ( rebuffer7532 A ) ( spare_a_ahb_1_nand2_1 Y ) ;
    - net1094 ( rebuffer1094 Y ) ;
    - net1099 ( rebuffer1099 Y ) ;
    - net14056 ( u_ahb.hrdata\[26\]$_DFFE_PN0P_ SCE ) ( u_ahb.wdata_q\[29\]$_DFFE_PP_ SCE ) ( u_ahb.wdata_q\[25\]$_DFFE_PP_ SCE ) ( u_ahb.wdata_q\[27\]$_DFFE_PP_ SCE ) ;
    - net14070 ( u_ahb_root_mux.u_cell S ) ;
    - net6167 ( u_ahb.hrdata\[26\]$_DFFE_PN0P_ RESET_B ) ;
    - net7532 ( rebuffer7532 Y ) ;
    - net7551 ( u_ahb.wdata_q\[27\]$_DFFE_PP_ SCD ) ;
    - net8399 ( _31464_ B2 ) ( _31466_ B2 ) ;
    - net8400 ( _31466_ A1 ) ( _31464_ A1 ) ;
    - net942 ( u_ahb.hrdata\[26\]$_DFFE_PN0P_ Q ) ;
    - net9821 ( _31464_ B1 ) ;
    - net9823 ( _31466_ B1 ) ;
    - spare_a_ahb_1_high ( spare_a_ahb_1_tie HI ) ( spare_a_ahb_1_dfrtp_1 RESET_B ) ( spare_a_ahb_1_dfrtp_2 RESET_B ) ( spare_a_ahb_1_nand2_1 B ) ;
    - spare_a_ahb_1_low ( spare_a_ahb_1_tie LO ) ( spare_a_ahb_1_nand2_2 A ) ( spare_a_ahb_1_nand2_2 B ) ( spare_a_ahb_1_nor2_1 A ) ( spare_a_ahb_1_nor2_1 B ) ( spare_a_ahb_1_nor2_2 A ) ( spare_a_ahb_1_nor2_2 B ) ( spare_a_ahb_1_and2_1 A ) ( spare_a_ahb_1_and2_1 B ) ( spare_a_ahb_1_or2_1 A ) ( spare_a_ahb_1_or2_1 B ) ( spare_a_ahb_1_xor2_1 A ) ( spare_a_ahb_1_xor2_1 B ) ( spare_a_ahb_1_a21oi_1 A1 ) ( spare_a_ahb_1_a21oi_1 A2 ) ( spare_a_ahb_1_a21oi_1 B1 ) ( spare_a_ahb_1_a22o_1 A1 ) ( spare_a_ahb_1_a22o_1 A2 ) ( spare_a_ahb_1_a22o_1 B1 ) ( spare_a_ahb_1_a22o_1 B2 ) ( spare_a_ahb_1_mux2_1 A0 ) ( spare_a_ahb_1_mux2_1 A1 ) ( spare_a_ahb_1_mux2_1 S ) ( spare_a_ahb_1_dfrtp_1 D ) ( spare_a_ahb_1_dfrtp_2 D ) ;
    - spare_a_ahb_2_high ( spare_a_ahb_2_tie HI ) ( spare_a_ahb_2_dfrtp_1 RESET_B ) ( spare_a_ahb_2_dfrtp_2 RESET_B ) ;
    - spare_a_ahb_2_low ( spare_a_ahb_2_tie LO ) ( spare_a_ahb_2_nand2_1 A ) ( spare_a_ahb_2_nand2_1 B ) ( spare_a_ahb_2_nand2_2 A ) ( spare_a_ahb_2_nand2_2 B ) ( spare_a_ahb_2_nor2_1 A ) ( spare_a_ahb_2_nor2_1 B ) ( spare_a_ahb_2_nor2_2 A ) ( spare_a_ahb_2_nor2_2 B ) ( spare_a_ahb_2_and2_1 A ) ( spare_a_ahb_2_and2_1 B ) ( spare_a_ahb_2_or2_1 A ) ( spare_a_ahb_2_or2_1 B ) ( spare_a_ahb_2_inv_1 A ) ( spare_a_ahb_2_inv_2 A ) ( spare_a_ahb_2_xor2_1 A ) ( spare_a_ahb_2_xor2_1 B ) ( spare_a_ahb_2_a21oi_1 A1 ) ( spare_a_ahb_2_a21oi_1 A2 ) ( spare_a_ahb_2_a21oi_1 B1 ) ( spare_a_ahb_2_a22o_1 A1 ) ( spare_a_ahb_2_a22o_1 A2 ) ( spare_a_ahb_2_a22o_1 B1 ) ( spare_a_ahb_2_a22o_1 B2 ) ( spare_a_ahb_2_mux2_1 A0 ) ( spare_a_ahb_2_mux2_1 A1 ) ( spare_a_ahb_2_mux2_1 S ) ( spare_a_ahb_2_buf_1 A ) ( spare_a_ahb_2_dfrtp_1 D ) ( spare_a_ahb_2_dfrtp_2 D ) ;
    - spare_a_core_1_high ( spare_a_core_1_tie HI ) ( spare_a_core_1_dfrtp_1 RESET_B ) ( spare_a_core_1_dfrtp_2 RESET_B ) ;
    - spare_a_core_1_low ( spare_a_core_1_tie LO ) ( spare_a_core_1_nand2_1 A ) ( spare_a_core_1_nand2_1 B ) ( spare_a_core_1_nand2_2 A ) ( spare_a_core_1_nand2_2 B ) ( spare_a_core_1_nor2_1 A ) ( spare_a_core_1_nor2_1 B ) ( spare_a_core_1_nor2_2 A ) ( spare_a_core_1_nor2_2 B ) ( spare_a_core_1_and2_1 A ) ( spare_a_core_1_and2_1 B ) ( spare_a_core_1_or2_1 A ) ( spare_a_core_1_or2_1 B ) ( spare_a_core_1_inv_1 A ) ( spare_a_core_1_inv_2 A ) ( spare_a_core_1_xor2_1 A ) ( spare_a_core_1_xor2_1 B ) ( spare_a_core_1_a21oi_1 A1 ) ( spare_a_core_1_a21oi_1 A2 ) ( spare_a_core_1_a21oi_1 B1 ) ( spare_a_core_1_a22o_1 A1 ) ( spare_a_core_1_a22o_1 A2 ) ( spare_a_core_1_a22o_1 B1 ) ( spare_a_core_1_a22o_1 B2 ) ( spare_a_core_1_mux2_1 A0 ) ( spare_a_core_1_mux2_1 A1 ) ( spare_a_core_1_mux2_1 S ) ( spare_a_core_1_buf_1 A ) ( spare_a_core_1_dfrtp_1 D ) ( spare_a_core_1_dfrtp_2 D ) ;
    - spare_a_smp_1_high ( spare_a_smp_1_tie HI ) ( spare_a_smp_1_dfrtp_1 RESET_B ) ( spare_a_smp_1_dfrtp_2 RESET_B ) ;
    - spare_a_smp_1_low ( spare_a_smp_1_tie LO ) ( spare_a_smp_1_nand2_1 A ) ( spare_a_smp_1_nand2_1 B ) ( spare_a_smp_1_nand2_2 A ) ( spare_a_smp_1_nand2_2 B ) ( spare_a_smp_1_nor2_1 A ) ( spare_a_smp_1_nor2_1 B ) ( spare_a_smp_1_nor2_2 A ) ( spare_a_smp_1_nor2_2 B ) ( spare_a_smp_1_and2_1 A ) ( spare_a_smp_1_and2_1 B ) ( spare_a_smp_1_or2_1 A ) ( spare_a_smp_1_or2_1 B ) ( spare_a_smp_1_inv_1 A ) ( spare_a_smp_1_inv_2 A ) ( spare_a_smp_1_xor2_1 A ) ( spare_a_smp_1_xor2_1 B ) ( spare_a_smp_1_a21oi_1 A1 ) ( spare_a_smp_1_a21oi_1 A2 ) ( spare_a_smp_1_a21oi_1 B1 ) ( spare_a_smp_1_a22o_1 A1 ) ( spare_a_smp_1_a22o_1 A2 ) ( spare_a_smp_1_a22o_1 B1 ) ( spare_a_smp_1_a22o_1 B2 ) ( spare_a_smp_1_mux2_1 A0 ) ( spare_a_smp_1_mux2_1 A1 ) ( spare_a_smp_1_mux2_1 S ) ( spare_a_smp_1_buf_1 A ) ( spare_a_smp_1_dfrtp_1 D ) ( spare_a_smp_1_dfrtp_2 D ) ;
    - spare_a_smp_2_high ( spare_a_smp_2_tie HI ) ( spare_a_smp_2_dfrtp_1 RESET_B ) ( spare_a_smp_2_dfrtp_2 RESET_B ) ;
    - spare_a_smp_2_low ( spare_a_smp_2_tie LO ) ( spare_a_smp_2_nand2_1 A ) ( spare_a_smp_2_nand2_1 B ) ( spare_a_smp_2_nand2_2 A ) ( spare_a_smp_2_nand2_2 B ) ( spare_a_smp_2_nor2_1 A ) ( spare_a_smp_2_nor2_1 B ) ( spare_a_smp_2_nor2_2 A ) ( spare_a_smp_2_nor2_2 B ) ( spare_a_smp_2_and2_1 A ) ( spare_a_smp_2_and2_1 B ) ( spare_a_smp_2_or2_1 A ) ( spare_a_smp_2_or2_1 B ) ( spare_a_smp_2_inv_1 A ) ( spare_a_smp_2_inv_2 A ) ( spare_a_smp_2_xor2_1 A ) ( spare_a_smp_2_xor2_1 B ) ( spare_a_smp_2_a21oi_1 A1 ) ( spare_a_smp_2_a21oi_1 A2 ) ( spare_a_smp_2_a21oi_1 B1 ) ( spare_a_smp_2_a22o_1 A1 ) ( spare_a_smp_2_a22o_1 A2 ) ( spare_a_smp_2_a22o_1 B1 ) ( spare_a_smp_2_a22o_1 B2 ) ( spare_a_smp_2_mux2_1 A0 ) ( spare_a_smp_2_mux2_1 A1 ) ( spare_a_smp_2_mux2_1 S ) ( spare_a_smp_2_buf_1 A ) ( spare_a_smp_2_dfrtp_1 D ) ( spare_a_smp_2_dfrtp_2 D ) ;
    - spare_a_smp_3_high ( spare_a_smp_3_tie HI ) ( spare_a_smp_3_dfrtp_1 RESET_B ) ( spare_a_smp_3_dfrtp_2 RESET_B ) ;
    - spare_a_smp_3_low ( spare_a_smp_3_tie LO ) ( spare_a_smp_3_nand2_1 A ) ( spare_a_smp_3_nand2_1 B ) ( spare_a_smp_3_nand2_2 A ) ( spare_a_smp_3_nand2_2 B ) ( spare_a_smp_3_nor2_1 A ) ( spare_a_smp_3_nor2_1 B ) ( spare_a_smp_3_nor2_2 A ) ( spare_a_smp_3_nor2_2 B ) ( spare_a_smp_3_and2_1 A ) ( spare_a_smp_3_and2_1 B ) ( spare_a_smp_3_or2_1 A ) ( spare_a_smp_3_or2_1 B ) ( spare_a_smp_3_inv_1 A ) ( spare_a_smp_3_inv_2 A ) ( spare_a_smp_3_xor2_1 A ) ( spare_a_smp_3_xor2_1 B ) ( spare_a_smp_3_a21oi_1 A1 ) ( spare_a_smp_3_a21oi_1 A2 ) ( spare_a_smp_3_a21oi_1 B1 ) ( spare_a_smp_3_a22o_1 A1 ) ( spare_a_smp_3_a22o_1 A2 ) ( spare_a_smp_3_a22o_1 B1 ) ( spare_a_smp_3_a22o_1 B2 ) ( spare_a_smp_3_mux2_1 A0 ) ( spare_a_smp_3_mux2_1 A1 ) ( spare_a_smp_3_mux2_1 S ) ( spare_a_smp_3_buf_1 A ) ( spare_a_smp_3_dfrtp_1 D ) ( spare_a_smp_3_dfrtp_2 D ) ;
    - spare_b_core_1_high ( spare_b_core_1_tie HI ) ( spare_b_core_1_dfrtp_1 RESET_B ) ( spare_b_core_1_dfrtp_2 RESET_B ) ;
    - spare_b_core_1_low ( spare_b_core_1_tie LO ) ( spare_b_core_1_nand2_1 A ) ( spare_b_core_1_nand2_1 B ) ( spare_b_core_1_nand2_2 A ) ( spare_b_core_1_nand2_2 B ) ( spare_b_core_1_nor2_1 A ) ( spare_b_core_1_nor2_1 B ) ( spare_b_core_1_nor2_2 A ) ( spare_b_core_1_nor2_2 B ) ( spare_b_core_1_and2_1 A ) ( spare_b_core_1_and2_1 B ) ( spare_b_core_1_or2_1 A ) ( spare_b_core_1_or2_1 B ) ( spare_b_core_1_inv_1 A ) ( spare_b_core_1_inv_2 A ) ( spare_b_core_1_xor2_1 A ) ( spare_b_core_1_xor2_1 B ) ( spare_b_core_1_a21oi_1 A1 ) ( spare_b_core_1_a21oi_1 A2 ) ( spare_b_core_1_a21oi_1 B1 ) ( spare_b_core_1_a22o_1 A1 ) ( spare_b_core_1_a22o_1 A2 ) ( spare_b_core_1_a22o_1 B1 ) ( spare_b_core_1_a22o_1 B2 ) ( spare_b_core_1_mux2_1 A0 ) ( spare_b_core_1_mux2_1 A1 ) ( spare_b_core_1_mux2_1 S ) ( spare_b_core_1_buf_1 A ) ( spare_b_core_1_dfrtp_1 D ) ( spare_b_core_1_dfrtp_2 D ) ;
    - spare_b_core_2_high ( spare_b_core_2_tie HI ) ( spare_b_core_2_dfrtp_1 RESET_B ) ( spare_b_core_2_dfrtp_2 RESET_B ) ;
    - spare_b_core_2_low ( spare_b_core_2_tie LO ) ( spare_b_core_2_nand2_1 A ) ( spare_b_core_2_nand2_1 B ) ( spare_b_core_2_nand2_2 A ) ( spare_b_core_2_nand2_2 B ) ( spare_b_core_2_nor2_1 A ) ( spare_b_core_2_nor2_1 B ) ( spare_b_core_2_nor2_2 A ) ( spare_b_core_2_nor2_2 B ) ( spare_b_core_2_and2_1 A ) ( spare_b_core_2_and2_1 B ) ( spare_b_core_2_or2_1 A ) ( spare_b_core_2_or2_1 B ) ( spare_b_core_2_inv_1 A ) ( spare_b_core_2_inv_2 A ) ( spare_b_core_2_xor2_1 A ) ( spare_b_core_2_xor2_1 B ) ( spare_b_core_2_a21oi_1 A1 ) ( spare_b_core_2_a21oi_1 A2 ) ( spare_b_core_2_a21oi_1 B1 ) ( spare_b_core_2_a22o_1 A1 ) ( spare_b_core_2_a22o_1 A2 ) ( spare_b_core_2_a22o_1 B1 ) ( spare_b_core_2_a22o_1 B2 ) ( spare_b_core_2_mux2_1 A0 ) ( spare_b_core_2_mux2_1 A1 ) ( spare_b_core_2_mux2_1 S ) ( spare_b_core_2_buf_1 A ) ( spare_b_core_2_dfrtp_1 D ) ( spare_b_core_2_dfrtp_2 D ) ;
    - spare_b_core_3_high ( spare_b_core_3_tie HI ) ( spare_b_core_3_dfrtp_1 RESET_B ) ( spare_b_core_3_dfrtp_2 RESET_B ) ;
    - spare_b_core_3_low ( spare_b_core_3_tie LO ) ( spare_b_core_3_nand2_1 A ) ( spare_b_core_3_nand2_1 B ) ( spare_b_core_3_nand2_2 A ) ( spare_b_core_3_nand2_2 B ) ( spare_b_core_3_nor2_1 A ) ( spare_b_core_3_nor2_1 B ) ( spare_b_core_3_nor2_2 A ) ( spare_b_core_3_nor2_2 B ) ( spare_b_core_3_and2_1 A ) ( spare_b_core_3_and2_1 B ) ( spare_b_core_3_or2_1 A ) ( spare_b_core_3_or2_1 B ) ( spare_b_core_3_inv_1 A ) ( spare_b_core_3_inv_2 A ) ( spare_b_core_3_xor2_1 A ) ( spare_b_core_3_xor2_1 B ) ( spare_b_core_3_a21oi_1 A1 ) ( spare_b_core_3_a21oi_1 A2 ) ( spare_b_core_3_a21oi_1 B1 ) ( spare_b_core_3_a22o_1 A1 ) ( spare_b_core_3_a22o_1 A2 ) ( spare_b_core_3_a22o_1 B1 ) ( spare_b_core_3_a22o_1 B2 ) ( spare_b_core_3_mux2_1 A0 ) ( spare_b_core_3_mux2_1 A1 ) ( spare_b_core_3_mux2_1 S ) ( spare_b_core_3_buf_1 A ) ( spare_b_core_3_dfrtp_1 D ) ( spare_b_core_3_dfrtp_2 D ) ;
    - spare_b_smp_1_high ( spare_b_smp_1_tie HI ) ( spare_b_smp_1_dfrtp_1 RESET_B ) ( spare_b_smp_1_dfrtp_2 RESET_B ) ;
    - spare_b_smp_1_low ( spare_b_smp_1_tie LO ) ( spare_b_smp_1_nand2_1 A ) ( spare_b_smp_1_nand2_1 B ) ( spare_b_smp_1_nand2_2 A ) ( spare_b_smp_1_nand2_2 B ) ( spare_b_smp_1_nor2_1 A ) ( spare_b_smp_1_nor2_1 B ) ( spare_b_smp_1_nor2_2 A ) ( spare_b_smp_1_nor2_2 B ) ( spare_b_smp_1_and2_1 A ) ( spare_b_smp_1_and2_1 B ) ( spare_b_smp_1_or2_1 A ) ( spare_b_smp_1_or2_1 B ) ( spare_b_smp_1_inv_1 A ) ( spare_b_smp_1_inv_2 A ) ( spare_b_smp_1_xor2_1 A ) ( spare_b_smp_1_xor2_1 B ) ( spare_b_smp_1_a21oi_1 A1 ) ( spare_b_smp_1_a21oi_1 A2 ) ( spare_b_smp_1_a21oi_1 B1 ) ( spare_b_smp_1_a22o_1 A1 ) ( spare_b_smp_1_a22o_1 A2 ) ( spare_b_smp_1_a22o_1 B1 ) ( spare_b_smp_1_a22o_1 B2 ) ( spare_b_smp_1_mux2_1 A0 ) ( spare_b_smp_1_mux2_1 A1 ) ( spare_b_smp_1_mux2_1 S ) ( spare_b_smp_1_buf_1 A ) ( spare_b_smp_1_dfrtp_1 D ) ( spare_b_smp_1_dfrtp_2 D ) ;
    - spare_corner_smp_1_high ( spare_corner_smp_1_tie HI ) ( spare_corner_smp_1_dfrtp_1 RESET_B ) ( spare_corner_smp_1_dfrtp_2 RESET_B ) ;
    - spare_corner_smp_1_low ( spare_corner_smp_1_tie LO ) ( spare_corner_smp_1_nand2_1 A ) ( spare_corner_smp_1_nand2_1 B ) ( spare_corner_smp_1_nand2_2 A ) ( spare_corner_smp_1_nand2_2 B ) ( spare_corner_smp_1_nor2_1 A ) ( spare_corner_smp_1_nor2_1 B ) ( spare_corner_smp_1_nor2_2 A ) ( spare_corner_smp_1_nor2_2 B ) ( spare_corner_smp_1_and2_1 A ) ( spare_corner_smp_1_and2_1 B ) ( spare_corner_smp_1_or2_1 A ) ( spare_corner_smp_1_or2_1 B ) ( spare_corner_smp_1_inv_1 A ) ( spare_corner_smp_1_inv_2 A ) ( spare_corner_smp_1_xor2_1 A ) ( spare_corner_smp_1_xor2_1 B ) ( spare_corner_smp_1_a21oi_1 A1 ) ( spare_corner_smp_1_a21oi_1 A2 ) ( spare_corner_smp_1_a21oi_1 B1 ) ( spare_corner_smp_1_a22o_1 A1 ) ( spare_corner_smp_1_a22o_1 A2 ) ( spare_corner_smp_1_a22o_1 B1 ) ( spare_corner_smp_1_a22o_1 B2 ) ( spare_corner_smp_1_mux2_1 A0 ) ( spare_corner_smp_1_mux2_1 A1 ) ( spare_corner_smp_1_mux2_1 S ) ( spare_corner_smp_1_buf_1 A ) ( spare_corner_smp_1_dfrtp_1 D ) ( spare_corner_smp_1_dfrtp_2 D ) ;
    - spare_east_core_1_high ( spare_east_core_1_tie HI ) ( spare_east_core_1_dfrtp_1 RESET_B ) ( spare_east_core_1_dfrtp_2 RESET_B ) ;
    - spare_east_core_1_low ( spare_east_core_1_tie LO ) ( spare_east_core_1_nand2_1 A ) ( spare_east_core_1_nand2_1 B ) ( spare_east_core_1_nand2_2 A ) ( spare_east_core_1_nand2_2 B ) ( spare_east_core_1_nor2_1 A ) ( spare_east_core_1_nor2_1 B ) ( spare_east_core_1_nor2_2 A ) ( spare_east_core_1_nor2_2 B ) ( spare_east_core_1_and2_1 A ) ( spare_east_core_1_and2_1 B ) ( spare_east_core_1_or2_1 A ) ( spare_east_core_1_or2_1 B ) ( spare_east_core_1_inv_1 A ) ( spare_east_core_1_inv_2 A ) ( spare_east_core_1_xor2_1 A ) ( spare_east_core_1_xor2_1 B ) ( spare_east_core_1_a21oi_1 A1 ) ( spare_east_core_1_a21oi_1 A2 ) ( spare_east_core_1_a21oi_1 B1 ) ( spare_east_core_1_a22o_1 A1 ) ( spare_east_core_1_a22o_1 A2 ) ( spare_east_core_1_a22o_1 B1 ) ( spare_east_core_1_a22o_1 B2 ) ( spare_east_core_1_mux2_1 A0 ) ( spare_east_core_1_mux2_1 A1 ) ( spare_east_core_1_mux2_1 S ) ( spare_east_core_1_buf_1 A ) ( spare_east_core_1_dfrtp_1 D ) ( spare_east_core_1_dfrtp_2 D ) ;
    - spare_east_core_2_high ( spare_east_core_2_tie HI ) ( spare_east_core_2_dfrtp_1 RESET_B ) ( spare_east_core_2_dfrtp_2 RESET_B ) ;
    - spare_east_core_2_low ( spare_east_core_2_tie LO ) ( spare_east_core_2_nand2_1 A ) ( spare_east_core_2_nand2_1 B ) ( spare_east_core_2_nand2_2 A ) ( spare_east_core_2_nand2_2 B ) ( spare_east_core_2_nor2_1 A ) ( spare_east_core_2_nor2_1 B ) ( spare_east_core_2_nor2_2 A ) ( spare_east_core_2_nor2_2 B ) ( spare_east_core_2_and2_1 A ) ( spare_east_core_2_and2_1 B ) ( spare_east_core_2_or2_1 A ) ( spare_east_core_2_or2_1 B ) ( spare_east_core_2_inv_1 A ) ( spare_east_core_2_inv_2 A ) ( spare_east_core_2_xor2_1 A ) ( spare_east_core_2_xor2_1 B ) ( spare_east_core_2_a21oi_1 A1 ) ( spare_east_core_2_a21oi_1 A2 ) ( spare_east_core_2_a21oi_1 B1 ) ( spare_east_core_2_a22o_1 A1 ) ( spare_east_core_2_a22o_1 A2 ) ( spare_east_core_2_a22o_1 B1 ) ( spare_east_core_2_a22o_1 B2 ) ( spare_east_core_2_mux2_1 A0 ) ( spare_east_core_2_mux2_1 A1 ) ( spare_east_core_2_mux2_1 S ) ( spare_east_core_2_buf_1 A ) ( spare_east_core_2_dfrtp_1 D ) ( spare_east_core_2_dfrtp_2 D ) ;
    - tck_gated12843 ( u_occ_smp.u_root_mux.u_cell A1 ) ( u_occ_core.u_root_mux.u_cell A1 ) ;
    - tck_port12842 ( u_ahb_root_mux.u_cell A1 ) ;
    - u_ahb.wdata_q\[25\] ( u_ahb.wdata_q\[25\]$_DFFE_PP_ Q ) ;
    - u_ahb.wdata_q\[27\] ( u_ahb.wdata_q\[27\]$_DFFE_PP_ Q ) ( u_ahb.hrdata\[26\]$_DFFE_PN0P_ SCD ) ( spare_a_ahb_1_buf_1 A ) ( spare_a_ahb_1_nand2_1 A ) ;
    - u_ahb.wdata_q\[29\] ( u_ahb.wdata_q\[29\]$_DFFE_PP_ Q ) ( u_ahb.wdata_q\[25\]$_DFFE_PP_ SCD ) ( rebuffer1099 A ) ( spare_a_ahb_1_inv_1 A ) ;
END NETS
END DESIGN
