// Memory BIST on the chip netlist, started by the pin and by the host link
`timescale 1ns/1ps

module bist_tb;

    parameter EXPECT_ID = 15;
    // left unknown so that a build without the chip's ID fails
    parameter [31:0] CHIP_ID = 32'hx;

    localparam CTRL = 8'h01;
    localparam STATUS = 8'h02;

    reg core_clk = 1'b0;
    reg adc_clk = 1'b0;
    reg host_clk = 1'b0;
    reg rst_n = 1'b0;
    reg bist_start = 1'b0;
    reg [7:0] host_rx_data = 8'h00;
    reg host_rx_valid = 1'b0;
    wire host_rx_ready;
    wire [7:0] host_tx_data;
    wire host_tx_valid;
    wire [2:0] scan_out;

    always #4.1665 core_clk = ~core_clk;
    always #5.0 adc_clk = ~adc_clk;
    always #10.0 host_clk = ~host_clk;

    photinia dut (
        .core_clk(core_clk),
        .adc_clk(adc_clk),
        .host_clk(host_clk),
        .rst_n(rst_n),
        .adc_data(14'd0),
        .adc_sync(1'b0),
        .host_rx_data(host_rx_data),
        .host_rx_valid(host_rx_valid),
        .host_rx_ready(host_rx_ready),
        .host_tx_data(host_tx_data),
        .host_tx_valid(host_tx_valid),
        .host_tx_ready(1'b1),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .bist_start(bist_start),
        .scan_in(3'b000),
        .scan_out(scan_out)
    );

    integer core_cycles = 0;
    always @(posedge core_clk)
        core_cycles = core_cycles + 1;

    // CRC-8, polynomial 0x07, MSB first
    function [7:0] crc_step;
        input [7:0] crc;
        input [7:0] data;
        integer bit_index;
        reg [7:0] value;
        begin
            value = crc ^ data;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                value = value[7] ? ((value << 1) ^ 8'h07) : (value << 1);
            crc_step = value;
        end
    endfunction

    // chip to host: unescape, frame and check every packet
    reg in_packet = 1'b0;
    reg escape = 1'b0;
    reg [7:0] packet [0:15];
    integer length = 0;
    integer responses = 0;
    integer link_errors = 0;
    reg [7:0] response_address;
    reg [31:0] response_data;
    reg [7:0] byte_in;
    reg [7:0] check;
    integer index;

    always @(posedge host_clk) begin
        if (rst_n && host_tx_valid !== 1'b0 && host_tx_valid !== 1'b1) begin
            link_errors = link_errors + 1;
            $display("ERROR host_tx_valid is %b at %0t", host_tx_valid, $time);
        end
        if (host_tx_valid === 1'b1) begin
            byte_in = host_tx_data;
            if (byte_in === 8'h7E) begin
                in_packet = 1'b1;
                escape = 1'b0;
                length = 0;
            end else if (in_packet && byte_in === 8'h7D && !escape) begin
                escape = 1'b1;
            end else if (in_packet) begin
                packet[length] = escape ? byte_in ^ 8'h20 : byte_in;
                escape = 1'b0;
                length = length + 1;
                if (length >= 3 && length == packet[1] + 3) begin
                    check = 8'h00;
                    for (index = 0; index < length - 1; index = index + 1)
                        check = crc_step(check, packet[index]);
                    if (check !== packet[length - 1]) begin
                        link_errors = link_errors + 1;
                        $display("ERROR packet of type %h fails its check byte", packet[0]);
                    end else if (packet[0] == 8'h81 && packet[1] == 8'd5) begin
                        response_address = packet[2];
                        response_data = {packet[3], packet[4], packet[5], packet[6]};
                        responses = responses + 1;
                    end
                    in_packet = 1'b0;
                end else if (length > 14) begin
                    in_packet = 1'b0;
                end
            end
        end
    end

    // host to chip
    task send_byte;
        input [7:0] value;
        integer waited;
        begin
            @(posedge host_clk);
            #5;
            host_rx_data = value;
            host_rx_valid = 1'b1;
            waited = 0;
            @(posedge host_clk);
            while (host_rx_ready !== 1'b1 && waited < 1000) begin
                waited = waited + 1;
                @(posedge host_clk);
            end
            #5;
            host_rx_valid = 1'b0;
            if (waited >= 1000) begin
                $display("FAIL memory BIST bench: host_rx_ready stayed low for 1000 host_clk cycles");
                $finish;
            end
        end
    endtask

    task send_framed;
        input [7:0] value;
        begin
            if (value == 8'h7E || value == 8'h7D) begin
                send_byte(8'h7D);
                send_byte(value ^ 8'h20);
            end else begin
                send_byte(value);
            end
        end
    endtask

    task send_packet;
        input [7:0] kind;
        input [7:0] count;
        input [7:0] address;
        input [31:0] data;
        reg [7:0] crc;
        begin
            crc = crc_step(crc_step(crc_step(8'h00, kind), count), address);
            if (count == 8'd5)
                crc = crc_step(crc_step(crc_step(crc_step(crc, data[31:24]), data[23:16]), data[15:8]), data[7:0]);
            send_byte(8'h7E);
            send_framed(kind);
            send_framed(count);
            send_framed(address);
            if (count == 8'd5) begin
                send_framed(data[31:24]);
                send_framed(data[23:16]);
                send_framed(data[15:8]);
                send_framed(data[7:0]);
            end
            send_framed(crc);
        end
    endtask

    task read_register;
        input [7:0] address;
        output [31:0] value;
        integer earlier;
        integer waited;
        begin
            earlier = responses;
            send_packet(8'h02, 8'd1, address, 32'd0);
            waited = 0;
            while (responses == earlier && waited < 2000) begin
                @(posedge host_clk);
                waited = waited + 1;
            end
            if (responses == earlier || response_address !== address) begin
                $display("FAIL memory BIST bench: no READ_DATA for address %h", address);
                $finish;
            end
            value = response_data;
        end
    endtask

    // Wait for STATUS.BIST_DONE, polling every 5 us, and report the run.
    integer started_at;
    integer runs = 0;
    integer failures = 0;
    reg [31:0] status;

    task finish_run;
        input [8*8-1:0] how;
        integer polls;
        begin
            polls = 0;
            status = 32'd0;
            while (status[5] !== 1'b1 && polls < 600) begin
                #5000;
                read_register(STATUS, status);
                polls = polls + 1;
            end
            runs = runs + 1;
            $display("RUN start=%0s cycles=%0d status=%h done=%b pass=%b fail_id=%0d",
                how, core_cycles - started_at, status, status[5], status[6], status[11:8]);
            if (status[5] !== 1'b1 || status[11:8] !== EXPECT_ID || status[6] !== (EXPECT_ID == 15)) begin
                failures = failures + 1;
                $display("ERROR run started by %0s: expected done with fail_id %0d", how, EXPECT_ID);
            end
        end
    endtask

    reg [31:0] value;
    reg [8*8-1:0] start;

    initial begin
        if (!$value$plusargs("start=%s", start))
            start = "both";
        `ifdef FAULT
        `include "bist_fault.vh"
        `endif

        #200;
        rst_n = 1'b1;
        repeat (20) @(posedge host_clk);
        read_register(8'h00, value);
        if (value !== CHIP_ID) begin
            $display("FAIL memory BIST bench: ID reads %h, expected %h", value, CHIP_ID);
            $finish;
        end
        read_register(STATUS, status);
        if (status[5] !== 1'b0 || status[4] !== 1'b0) begin
            $display("FAIL memory BIST bench: STATUS %h after reset shows BIST", status);
            $finish;
        end

        // a rising edge on the pin, held for ten core cycles
        if (start == "pin" || start == "both") begin
            @(posedge core_clk);
            started_at = core_cycles;
            bist_start = 1'b1;
            repeat (10) @(posedge core_clk);
            bist_start = 1'b0;
            finish_run("pin");
        end

        // CTRL.BIST_START by a host WRITE; BIST_DONE clears as it starts
        if (start == "host" || start == "both") begin
            started_at = core_cycles;
            send_packet(8'h01, 8'd5, CTRL, 32'h0000_0004);
            read_register(STATUS, status);
            if (status[4] !== 1'b1 || status[5] !== 1'b0) begin
                failures = failures + 1;
                $display("ERROR STATUS %h right after the WRITE: BIST is not running", status);
            end
            finish_run("host");
        end

        if (runs > 0 && failures == 0 && link_errors == 0)
            $display("PASS memory BIST bench");
        else
            $display("FAIL memory BIST bench: %0d run(s), %0d failure(s), %0d link error(s)", runs, failures, link_errors);
        $finish;
    end

endmodule
