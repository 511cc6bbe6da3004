VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN photinia ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
ROW row_0 CoreSite 20000 20000 N DO 300 BY 1 STEP 480 0 ;
ROW row_1 CoreSite 20000 23780 N DO 300 BY 1 STEP 480 0 ;
ROW row_2 CoreSite 20000 27560 N DO 300 BY 1 STEP 480 0 ;
ROW row_3 CoreSite 20000 31340 N DO 300 BY 1 STEP 480 0 ;
ROW row_4 CoreSite 20000 35120 N DO 300 BY 1 STEP 480 0 ;
ROW row_5 CoreSite 20000 38900 N DO 300 BY 1 STEP 480 0 ;
ROW row_6 CoreSite 20000 42680 N DO 300 BY 1 STEP 480 0 ;
ROW row_7 CoreSite 20000 46460 N DO 300 BY 1 STEP 480 0 ;
ROW row_8 CoreSite 20000 50240 N DO 300 BY 1 STEP 480 0 ;
ROW row_9 CoreSite 20000 54020 N DO 300 BY 1 STEP 480 0 ;
COMPONENTS 47 ;
    - core.tie_high sg13g2_tiehi + PLACED ( 20000 20000 ) N ;
    - core.toggle sg13g2_dfrbp_1 + PLACED ( 21920 20000 ) N ;
    - spare_00_nand2_0 sg13g2_nand2_1 + PLACED ( 35840 20000 ) N ;
    - spare_00_nand2_0_tie sg13g2_tielo + PLACED ( 37760 20000 ) N ;
    - spare_00_nand2_1 sg13g2_nand2_1 + PLACED ( 39680 20000 ) N ;
    - spare_00_nand2_1_tie sg13g2_tielo + PLACED ( 41600 20000 ) N ;
    - spare_00_nor2_0 sg13g2_nor2_1 + PLACED ( 43520 20000 ) N ;
    - spare_00_nor2_0_tie sg13g2_tielo + PLACED ( 45440 20000 ) N ;
    - spare_00_nor2_1 sg13g2_nor2_1 + PLACED ( 47360 20000 ) N ;
    - spare_00_nor2_1_tie sg13g2_tielo + PLACED ( 49280 20000 ) N ;
    - spare_00_inv_0 sg13g2_inv_1 + PLACED ( 51200 20000 ) N ;
    - spare_00_inv_0_tie sg13g2_tielo + PLACED ( 52640 20000 ) N ;
    - spare_00_inv_1 sg13g2_inv_1 + PLACED ( 54560 20000 ) N ;
    - spare_00_inv_1_tie sg13g2_tielo + PLACED ( 56000 20000 ) N ;
    - spare_00_mux2 sg13g2_mux2_1 + PLACED ( 57920 20000 ) N ;
    - spare_00_mux2_tie sg13g2_tielo + PLACED ( 62720 20000 ) N ;
    - spare_00_a21oi sg13g2_a21oi_1 + PLACED ( 64640 20000 ) N ;
    - spare_00_a21oi_tie sg13g2_tielo + PLACED ( 67040 20000 ) N ;
    - spare_00_xor2 sg13g2_xor2_1 + PLACED ( 68960 20000 ) N ;
    - spare_00_xor2_tie sg13g2_tielo + PLACED ( 72800 20000 ) N ;
    - spare_00_buf4 sg13g2_buf_4 + PLACED ( 74720 20000 ) N ;
    - spare_00_buf4_tie sg13g2_tielo + PLACED ( 78560 20000 ) N ;
    - spare_00_dff sg13g2_dfrbp_1 + PLACED ( 80480 20000 ) N ;
    - spare_00_dff_tie sg13g2_tielo + PLACED ( 94400 20000 ) N ;
    - spare_01_nand2_0 sg13g2_nand2_1 + PLACED ( 96320 20000 ) N ;
    - spare_01_nand2_0_tie sg13g2_tielo + PLACED ( 98240 20000 ) N ;
    - spare_01_nand2_1 sg13g2_nand2_1 + PLACED ( 100160 20000 ) N ;
    - spare_01_nand2_1_tie sg13g2_tielo + PLACED ( 102080 20000 ) N ;
    - spare_01_nor2_0 sg13g2_nor2_1 + PLACED ( 104000 20000 ) N ;
    - spare_01_nor2_0_tie sg13g2_tielo + PLACED ( 105920 20000 ) N ;
    - spare_01_nor2_1 sg13g2_nor2_1 + PLACED ( 107840 20000 ) N ;
    - spare_01_nor2_1_tie sg13g2_tielo + PLACED ( 109760 20000 ) N ;
    - spare_01_inv_0 sg13g2_inv_1 + PLACED ( 111680 20000 ) N ;
    - spare_01_inv_0_tie sg13g2_tielo + PLACED ( 113120 20000 ) N ;
    - spare_01_inv_1 sg13g2_inv_1 + PLACED ( 115040 20000 ) N ;
    - spare_01_inv_1_tie sg13g2_tielo + PLACED ( 116480 20000 ) N ;
    - spare_01_mux2 sg13g2_mux2_1 + PLACED ( 118400 20000 ) N ;
    - spare_01_mux2_tie sg13g2_tielo + PLACED ( 123200 20000 ) N ;
    - spare_01_a21oi sg13g2_a21oi_1 + PLACED ( 125120 20000 ) N ;
    - spare_01_a21oi_tie sg13g2_tielo + PLACED ( 127520 20000 ) N ;
    - spare_01_xor2 sg13g2_xor2_1 + PLACED ( 129440 20000 ) N ;
    - spare_01_xor2_tie sg13g2_tielo + PLACED ( 133280 20000 ) N ;
    - spare_01_buf4 sg13g2_buf_4 + PLACED ( 135200 20000 ) N ;
    - spare_01_buf4_tie sg13g2_tielo + PLACED ( 139040 20000 ) N ;
    - spare_01_dff sg13g2_dfrbp_1 + PLACED ( 140960 20000 ) N ;
    - spare_01_dff_tie sg13g2_tielo + PLACED ( 154880 20000 ) N ;
    - core.spare_user sg13g2_inv_1 + PLACED ( 156800 20000 ) N ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + LAYER Metal5 ( -1000 -1000 ) ( 1000 1000 ) + FIXED ( 20000 67800 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND + LAYER Metal5 ( -1000 -1000 ) ( 1000 1000 ) + FIXED ( 20000 77800 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( core.tie_high VDD ) ( core.toggle VDD ) ( spare_00_nand2_0 VDD ) ( spare_00_nand2_0_tie VDD ) ( spare_00_nand2_1 VDD ) ( spare_00_nand2_1_tie VDD ) ( spare_00_nor2_0 VDD ) ( spare_00_nor2_0_tie VDD ) ( spare_00_nor2_1 VDD ) ( spare_00_nor2_1_tie VDD ) ( spare_00_inv_0 VDD ) ( spare_00_inv_0_tie VDD ) ( spare_00_inv_1 VDD ) ( spare_00_inv_1_tie VDD ) ( spare_00_mux2 VDD ) ( spare_00_mux2_tie VDD ) ( spare_00_a21oi VDD ) ( spare_00_a21oi_tie VDD ) ( spare_00_xor2 VDD ) ( spare_00_xor2_tie VDD ) ( spare_00_buf4 VDD ) ( spare_00_buf4_tie VDD ) ( spare_00_dff VDD ) ( spare_00_dff_tie VDD ) ( spare_01_nand2_0 VDD ) ( spare_01_nand2_0_tie VDD ) ( spare_01_nand2_1 VDD ) ( spare_01_nand2_1_tie VDD ) ( spare_01_nor2_0 VDD ) ( spare_01_nor2_0_tie VDD ) ( spare_01_nor2_1 VDD ) ( spare_01_nor2_1_tie VDD ) ( spare_01_inv_0 VDD ) ( spare_01_inv_0_tie VDD ) ( spare_01_inv_1 VDD ) ( spare_01_inv_1_tie VDD ) ( spare_01_mux2 VDD ) ( spare_01_mux2_tie VDD ) ( spare_01_a21oi VDD ) ( spare_01_a21oi_tie VDD ) ( spare_01_xor2 VDD ) ( spare_01_xor2_tie VDD ) ( spare_01_buf4 VDD ) ( spare_01_buf4_tie VDD ) ( spare_01_dff VDD ) ( spare_01_dff_tie VDD ) ( core.spare_user VDD ) + ROUTED Metal5 2000 + SHAPE STRIPE ( 20000 67800 ) ( 164000 * ) + USE POWER ;
    - VSS ( core.tie_high VSS ) ( core.toggle VSS ) ( spare_00_nand2_0 VSS ) ( spare_00_nand2_0_tie VSS ) ( spare_00_nand2_1 VSS ) ( spare_00_nand2_1_tie VSS ) ( spare_00_nor2_0 VSS ) ( spare_00_nor2_0_tie VSS ) ( spare_00_nor2_1 VSS ) ( spare_00_nor2_1_tie VSS ) ( spare_00_inv_0 VSS ) ( spare_00_inv_0_tie VSS ) ( spare_00_inv_1 VSS ) ( spare_00_inv_1_tie VSS ) ( spare_00_mux2 VSS ) ( spare_00_mux2_tie VSS ) ( spare_00_a21oi VSS ) ( spare_00_a21oi_tie VSS ) ( spare_00_xor2 VSS ) ( spare_00_xor2_tie VSS ) ( spare_00_buf4 VSS ) ( spare_00_buf4_tie VSS ) ( spare_00_dff VSS ) ( spare_00_dff_tie VSS ) ( spare_01_nand2_0 VSS ) ( spare_01_nand2_0_tie VSS ) ( spare_01_nand2_1 VSS ) ( spare_01_nand2_1_tie VSS ) ( spare_01_nor2_0 VSS ) ( spare_01_nor2_0_tie VSS ) ( spare_01_nor2_1 VSS ) ( spare_01_nor2_1_tie VSS ) ( spare_01_inv_0 VSS ) ( spare_01_inv_0_tie VSS ) ( spare_01_inv_1 VSS ) ( spare_01_inv_1_tie VSS ) ( spare_01_mux2 VSS ) ( spare_01_mux2_tie VSS ) ( spare_01_a21oi VSS ) ( spare_01_a21oi_tie VSS ) ( spare_01_xor2 VSS ) ( spare_01_xor2_tie VSS ) ( spare_01_buf4 VSS ) ( spare_01_buf4_tie VSS ) ( spare_01_dff VSS ) ( spare_01_dff_tie VSS ) ( core.spare_user VSS ) + ROUTED Metal5 2000 + SHAPE STRIPE ( 20000 77800 ) ( 164000 * ) + USE GROUND ;
END SPECIALNETS
NETS 26 ;
    - core_clk ( PIN core_clk ) ( core.toggle CLK ) ;
    - high ( core.tie_high L_HI ) ( core.toggle RESET_B ) ;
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
    - toggle_n ( core.toggle D ) ( core.toggle Q_N ) ;
END NETS
END DESIGN
