VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN photinia ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
ROW row_0 CoreSite 300000 300000 N DO 800 BY 1 STEP 480 0 ;
ROW row_1 CoreSite 300000 303780 N DO 800 BY 1 STEP 480 0 ;
ROW row_2 CoreSite 300000 307560 N DO 800 BY 1 STEP 480 0 ;
ROW row_3 CoreSite 300000 311340 N DO 800 BY 1 STEP 480 0 ;
ROW row_4 CoreSite 300000 315120 N DO 800 BY 1 STEP 480 0 ;
ROW row_5 CoreSite 300000 318900 N DO 800 BY 1 STEP 480 0 ;
ROW row_6 CoreSite 300000 322680 N DO 800 BY 1 STEP 480 0 ;
ROW row_7 CoreSite 300000 326460 N DO 800 BY 1 STEP 480 0 ;
ROW row_8 CoreSite 300000 330240 N DO 800 BY 1 STEP 480 0 ;
ROW row_9 CoreSite 300000 334020 N DO 800 BY 1 STEP 480 0 ;
ROW row_10 CoreSite 300000 337800 N DO 800 BY 1 STEP 480 0 ;
ROW row_11 CoreSite 300000 341580 N DO 800 BY 1 STEP 480 0 ;
ROW row_12 CoreSite 300000 345360 N DO 800 BY 1 STEP 480 0 ;
ROW row_13 CoreSite 300000 349140 N DO 800 BY 1 STEP 480 0 ;
ROW row_14 CoreSite 300000 352920 N DO 800 BY 1 STEP 480 0 ;
ROW row_15 CoreSite 300000 356700 N DO 800 BY 1 STEP 480 0 ;
ROW row_16 CoreSite 300000 360480 N DO 800 BY 1 STEP 480 0 ;
ROW row_17 CoreSite 300000 364260 N DO 800 BY 1 STEP 480 0 ;
ROW row_18 CoreSite 300000 368040 N DO 800 BY 1 STEP 480 0 ;
ROW row_19 CoreSite 300000 371820 N DO 800 BY 1 STEP 480 0 ;
COMPONENTS 75 ;
    - core.registers.cfg_bit0 sg13g2_sdfrbpq_1 + PLACED ( 300000 300000 ) N ;
    - core.registers.cfg_bit1 sg13g2_sdfrbpq_1 + PLACED ( 316800 300000 ) N ;
    - core.registers.cfg_bit2 sg13g2_sdfrbpq_1 + PLACED ( 333600 300000 ) N ;
    - core.test_control.lockup sg13g2_dllrq_1 + PLACED ( 350400 300000 ) N ;
    - spare_00_nand2_0 sg13g2_nand2_1 + PLACED ( 358080 300000 ) N ;
    - spare_00_nand2_0_tie sg13g2_tielo + PLACED ( 360000 300000 ) N ;
    - spare_00_nand2_1 sg13g2_nand2_1 + PLACED ( 361920 300000 ) N ;
    - spare_00_nand2_1_tie sg13g2_tielo + PLACED ( 363840 300000 ) N ;
    - spare_00_nor2_0 sg13g2_nor2_1 + PLACED ( 365760 300000 ) N ;
    - spare_00_nor2_0_tie sg13g2_tielo + PLACED ( 367680 300000 ) N ;
    - spare_00_nor2_1 sg13g2_nor2_1 + PLACED ( 369600 300000 ) N ;
    - spare_00_nor2_1_tie sg13g2_tielo + PLACED ( 371520 300000 ) N ;
    - spare_00_inv_0 sg13g2_inv_1 + PLACED ( 373440 300000 ) N ;
    - spare_00_inv_0_tie sg13g2_tielo + PLACED ( 374880 300000 ) N ;
    - spare_00_inv_1 sg13g2_inv_1 + PLACED ( 376800 300000 ) N ;
    - spare_00_inv_1_tie sg13g2_tielo + PLACED ( 378240 300000 ) N ;
    - spare_00_mux2 sg13g2_mux2_1 + PLACED ( 380160 300000 ) N ;
    - spare_00_mux2_tie sg13g2_tielo + PLACED ( 384960 300000 ) N ;
    - spare_00_a21oi sg13g2_a21oi_1 + PLACED ( 386880 300000 ) N ;
    - spare_00_a21oi_tie sg13g2_tielo + PLACED ( 389280 300000 ) N ;
    - spare_00_xor2 sg13g2_xor2_1 + PLACED ( 391200 300000 ) N ;
    - spare_00_xor2_tie sg13g2_tielo + PLACED ( 395040 300000 ) N ;
    - spare_00_buf4 sg13g2_buf_4 + PLACED ( 396960 300000 ) N ;
    - spare_00_buf4_tie sg13g2_tielo + PLACED ( 400800 300000 ) N ;
    - spare_00_dff sg13g2_dfrbp_1 + PLACED ( 402720 300000 ) N ;
    - spare_00_dff_tie sg13g2_tielo + PLACED ( 416640 300000 ) N ;
    - spare_01_nand2_0 sg13g2_nand2_1 + PLACED ( 418560 300000 ) N ;
    - spare_01_nand2_0_tie sg13g2_tielo + PLACED ( 420480 300000 ) N ;
    - spare_01_nand2_1 sg13g2_nand2_1 + PLACED ( 422400 300000 ) N ;
    - spare_01_nand2_1_tie sg13g2_tielo + PLACED ( 424320 300000 ) N ;
    - spare_01_nor2_0 sg13g2_nor2_1 + PLACED ( 426240 300000 ) N ;
    - spare_01_nor2_0_tie sg13g2_tielo + PLACED ( 428160 300000 ) N ;
    - spare_01_nor2_1 sg13g2_nor2_1 + PLACED ( 430080 300000 ) N ;
    - spare_01_nor2_1_tie sg13g2_tielo + PLACED ( 432000 300000 ) N ;
    - spare_01_inv_0 sg13g2_inv_1 + PLACED ( 433920 300000 ) N ;
    - spare_01_inv_0_tie sg13g2_tielo + PLACED ( 435360 300000 ) N ;
    - spare_01_inv_1 sg13g2_inv_1 + PLACED ( 437280 300000 ) N ;
    - spare_01_inv_1_tie sg13g2_tielo + PLACED ( 438720 300000 ) N ;
    - spare_01_mux2 sg13g2_mux2_1 + PLACED ( 440640 300000 ) N ;
    - spare_01_mux2_tie sg13g2_tielo + PLACED ( 445440 300000 ) N ;
    - spare_01_a21oi sg13g2_a21oi_1 + PLACED ( 447360 300000 ) N ;
    - spare_01_a21oi_tie sg13g2_tielo + PLACED ( 449760 300000 ) N ;
    - spare_01_xor2 sg13g2_xor2_1 + PLACED ( 451680 300000 ) N ;
    - spare_01_xor2_tie sg13g2_tielo + PLACED ( 455520 300000 ) N ;
    - spare_01_buf4 sg13g2_buf_4 + PLACED ( 457440 300000 ) N ;
    - spare_01_buf4_tie sg13g2_tielo + PLACED ( 461280 300000 ) N ;
    - spare_01_dff sg13g2_dfrbp_1 + PLACED ( 463200 300000 ) N ;
    - spare_01_dff_tie sg13g2_tielo + PLACED ( 477120 300000 ) N ;
    - core.spare_user sg13g2_inv_1 + PLACED ( 479040 300000 ) N ;
    - pad_west_vdd_0 sg13g2_IOPadVdd + FIXED ( 0 200000 ) N ;
    - pad_west_vss_0 sg13g2_IOPadVss + FIXED ( 0 350000 ) N ;
    - pad_west_iovdd_0 sg13g2_IOPadIOVdd + FIXED ( 0 500000 ) N ;
    - pad_west_iovss_0 sg13g2_IOPadIOVss + FIXED ( 0 650000 ) N ;
    - pad_north_vdd_0 sg13g2_IOPadVdd + FIXED ( 120000 820000 ) N ;
    - pad_north_vdd_1 sg13g2_IOPadVdd + FIXED ( 220000 820000 ) N ;
    - pad_north_vss_0 sg13g2_IOPadVss + FIXED ( 320000 820000 ) N ;
    - pad_north_vss_1 sg13g2_IOPadVss + FIXED ( 420000 820000 ) N ;
    - pad_north_iovdd_0 sg13g2_IOPadIOVdd + FIXED ( 520000 820000 ) N ;
    - pad_north_iovss_0 sg13g2_IOPadIOVss + FIXED ( 620000 820000 ) N ;
    - pad_east_vdd_0 sg13g2_IOPadVdd + FIXED ( 920000 200000 ) N ;
    - pad_east_vdd_1 sg13g2_IOPadVdd + FIXED ( 920000 275000 ) N ;
    - pad_east_vss_0 sg13g2_IOPadVss + FIXED ( 920000 350000 ) N ;
    - pad_east_vss_1 sg13g2_IOPadVss + FIXED ( 920000 425000 ) N ;
    - pad_east_iovdd_0 sg13g2_IOPadIOVdd + FIXED ( 920000 500000 ) N ;
    - pad_east_iovss_0 sg13g2_IOPadIOVss + FIXED ( 920000 575000 ) N ;
    - pad_south_vdd_0 sg13g2_IOPadVdd + FIXED ( 100000 0 ) N ;
    - pad_south_vss_0 sg13g2_IOPadVss + FIXED ( 175000 0 ) N ;
    - pad_south_iovdd_0 sg13g2_IOPadIOVdd + FIXED ( 250000 0 ) N ;
    - pad_south_iovss_0 sg13g2_IOPadIOVss + FIXED ( 325000 0 ) N ;
    - pad_south_scan_in_0 sg13g2_IOPadIn + FIXED ( 500000 0 ) N ;
    - pad_south_scan_out_0 sg13g2_IOPadOut16mA + FIXED ( 630000 0 ) N ;
    - pad_south_scan_in_1 sg13g2_IOPadIn + FIXED ( 590000 0 ) N ;
    - pad_south_scan_out_1 sg13g2_IOPadOut16mA + FIXED ( 720000 0 ) N ;
    - pad_south_scan_in_2 sg13g2_IOPadIn + FIXED ( 680000 0 ) N ;
    - pad_south_scan_out_2 sg13g2_IOPadOut16mA + FIXED ( 810000 0 ) N ;
END COMPONENTS
PINS 6 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 36 ;
    - chain0_q ( core.registers.cfg_bit0 Q ) ( core.test_control.lockup D ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( pad_south_scan_in_0 pad ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( pad_south_scan_in_1 pad ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( pad_south_scan_in_2 pad ) ;
    - scan_in_core_0 ( pad_south_scan_in_0 p2c ) ( core.registers.cfg_bit0 SCD ) ;
    - scan_in_core_1 ( pad_south_scan_in_1 p2c ) ( core.registers.cfg_bit1 SCD ) ;
    - scan_in_core_2 ( pad_south_scan_in_2 p2c ) ( core.registers.cfg_bit2 SCD ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( pad_south_scan_out_0 pad ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( pad_south_scan_out_1 pad ) ;
    - scan_out[2] ( PIN scan_out[2] ) ( pad_south_scan_out_2 pad ) ;
    - scan_out_core_0 ( pad_south_scan_out_0 c2p ) ( core.test_control.lockup Q ) ;
    - scan_out_core_1 ( pad_south_scan_out_1 c2p ) ( core.registers.cfg_bit1 Q ) ;
    - scan_out_core_2 ( pad_south_scan_out_2 c2p ) ( core.registers.cfg_bit2 Q ) ;
    - spare_00_a21oi_low ( spare_00_a21oi A1 ) ( spare_00_a21oi A2 ) ( spare_00_a21oi B1 ) ( spare_00_a21oi_tie L_LO ) ;
    - spare_00_buf4_low ( spare_00_buf4 A ) ( spare_00_buf4_tie L_LO ) ;
    - spare_00_dff_low ( spare_00_dff D ) ( spare_00_dff CLK ) ( spare_00_dff RESET_B ) ( spare_00_dff_tie L_LO ) ;
    - spare_00_inv_0_low ( spare_00_inv_0 A ) ( spare_00_inv_0_tie L_LO ) ;
    - spare_00_inv_1_low ( spare_00_inv_1 A ) ( spare_00_inv_1_tie L_LO ) ;
    - spare_00_mux2_low ( spare_00_mux2 A0 ) ( spare_00_mux2 A1 ) ( spare_00_mux2 S ) ( spare_00_mux2_tie L_LO ) ;
    - spare_00_nand2_0_low ( spare_00_nand2_0 A ) ( spare_00_nand2_0 B ) ( spare_00_nand2_0_tie L_LO ) ;
    - spare_00_nand2_1_low ( spare_00_nand2_1 A ) ( spare_00_nand2_1 B ) ( spare_00_nand2_1_tie L_LO ) ;
    - spare_00_nor2_0_low ( spare_00_nor2_0 A ) ( spare_00_nor2_0 B ) ( spare_00_nor2_0_tie L_LO ) ;
    - spare_00_nor2_1_low ( spare_00_nor2_1 A ) ( spare_00_nor2_1 B ) ( spare_00_nor2_1_tie L_LO ) ;
    - spare_00_xor2_low ( spare_00_xor2 A ) ( spare_00_xor2 B ) ( spare_00_xor2_tie L_LO ) ;
    - spare_01_a21oi_low ( spare_01_a21oi A1 ) ( spare_01_a21oi A2 ) ( spare_01_a21oi B1 ) ( spare_01_a21oi_tie L_LO ) ;
    - spare_01_buf4_low ( spare_01_buf4 A ) ( spare_01_buf4_tie L_LO ) ;
    - spare_01_dff_low ( spare_01_dff D ) ( spare_01_dff CLK ) ( spare_01_dff RESET_B ) ( spare_01_dff_tie L_LO ) ;
    - spare_01_inv_0_low ( spare_01_inv_0 A ) ( spare_01_inv_0_tie L_LO ) ;
    - spare_01_inv_1_low ( spare_01_inv_1 A ) ( spare_01_inv_1_tie L_LO ) ;
    - spare_01_mux2_low ( spare_01_mux2 A0 ) ( spare_01_mux2 A1 ) ( spare_01_mux2 S ) ( spare_01_mux2_tie L_LO ) ;
    - spare_01_nand2_0_low ( spare_01_nand2_0 A ) ( spare_01_nand2_0 B ) ( spare_01_nand2_0_tie L_LO ) ;
    - spare_01_nand2_0_y ( spare_01_nand2_0 Y ) ( core.spare_user A ) ;
    - spare_01_nand2_1_low ( spare_01_nand2_1 A ) ( spare_01_nand2_1 B ) ( spare_01_nand2_1_tie L_LO ) ;
    - spare_01_nor2_0_low ( spare_01_nor2_0 A ) ( spare_01_nor2_0 B ) ( spare_01_nor2_0_tie L_LO ) ;
    - spare_01_nor2_1_low ( spare_01_nor2_1 A ) ( spare_01_nor2_1 B ) ( spare_01_nor2_1_tie L_LO ) ;
    - spare_01_xor2_low ( spare_01_xor2 A ) ( spare_01_xor2 B ) ( spare_01_xor2_tie L_LO ) ;
END NETS
END DESIGN
