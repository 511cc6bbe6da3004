// Memory BIST unit testbench of photinia-compact on the SRAM wrappers and the kit's macro models
`timescale 1ns / 1ps

module mbist_compact_tb;

    parameter LANES = 1;

    localparam PORTS = 2 + 2 * LANES;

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
    wire [10:0]         bist_addr;
    wire [63:0]         bist_din;
    wire                bist_late_men;
    wire                bist_late_wen;
    wire                bist_late_ren;
    wire [10:0]         bist_late_addr;
    wire [63:0]         bist_late_din;
    wire [1:0]          rgb_bist_en;
    wire [LANES-1:0]    lane_bist_en_a;
    wire [LANES-1:0]    lane_bist_en_b;
    wire [127:0]        rgb_bist_dout;
    wire [32*LANES-1:0] lane_bist_dout;

    mbist_compact #(.LANES(LANES)) dut (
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
        .bist_late_men(bist_late_men),
        .bist_late_wen(bist_late_wen),
        .bist_late_ren(bist_late_ren),
        .bist_late_addr(bist_late_addr),
        .bist_late_din(bist_late_din),
        .rgb_bist_en(rgb_bist_en),
        .lane_bist_en_a(lane_bist_en_a),
        .lane_bist_en_b(lane_bist_en_b),
        .rgb_bist_dout(rgb_bist_dout),
        .lane_bist_dout(lane_bist_dout)
    );

    // buffer SRAMs, functional side idle as in the held resets: bank 0 on
    // the BIST bus, bank 1 on its delayed copy
    wire [63:0] rgb_dout [0:1];

    rgb_sram_compact bank0 (
        .clk(clk),
        .rst_n(rst_n),
        .men(1'b0),
        .wen(1'b0),
        .ren(1'b0),
        .addr(11'd0),
        .din(64'd0),
        .bm({64{1'b1}}),
        .dout(rgb_dout[0]),
        .bist_en(rgb_bist_en[0]),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_din(bist_din)
    );

    rgb_sram_compact bank1 (
        .clk(clk),
        .rst_n(rst_n),
        .men(1'b0),
        .wen(1'b0),
        .ren(1'b0),
        .addr(11'd0),
        .din(64'd0),
        .bm({64{1'b1}}),
        .dout(rgb_dout[1]),
        .bist_en(rgb_bist_en[1]),
        .bist_men(bist_late_men),
        .bist_wen(bist_late_wen),
        .bist_ren(bist_late_ren),
        .bist_addr(bist_late_addr),
        .bist_din(bist_late_din)
    );

    assign rgb_bist_dout = {rgb_dout[1], rgb_dout[0]};

    // lane SRAMs
    genvar k;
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

    // Slow macro model: A_DOUT shows a wrong word until 9.05 ns after the
    // read edge. A constant is used rather than X because the compare lets
    // X through. It is switched off while a DOUT bit is forced.
    reg slow_model = 1'b1;

    `define SLOW_DOUT(BANK) \
        always @(posedge clk) begin : slow_dout_``BANK \
            reg read_now; \
            reg read_before; \
            read_now = slow_model && BANK.macro.A_BIST_EN === 1'b1 \
                && BANK.macro.A_BIST_MEN === 1'b1 && BANK.macro.A_BIST_REN === 1'b1; \
            #0.1; \
            if (read_now) begin \
                force BANK.macro.A_DOUT = 64'h5a5a_a5a5_3c3c_c3c3; \
            end else if (read_before) begin \
                #0.617; \
                release BANK.macro.A_DOUT; \
            end \
            read_before = read_now; \
        end

    `SLOW_DOUT(bank0)
    `SLOW_DOUT(bank1)

    // accesses at the macro pins and on the lane ports
    integer cycle = 0;
    integer port_writes [0:PORTS-1];
    integer port_reads [0:PORTS-1];
    integer lane_enable_errors = 0;
    integer port_index;
    integer open_lanes;

    task automatic clear_counts;
        integer i;
        begin
            for (i = 0; i < PORTS; i = i + 1) begin
                port_writes[i] = 0;
                port_reads[i] = 0;
            end
        end
    endtask

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (bank0.macro.A_BIST_EN && bank0.macro.A_BIST_MEN) begin
            port_writes[0] = port_writes[0] + bank0.macro.A_BIST_WEN;
            port_reads[0] = port_reads[0] + bank0.macro.A_BIST_REN;
        end
        if (bank1.macro.A_BIST_EN && bank1.macro.A_BIST_MEN) begin
            port_writes[1] = port_writes[1] + bank1.macro.A_BIST_WEN;
            port_reads[1] = port_reads[1] + bank1.macro.A_BIST_REN;
        end
        open_lanes = 0;
        for (port_index = 0; port_index < LANES; port_index = port_index + 1)
            open_lanes = open_lanes + lane_bist_en_a[port_index] + lane_bist_en_b[port_index];
        if (open_lanes > 1 || (open_lanes == 1 && rgb_bist_en != 2'b00))
            lane_enable_errors = lane_enable_errors + 1;
        if (bist_men && rst_n)
            for (port_index = 0; port_index < LANES; port_index = port_index + 1) begin
                if (lane_bist_en_a[port_index]) begin
                    port_writes[2 + 2 * port_index] = port_writes[2 + 2 * port_index] + bist_wen;
                    port_reads[2 + 2 * port_index] = port_reads[2 + 2 * port_index] + bist_ren;
                end
                if (lane_bist_en_b[port_index]) begin
                    port_writes[3 + 2 * port_index] = port_writes[3 + 2 * port_index] + bist_wen;
                    port_reads[3 + 2 * port_index] = port_reads[3 + 2 * port_index] + bist_ren;
                end
            end
        if (!busy && (rgb_bist_en != 0 || lane_bist_en_a != 0 || lane_bist_en_b != 0 || bist_men || bist_late_men))
            lane_enable_errors = lane_enable_errors + 1;
    end

    task automatic check_coverage;
        integer i;
        integer words;
        integer complete;
        begin
            complete = 1;
            for (i = 0; i < PORTS; i = i + 1) begin
                words = (i < 2) ? 2048 : 256;
                if (port_writes[i] != 5 * words || port_reads[i] != 5 * words) begin
                    complete = 0;
                    $display("     port %0d: %0d writes, %0d reads", i, port_writes[i], port_reads[i]);
                end
            end
            check(complete == 1, "five writes and five reads of every word of every macro port");
        end
    endtask

    // one stuck cell, applied after every clock edge while enabled
    integer cell_fault_bank = -1;
    integer cell_fault_address = 0;
    integer cell_fault_bit = 0;
    reg     cell_fault_value = 1'b0;

    always @(negedge clk) begin
        if (cell_fault_bank == 0)
            bank0.macro.i_SRAM_1P_behavioral_bm_bist.memory[cell_fault_address][cell_fault_bit] = cell_fault_value;
        if (cell_fault_bank == 1)
            bank1.macro.i_SRAM_1P_behavioral_bm_bist.memory[cell_fault_address][cell_fault_bit] = cell_fault_value;
    end

    // one run from a start pulse to done
    integer run_cycles;
    integer id_seen_early;

    task automatic run_bist(input [8*80-1:0] what);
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
            while (busy && cycle - started < 200000)
                @(negedge clk);
            run_cycles = cycle - started;
            check(!busy && done, what);
            $display("%0s: %0d cycles, pass %0d, fail_id %0d", what, run_cycles, pass, fail_id);
        end
    endtask

    integer i;
    integer zero_words;
    integer low_cycles;
    integer high_cycles;
    integer expected_last;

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
        // 46,080 to 50,688 with one lane, and 5,144 more for each further lane
        low_cycles = 46080 + (LANES - 1) * 5144;
        high_cycles = 50688 + (LANES - 1) * 5144;
        check(run_cycles >= low_cycles && run_cycles <= high_cycles, "BIST cycle count");
        zero_words = 0;
        for (i = 0; i < 2048; i = i + 1) begin
            if (bank0.macro.i_SRAM_1P_behavioral_bm_bist.memory[i] === 64'd0)
                zero_words = zero_words + 1;
            if (bank1.macro.i_SRAM_1P_behavioral_bm_bist.memory[i] === 64'd0)
                zero_words = zero_words + 1;
        end
        check(zero_words == 4096, "buffer SRAMs hold zeros after the last element");

        // DOUT bits stuck on each buffer SRAM
        slow_model = 1'b0;
        repeat (2) @(negedge clk);
        force bank0.macro.A_DOUT[17] = 1'b1;
        run_bist("bank 0 DOUT bit 17 stuck at 1");
        check(pass == 1'b0 && fail_id == 4'd0, "fail_id 0 for the bank 0 SRAM");
        release bank0.macro.A_DOUT[17];

        force bank1.macro.A_DOUT[40] = 1'b0;
        run_bist("bank 1 DOUT bit 40 stuck at 0");
        check(pass == 1'b0 && fail_id == 4'd1, "fail_id 1 for the bank 1 SRAM");
        release bank1.macro.A_DOUT[40];

        force bank1.macro.A_DOUT[0] = 1'b1;
        run_bist("bank 1 DOUT bit 0 stuck at 1");
        check(pass == 1'b0 && fail_id == 4'd1, "fail_id 1 for the bank 1 SRAM, stuck at 1");
        release bank1.macro.A_DOUT[0];

        force bank0.macro.A_DOUT[63] = 1'b0;
        run_bist("bank 0 DOUT bit 63 stuck at 0");
        check(pass == 1'b0 && fail_id == 4'd0, "fail_id 0 for the bank 0 SRAM, stuck at 0");
        release bank0.macro.A_DOUT[63];

        // lane ports keep their release 1.0 numbers
        force lane[0].sram.macro_a_dout[31] = 1'b0;
        run_bist("lane 0 port A DOUT bit stuck at 0");
        check(pass == 1'b0 && fail_id == 4'd8, "fail_id 8 for lane 0 port A");
        release lane[0].sram.macro_a_dout[31];

        force lane[LANES-1].sram.macro_b_dout[0] = 1'b1;
        run_bist("last lane port B DOUT bit stuck at 1");
        expected_last = 9 + 2 * (LANES - 1);
        check(pass == 1'b0 && fail_id == expected_last, "fail_id of the last lane port B");
        release lane[LANES-1].sram.macro_b_dout[0];

        // a buffer fault is found before a lane fault
        force bank1.macro.A_DOUT[5] = 1'b1;
        force lane[0].sram.macro_a_dout[3] = 1'b1;
        run_bist("bank 1 and lane 0 port A faulty");
        check(pass == 1'b0 && fail_id == 4'd1, "first failing port reported");
        release bank1.macro.A_DOUT[5];
        release lane[0].sram.macro_a_dout[3];
        slow_model = 1'b1;

        // one stuck cell in the middle of the bank 1 SRAM
        cell_fault_bank = 1;
        cell_fault_address = 1500;
        cell_fault_bit = 33;
        cell_fault_value = 1'b0;
        run_bist("bank 1 cell 1500 bit 33 stuck at 0");
        check(pass == 1'b0 && fail_id == 4'd1, "fail_id 1 for one stuck cell");
        cell_fault_bank = 0;
        cell_fault_address = 2047;
        cell_fault_bit = 0;
        cell_fault_value = 1'b1;
        run_bist("bank 0 cell 2047 bit 0 stuck at 1");
        check(pass == 1'b0 && fail_id == 4'd0, "fail_id 0 for one stuck cell");
        cell_fault_bank = -1;

        // good again, and a start while running is ignored
        @(negedge clk);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        repeat (20000) @(negedge clk);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        clear_counts();
        while (busy)
            @(negedge clk);
        check(done && pass && fail_id == 4'd15, "pass after faults removed");
        check(port_writes[0] < 5 * 2048, "start while running does not restart the march");

        // reset in the middle of a run
        @(negedge clk);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        repeat (7000) @(negedge clk);
        rst_n = 1'b0;
        #1;
        check(!busy && !done && !pass && fail_id == 4'd0 && rgb_bist_en == 0 && !bist_men && !bist_late_men,
              "reset stops BIST at once");
        @(negedge clk);
        rst_n = 1'b1;
        repeat (5) @(negedge clk);
        run_bist("after a reset in mid-run");
        check(pass == 1'b1 && fail_id == 4'd15, "pass after a reset in mid-run");
        check_coverage();

        check(lane_enable_errors == 0, "one lane port enabled at a time, none outside a run");
        $display("mbist_compact LANES=%0d: %0d passed, %0d failed", LANES, passed, failed);
        if (failed == 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

    initial begin
        #20_000_000;
        $display("FAIL: timeout");
        $finish;
    end

endmodule
