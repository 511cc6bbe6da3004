VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN photinia ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2640000 2640000 ) ;
ROW row_0 CoreSite 360000 362880 N DO 4000 BY 1 STEP 480 0 ;
ROW row_1 CoreSite 360000 366660 FS DO 4000 BY 1 STEP 480 0 ;
ROW row_2 CoreSite 360000 370440 N DO 4000 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - buffer_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 500000 362880 ) E ;
    - pad_east_adc_clk sg13g2_IOPadIn + FIXED ( 2320000 1000000 ) W ;
    - plain_register sg13g2_dfrbpq_1 + PLACED ( 695040 366660 ) FS ;
END COMPONENTS
PINS 1 ;
    - adc_clk + NET adc_clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 1 ;
    - adc_clk ( PIN adc_clk ) ( pad_east_adc_clk pad ) ;
END NETS
END DESIGN
