// Control outputs after reset, in four states, on the RTL or the netlist
`timescale 1ns/1ps

module four_state_tb;

    // host_clk cycles after reset before the outputs are judged, and then judged
    parameter SETTLE = 300;
    parameter WATCH = 100;

    reg core_clk = 1'b0;
    reg adc_clk = 1'b0;
    reg host_clk = 1'b0;
    reg rst_n = 1'b0;
    wire host_rx_ready;
    wire [7:0] host_tx_data;
    wire host_tx_valid;
    wire [2:0] scan_out;

    always #4.1665 core_clk = ~core_clk;
    always #5.0 adc_clk = ~adc_clk;
    always #10.0 host_clk = ~host_clk;

    // functional mode, host idle, ADC idle
    photinia dut (
        .core_clk(core_clk),
        .adc_clk(adc_clk),
        .host_clk(host_clk),
        .rst_n(rst_n),
        .adc_data(14'd0),
        .adc_sync(1'b0),
        .host_rx_data(8'h00),
        .host_rx_valid(1'b0),
        .host_rx_ready(host_rx_ready),
        .host_tx_data(host_tx_data),
        .host_tx_valid(host_tx_valid),
        .host_tx_ready(1'b1),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .bist_start(1'b0),
        .scan_in(3'b000),
        .scan_out(scan_out)
    );

    wire [12:0] outputs = {host_rx_ready, host_tx_valid, host_tx_data, scan_out};
    reg watching = 1'b0;
    integer samples = 0;
    integer unknown = 0;
    reg [12:0] seen_unknown = 13'd0;

    // judged at both edges of every clock
    always @(core_clk or adc_clk or host_clk) begin
        if (watching) begin
            samples = samples + 1;
            if (^outputs === 1'bx) begin
                if (unknown == 0)
                    $display("first unknown at %0t: host_rx_ready %b host_tx_valid %b host_tx_data %b scan_out %b",
                        $time, host_rx_ready, host_tx_valid, host_tx_data, scan_out);
                unknown = unknown + 1;
                seen_unknown = seen_unknown | (outputs ^ outputs);
            end
        end
    end

    integer bit_index;

    initial begin
        #200;
        rst_n = 1'b1;
        repeat (SETTLE) @(posedge host_clk);
        watching = 1'b1;
        repeat (WATCH) @(posedge host_clk);
        watching = 1'b0;
        $display("SAMPLES %0d unknown %0d", samples, unknown);
        if (seen_unknown[12] !== 1'b0)
            $display("UNKNOWN host_rx_ready");
        if (seen_unknown[11] !== 1'b0)
            $display("UNKNOWN host_tx_valid");
        for (bit_index = 7; bit_index >= 0; bit_index = bit_index - 1)
            if (seen_unknown[3 + bit_index] !== 1'b0)
                $display("UNKNOWN host_tx_data[%0d]", bit_index);
        for (bit_index = 2; bit_index >= 0; bit_index = bit_index - 1)
            if (seen_unknown[bit_index] !== 1'b0)
                $display("UNKNOWN scan_out[%0d]", bit_index);
        if (samples > 0 && unknown == 0)
            $display("PASS four-state bench");
        else
            $display("FAIL four-state bench");
        $finish;
    end

endmodule
