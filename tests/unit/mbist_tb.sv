// Memory BIST unit testbench on the SRAM wrappers and the kit's macro models
`timescale 1ns / 1ps

module mbist_tb;

    parameter LANES = 2;

    localparam PORTS = 8 + 2 * LANES;

    reg clk = 1'b0;
    reg rst_n = 1'b1;

    always #4.1665 clk = ~clk;

    integer passed = 0;
    integer failed = 0;

    task automatic check(input condition, input [8*80-1:0] what);
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL %0t: %0s", $time, what);
            end
        end
    endtask

    // design under test
    reg                 start = 1'b0;
    wire                busy;
    wire                done;
    wire                pass;
    wire [3:0]          fail_id;
    wire                bist_men;
    wire                bist_wen;
    wire                bist_ren;
    wire [8:0]          bist_addr;
    wire [63:0]         bist_din;
    wire [7:0]          rgb_bist_en;
    wire [LANES-1:0]    lane_bist_en_a;
    wire [LANES-1:0]    lane_bist_en_b;
    wire [63:0]         rgb_bist_dout;
    wire [32*LANES-1:0] lane_bist_dout;

    mbist #(.LANES(LANES)) dut (
        .clk(clk),
        .rst_n(rst_n),
        .start(start),
        .busy(busy),
        .done(done),
        .pass(pass),
        .fail_id(fail_id),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_din(bist_din),
        .rgb_bist_en(rgb_bist_en),
        .lane_bist_en_a(lane_bist_en_a),
        .lane_bist_en_b(lane_bist_en_b),
        .rgb_bist_dout(rgb_bist_dout),
        .lane_bist_dout(lane_bist_dout)
    );

    // buffer SRAMs, functional side idle as in the held resets
    wire [63:0] rgb_dout [0:7];
    wire [63:0] rgb_selected [0:8];

    assign rgb_selected[0] = 64'd0;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : rgb
            rgb_sram sram (
                .clk(clk),
                .rst_n(rst_n),
                .men(1'b0),
                .wen(1'b0),
                .ren(1'b0),
                .addr(9'd0),
                .din(64'd0),
                .bm({64{1'b1}}),
                .dout(rgb_dout[k]),
                .bist_en(rgb_bist_en[k]),
                .bist_men(bist_men),
                .bist_wen(bist_wen),
                .bist_ren(bist_ren),
                .bist_addr(bist_addr),
                .bist_din(bist_din)
            );

            assign rgb_selected[k + 1] = rgb_selected[k] | (rgb_bist_en[k] ? rgb_dout[k] : 64'd0);
        end
    endgenerate

    assign rgb_bist_dout = rgb_selected[8];

    // lane SRAMs
    generate
        for (k = 0; k < LANES; k = k + 1) begin : lane
            wire [31:0] a_dout;
            wire [31:0] b_dout;

            lane_sram sram (
                .clk(clk),
                .rst_n(rst_n),
                .a_men(1'b0),
                .a_wen(1'b0),
                .a_ren(1'b0),
                .a_addr(8'd0),
                .a_din(32'd0),
                .a_dout(a_dout),
                .b_men(1'b0),
                .b_wen(1'b0),
                .b_ren(1'b0),
                .b_addr(8'd0),
                .b_din(32'd0),
                .b_dout(b_dout),
                .bist_en_a(lane_bist_en_a[k]),
                .bist_en_b(lane_bist_en_b[k]),
                .bist_men(bist_men),
                .bist_wen(bist_wen),
                .bist_ren(bist_ren),
                .bist_addr(bist_addr[7:0]),
                .bist_din(bist_din[31:0])
            );

            assign lane_bist_dout[32*k +: 32] = lane_bist_en_b[k] ? b_dout : a_dout;
        end
    endgenerate

    // bus protocol and coverage
    wire [PORTS-1:0] enables;

    generate
        for (k = 0; k < LANES; k = k + 1) begin : port_order
            assign enables[8 + 2*k] = lane_bist_en_a[k];
            assign enables[9 + 2*k] = lane_bist_en_b[k];
        end
    endgenerate

    assign enables[7:0] = rgb_bist_en;

    reg [PORTS-1:0] enables_last = {PORTS{1'b0}};
    integer cycle = 0;
    integer enable_change_cycle = -100;
    integer access_cycle = -100;
    integer protocol_errors = 0;
    integer port_writes [0:PORTS-1];
    integer port_reads [0:PORTS-1];
    integer port_index;
    integer open_ports;

    task automatic clear_counts;
        integer i;
        begin
            for (i = 0; i < PORTS; i = i + 1) begin
                port_writes[i] = 0;
                port_reads[i] = 0;
            end
        end
    endtask

    // rst_n cuts a run anywhere, so it is left out
    always @(posedge clk) begin
        cycle = cycle + 1;
        if (!rst_n)
            access_cycle = -100;
        open_ports = 0;
        for (port_index = 0; port_index < PORTS; port_index = port_index + 1)
            if (enables[port_index])
                open_ports = open_ports + 1;
        if (enables != enables_last && rst_n) begin
            if (cycle - access_cycle < 3)
                protocol_errors = protocol_errors + 1;
            enable_change_cycle = cycle;
        end
        if (bist_men) begin
            if (open_ports != 1 || cycle - enable_change_cycle < 3)
                protocol_errors = protocol_errors + 1;
            if (bist_wen && bist_ren)
                protocol_errors = protocol_errors + 1;
            access_cycle = cycle;
            for (port_index = 0; port_index < PORTS; port_index = port_index + 1) begin
                if (enables[port_index] && bist_wen)
                    port_writes[port_index] = port_writes[port_index] + 1;
                if (enables[port_index] && bist_ren)
                    port_reads[port_index] = port_reads[port_index] + 1;
            end
        end
        if (!busy && (enables != 0 || bist_men))
            protocol_errors = protocol_errors + 1;
        enables_last = enables;
    end

    // one stuck cell, applied after every clock edge while enabled
    integer cell_fault_macro = -1;
    integer cell_fault_address = 0;
    integer cell_fault_bit = 0;
    reg     cell_fault_value = 1'b0;

    always @(negedge clk) begin
        if (cell_fault_macro == 2)
            rgb[2].sram.macro.i_SRAM_1P_behavioral_bm_bist.memory[cell_fault_address][cell_fault_bit] = cell_fault_value;
        if (cell_fault_macro == 100 + LANES - 1)
            lane[LANES-1].sram.macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[cell_fault_address][cell_fault_bit] = cell_fault_value;
    end

    // one run from a start pulse to done
    integer run_cycles;

    task automatic run_bist(input [8*80-1:0] what);
        integer guard;
        integer started;
        begin
            clear_counts();
            @(negedge clk);
            start = 1'b1;
            @(negedge clk);
            start = 1'b0;
            check(busy == 1'b1 && done == 1'b0, "busy the cycle after start");
            check(fail_id == 4'd15, "fail_id reads 15 while running without a failure");
            started = cycle;
            guard = 0;
            while (busy && guard < 200000) begin
                @(negedge clk);
                guard = guard + 1;
            end
            run_cycles = cycle - started;
            check(!busy && done, what);
            $display("%0s: %0d cycles, pass %0d, fail_id %0d", what, run_cycles, pass, fail_id);
        end
    endtask

    task automatic check_coverage;
        integer i;
        integer words;
        integer complete;
        begin
            complete = 1;
            for (i = 0; i < PORTS; i = i + 1) begin
                words = (i < 8) ? 512 : 256;
                if (port_writes[i] != 5 * words || port_reads[i] != 5 * words) begin
                    complete = 0;
                    $display("     port %0d: %0d writes, %0d reads", i, port_writes[i], port_reads[i]);
                end
            end
            check(complete == 1, "five writes and five reads of every word of every port");
        end
    endtask

    integer i;
    integer zero_words;
    integer expected_cycles;

    initial begin
        #1;
        rst_n = 1'b0;
        #30;
        check(busy == 1'b0 && done == 1'b0 && pass == 1'b0 && fail_id == 4'd0, "reset state");
        @(negedge clk);
        rst_n = 1'b1;
        repeat (5) @(negedge clk);

        // good memories
        run_bist("good memories");
        check(pass == 1'b1 && fail_id == 4'd15, "pass with fail_id 15 on good memories");
        check_coverage();
        expected_cycles = 8 * 5120 + LANES * 2 * 2560;
        check(run_cycles > expected_cycles && run_cycles < expected_cycles + PORTS * 20, "one operation a cycle");
        zero_words = 0;
        for (i = 0; i < 512; i = i + 1)
            if (rgb[7].sram.macro.i_SRAM_1P_behavioral_bm_bist.memory[i] === 64'd0)
                zero_words = zero_words + 1;
        for (i = 0; i < 256; i = i + 1)
            if (lane[LANES-1].sram.macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[i] === 32'd0)
                zero_words = zero_words + 1;
        check(zero_words == 768, "memories hold zeros after the last element");

        // a DOUT bit stuck at 1 on buffer SRAM 5
        force rgb[5].sram.macro_dout[17] = 1'b1;
        run_bist("rgb 5 DOUT bit stuck at 1");
        check(pass == 1'b0 && fail_id == 4'd5, "fail_id 5");
        release rgb[5].sram.macro_dout[17];

        // a DOUT bit stuck at 0 on lane 0 port A
        force lane[0].sram.macro_a_dout[31] = 1'b0;
        run_bist("lane 0 port A DOUT bit stuck at 0");
        check(pass == 1'b0 && fail_id == 4'd8, "fail_id 8");
        release lane[0].sram.macro_a_dout[31];

        // the last port: last lane port B
        force lane[LANES-1].sram.macro_b_dout[0] = 1'b1;
        run_bist("last lane port B DOUT bit stuck at 1");
        check(pass == 1'b0 && fail_id == 4'd7 + 2 * LANES, "fail_id of the last lane port B");
        release lane[LANES-1].sram.macro_b_dout[0];

        // two faults: the first port in test order is reported
        force rgb[6].sram.macro_dout[63] = 1'b0;
        force lane[0].sram.macro_b_dout[7] = 1'b1;
        run_bist("rgb 6 and lane 0 port B faulty");
        check(pass == 1'b0 && fail_id == 4'd6, "first failing port reported");
        release rgb[6].sram.macro_dout[63];
        release lane[0].sram.macro_b_dout[7];

        // one stuck cell in the middle of buffer SRAM 2
        cell_fault_macro = 2;
        cell_fault_address = 300;
        cell_fault_bit = 40;
        cell_fault_value = 1'b0;
        run_bist("rgb 2 cell 300 bit 40 stuck at 0");
        check(pass == 1'b0 && fail_id == 4'd2, "fail_id 2 for one stuck cell");

        // one stuck cell of the last lane, seen by both of its ports
        cell_fault_macro = 100 + LANES - 1;
        cell_fault_address = 255;
        cell_fault_bit = 9;
        cell_fault_value = 1'b1;
        run_bist("last lane cell 255 bit 9 stuck at 1");
        check(pass == 1'b0 && fail_id == 4'd6 + 2 * LANES, "fail_id of the last lane port A");
        cell_fault_macro = -1;

        // good again, and a start while running is ignored
        clear_counts();
        @(negedge clk);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        repeat (20000) @(negedge clk);
        check(busy == 1'b1 && dut.port > 0, "running into the buffer SRAMs");
        i = dut.port;
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        @(negedge clk);
        check(busy == 1'b1 && dut.port == i, "start while running ignored");
        while (busy)
            @(negedge clk);
        check(done && pass && fail_id == 4'd15, "pass after faults removed");

        // reset in the middle of a run
        @(negedge clk);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        repeat (7000) @(negedge clk);
        rst_n = 1'b0;
        #1;
        check(!busy && !done && !pass && fail_id == 4'd0 && enables == 0 && !bist_men, "reset stops BIST at once");
        @(negedge clk);
        rst_n = 1'b1;
        repeat (5) @(negedge clk);
        run_bist("after a reset in mid-run");
        check(pass == 1'b1 && fail_id == 4'd15, "pass after a reset in mid-run");
        check_coverage();

        check(protocol_errors == 0, "enables change only with the bus idle three cycles");
        $display("mbist LANES=%0d: %0d passed, %0d failed", LANES, passed, failed);
        if (failed != 0)
            $fatal(1, "mbist unit test failed");
        $finish;
    end

    initial begin
        #20_000_000;
        $display("mbist LANES=%0d: %0d passed, %0d failed", LANES, passed, failed + 1);
        $fatal(1, "mbist unit test timed out");
    end

endmodule
