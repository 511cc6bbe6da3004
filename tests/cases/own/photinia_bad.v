// A small netlist with the chip's ports that the netlist simulations must
// reject: chain 1 has one flop whose scan enable is tied off, host_rx_ready
// never rises, host_tx_valid comes from a flop without reset that holds its
// own value, and host_tx_data is not driven.

module photinia (core_clk, adc_clk, host_clk, rst_n, adc_data, adc_sync, host_rx_data, host_rx_valid,
    host_rx_ready, host_tx_data, host_tx_valid, host_tx_ready, test_mode, scan_en, bist_start, scan_in,
    scan_out);
    input core_clk;
    input adc_clk;
    input host_clk;
    input rst_n;
    input [13:0] adc_data;
    input adc_sync;
    input [7:0] host_rx_data;
    input host_rx_valid;
    output host_rx_ready;
    output [7:0] host_tx_data;
    output host_tx_valid;
    input host_tx_ready;
    input test_mode;
    input scan_en;
    input bist_start;
    input [2:0] scan_in;
    output [2:0] scan_out;

    wire low;
    wire high;
    wire chain0_middle;
    wire chain1_middle;
    wire chain2_launched;
    wire chain2_held;

    sg13g2_tielo tie_low (.L_LO(low));
    sg13g2_tiehi tie_high (.L_HI(high));

    sg13g2_sdfrbpq_1 chain0_first (.CLK(core_clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en),
        .Q(chain0_middle));
    sg13g2_sdfrbpq_1 chain0_last (.CLK(core_clk), .D(low), .RESET_B(rst_n), .SCD(chain0_middle), .SCE(scan_en),
        .Q(scan_out[0]));

    sg13g2_sdfrbpq_1 chain1_first (.CLK(core_clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en),
        .Q(chain1_middle));
    sg13g2_sdfrbpq_1 chain1_last (.CLK(core_clk), .D(low), .RESET_B(rst_n), .SCD(chain1_middle), .SCE(low),
        .Q(scan_out[1]));

    sg13g2_sdfrbpq_1 chain2_host (.CLK(host_clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[2]), .SCE(scan_en),
        .Q(chain2_launched));
    sg13g2_dllrq_1 chain2_lockup (.D(chain2_launched), .GATE_N(host_clk), .RESET_B(high), .Q(chain2_held));
    sg13g2_sdfrbpq_1 chain2_adc (.CLK(adc_clk), .D(low), .RESET_B(rst_n), .SCD(chain2_held), .SCE(scan_en),
        .Q(scan_out[2]));

    sg13g2_buf_1 ready_driver (.A(low), .X(host_rx_ready));
    sg13g2_dfrbpq_1 valid_register (.CLK(host_clk), .D(host_tx_valid), .RESET_B(high), .Q(host_tx_valid));

endmodule
