// Scan shift through all three chains of the chip netlist
`timescale 1ns/1ps

module scan_shift_tb;

    parameter LENGTH0 = 1;
    parameter LENGTH1 = 1;
    parameter LENGTH2 = 1;
    parameter INVERT0 = 0;
    parameter INVERT1 = 0;
    parameter INVERT2 = 0;

    // The tester drives every clock pin with one 25 MHz clock, in phase.
    reg tester_clock = 1'b0;
    reg rst_n = 1'b0;
    reg [2:0] scan_in = 3'b000;
    wire [2:0] scan_out;
    wire host_rx_ready;
    wire [7:0] host_tx_data;
    wire host_tx_valid;

    photinia dut (
        .core_clk(tester_clock),
        .adc_clk(tester_clock),
        .host_clk(tester_clock),
        .rst_n(rst_n),
        .adc_data(14'd0),
        .adc_sync(1'b0),
        .host_rx_data(8'd0),
        .host_rx_valid(1'b0),
        .host_rx_ready(host_rx_ready),
        .host_tx_data(host_tx_data),
        .host_tx_valid(host_tx_valid),
        .host_tx_ready(1'b1),
        .test_mode(1'b1),
        .scan_en(1'b1),
        .bist_start(1'b0),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // one pattern bit per chain and cycle, from a 16-bit LFSR each
    function [15:0] step;
        input [15:0] state;
        begin
            step = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
        end
    endfunction

    integer lengths [0:2];
    integer inverts [0:2];
    integer compared [0:2];
    integer wrong [0:2];
    integer unknown [0:2];
    integer first_wrong [0:2];
    reg [15:0] state [0:2];
    reg sent [0:2][0:65535];
    integer cycles;
    integer cycle;
    integer chain;
    reg expected;

    initial begin
        lengths[0] = LENGTH0;
        lengths[1] = LENGTH1;
        lengths[2] = LENGTH2;
        inverts[0] = INVERT0;
        inverts[1] = INVERT1;
        inverts[2] = INVERT2;
        state[0] = 16'hACE1;
        state[1] = 16'h1D0B;
        state[2] = 16'h5EED;
        cycles = 0;
        for (chain = 0; chain < 3; chain = chain + 1) begin
            compared[chain] = 0;
            wrong[chain] = 0;
            unknown[chain] = 0;
            first_wrong[chain] = -1;
            if (2 * lengths[chain] > cycles)
                cycles = 2 * lengths[chain];
        end
        cycles = cycles + 64;
        if (cycles > 65536) begin
            $display("FAIL scan shift: a chain of %0d registers is longer than the bench allows", cycles / 2);
            $finish;
        end

        // In test mode rst_n reaches every register directly.
        #100;
        rst_n = 1'b1;
        #100;

        // Each cycle: new scan inputs 10 ns after the rising edge, scan
        // outputs sampled 5 ns before the next one.
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            for (chain = 0; chain < 3; chain = chain + 1) begin
                state[chain] = step(state[chain]);
                sent[chain][cycle] = state[chain][0];
            end
            #10 scan_in = {sent[2][cycle], sent[1][cycle], sent[0][cycle]};
            #10 tester_clock = 1'b0;
            #15;
            for (chain = 0; chain < 3; chain = chain + 1) begin
                if (cycle >= lengths[chain]) begin
                    expected = sent[chain][cycle - lengths[chain]] ^ inverts[chain][0];
                    compared[chain] = compared[chain] + 1;
                    if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
                        unknown[chain] = unknown[chain] + 1;
                        if (first_wrong[chain] < 0)
                            first_wrong[chain] = cycle;
                    end else if (scan_out[chain] !== expected) begin
                        wrong[chain] = wrong[chain] + 1;
                        if (first_wrong[chain] < 0)
                            first_wrong[chain] = cycle;
                    end
                end
            end
            #5 tester_clock = 1'b1;
        end

        for (chain = 0; chain < 3; chain = chain + 1)
            $display("CHAIN %0d length %0d compared %0d wrong %0d unknown %0d first_wrong_cycle %0d",
                chain, lengths[chain], compared[chain], wrong[chain], unknown[chain], first_wrong[chain]);
        if (wrong[0] + wrong[1] + wrong[2] + unknown[0] + unknown[1] + unknown[2] == 0)
            $display("PASS scan shift bench");
        else
            $display("FAIL scan shift bench");
        $finish;
    end

endmodule
