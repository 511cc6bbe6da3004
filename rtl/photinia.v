// Photinia-RSP chip: pad ring around the core

module photinia #(
    parameter LANES = 1
) (
    input  wire        core_clk,
    input  wire        adc_clk,
    input  wire        host_clk,
    input  wire        rst_n,

    input  wire [13:0] adc_data,
    input  wire        adc_sync,

    input  wire [7:0]  host_rx_data,
    input  wire        host_rx_valid,
    output wire        host_rx_ready,

    output wire [7:0]  host_tx_data,
    output wire        host_tx_valid,
    input  wire        host_tx_ready,

    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        bist_start,
    input  wire [2:0]  scan_in,
    output wire [2:0]  scan_out
);

    wire        core_clk_in;
    wire        adc_clk_in;
    wire        host_clk_in;
    wire        rst_n_in;
    wire [13:0] adc_data_in;
    wire        adc_sync_in;
    wire [7:0]  host_rx_data_in;
    wire        host_rx_valid_in;
    wire        host_rx_ready_out;
    wire [7:0]  host_tx_data_out;
    wire        host_tx_valid_out;
    wire        host_tx_ready_in;
    wire        test_mode_in;
    wire        scan_en_in;
    wire        bist_start_in;
    wire [2:0]  scan_in_in;
    wire [2:0]  scan_out_out;

    // Pads in side order: west and east from south to north, north and
    // south from west to east. Supply pads have no signal pins and join
    // the ring's supply buses by abutment. Every pad is kept, since the
    // scan inputs are read only once the chains are stitched.

    // west pads
    (* keep *) sg13g2_IOPadIn pad_west_adc_data_0 (.pad(adc_data[0]), .p2c(adc_data_in[0]));
    (* keep *) sg13g2_IOPadIn pad_west_adc_data_1 (.pad(adc_data[1]), .p2c(adc_data_in[1]));
    (* keep *) sg13g2_IOPadIn pad_west_adc_data_2 (.pad(adc_data[2]), .p2c(adc_data_in[2]));
    (* keep *) sg13g2_IOPadIn pad_west_adc_data_3 (.pad(adc_data[3]), .p2c(adc_data_in[3]));
    (* keep *) sg13g2_IOPadIn pad_west_adc_data_4 (.pad(adc_data[4]), .p2c(adc_data_in[4]));
    (* keep *) sg13g2_IOPadIn pad_west_adc_data_5 (.pad(adc_data[5]), .p2c(adc_data_in[5]));
    (* keep *) sg13g2_IOPadIn pad_west_adc_data_6 (.pad(adc_data[6]), .p2c(adc_data_in[6]));
    (* keep *) sg13g2_IOPadIOVdd pad_west_iovdd_0 ();
    (* keep *) sg13g2_IOPadVss pad_west_vss_0 ();
    (* keep *) sg13g2_IOPadIn pad_west_adc_clk (.pad(adc_clk), .p2c(adc_clk_in));
    (* keep *) sg13g2_IOPadVdd pad_west_vdd_0 ();
    (* keep *) sg13g2_IOPadIOVss pad_west_iovss_0 ();
    (* keep *) sg13g2_IOPadIn pad_west_adc_sync (.pad(adc_sync), .p2c(adc_sync_in));
    (* keep *) sg13g2_IOPadIn pad_west_adc_data_7 (.pad(adc_data[7]), .p2c(adc_data_in[7]));
    (* keep *) sg13g2_IOPadIn pad_west_adc_data_8 (.pad(adc_data[8]), .p2c(adc_data_in[8]));
    (* keep *) sg13g2_IOPadIn pad_west_adc_data_9 (.pad(adc_data[9]), .p2c(adc_data_in[9]));
    (* keep *) sg13g2_IOPadIn pad_west_adc_data_10 (.pad(adc_data[10]), .p2c(adc_data_in[10]));
    (* keep *) sg13g2_IOPadIn pad_west_adc_data_11 (.pad(adc_data[11]), .p2c(adc_data_in[11]));
    (* keep *) sg13g2_IOPadIn pad_west_adc_data_12 (.pad(adc_data[12]), .p2c(adc_data_in[12]));
    (* keep *) sg13g2_IOPadIn pad_west_adc_data_13 (.pad(adc_data[13]), .p2c(adc_data_in[13]));

    // north pads
    (* keep *) sg13g2_IOPadIn pad_north_host_rx_data_0 (.pad(host_rx_data[0]), .p2c(host_rx_data_in[0]));
    (* keep *) sg13g2_IOPadIn pad_north_host_rx_data_1 (.pad(host_rx_data[1]), .p2c(host_rx_data_in[1]));
    (* keep *) sg13g2_IOPadIn pad_north_host_rx_data_2 (.pad(host_rx_data[2]), .p2c(host_rx_data_in[2]));
    (* keep *) sg13g2_IOPadVdd pad_north_vdd_0 ();
    (* keep *) sg13g2_IOPadVss pad_north_vss_0 ();
    (* keep *) sg13g2_IOPadIn pad_north_host_rx_data_3 (.pad(host_rx_data[3]), .p2c(host_rx_data_in[3]));
    (* keep *) sg13g2_IOPadIn pad_north_host_rx_data_4 (.pad(host_rx_data[4]), .p2c(host_rx_data_in[4]));
    (* keep *) sg13g2_IOPadIOVdd pad_north_iovdd_0 ();
    (* keep *) sg13g2_IOPadIOVss pad_north_iovss_0 ();
    (* keep *) sg13g2_IOPadIn pad_north_host_rx_data_5 (.pad(host_rx_data[5]), .p2c(host_rx_data_in[5]));
    (* keep *) sg13g2_IOPadIn pad_north_host_rx_data_6 (.pad(host_rx_data[6]), .p2c(host_rx_data_in[6]));
    (* keep *) sg13g2_IOPadVss pad_north_vss_1 ();
    (* keep *) sg13g2_IOPadVdd pad_north_vdd_1 ();
    (* keep *) sg13g2_IOPadIn pad_north_host_rx_data_7 (.pad(host_rx_data[7]), .p2c(host_rx_data_in[7]));
    (* keep *) sg13g2_IOPadIn pad_north_host_rx_valid (.pad(host_rx_valid), .p2c(host_rx_valid_in));
    (* keep *) sg13g2_IOPadOut16mA pad_north_host_rx_ready (.pad(host_rx_ready), .c2p(host_rx_ready_out));

    // east pads
    (* keep *) sg13g2_IOPadOut16mA pad_east_host_tx_data_0 (.pad(host_tx_data[0]), .c2p(host_tx_data_out[0]));
    (* keep *) sg13g2_IOPadOut16mA pad_east_host_tx_data_1 (.pad(host_tx_data[1]), .c2p(host_tx_data_out[1]));
    (* keep *) sg13g2_IOPadOut16mA pad_east_host_tx_data_2 (.pad(host_tx_data[2]), .c2p(host_tx_data_out[2]));
    (* keep *) sg13g2_IOPadVdd pad_east_vdd_0 ();
    (* keep *) sg13g2_IOPadVss pad_east_vss_0 ();
    (* keep *) sg13g2_IOPadOut16mA pad_east_host_tx_data_3 (.pad(host_tx_data[3]), .c2p(host_tx_data_out[3]));
    (* keep *) sg13g2_IOPadOut16mA pad_east_host_tx_data_4 (.pad(host_tx_data[4]), .c2p(host_tx_data_out[4]));
    (* keep *) sg13g2_IOPadIOVdd pad_east_iovdd_0 ();
    (* keep *) sg13g2_IOPadIOVss pad_east_iovss_0 ();
    (* keep *) sg13g2_IOPadOut16mA pad_east_host_tx_data_5 (.pad(host_tx_data[5]), .c2p(host_tx_data_out[5]));
    (* keep *) sg13g2_IOPadOut16mA pad_east_host_tx_data_6 (.pad(host_tx_data[6]), .c2p(host_tx_data_out[6]));
    (* keep *) sg13g2_IOPadVss pad_east_vss_1 ();
    (* keep *) sg13g2_IOPadVdd pad_east_vdd_1 ();
    (* keep *) sg13g2_IOPadOut16mA pad_east_host_tx_data_7 (.pad(host_tx_data[7]), .c2p(host_tx_data_out[7]));
    (* keep *) sg13g2_IOPadOut16mA pad_east_host_tx_valid (.pad(host_tx_valid), .c2p(host_tx_valid_out));
    (* keep *) sg13g2_IOPadIn pad_east_host_tx_ready (.pad(host_tx_ready), .p2c(host_tx_ready_in));

    // south pads
    (* keep *) sg13g2_IOPadIn pad_south_scan_in_0 (.pad(scan_in[0]), .p2c(scan_in_in[0]));
    (* keep *) sg13g2_IOPadIn pad_south_scan_in_1 (.pad(scan_in[1]), .p2c(scan_in_in[1]));
    (* keep *) sg13g2_IOPadIn pad_south_scan_in_2 (.pad(scan_in[2]), .p2c(scan_in_in[2]));
    (* keep *) sg13g2_IOPadIn pad_south_test_mode (.pad(test_mode), .p2c(test_mode_in));
    (* keep *) sg13g2_IOPadIn pad_south_scan_en (.pad(scan_en), .p2c(scan_en_in));
    (* keep *) sg13g2_IOPadIOVdd pad_south_iovdd_0 ();
    (* keep *) sg13g2_IOPadVss pad_south_vss_0 ();
    (* keep *) sg13g2_IOPadIn pad_south_core_clk (.pad(core_clk), .p2c(core_clk_in));
    (* keep *) sg13g2_IOPadVdd pad_south_vdd_0 ();
    (* keep *) sg13g2_IOPadIOVss pad_south_iovss_0 ();
    (* keep *) sg13g2_IOPadIn pad_south_host_clk (.pad(host_clk), .p2c(host_clk_in));
    (* keep *) sg13g2_IOPadIn pad_south_rst_n (.pad(rst_n), .p2c(rst_n_in));
    (* keep *) sg13g2_IOPadIn pad_south_bist_start (.pad(bist_start), .p2c(bist_start_in));
    (* keep *) sg13g2_IOPadOut16mA pad_south_scan_out_0 (.pad(scan_out[0]), .c2p(scan_out_out[0]));
    (* keep *) sg13g2_IOPadOut16mA pad_south_scan_out_1 (.pad(scan_out[1]), .c2p(scan_out_out[1]));
    (* keep *) sg13g2_IOPadOut16mA pad_south_scan_out_2 (.pad(scan_out[2]), .c2p(scan_out_out[2]));

    photinia_core #(
        .LANES(LANES)
    ) core (
        .core_clk(core_clk_in),
        .adc_clk(adc_clk_in),
        .host_clk(host_clk_in),
        .rst_n(rst_n_in),
        .adc_data(adc_data_in),
        .adc_sync(adc_sync_in),
        .host_rx_data(host_rx_data_in),
        .host_rx_valid(host_rx_valid_in),
        .host_rx_ready(host_rx_ready_out),
        .host_tx_data(host_tx_data_out),
        .host_tx_valid(host_tx_valid_out),
        .host_tx_ready(host_tx_ready_in),
        .test_mode(test_mode_in),
        .scan_en(scan_en_in),
        .bist_start(bist_start_in),
        .scan_in(scan_in_in),
        .scan_out(scan_out_out)
    );

endmodule
