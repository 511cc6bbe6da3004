VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN photinia ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
COMPONENTS 14 ;
    - pad_south_core_clk sg13g2_IOPadIn + FIXED ( 100000 0 ) N ;
    - pad_south_host_clk sg13g2_IOPadIn + FIXED ( 300000 0 ) N ;
    - pad_west_adc_clk sg13g2_IOPadIn + FIXED ( 500000 0 ) N ;
    - pad_west_adc_data_0 sg13g2_IOPadIn + FIXED ( 700000 0 ) N ;
    - core_root sg13g2_buf_1 + PLACED ( 139200 400260 ) N ;
    - host_root sg13g2_buf_1 + PLACED ( 339200 400260 ) N ;
    - adc_root sg13g2_buf_1 + PLACED ( 539200 400260 ) N ;
    - adc_leaf sg13g2_buf_1 + PLACED ( 600000 400260 ) N ;
    - core_register sg13g2_dfrbpq_1 + PLACED ( 160000 400260 ) N ;
    - host_register sg13g2_dfrbpq_1 + PLACED ( 360000 400260 ) N ;
    - adc_capture sg13g2_dfrbpq_1 + PLACED ( 700000 400260 ) N ;
    - reset_tie sg13g2_tiehi + PLACED ( 800000 400260 ) N ;
    - data_tie sg13g2_tielo + PLACED ( 820000 400260 ) N ;
    - adc_spare sg13g2_buf_1 + PLACED ( 840000 400260 ) N ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
    - host_clk + NET host_clk + DIRECTION INPUT + USE SIGNAL ;
    - adc_clk + NET adc_clk + DIRECTION INPUT + USE SIGNAL ;
    - adc_data[0] + NET adc_data[0] + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 16 ;
    - core_clk ( PIN core_clk ) ( pad_south_core_clk pad ) ;
    - host_clk ( PIN host_clk ) ( pad_south_host_clk pad ) ;
    - adc_clk ( PIN adc_clk ) ( pad_west_adc_clk pad ) ;
    - adc_data[0] ( PIN adc_data[0] ) ( pad_west_adc_data_0 pad ) ;
    - core_clk_in ( pad_south_core_clk p2c ) ( core_root A )
      + ROUTED Metal2 ( 139975 180000 ) ( 139975 400500 ) Via1_XX ;
    - host_clk_in ( pad_south_host_clk p2c ) ( host_root A )
      + ROUTED Metal3 ( 339975 180000 ) ( 339975 400500 ) Via2_XX
        NEW Metal2 ( 339975 400500 ) ( 339975 400800 ) Via1_XX ;
    - adc_clk_in ( pad_west_adc_clk p2c ) ( adc_root A )
      + ROUTED Metal2 ( 539975 180000 ) ( 539975 400500 ) Via1_XX ;
    - core_tree ( core_root X ) ( core_register CLK ) ;
    - host_tree ( host_root X ) ( host_register CLK ) ;
    - adc_tree ( adc_root X ) ( adc_leaf A ) ;
    - adc_leaf_clk ( adc_leaf X ) ( adc_capture CLK ) ;
    - adc_data_in ( pad_west_adc_data_0 p2c ) ( adc_capture D ) ;
    - reset_high ( reset_tie L_HI ) ( core_register RESET_B ) ( host_register RESET_B ) ( adc_capture RESET_B ) ;
    - data_low ( data_tie L_LO ) ( core_register D ) ( host_register D ) ( adc_spare A ) ;
    - core_q ( core_register Q ) ;
    - host_q ( host_register Q ) ;
END NETS
END DESIGN
