# Spare cells of kcal.def and the clock paths of their flops, without spare_b_core_2
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kcal ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2420980 1523200 ) ;
COMPONENTS 253 ;
    - clock_branch_ahb_12 sky130_fd_sc_hd__clkbuf_16 + PLACED ( 647220 1332800 ) N ;
    - clock_branch_ahb_12_pad14271 sky130_fd_sc_hd__clkdlybuf4s25_2 + PLACED ( 643540 1335520 ) FS ;
    - clock_branch_ahb_12_pad14295 sky130_fd_sc_hd__clkbuf_2 + PLACED ( 645380 1332800 ) N ;
    - clock_branch_ahb_5 sky130_fd_sc_hd__clkbuf_16 + PLACED ( 649060 968320 ) N ;
    - clock_branch_ahb_5_pad14264 sky130_fd_sc_hd__clkdlybuf4s25_2 + PLACED ( 645380 971040 ) FS ;
    - clock_branch_ahb_5_pad14289 sky130_fd_sc_hd__clkbuf_2 + PLACED ( 645380 968320 ) N ;
    - clock_branch_ahb_5_pad14297 sky130_fd_sc_hd__clkbuf_2 + PLACED ( 647220 968320 ) N ;
    - clock_branch_core_10 sky130_fd_sc_hd__clkbuf_16 + PLACED ( 643080 851360 ) FS ;
    - clock_branch_core_10_pad14253 sky130_fd_sc_hd__clkdlybuf4s15_2 + PLACED ( 640780 854080 ) N ;
    - clock_branch_core_18 sky130_fd_sc_hd__clkbuf_16 + PLACED ( 1584240 1346400 ) FS ;
    - clock_branch_core_28 sky130_fd_sc_hd__clkbuf_16 + PLACED ( 2237440 522240 ) N ;
    - clock_branch_core_29 sky130_fd_sc_hd__clkbuf_16 + PLACED ( 1584240 835040 ) FS ;
    - clock_branch_core_31 sky130_fd_sc_hd__clkbuf_16 + PLACED ( 1585620 1194080 ) FS ;
    - clock_branch_core_35 sky130_fd_sc_hd__clkbuf_16 + PLACED ( 2200180 1014560 ) FS ;
    - clock_branch_core_6 sky130_fd_sc_hd__clkbuf_16 + PLACED ( 1531800 70720 ) N ;
    - clock_branch_core_6_pad14251 sky130_fd_sc_hd__clkbuf_2 + PLACED ( 1529960 70720 ) N ;
    - clock_branch_smp_1 sky130_fd_sc_hd__clkbuf_16 + PLACED ( 145360 70720 ) N ;
    - clock_branch_smp_14 sky130_fd_sc_hd__clkbuf_16 + PLACED ( 647220 625600 ) N ;
    - clock_branch_smp_14_pad14214 sky130_fd_sc_hd__clkbuf_2 + PLACED ( 643080 625600 ) N ;
    - clock_branch_smp_14_pad14277 sky130_fd_sc_hd__clkbuf_2 + PLACED ( 645380 625600 ) N ;
    - clock_branch_smp_1_pad14201 sky130_fd_sc_hd__clkdlybuf4s25_2 + PLACED ( 143060 73440 ) FS ;
    - clock_branch_smp_23 sky130_fd_sc_hd__clkbuf_16 + PLACED ( 700580 62560 ) FS ;
    - clock_branch_smp_23_pad14222 sky130_fd_sc_hd__clkdlybuf4s15_2 + PLACED ( 696440 62560 ) FS ;
    - clock_branch_smp_23_pad14278 sky130_fd_sc_hd__clkbuf_2 + PLACED ( 694600 62560 ) FS ;
    - clock_branch_smp_32 sky130_fd_sc_hd__clkbuf_16 + PLACED ( 1593900 62560 ) FS ;
    - clock_branch_smp_32_pad14231 sky130_fd_sc_hd__clkdlybuf4s15_2 + PLACED ( 1593900 59840 ) N ;
    - clock_branch_smp_37 sky130_fd_sc_hd__clkbuf_16 + PLACED ( 644920 1259360 ) FS ;
    - clock_branch_smp_37_pad14236 sky130_fd_sc_hd__clkbuf_2 + PLACED ( 643080 1259360 ) FS ;
    - clock_feed_ahb_648_0_1 sky130_fd_sc_hd__clkinv_16 + PLACED ( 178020 70720 ) N ;
    - clock_feed_core_1588_0_1 sky130_fd_sc_hd__clkinv_16 + PLACED ( 186300 73440 ) FS ;
    - clock_feed_core_648_0_1 sky130_fd_sc_hd__clkinv_16 + PLACED ( 202400 68000 ) FS ;
    - clock_feed_smp_648_0_1 sky130_fd_sc_hd__clkinv_16 + PLACED ( 201480 70720 ) N ;
    - clock_lane_ahb_648_1339_north_0 sky130_fd_sc_hd__clkinv_16 + PLACED ( 655960 81600 ) N ;
    - clock_lane_core_1588_1013_east_0 sky130_fd_sc_hd__clkinv_16 + PLACED ( 1584240 81600 ) N ;
    - clock_lane_core_1588_1376_north_0 sky130_fd_sc_hd__clkinv_16 + PLACED ( 1580100 59840 ) N ;
    - clock_lane_core_1588_520_east_0 sky130_fd_sc_hd__clkinv_16 + PLACED ( 1593900 73440 ) FS ;
    - clock_lane_core_1588_998_north_0 sky130_fd_sc_hd__clkinv_16 + PLACED ( 1583780 76160 ) N ;
    - clock_lane_core_648_1215_north_0 sky130_fd_sc_hd__clkinv_16 + PLACED ( 652740 76160 ) N ;
    - clock_lane_smp_648_1491_north_0 sky130_fd_sc_hd__clkinv_16 + PLACED ( 641700 76160 ) N ;
    - clock_lane_smp_648_685_north_0 sky130_fd_sc_hd__clkinv_16 + PLACED ( 641700 70720 ) N ;
    - clock_leaf_ahb_12_2 sky130_fd_sc_hd__clkbuf_16 + PLACED ( 536360 1300160 ) N ;
    - clock_leaf_ahb_5_6 sky130_fd_sc_hd__clkbuf_16 + PLACED ( 554760 987360 ) FS ;
    - clock_leaf_core_10_2 sky130_fd_sc_hd__clkbuf_16 + PLACED ( 743820 788800 ) N ;
    - clock_leaf_core_18_3 sky130_fd_sc_hd__clkbuf_16 + PLACED ( 1585620 1311040 ) N ;
    - clock_leaf_core_28_5 sky130_fd_sc_hd__clkbuf_16 + PLACED ( 2139460 527680 ) N ;
    - clock_leaf_core_29_6 sky130_fd_sc_hd__clkbuf_16 + PLACED ( 1597120 875840 ) N ;
    - clock_leaf_core_31_8 sky130_fd_sc_hd__clkbuf_16 + PLACED ( 1606780 1272960 ) N ;
    - clock_leaf_core_35_4 sky130_fd_sc_hd__clkbuf_16 + PLACED ( 2111860 1011840 ) N ;
    - clock_leaf_core_6_3 sky130_fd_sc_hd__clkbuf_16 + PLACED ( 1531340 103360 ) N ;
    - clock_leaf_core_6_6 sky130_fd_sc_hd__clkbuf_16 + PLACED ( 1540540 95200 ) FS ;
    - clock_leaf_smp_14_3 sky130_fd_sc_hd__clkbuf_16 + PLACED ( 623760 614720 ) N ;
    - clock_leaf_smp_1_8 sky130_fd_sc_hd__clkinv_8 + PLACED ( 248860 38080 ) N ;
    - clock_leaf_smp_23_3 sky130_fd_sc_hd__clkinv_8 + PLACED ( 676200 176800 ) FS ;
    - clock_leaf_smp_32_6 sky130_fd_sc_hd__clkinv_8 + PLACED ( 1576880 337280 ) N ;
    - clock_leaf_smp_37_4 sky130_fd_sc_hd__clkbuf_16 + PLACED ( 675740 1248480 ) FS ;
    - clock_spine_core_1 sky130_fd_sc_hd__clkinv_16 + PLACED ( 188600 76160 ) N ;
    - clock_spine_core_2 sky130_fd_sc_hd__clkinv_16 + PLACED ( 1208880 70720 ) N ;
    - clock_spine_smp_1 sky130_fd_sc_hd__clkinv_16 + PLACED ( 201020 62560 ) FS ;
    - spare_a_ahb_1_a21oi_1 sky130_fd_sc_hd__a21oi_2 + PLACED ( 551540 1009120 ) FS ;
    - spare_a_ahb_1_a22o_1 sky130_fd_sc_hd__a22o_2 + PLACED ( 554760 1009120 ) FS ;
    - spare_a_ahb_1_and2_1 sky130_fd_sc_hd__and2_2 + PLACED ( 548780 1009120 ) FS ;
    - spare_a_ahb_1_buf_1 sky130_fd_sc_hd__buf_4 + PLACED ( 546940 1011840 ) N ;
    - spare_a_ahb_1_dfrtp_1 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 552920 1006400 ) N ;
    - spare_a_ahb_1_dfrtp_2 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 552920 1011840 ) N ;
    - spare_a_ahb_1_inv_1 sky130_fd_sc_hd__inv_2 + PLACED ( 545560 1009120 ) S ;
    - spare_a_ahb_1_inv_2 sky130_fd_sc_hd__inv_2 + PLACED ( 546940 1009120 ) FS ;
    - spare_a_ahb_1_mux2_1 sky130_fd_sc_hd__mux2_2 + PLACED ( 554300 1014560 ) S ;
    - spare_a_ahb_1_nand2_1 sky130_fd_sc_hd__nand2_2 + PLACED ( 548320 1006400 ) N ;
    - spare_a_ahb_1_nand2_2 sky130_fd_sc_hd__nand2_2 + PLACED ( 547400 1014560 ) FS ;
    - spare_a_ahb_1_nor2_1 sky130_fd_sc_hd__nor2_2 + PLACED ( 549700 1014560 ) FS ;
    - spare_a_ahb_1_nor2_2 sky130_fd_sc_hd__nor2_2 + PLACED ( 552000 1014560 ) FS ;
    - spare_a_ahb_1_or2_1 sky130_fd_sc_hd__or2_2 + PLACED ( 550620 1006400 ) N ;
    - spare_a_ahb_1_tie sky130_fd_sc_hd__conb_1 + PLACED ( 545560 1014560 ) FS ;
    - spare_a_ahb_1_xor2_1 sky130_fd_sc_hd__xor2_1 + PLACED ( 549700 1011840 ) N ;
    - spare_a_ahb_2_a21oi_1 sky130_fd_sc_hd__a21oi_2 + PLACED ( 541880 1297440 ) S ;
    - spare_a_ahb_2_a22o_1 sky130_fd_sc_hd__a22o_2 + PLACED ( 539580 1302880 ) FS ;
    - spare_a_ahb_2_and2_1 sky130_fd_sc_hd__and2_2 + PLACED ( 535900 1297440 ) FS ;
    - spare_a_ahb_2_buf_1 sky130_fd_sc_hd__buf_4 + PLACED ( 536820 1311040 ) N ;
    - spare_a_ahb_2_dfrtp_1 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 539120 1308320 ) FS ;
    - spare_a_ahb_2_dfrtp_2 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 539580 1305600 ) N ;
    - spare_a_ahb_2_inv_1 sky130_fd_sc_hd__inv_2 + PLACED ( 533140 1305600 ) N ;
    - spare_a_ahb_2_inv_2 sky130_fd_sc_hd__inv_2 + PLACED ( 533140 1300160 ) N ;
    - spare_a_ahb_2_mux2_1 sky130_fd_sc_hd__mux2_2 + PLACED ( 543260 1302880 ) S ;
    - spare_a_ahb_2_nand2_1 sky130_fd_sc_hd__nand2_2 + PLACED ( 534520 1308320 ) FS ;
    - spare_a_ahb_2_nand2_2 sky130_fd_sc_hd__nand2_2 + PLACED ( 536820 1308320 ) FS ;
    - spare_a_ahb_2_nor2_1 sky130_fd_sc_hd__nor2_2 + PLACED ( 534980 1305600 ) N ;
    - spare_a_ahb_2_nor2_2 sky130_fd_sc_hd__nor2_2 + PLACED ( 537280 1302880 ) FS ;
    - spare_a_ahb_2_or2_1 sky130_fd_sc_hd__or2_2 + PLACED ( 537280 1305600 ) N ;
    - spare_a_ahb_2_tie sky130_fd_sc_hd__conb_1 + PLACED ( 531300 1305600 ) N ;
    - spare_a_ahb_2_xor2_1 sky130_fd_sc_hd__xor2_1 + PLACED ( 535900 1294720 ) N ;
    - spare_a_core_1_a21oi_1 sky130_fd_sc_hd__a21oi_2 + PLACED ( 736460 794240 ) N ;
    - spare_a_core_1_a22o_1 sky130_fd_sc_hd__a22o_2 + PLACED ( 740140 788800 ) N ;
    - spare_a_core_1_and2_1 sky130_fd_sc_hd__and2_2 + PLACED ( 737380 788800 ) N ;
    - spare_a_core_1_buf_1 sky130_fd_sc_hd__buf_4 + PLACED ( 733700 794240 ) N ;
    - spare_a_core_1_dfrtp_1 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 742900 791520 ) FS ;
    - spare_a_core_1_dfrtp_2 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 742900 796960 ) FS ;
    - spare_a_core_1_inv_1 sky130_fd_sc_hd__inv_2 + PLACED ( 730020 791520 ) S ;
    - spare_a_core_1_inv_2 sky130_fd_sc_hd__inv_2 + PLACED ( 733700 788800 ) N ;
    - spare_a_core_1_mux2_1 sky130_fd_sc_hd__mux2_2 + PLACED ( 739680 794240 ) N ;
    - spare_a_core_1_nand2_1 sky130_fd_sc_hd__nand2_2 + PLACED ( 731400 794240 ) N ;
    - spare_a_core_1_nand2_2 sky130_fd_sc_hd__nand2_2 + PLACED ( 731400 791520 ) FS ;
    - spare_a_core_1_nor2_1 sky130_fd_sc_hd__nor2_2 + PLACED ( 733700 791520 ) FS ;
    - spare_a_core_1_nor2_2 sky130_fd_sc_hd__nor2_2 + PLACED ( 735080 788800 ) N ;
    - spare_a_core_1_or2_1 sky130_fd_sc_hd__or2_2 + PLACED ( 736000 791520 ) FS ;
    - spare_a_core_1_tie sky130_fd_sc_hd__conb_1 + PLACED ( 729560 794240 ) N ;
    - spare_a_core_1_xor2_1 sky130_fd_sc_hd__xor2_1 + PLACED ( 738300 791520 ) FS ;
    - spare_a_smp_1_a21oi_1 sky130_fd_sc_hd__a21oi_2 + PLACED ( 647680 171360 ) FS ;
    - spare_a_smp_1_a22o_1 sky130_fd_sc_hd__a22o_2 + PLACED ( 650900 171360 ) FS ;
    - spare_a_smp_1_and2_1 sky130_fd_sc_hd__and2_2 + PLACED ( 652280 176800 ) FS ;
    - spare_a_smp_1_buf_1 sky130_fd_sc_hd__buf_4 + PLACED ( 649980 179520 ) N ;
    - spare_a_smp_1_dfrtp_1 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 652740 174080 ) N ;
    - spare_a_smp_1_dfrtp_2 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 661940 174080 ) N ;
    - spare_a_smp_1_inv_1 sky130_fd_sc_hd__inv_2 + PLACED ( 644920 176800 ) S ;
    - spare_a_smp_1_inv_2 sky130_fd_sc_hd__inv_2 + PLACED ( 646300 176800 ) FS ;
    - spare_a_smp_1_mux2_1 sky130_fd_sc_hd__mux2_2 + PLACED ( 654580 171360 ) FS ;
    - spare_a_smp_1_nand2_1 sky130_fd_sc_hd__nand2_2 + PLACED ( 647680 176800 ) FS ;
    - spare_a_smp_1_nand2_2 sky130_fd_sc_hd__nand2_2 + PLACED ( 649980 176800 ) FS ;
    - spare_a_smp_1_nor2_1 sky130_fd_sc_hd__nor2_2 + PLACED ( 645840 174080 ) N ;
    - spare_a_smp_1_nor2_2 sky130_fd_sc_hd__nor2_2 + PLACED ( 648140 174080 ) N ;
    - spare_a_smp_1_or2_1 sky130_fd_sc_hd__or2_2 + PLACED ( 650440 174080 ) N ;
    - spare_a_smp_1_tie sky130_fd_sc_hd__conb_1 + PLACED ( 645840 171360 ) S ;
    - spare_a_smp_1_xor2_1 sky130_fd_sc_hd__xor2_1 + PLACED ( 655040 176800 ) FS ;
    - spare_a_smp_2_a21oi_1 sky130_fd_sc_hd__a21oi_2 + PLACED ( 618700 601120 ) FS ;
    - spare_a_smp_2_a22o_1 sky130_fd_sc_hd__a22o_2 + PLACED ( 621920 601120 ) FS ;
    - spare_a_smp_2_and2_1 sky130_fd_sc_hd__and2_2 + PLACED ( 614560 603840 ) N ;
    - spare_a_smp_2_buf_1 sky130_fd_sc_hd__buf_4 + PLACED ( 617780 603840 ) N ;
    - spare_a_smp_2_dfrtp_1 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 620540 603840 ) N ;
    - spare_a_smp_2_dfrtp_2 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 620080 595680 ) FS ;
    - spare_a_smp_2_inv_1 sky130_fd_sc_hd__inv_2 + PLACED ( 612260 598400 ) N ;
    - spare_a_smp_2_inv_2 sky130_fd_sc_hd__inv_2 + PLACED ( 613640 598400 ) N ;
    - spare_a_smp_2_mux2_1 sky130_fd_sc_hd__mux2_2 + PLACED ( 617780 592960 ) N ;
    - spare_a_smp_2_nand2_1 sky130_fd_sc_hd__nand2_2 + PLACED ( 615020 598400 ) N ;
    - spare_a_smp_2_nand2_2 sky130_fd_sc_hd__nand2_2 + PLACED ( 612720 592960 ) N ;
    - spare_a_smp_2_nor2_1 sky130_fd_sc_hd__nor2_2 + PLACED ( 615020 592960 ) N ;
    - spare_a_smp_2_nor2_2 sky130_fd_sc_hd__nor2_2 + PLACED ( 615480 595680 ) FS ;
    - spare_a_smp_2_or2_1 sky130_fd_sc_hd__or2_2 + PLACED ( 617780 595680 ) FS ;
    - spare_a_smp_2_tie sky130_fd_sc_hd__conb_1 + PLACED ( 610420 598400 ) N ;
    - spare_a_smp_2_xor2_1 sky130_fd_sc_hd__xor2_1 + PLACED ( 615480 601120 ) FS ;
    - spare_a_smp_3_a21oi_1 sky130_fd_sc_hd__a21oi_2 + PLACED ( 646300 1243040 ) FS ;
    - spare_a_smp_3_a22o_1 sky130_fd_sc_hd__a22o_2 + PLACED ( 645380 1245760 ) N ;
    - spare_a_smp_3_and2_1 sky130_fd_sc_hd__and2_2 + PLACED ( 644000 1248480 ) FS ;
    - spare_a_smp_3_buf_1 sky130_fd_sc_hd__buf_4 + PLACED ( 642160 1240320 ) N ;
    - spare_a_smp_3_dfrtp_1 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 649520 1243040 ) FS ;
    - spare_a_smp_3_dfrtp_2 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 648600 1240320 ) N ;
    - spare_a_smp_3_inv_1 sky130_fd_sc_hd__inv_2 + PLACED ( 640320 1248480 ) FS ;
    - spare_a_smp_3_inv_2 sky130_fd_sc_hd__inv_2 + PLACED ( 641240 1245760 ) N ;
    - spare_a_smp_3_mux2_1 sky130_fd_sc_hd__mux2_2 + PLACED ( 649980 1248480 ) S ;
    - spare_a_smp_3_nand2_1 sky130_fd_sc_hd__nand2_2 + PLACED ( 641700 1248480 ) FS ;
    - spare_a_smp_3_nand2_2 sky130_fd_sc_hd__nand2_2 + PLACED ( 642620 1245760 ) N ;
    - spare_a_smp_3_nor2_1 sky130_fd_sc_hd__nor2_2 + PLACED ( 639860 1240320 ) N ;
    - spare_a_smp_3_nor2_2 sky130_fd_sc_hd__nor2_2 + PLACED ( 638480 1243040 ) S ;
    - spare_a_smp_3_or2_1 sky130_fd_sc_hd__or2_2 + PLACED ( 640780 1243040 ) FS ;
    - spare_a_smp_3_tie sky130_fd_sc_hd__conb_1 + PLACED ( 638480 1248480 ) FS ;
    - spare_a_smp_3_xor2_1 sky130_fd_sc_hd__xor2_1 + PLACED ( 645380 1240320 ) N ;
    - spare_b_core_1_a21oi_1 sky130_fd_sc_hd__a21oi_2 + PLACED ( 1535020 106080 ) S ;
    - spare_b_core_1_a22o_1 sky130_fd_sc_hd__a22o_2 + PLACED ( 1534560 100640 ) FS ;
    - spare_b_core_1_and2_1 sky130_fd_sc_hd__and2_2 + PLACED ( 1534560 108800 ) N ;
    - spare_b_core_1_buf_1 sky130_fd_sc_hd__buf_4 + PLACED ( 1531800 108800 ) N ;
    - spare_b_core_1_dfrtp_1 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 1539160 97920 ) N ;
    - spare_b_core_1_dfrtp_2 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 1538700 100640 ) FS ;
    - spare_b_core_1_inv_1 sky130_fd_sc_hd__inv_2 + PLACED ( 1526280 103360 ) N ;
    - spare_b_core_1_inv_2 sky130_fd_sc_hd__inv_2 + PLACED ( 1527660 103360 ) N ;
    - spare_b_core_1_mux2_1 sky130_fd_sc_hd__mux2_2 + PLACED ( 1538700 106080 ) S ;
    - spare_b_core_1_nand2_1 sky130_fd_sc_hd__nand2_2 + PLACED ( 1529040 103360 ) N ;
    - spare_b_core_1_nand2_2 sky130_fd_sc_hd__nand2_2 + PLACED ( 1532720 106080 ) FS ;
    - spare_b_core_1_nor2_1 sky130_fd_sc_hd__nor2_2 + PLACED ( 1529500 108800 ) N ;
    - spare_b_core_1_nor2_2 sky130_fd_sc_hd__nor2_2 + PLACED ( 1531340 97920 ) N ;
    - spare_b_core_1_or2_1 sky130_fd_sc_hd__or2_2 + PLACED ( 1533640 97920 ) N ;
    - spare_b_core_1_tie sky130_fd_sc_hd__conb_1 + PLACED ( 1524900 103360 ) N ;
    - spare_b_core_1_xor2_1 sky130_fd_sc_hd__xor2_1 + PLACED ( 1535940 97920 ) N ;
    - spare_b_core_3_a21oi_1 sky130_fd_sc_hd__a21oi_2 + PLACED ( 1586080 1289280 ) N ;
    - spare_b_core_3_a22o_1 sky130_fd_sc_hd__a22o_2 + PLACED ( 1587920 1281120 ) FS ;
    - spare_b_core_3_and2_1 sky130_fd_sc_hd__and2_2 + PLACED ( 1581940 1278400 ) N ;
    - spare_b_core_3_buf_1 sky130_fd_sc_hd__buf_4 + PLACED ( 1584700 1278400 ) N ;
    - spare_b_core_3_dfrtp_1 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 1587920 1286560 ) FS ;
    - spare_b_core_3_dfrtp_2 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 1587460 1278400 ) N ;
    - spare_b_core_3_inv_1 sky130_fd_sc_hd__inv_2 + PLACED ( 1581480 1281120 ) FS ;
    - spare_b_core_3_inv_2 sky130_fd_sc_hd__inv_2 + PLACED ( 1580560 1278400 ) N ;
    - spare_b_core_3_mux2_1 sky130_fd_sc_hd__mux2_2 + PLACED ( 1581480 1283840 ) N ;
    - spare_b_core_3_nand2_1 sky130_fd_sc_hd__nand2_2 + PLACED ( 1583320 1286560 ) FS ;
    - spare_b_core_3_nand2_2 sky130_fd_sc_hd__nand2_2 + PLACED ( 1585620 1286560 ) FS ;
    - spare_b_core_3_nor2_1 sky130_fd_sc_hd__nor2_2 + PLACED ( 1579180 1283840 ) N ;
    - spare_b_core_3_nor2_2 sky130_fd_sc_hd__nor2_2 + PLACED ( 1583320 1281120 ) FS ;
    - spare_b_core_3_or2_1 sky130_fd_sc_hd__or2_2 + PLACED ( 1585620 1281120 ) FS ;
    - spare_b_core_3_tie sky130_fd_sc_hd__conb_1 + PLACED ( 1577340 1283840 ) N ;
    - spare_b_core_3_xor2_1 sky130_fd_sc_hd__xor2_1 + PLACED ( 1582860 1289280 ) N ;
    - spare_b_smp_1_a21oi_1 sky130_fd_sc_hd__a21oi_2 + PLACED ( 1574580 334560 ) FS ;
    - spare_b_smp_1_a22o_1 sky130_fd_sc_hd__a22o_2 + PLACED ( 1579180 329120 ) FS ;
    - spare_b_smp_1_and2_1 sky130_fd_sc_hd__and2_2 + PLACED ( 1572740 331840 ) N ;
    - spare_b_smp_1_buf_1 sky130_fd_sc_hd__buf_4 + PLACED ( 1576420 329120 ) FS ;
    - spare_b_smp_1_dfrtp_1 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 1577340 326400 ) N ;
    - spare_b_smp_1_dfrtp_2 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 1583320 329120 ) FS ;
    - spare_b_smp_1_inv_1 sky130_fd_sc_hd__inv_2 + PLACED ( 1570440 329120 ) FS ;
    - spare_b_smp_1_inv_2 sky130_fd_sc_hd__inv_2 + PLACED ( 1570900 334560 ) FS ;
    - spare_b_smp_1_mux2_1 sky130_fd_sc_hd__mux2_2 + PLACED ( 1573200 326400 ) N ;
    - spare_b_smp_1_nand2_1 sky130_fd_sc_hd__nand2_2 + PLACED ( 1572280 334560 ) FS ;
    - spare_b_smp_1_nand2_2 sky130_fd_sc_hd__nand2_2 + PLACED ( 1570900 326400 ) N ;
    - spare_b_smp_1_nor2_1 sky130_fd_sc_hd__nor2_2 + PLACED ( 1570440 331840 ) N ;
    - spare_b_smp_1_nor2_2 sky130_fd_sc_hd__nor2_2 + PLACED ( 1571820 329120 ) FS ;
    - spare_b_smp_1_or2_1 sky130_fd_sc_hd__or2_2 + PLACED ( 1574120 329120 ) FS ;
    - spare_b_smp_1_tie sky130_fd_sc_hd__conb_1 + PLACED ( 1568600 329120 ) FS ;
    - spare_b_smp_1_xor2_1 sky130_fd_sc_hd__xor2_1 + PLACED ( 1575500 331840 ) N ;
    - spare_corner_smp_1_a21oi_1 sky130_fd_sc_hd__a21oi_2 + PLACED ( 242420 54400 ) N ;
    - spare_corner_smp_1_a22o_1 sky130_fd_sc_hd__a22o_2 + PLACED ( 241040 59840 ) N ;
    - spare_corner_smp_1_and2_1 sky130_fd_sc_hd__and2_2 + PLACED ( 247480 57120 ) FS ;
    - spare_corner_smp_1_buf_1 sky130_fd_sc_hd__buf_4 + PLACED ( 242420 65280 ) N ;
    - spare_corner_smp_1_dfrtp_1 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 245640 54400 ) N ;
    - spare_corner_smp_1_dfrtp_2 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 247480 62560 ) FS ;
    - spare_corner_smp_1_inv_1 sky130_fd_sc_hd__inv_2 + PLACED ( 241500 57120 ) FS ;
    - spare_corner_smp_1_inv_2 sky130_fd_sc_hd__inv_2 + PLACED ( 237360 62560 ) S ;
    - spare_corner_smp_1_mux2_1 sky130_fd_sc_hd__mux2_2 + PLACED ( 241960 62560 ) FS ;
    - spare_corner_smp_1_nand2_1 sky130_fd_sc_hd__nand2_2 + PLACED ( 240120 65280 ) N ;
    - spare_corner_smp_1_nand2_2 sky130_fd_sc_hd__nand2_2 + PLACED ( 242880 57120 ) FS ;
    - spare_corner_smp_1_nor2_1 sky130_fd_sc_hd__nor2_2 + PLACED ( 238740 59840 ) N ;
    - spare_corner_smp_1_nor2_2 sky130_fd_sc_hd__nor2_2 + PLACED ( 245180 57120 ) FS ;
    - spare_corner_smp_1_or2_1 sky130_fd_sc_hd__or2_2 + PLACED ( 238740 62560 ) FS ;
    - spare_corner_smp_1_tie sky130_fd_sc_hd__conb_1 + PLACED ( 239200 57120 ) S ;
    - spare_corner_smp_1_xor2_1 sky130_fd_sc_hd__xor2_1 + PLACED ( 239200 54400 ) N ;
    - spare_east_core_1_a21oi_1 sky130_fd_sc_hd__a21oi_2 + PLACED ( 2131640 514080 ) FS ;
    - spare_east_core_1_a22o_1 sky130_fd_sc_hd__a22o_2 + PLACED ( 2131180 508640 ) FS ;
    - spare_east_core_1_and2_1 sky130_fd_sc_hd__and2_2 + PLACED ( 2130260 511360 ) N ;
    - spare_east_core_1_buf_1 sky130_fd_sc_hd__buf_4 + PLACED ( 2129340 516800 ) N ;
    - spare_east_core_1_dfrtp_1 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 2137160 514080 ) FS ;
    - spare_east_core_1_dfrtp_2 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 2137160 508640 ) FS ;
    - spare_east_core_1_inv_1 sky130_fd_sc_hd__inv_2 + PLACED ( 2123360 514080 ) FS ;
    - spare_east_core_1_inv_2 sky130_fd_sc_hd__inv_2 + PLACED ( 2126580 511360 ) N ;
    - spare_east_core_1_mux2_1 sky130_fd_sc_hd__mux2_2 + PLACED ( 2133020 511360 ) N ;
    - spare_east_core_1_nand2_1 sky130_fd_sc_hd__nand2_2 + PLACED ( 2124740 514080 ) FS ;
    - spare_east_core_1_nand2_2 sky130_fd_sc_hd__nand2_2 + PLACED ( 2127040 514080 ) FS ;
    - spare_east_core_1_nor2_1 sky130_fd_sc_hd__nor2_2 + PLACED ( 2129340 514080 ) FS ;
    - spare_east_core_1_nor2_2 sky130_fd_sc_hd__nor2_2 + PLACED ( 2127040 516800 ) N ;
    - spare_east_core_1_or2_1 sky130_fd_sc_hd__or2_2 + PLACED ( 2127960 511360 ) N ;
    - spare_east_core_1_tie sky130_fd_sc_hd__conb_1 + PLACED ( 2124740 511360 ) FN ;
    - spare_east_core_1_xor2_1 sky130_fd_sc_hd__xor2_1 + PLACED ( 2132100 516800 ) N ;
    - spare_east_core_2_a21oi_1 sky130_fd_sc_hd__a21oi_2 + PLACED ( 2098980 1006400 ) N ;
    - spare_east_core_2_a22o_1 sky130_fd_sc_hd__a22o_2 + PLACED ( 2107260 1011840 ) N ;
    - spare_east_core_2_and2_1 sky130_fd_sc_hd__and2_2 + PLACED ( 2098060 1014560 ) FS ;
    - spare_east_core_2_buf_1 sky130_fd_sc_hd__buf_4 + PLACED ( 2100820 1014560 ) FS ;
    - spare_east_core_2_dfrtp_1 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 2102200 1006400 ) FN ;
    - spare_east_core_2_dfrtp_2 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 2102200 1009120 ) S ;
    - spare_east_core_2_inv_1 sky130_fd_sc_hd__inv_2 + PLACED ( 2096220 1011840 ) N ;
    - spare_east_core_2_inv_2 sky130_fd_sc_hd__inv_2 + PLACED ( 2096220 1009120 ) FS ;
    - spare_east_core_2_mux2_1 sky130_fd_sc_hd__mux2_2 + PLACED ( 2106800 1014560 ) S ;
    - spare_east_core_2_nand2_1 sky130_fd_sc_hd__nand2_2 + PLACED ( 2098060 1011840 ) N ;
    - spare_east_core_2_nand2_2 sky130_fd_sc_hd__nand2_2 + PLACED ( 2100360 1011840 ) N ;
    - spare_east_core_2_nor2_1 sky130_fd_sc_hd__nor2_2 + PLACED ( 2102660 1011840 ) N ;
    - spare_east_core_2_nor2_2 sky130_fd_sc_hd__nor2_2 + PLACED ( 2104960 1011840 ) N ;
    - spare_east_core_2_or2_1 sky130_fd_sc_hd__or2_2 + PLACED ( 2099900 1009120 ) FS ;
    - spare_east_core_2_tie sky130_fd_sc_hd__conb_1 + PLACED ( 2094380 1009120 ) FS ;
    - spare_east_core_2_xor2_1 sky130_fd_sc_hd__xor2_1 + PLACED ( 2103580 1014560 ) FS ;
    - u_ahb_root_mux.u_cell sky130_fd_sc_hd__mux2_8 + PLACED ( 34500 108800 ) FN ;
    - u_occ_core.u_root_mux.u_cell sky130_fd_sc_hd__mux2_8 + PLACED ( 45080 108800 ) FN ;
    - u_occ_smp.u_root_mux.u_cell sky130_fd_sc_hd__mux2_8 + PLACED ( 48300 111520 ) FS ;
END COMPONENTS
NETS 92 ;
    - _00577_ ( u_ahb_root_mux.u_cell X ) ( clock_feed_ahb_648_0_1 A ) ;
    - _00578_ ( u_occ_smp.u_root_mux.u_cell X ) ( clock_spine_smp_1 A ) ( clock_feed_smp_648_0_1 A ) ;
    - _00579_ ( u_occ_core.u_root_mux.u_cell X ) ( clock_spine_core_1 A ) ( clock_feed_core_648_0_1 A ) ( clock_feed_core_1588_0_1 A ) ;
    - _00580_ ( u_occ_smp.u_root_mux.u_cell A0 ) ;
    - _00581_ ( u_occ_core.u_root_mux.u_cell A0 ) ;
    - _00974_ ( u_occ_smp.u_root_mux.u_cell S ) ( u_occ_core.u_root_mux.u_cell S ) ;
    - clock_branch_ahb_12_out ( clock_branch_ahb_12 X ) ( clock_leaf_ahb_12_2 A ) ;
    - clock_branch_ahb_12_pad_in13126 ( clock_branch_ahb_12_pad14271 X ) ( clock_branch_ahb_12_pad14295 A ) ;
    - clock_branch_ahb_12_pad_in13150 ( clock_branch_ahb_12_pad14295 X ) ( clock_branch_ahb_12 A ) ;
    - clock_branch_ahb_5_out ( clock_branch_ahb_5 X ) ( clock_leaf_ahb_5_6 A ) ;
    - clock_branch_ahb_5_pad_in13119 ( clock_branch_ahb_5_pad14264 X ) ( clock_branch_ahb_5_pad14289 A ) ;
    - clock_branch_ahb_5_pad_in13144 ( clock_branch_ahb_5_pad14289 X ) ( clock_branch_ahb_5_pad14297 A ) ;
    - clock_branch_ahb_5_pad_in13152 ( clock_branch_ahb_5_pad14297 X ) ( clock_branch_ahb_5 A ) ;
    - clock_branch_core_10_out ( clock_branch_core_10 X ) ( clock_leaf_core_10_2 A ) ;
    - clock_branch_core_10_pad_in13108 ( clock_branch_core_10_pad14253 X ) ( clock_branch_core_10 A ) ;
    - clock_branch_core_18_out ( clock_branch_core_18 X ) ( clock_leaf_core_18_3 A ) ;
    - clock_branch_core_28_out ( clock_branch_core_28 X ) ( clock_leaf_core_28_5 A ) ;
    - clock_branch_core_29_out ( clock_branch_core_29 X ) ( clock_leaf_core_29_6 A ) ;
    - clock_branch_core_31_out ( clock_branch_core_31 X ) ( clock_leaf_core_31_8 A ) ;
    - clock_branch_core_35_out ( clock_branch_core_35 X ) ( clock_leaf_core_35_4 A ) ;
    - clock_branch_core_6_out ( clock_branch_core_6 X ) ( clock_leaf_core_6_3 A ) ( clock_leaf_core_6_6 A ) ;
    - clock_branch_core_6_pad_in13106 ( clock_branch_core_6_pad14251 X ) ( clock_branch_core_6 A ) ;
    - clock_branch_smp_14_out ( clock_branch_smp_14 X ) ( clock_leaf_smp_14_3 A ) ;
    - clock_branch_smp_14_pad_in13069 ( clock_branch_smp_14_pad14214 X ) ( clock_branch_smp_14_pad14277 A ) ;
    - clock_branch_smp_14_pad_in13132 ( clock_branch_smp_14_pad14277 X ) ( clock_branch_smp_14 A ) ;
    - clock_branch_smp_1_out ( clock_branch_smp_1 X ) ( clock_leaf_smp_1_8 A ) ;
    - clock_branch_smp_1_pad_in13056 ( clock_branch_smp_1_pad14201 X ) ( clock_branch_smp_1 A ) ;
    - clock_branch_smp_23_out ( clock_branch_smp_23 X ) ( clock_leaf_smp_23_3 A ) ;
    - clock_branch_smp_23_pad_in13077 ( clock_branch_smp_23_pad14222 X ) ( clock_branch_smp_23_pad14278 A ) ;
    - clock_branch_smp_23_pad_in13133 ( clock_branch_smp_23_pad14278 X ) ( clock_branch_smp_23 A ) ;
    - clock_branch_smp_32_out ( clock_branch_smp_32 X ) ( clock_leaf_smp_32_6 A ) ;
    - clock_branch_smp_32_pad_in13086 ( clock_branch_smp_32_pad14231 X ) ( clock_branch_smp_32 A ) ;
    - clock_branch_smp_37_out ( clock_branch_smp_37 X ) ( clock_leaf_smp_37_4 A ) ;
    - clock_branch_smp_37_pad_in13091 ( clock_branch_smp_37_pad14236 X ) ( clock_branch_smp_37 A ) ;
    - clock_feed_ahb_648_0_1_out ( clock_feed_ahb_648_0_1 Y ) ( clock_lane_ahb_648_1339_north_0 A ) ;
    - clock_feed_core_1588_0_1_out ( clock_feed_core_1588_0_1 Y ) ( clock_lane_core_1588_520_east_0 A ) ( clock_lane_core_1588_1013_east_0 A ) ( clock_lane_core_1588_998_north_0 A ) ( clock_lane_core_1588_1376_north_0 A ) ;
    - clock_feed_core_648_0_1_out ( clock_feed_core_648_0_1 Y ) ( clock_lane_core_648_1215_north_0 A ) ;
    - clock_feed_smp_648_0_1_out ( clock_feed_smp_648_0_1 Y ) ( clock_lane_smp_648_685_north_0 A ) ( clock_lane_smp_648_1491_north_0 A ) ;
    - clock_lane_ahb_648_1339_north_0_out ( clock_lane_ahb_648_1339_north_0 Y ) ( clock_branch_ahb_5_pad14264 A ) ( clock_branch_ahb_12_pad14271 A ) ;
    - clock_lane_core_1588_1013_east_0_out ( clock_lane_core_1588_1013_east_0 Y ) ( clock_branch_core_35 A ) ;
    - clock_lane_core_1588_1376_north_0_out ( clock_lane_core_1588_1376_north_0 Y ) ( clock_branch_core_18 A ) ( clock_branch_core_31 A ) ;
    - clock_lane_core_1588_520_east_0_out ( clock_lane_core_1588_520_east_0 Y ) ( clock_branch_core_28 A ) ;
    - clock_lane_core_1588_998_north_0_out ( clock_lane_core_1588_998_north_0 Y ) ( clock_branch_core_29 A ) ;
    - clock_lane_core_648_1215_north_0_out ( clock_lane_core_648_1215_north_0 Y ) ( clock_branch_core_10_pad14253 A ) ;
    - clock_lane_smp_648_1491_north_0_out ( clock_lane_smp_648_1491_north_0 Y ) ( clock_branch_smp_37_pad14236 A ) ;
    - clock_lane_smp_648_685_north_0_out ( clock_lane_smp_648_685_north_0 Y ) ( clock_branch_smp_14_pad14214 A ) ;
    - clock_leaf_ahb_12_2_out ( clock_leaf_ahb_12_2 X ) ( spare_a_ahb_2_dfrtp_1 CLK ) ( spare_a_ahb_2_dfrtp_2 CLK ) ;
    - clock_leaf_ahb_5_6_out ( clock_leaf_ahb_5_6 X ) ( spare_a_ahb_1_dfrtp_1 CLK ) ( spare_a_ahb_1_dfrtp_2 CLK ) ;
    - clock_leaf_core_10_2_out ( clock_leaf_core_10_2 X ) ( spare_a_core_1_dfrtp_1 CLK ) ( spare_a_core_1_dfrtp_2 CLK ) ;
    - clock_leaf_core_18_3_out ( clock_leaf_core_18_3 X ) ( spare_b_core_3_dfrtp_1 CLK ) ;
    - clock_leaf_core_28_5_out ( clock_leaf_core_28_5 X ) ( spare_east_core_1_dfrtp_2 CLK ) ( spare_east_core_1_dfrtp_1 CLK ) ;
    - clock_leaf_core_29_6_out ( clock_leaf_core_29_6 X ) ;
    - clock_leaf_core_31_8_out ( clock_leaf_core_31_8 X ) ( spare_b_core_3_dfrtp_2 CLK ) ;
    - clock_leaf_core_35_4_out ( clock_leaf_core_35_4 X ) ( spare_east_core_2_dfrtp_1 CLK ) ( spare_east_core_2_dfrtp_2 CLK ) ;
    - clock_leaf_core_6_3_out ( clock_leaf_core_6_3 X ) ( spare_b_core_1_dfrtp_2 CLK ) ;
    - clock_leaf_core_6_6_out ( clock_leaf_core_6_6 X ) ( spare_b_core_1_dfrtp_1 CLK ) ;
    - clock_leaf_smp_14_3_out ( clock_leaf_smp_14_3 X ) ( spare_a_smp_2_dfrtp_2 CLK ) ( spare_a_smp_2_dfrtp_1 CLK ) ;
    - clock_leaf_smp_1_8_out ( clock_leaf_smp_1_8 Y ) ( spare_corner_smp_1_dfrtp_1 CLK ) ( spare_corner_smp_1_dfrtp_2 CLK ) ;
    - clock_leaf_smp_23_3_out ( clock_leaf_smp_23_3 Y ) ( spare_a_smp_1_dfrtp_1 CLK ) ( spare_a_smp_1_dfrtp_2 CLK ) ;
    - clock_leaf_smp_32_6_out ( clock_leaf_smp_32_6 Y ) ( spare_b_smp_1_dfrtp_1 CLK ) ( spare_b_smp_1_dfrtp_2 CLK ) ;
    - clock_leaf_smp_37_4_out ( clock_leaf_smp_37_4 X ) ( spare_a_smp_3_dfrtp_2 CLK ) ( spare_a_smp_3_dfrtp_1 CLK ) ;
    - clock_spine_core_1_out ( clock_spine_core_1 Y ) ( clock_spine_core_2 A ) ;
    - clock_spine_core_2_out ( clock_spine_core_2 Y ) ( clock_branch_core_6_pad14251 A ) ;
    - clock_spine_smp_1_out ( clock_spine_smp_1 Y ) ( clock_branch_smp_1_pad14201 A ) ( clock_branch_smp_23_pad14222 A ) ( clock_branch_smp_32_pad14231 A ) ;
    - hclk_port13053 ( u_ahb_root_mux.u_cell A0 ) ;
    - net14152 ( u_ahb_root_mux.u_cell S ) ;
    - spare_a_ahb_1_high ( spare_a_ahb_1_tie HI ) ( spare_a_ahb_1_dfrtp_1 RESET_B ) ( spare_a_ahb_1_dfrtp_2 RESET_B ) ;
    - spare_a_ahb_1_low ( spare_a_ahb_1_tie LO ) ( spare_a_ahb_1_nand2_1 A ) ( spare_a_ahb_1_nand2_1 B ) ( spare_a_ahb_1_nand2_2 A ) ( spare_a_ahb_1_nand2_2 B ) ( spare_a_ahb_1_nor2_1 A ) ( spare_a_ahb_1_nor2_1 B ) ( spare_a_ahb_1_nor2_2 A ) ( spare_a_ahb_1_nor2_2 B ) ( spare_a_ahb_1_and2_1 A ) ( spare_a_ahb_1_and2_1 B ) ( spare_a_ahb_1_or2_1 A ) ( spare_a_ahb_1_or2_1 B ) ( spare_a_ahb_1_inv_1 A ) ( spare_a_ahb_1_inv_2 A ) ( spare_a_ahb_1_xor2_1 A ) ( spare_a_ahb_1_xor2_1 B ) ( spare_a_ahb_1_a21oi_1 A1 ) ( spare_a_ahb_1_a21oi_1 A2 ) ( spare_a_ahb_1_a21oi_1 B1 ) ( spare_a_ahb_1_a22o_1 A1 ) ( spare_a_ahb_1_a22o_1 A2 ) ( spare_a_ahb_1_a22o_1 B1 ) ( spare_a_ahb_1_a22o_1 B2 ) ( spare_a_ahb_1_mux2_1 A0 ) ( spare_a_ahb_1_mux2_1 A1 ) ( spare_a_ahb_1_mux2_1 S ) ( spare_a_ahb_1_buf_1 A ) ( spare_a_ahb_1_dfrtp_1 D ) ( spare_a_ahb_1_dfrtp_2 D ) ;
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
    - tck_gated13055 ( u_occ_smp.u_root_mux.u_cell A1 ) ( u_occ_core.u_root_mux.u_cell A1 ) ;
    - tck_port13054 ( u_ahb_root_mux.u_cell A1 ) ;
END NETS
END DESIGN
