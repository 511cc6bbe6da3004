// Range-gate buffer unit testbenches of photinia-compact
`timescale 1ns / 1ps

// One rgb_sram_compact driven directly at its ports. A legal sequence runs
// first, then the access named by +case= breaks the two-edge rule.
module rgb_sram_compact_tb;

    reg clk = 1'b0;
    reg rst_n = 1'b1;

    always #4.1665 clk = ~clk;

    initial begin
        #1;
        rst_n = 1'b0;
    end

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

    reg         men = 1'b0;
    reg         wen = 1'b0;
    reg         ren = 1'b0;
    reg  [10:0] addr = 11'd0;
    reg  [63:0] din = 64'd0;
    reg  [63:0] bm = 64'd0;
    wire [63:0] dout;
    reg         bist_en = 1'b0;
    reg         bist_men = 1'b0;
    reg         bist_wen = 1'b0;
    reg         bist_ren = 1'b0;
    reg  [10:0] bist_addr = 11'd0;
    reg  [63:0] bist_din = 64'd0;

    rgb_sram_compact dut (
        .clk(clk),
        .rst_n(rst_n),
        .men(men),
        .wen(wen),
        .ren(ren),
        .addr(addr),
        .din(din),
        .bm(bm),
        .dout(dout),
        .bist_en(bist_en),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_din(bist_din)
    );

    function [63:0] pattern(input integer address);
        pattern = {16'(address), 16'hc3a5, ~16'(address), 16'(address * 7)};
    endfunction

    // legal accesses: the enable for one edge, everything else held for two
    task automatic func_access(input write, input integer address, input [63:0] data, input [63:0] mask);
        begin
            men <= 1'b1;
            wen <= write;
            ren <= !write;
            addr <= address;
            din <= data;
            bm <= mask;
            @(posedge clk);
            men <= 1'b0;
            @(posedge clk);
            wen <= 1'b0;
            ren <= 1'b0;
        end
    endtask

    task automatic bist_access(input write, input integer address, input [63:0] data);
        begin
            bist_men <= 1'b1;
            bist_wen <= write;
            bist_ren <= !write;
            bist_addr <= address;
            bist_din <= data;
            @(posedge clk);
            bist_men <= 1'b0;
            @(posedge clk);
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
        end
    endtask

    // The DOUT register must keep the old word at the first edge after a
    // read and show the new one after the second.
    task automatic read_check(input bist, input integer address, input [63:0] expected);
        reg [63:0] previous;
        begin
            previous = dout;
            if (bist) begin
                bist_men <= 1'b1;
                bist_wen <= 1'b0;
                bist_ren <= 1'b1;
                bist_addr <= address;
            end else begin
                men <= 1'b1;
                wen <= 1'b0;
                ren <= 1'b1;
                addr <= address;
            end
            @(posedge clk);
            men <= 1'b0;
            bist_men <= 1'b0;
            @(posedge clk);
            ren <= 1'b0;
            bist_ren <= 1'b0;
            #1;
            check(dout === previous, "DOUT register holds at the first edge after a read");
            @(posedge clk);
            #1;
            check(dout === expected, "DOUT register takes the read at the second edge");
        end
    endtask

    task automatic legal_sequence;
        integer i;
        reg [63:0] merged;
        begin
            // functional port, with the bit mask
            for (i = 0; i < 6; i = i + 1)
                func_access(1'b1, i * 409, pattern(i * 409), {64{1'b1}});
            func_access(1'b1, 409, 64'h0123_4567_89ab_cdef, {{32{1'b1}}, 32'd0});
            merged = pattern(409);
            merged[63:32] = 32'h0123_4567;
            read_check(1'b0, 409, merged);
            read_check(1'b0, 0, pattern(0));
            read_check(1'b0, 2045, pattern(2045));
            func_access(1'b1, 818, 64'hffff_ffff_ffff_ffff, 64'd0);
            read_check(1'b0, 818, pattern(818));

            // a write between a read and its DOUT edge leaves the register alone
            men <= 1'b1;
            ren <= 1'b1;
            addr <= 11'd1227;
            @(posedge clk);
            men <= 1'b0;
            @(posedge clk);
            ren <= 1'b0;
            func_access(1'b1, 7, 64'd7, {64{1'b1}});
            #1;
            check(dout === pattern(1227), "read data kept through a later write");

            // BIST port, after the enable settles
            bist_en <= 1'b1;
            repeat (3) @(posedge clk);
            for (i = 0; i < 4; i = i + 1)
                bist_access(1'b1, 2047 - i * 300, ~pattern(i));
            for (i = 0; i < 4; i = i + 1)
                read_check(1'b1, 2047 - i * 300, ~pattern(i));
            bist_en <= 1'b0;
            repeat (3) @(posedge clk);
            read_check(1'b0, 2047, ~pattern(0));
        end
    endtask

    reg [8*32-1:0] test_case;

    initial begin
        if (!$value$plusargs("case=%s", test_case))
            test_case = "legal";
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        repeat (3) @(posedge clk);

        legal_sequence;
        repeat (2) @(posedge clk);
        $display("legal sequence done");

        case (test_case)
            "legal": ;
            "func_read_write": begin
                // a read and then a write at the next edge
                $display("violation %0s", test_case);
                men <= 1'b1;
                wen <= 1'b0;
                ren <= 1'b1;
                addr <= 11'd100;
                @(posedge clk);
                wen <= 1'b1;
                ren <= 1'b0;
                din <= 64'd5;
                bm <= {64{1'b1}};
                @(posedge clk);
                men <= 1'b0;
                @(posedge clk);
            end
            "func_double_read": begin
                // the same read at two edges, with everything else held
                $display("violation %0s", test_case);
                men <= 1'b1;
                wen <= 1'b0;
                ren <= 1'b1;
                addr <= 11'd150;
                @(posedge clk);
                @(posedge clk);
                men <= 1'b0;
                @(posedge clk);
            end
            "func_address": begin
                // the address moves for the edge after a write
                $display("violation %0s", test_case);
                men <= 1'b1;
                wen <= 1'b1;
                ren <= 1'b0;
                addr <= 11'd200;
                din <= 64'd9;
                bm <= {64{1'b1}};
                @(posedge clk);
                men <= 1'b0;
                addr <= 11'd201;
                @(posedge clk);
            end
            "bist_double_read": begin
                bist_en <= 1'b1;
                repeat (3) @(posedge clk);
                $display("violation %0s", test_case);
                bist_men <= 1'b1;
                bist_wen <= 1'b0;
                bist_ren <= 1'b1;
                bist_addr <= 11'd300;
                @(posedge clk);
                @(posedge clk);
                bist_men <= 1'b0;
                @(posedge clk);
            end
            "bist_address": begin
                bist_en <= 1'b1;
                repeat (3) @(posedge clk);
                $display("violation %0s", test_case);
                bist_men <= 1'b1;
                bist_wen <= 1'b0;
                bist_ren <= 1'b1;
                bist_addr <= 11'd400;
                @(posedge clk);
                bist_men <= 1'b0;
                bist_addr <= 11'd1424;
                @(posedge clk);
            end
            default: begin
                $display("FAIL: unknown case %0s", test_case);
                failed = failed + 1;
            end
        endcase

        men <= 1'b0;
        bist_men <= 1'b0;
        repeat (4) @(posedge clk);
        $display("rgb_sram_compact %0s: %0d checks passed, %0d failed", test_case, passed, failed);
        if (failed == 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

endmodule


// rgb_ctrl_compact with its two SRAM wrappers, lane_sched, lane SRAMs and
// mbist_compact: fill, swap and load in normal operation, then BIST
module rgb_compact_tb;

    parameter LANES = 1;

    reg clk = 1'b0;
    reg rst_n = 1'b1;
    reg rx_hold = 1'b0;
    reg proc_hold = 1'b0;

    always #4.1665 clk = ~clk;

    initial begin
        #1;
        rst_n = 1'b0;
    end

    // clear registers as in test_ctrl: a hold set at one edge clears at the
    // edge after the next
    reg rx_clear = 1'b1;
    reg proc_clear = 1'b1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_clear <= 1'b1;
            proc_clear <= 1'b1;
        end else begin
            rx_clear <= rx_hold;
            proc_clear <= proc_hold;
        end
    end

    integer seed;
    integer passed = 0;
    integer failed = 0;

    task automatic check(input condition, input [8*96-1:0] what);
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                if (failed <= 40)
                    $display("FAIL %0t: %0s", $time, what);
            end
        end
    endtask

    function integer random_below(input integer n);
        random_below = {$random(seed)} % n;
    endfunction

    // every sample names its dwell attempt, pulse and gate
    function [31:0] sample(input integer serial, input integer pulse, input integer gate);
        sample = {serial[11:0], pulse[3:0], gate[7:0], gate[7:0] ^ serial[7:0] ^ 8'h5a};
    endfunction

    // design under test
    reg         wr_valid = 1'b0;
    reg  [3:0]  wr_pulse = 4'd0;
    reg  [7:0]  wr_gate = 8'd0;
    reg  [31:0] wr_data = 32'd0;
    reg         dwell_done = 1'b0;
    reg  [8:0]  dwell_gates = 9'd0;
    reg  [2:0]  cfg_passes = 3'd4;
    reg         cfg_notch = 1'b1;
    wire        dwell_accepted;
    wire        dwell_overrun;
    wire        reader_busy;

    wire [1:0]  next_lane;
    wire        next_free;
    wire        gate_taken;
    reg  [LANES-1:0] lane_free;

    wire        ld_valid;
    wire [1:0]  ld_lane;
    wire [3:0]  ld_pulse;
    wire [31:0] ld_data;
    wire        ld_first;
    wire        ld_last;
    wire [7:0]  ld_gate;
    wire [7:0]  ld_dwell;
    wire [2:0]  ld_passes;
    wire        ld_notch;
    reg  [LANES-1:0] ld_ready;

    wire        bist_men;
    wire        bist_wen;
    wire        bist_ren;
    wire [10:0] bist_addr;
    wire [63:0] bist_din;
    wire        bist_late_men;
    wire        bist_late_wen;
    wire        bist_late_ren;
    wire [10:0] bist_late_addr;
    wire [63:0] bist_late_din;
    wire [1:0]  rgb_bist_en;
    wire [127:0] rgb_bist_dout;
    wire [LANES-1:0] lane_bist_en_a;
    wire [LANES-1:0] lane_bist_en_b;
    wire [32*LANES-1:0] lane_bist_dout;

    wire [LANES-1:0] out_ready;
    wire        est_valid;
    wire [3:0]  est_pulse;
    wire [31:0] est_data;
    wire        est_last;

    rgb_ctrl_compact #(.LANES(LANES)) dut (
        .clk(clk),
        .rst_n(rst_n),
        .rx_clear(rx_clear),
        .proc_clear(proc_clear),
        .wr_valid(wr_valid),
        .wr_pulse(wr_pulse),
        .wr_gate(wr_gate),
        .wr_data(wr_data),
        .dwell_done(dwell_done),
        .dwell_gates(dwell_gates),
        .cfg_passes(cfg_passes),
        .cfg_notch(cfg_notch),
        .dwell_accepted(dwell_accepted),
        .dwell_overrun(dwell_overrun),
        .reader_busy(reader_busy),
        .next_lane(next_lane),
        .next_free(next_free),
        .gate_taken(gate_taken),
        .ld_valid(ld_valid),
        .ld_lane(ld_lane),
        .ld_pulse(ld_pulse),
        .ld_data(ld_data),
        .ld_first(ld_first),
        .ld_last(ld_last),
        .ld_gate(ld_gate),
        .ld_dwell(ld_dwell),
        .ld_passes(ld_passes),
        .ld_notch(ld_notch),
        .ld_ready(ld_ready),
        .rgb_bist_en(rgb_bist_en),
        .rgb_bist_men({bist_late_men, bist_men}),
        .rgb_bist_wen({bist_late_wen, bist_wen}),
        .rgb_bist_ren({bist_late_ren, bist_ren}),
        .rgb_bist_addr({bist_late_addr, bist_addr}),
        .rgb_bist_din({bist_late_din, bist_din}),
        .rgb_bist_dout(rgb_bist_dout)
    );

    lane_sched #(.LANES(LANES)) scheduler (
        .clk(clk),
        .rst_n(rst_n),
        .clear(proc_clear),
        .lane_free(lane_free),
        .gate_taken(gate_taken),
        .next_lane(next_lane),
        .next_free(next_free),
        .out_valid({LANES{1'b0}}),
        .out_pulse({4*LANES{1'b0}}),
        .out_data({32*LANES{1'b0}}),
        .out_last({LANES{1'b0}}),
        .out_ready(out_ready),
        .est_valid(est_valid),
        .est_pulse(est_pulse),
        .est_data(est_data),
        .est_last(est_last),
        .est_ready(1'b0)
    );

    reg         bist_start = 1'b0;
    wire        bist_busy;
    wire        bist_done;
    wire        bist_pass;
    wire [3:0]  bist_fail_id;

    mbist_compact #(.LANES(LANES)) memory_test (
        .clk(clk),
        .rst_n(rst_n),
        .start(bist_start),
        .busy(bist_busy),
        .done(bist_done),
        .pass(bist_pass),
        .fail_id(bist_fail_id),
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
    // read edge, so a DOUT register loaded at the first edge takes garbage.
    // A constant is used rather than X because a compare can let X through.
    `define SLOW_DOUT(BANK) \
        always @(posedge clk) begin : slow_dout_``BANK \
            reg read_now; \
            reg read_before; \
            read_now = dut.g_bank[BANK].sram.macro.A_BIST_EN \
                ? (dut.g_bank[BANK].sram.macro.A_BIST_MEN === 1'b1 && dut.g_bank[BANK].sram.macro.A_BIST_REN === 1'b1) \
                : (dut.g_bank[BANK].sram.macro.A_MEN === 1'b1 && dut.g_bank[BANK].sram.macro.A_REN === 1'b1); \
            #0.1; \
            if (read_now) begin \
                force dut.g_bank[BANK].sram.macro.A_DOUT = 64'h5a5a_a5a5_3c3c_c3c3; \
            end else if (read_before) begin \
                #0.617; \
                release dut.g_bank[BANK].sram.macro.A_DOUT; \
            end \
            read_before = read_now; \
        end

    `SLOW_DOUT(0)
    `SLOW_DOUT(1)

    // SRAM contents, for the write addressing check
    function [63:0] peek(input integer bank, input integer address);
        if (bank == 0)
            peek = dut.g_bank[0].sram.macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
        else
            peek = dut.g_bank[1].sram.macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
    endfunction

    // Expected gates in stream order. A dwell that is expected to be
    // accepted adds its gates when its dwell_done is issued.
    localparam QUEUE = 16384;
    integer entry_serial [0:QUEUE-1];
    integer entry_gate [0:QUEUE-1];
    integer entry_dwell [0:QUEUE-1];
    integer entry_passes [0:QUEUE-1];
    integer entry_notch [0:QUEUE-1];
    integer queue_head = 0;
    integer queue_tail = 0;
    integer stream = 0;
    integer dwell_number = 0;
    integer fill_bank = 0;

    // lane models: a lane holds up to two gates and lets each go after a while
    integer loaded_count [0:LANES-1];
    integer done_count [0:LANES-1];
    integer hold_limit = 20;
    integer ready_percent = 80;
    reg [LANES-1:0] ready_random = {LANES{1'b0}};

    genvar lane_index;
    generate
        for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin : g_lane
            integer countdown = 0;

            always @(*) begin
                lane_free[lane_index] = (loaded_count[lane_index] - done_count[lane_index] < 2);
                ld_ready[lane_index] = ready_random[lane_index] & lane_free[lane_index];
            end

            always @(posedge clk) begin
                ready_random[lane_index] <= (random_below(100) < ready_percent);
                if (ld_valid && ld_ready[lane_index] && ld_lane == lane_index && ld_last)
                    loaded_count[lane_index] <= loaded_count[lane_index] + 1;
                if (loaded_count[lane_index] > done_count[lane_index]) begin
                    if (countdown == 0) begin
                        done_count[lane_index] <= done_count[lane_index] + 1;
                        countdown = random_below(hold_limit + 1);
                    end else begin
                        countdown = countdown - 1;
                    end
                end
            end
        end
    endgenerate

    // load bus checks
    integer current = -1;
    integer current_lane = 0;
    integer beat = 0;
    reg     beat_gap_allowed = 1'b1;
    integer gates_loaded = 0;
    integer beats_seen = 0;
    integer stalls_seen = 0;
    integer start_cycle = 0;
    integer last_start_cycle = 0;
    integer cycle = 0;
    integer first_pulse_delay = -1;
    integer gate_spacing = -1;
    reg [3:0] bus_order [0:15];
    integer expected_word;

    initial begin
        bus_order[0] = 0;   bus_order[1] = 1;   bus_order[2] = 4;   bus_order[3] = 5;
        bus_order[4] = 8;   bus_order[5] = 9;   bus_order[6] = 12;  bus_order[7] = 13;
        bus_order[8] = 2;   bus_order[9] = 3;   bus_order[10] = 6;  bus_order[11] = 7;
        bus_order[12] = 10; bus_order[13] = 11; bus_order[14] = 14; bus_order[15] = 15;
    end

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (rst_n && !proc_clear) begin
            // a gate is taken only when one is due, by the lane in turn
            if (gate_taken) begin
                check(queue_head < queue_tail, "gate taken with no gate due");
                check(current < 0, "gate taken during a gate");
                check(next_lane == stream % LANES, "gate j goes to lane j mod LANES");
                check(next_free, "gate taken by a lane without a free region");
                current = queue_head;
                current_lane = next_lane;
                queue_head = queue_head + 1;
                stream = stream + 1;
                beat = 0;
                beat_gap_allowed = 1'b1;
                last_start_cycle = start_cycle;
                start_cycle = cycle;
            end

            // one pulse a cycle while the lane accepts
            if (!beat_gap_allowed)
                check(ld_valid, "gap inside a gate on the load bus");
            if (ld_valid) begin
                check(current >= 0, "load bus valid without a gate");
                if (!ld_ready[ld_lane])
                    stalls_seen = stalls_seen + 1;
                if (beat == 0)
                    first_pulse_delay = cycle - start_cycle;
            end
            beat_gap_allowed = 1'b1;

            if (ld_valid && ld_ready[ld_lane] && current >= 0) begin
                expected_word = sample(entry_serial[current], bus_order[beat], entry_gate[current]);
                check(ld_lane == current_lane, "ld_lane is the lane that took the gate");
                check(ld_pulse == bus_order[beat], "pulse order 0 1 4 5 8 9 12 13 2 3 6 7 10 11 14 15");
                check(ld_data === expected_word, "sample data");
                check(ld_first == (beat == 0) && ld_last == (beat == 15), "ld_first and ld_last");
                check(ld_gate == entry_gate[current], "ld_gate");
                check(ld_dwell == entry_dwell[current], "ld_dwell");
                check(ld_passes == entry_passes[current], "ld_passes copied at the swap");
                check(ld_notch == entry_notch[current], "ld_notch copied at the swap");
                if (ld_data !== expected_word && failed < 40)
                    $display("  gate %0d pulse %0d: %h, expected %h", entry_gate[current], bus_order[beat],
                             ld_data, expected_word);
                beats_seen = beats_seen + 1;
                if (beat == 15) begin
                    current = -1;
                    gates_loaded = gates_loaded + 1;
                end else begin
                    beat_gap_allowed = 1'b0;
                end
                beat = beat + 1;
            end
        end
    end

    // status pulses are single cycles
    reg accepted_q = 1'b0;
    reg overrun_q = 1'b0;
    integer accepted_total = 0;
    integer overrun_total = 0;
    integer swaps_after_write = 0;

    always @(posedge clk) begin
        accepted_q <= dwell_accepted;
        overrun_q <= dwell_overrun;
        if (dwell_accepted)
            accepted_total = accepted_total + 1;
        if (dwell_overrun)
            overrun_total = overrun_total + 1;
        check(!(dwell_accepted && accepted_q) && !(dwell_overrun && overrun_q), "status pulses last one cycle");
    end

    // pulse p of gate g lies at {g, p[1], p[3:2]} of the fill bank, half p[0]
    task automatic check_written(input integer serial, input integer gates);
        integer p;
        integer g;
        reg [63:0] word;
        integer wrong;
        begin
            wrong = 0;
            for (p = 0; p < 16; p = p + 1)
                for (g = 0; g < gates; g = g + 1) begin
                    word = peek(fill_bank, 8 * g + 4 * ((p / 2) % 2) + p / 4);
                    if ((p % 2 ? word[63:32] : word[31:0]) !== sample(serial, p, g))
                        wrong = wrong + 1;
                end
            check(wrong == 0, "write addressing in the fill bank");
        end
    endtask

    // Writes never come on consecutive cycles, as from the framer, and the
    // gap after each is random.
    task automatic write_one(input integer serial, input integer pulse, input integer gate);
        begin
            wr_valid <= 1'b1;
            wr_pulse <= pulse;
            wr_gate <= gate;
            wr_data <= sample(serial, pulse, gate);
            @(posedge clk);
            wr_valid <= 1'b0;
        end
    endtask

    // One dwell from the receiver side. done_delay is the number of cycles
    // from the last write to dwell_done, 0 for the same cycle. For an
    // accepted dwell the reader is let finish before the last write, so
    // the swap and the first read of the new read bank follow the write
    // as closely as the reader allows.
    integer serial = 0;

    task automatic write_dwell(input integer gates, input integer done_delay, input integer expect_accept);
        integer n;
        reg accepted;
        begin
            serial = serial + 1;
            for (n = 0; n < 16 * gates - 1; n = n + 1) begin
                write_one(serial, n / gates, n % gates);
                repeat (1 + (random_below(3) == 0 ? random_below(3) : 0)) @(posedge clk);
            end

            // reader state at the last write
            if (expect_accept) begin
                while (reader_busy)
                    @(posedge clk);
            end else if (!proc_hold) begin
                check(reader_busy, "reader busy when the overrun dwell completes");
            end

            // last write, then dwell_done
            wr_valid <= 1'b1;
            wr_pulse <= 4'd15;
            wr_gate <= gates - 1;
            wr_data <= sample(serial, 15, gates - 1);
            if (done_delay == 0) begin
                dwell_done <= 1'b1;
                dwell_gates <= gates;
            end
            @(posedge clk);
            wr_valid <= 1'b0;
            if (done_delay > 0) begin
                repeat (done_delay - 1) @(posedge clk);
                dwell_done <= 1'b1;
                dwell_gates <= gates;
                @(posedge clk);
            end
            dwell_done <= 1'b0;

            if (expect_accept) begin
                for (n = 0; n < gates; n = n + 1) begin
                    entry_serial[queue_tail % QUEUE] = serial;
                    entry_gate[queue_tail % QUEUE] = n;
                    entry_dwell[queue_tail % QUEUE] = dwell_number % 256;
                    entry_passes[queue_tail % QUEUE] = (cfg_passes == 0) ? 1 : (cfg_passes > 4) ? 4 : cfg_passes;
                    entry_notch[queue_tail % QUEUE] = cfg_notch;
                    queue_tail = queue_tail + 1;
                end
                dwell_number = dwell_number + 1;
                if (done_delay <= 1)
                    swaps_after_write = swaps_after_write + 1;
            end
            @(posedge clk);
            check(dwell_accepted == expect_accept && dwell_overrun == !expect_accept,
                  expect_accept ? "dwell accepted" : "dwell dropped as an overrun");
            accepted = dwell_accepted;

            // the macro takes the last write at this edge
            #1;
            check_written(serial, gates);
            if (accepted)
                fill_bank = 1 - fill_bank;
        end
    endtask

    task automatic wait_reader_idle;
        begin
            while (reader_busy || queue_head < queue_tail)
                @(posedge clk);
            check(queue_head == queue_tail && current < 0, "every gate of the dwell loaded");
        end
    endtask

    task automatic hold_proc_reset(input integer cycles);
        integer lane;
        begin
            @(posedge clk);
            proc_hold <= 1'b1;
            // the clear takes effect two edges later, after the last events
            repeat (2) @(posedge clk);
            #1;
            queue_head = queue_tail;
            current = -1;
            beat_gap_allowed = 1'b1;
            stream = 0;
            dwell_number = 0;
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                loaded_count[lane] = 0;
                done_count[lane] = 0;
            end
            repeat (cycles) @(posedge clk);
            check(!reader_busy && !ld_valid, "proc reset empties the reader");
        end
    endtask

    // A dwell that completes in the one cycle the processing clear is up is
    // an overrun, although the reader is idle.
    task automatic dwell_done_in_clear(input integer gates);
        integer n;
        begin
            serial = serial + 1;
            for (n = 0; n < 16 * gates; n = n + 1) begin
                write_one(serial, n / gates, n % gates);
                @(posedge clk);
            end
            repeat (2) @(posedge clk);
            check(!reader_busy, "reader idle before the one-cycle clear");
            proc_hold <= 1'b1;
            @(posedge clk);
            proc_hold <= 1'b0;
            dwell_done <= 1'b1;
            dwell_gates <= gates;
            @(posedge clk);
            check(proc_clear, "dwell_done in the cycle of the proc clear");
            dwell_done <= 1'b0;
            @(posedge clk);
            check(dwell_overrun && !dwell_accepted, "dwell done against the proc clear is an overrun");
            stream = 0;
            dwell_number = 0;
        end
    endtask

    // one BIST run, with the rx and proc clears held as test_ctrl holds them
    integer bist_cycles;

    task automatic run_bist;
        integer started;
        begin
            rx_hold <= 1'b1;
            proc_hold <= 1'b1;
            repeat (3) @(posedge clk);
            bist_start <= 1'b1;
            @(posedge clk);
            bist_start <= 1'b0;
            started = cycle;
            @(posedge clk);
            while (bist_busy && cycle - started < 60000)
                @(posedge clk);
            bist_cycles = cycle - started;
            check(bist_done && !bist_busy, "BIST finishes");
            check(bist_pass && bist_fail_id == 4'd15, "BIST passes with fail id 15 after normal operation");
            $display("BIST: %0d cycles, pass %0d, fail_id %0d", bist_cycles, bist_pass, bist_fail_id);
        end
    endtask

    integer n;
    integer gates;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        for (n = 0; n < LANES; n = n + 1) begin
            loaded_count[n] = 0;
            done_count[n] = 0;
        end

        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        repeat (3) @(posedge clk);

        // dwells back to back, with the PASSES limits and both notch widths
        $display("dwells in turn");
        cfg_passes = 3'd0;
        cfg_notch = 1'b0;
        write_dwell(5, 3, 1);
        cfg_passes = 3'd7;
        cfg_notch = 1'b1;
        write_dwell(3, 2, 1);
        cfg_passes = 3'd2;
        write_dwell(17, 4, 1);
        cfg_passes = 3'd5;
        write_dwell(2, 1, 1);
        cfg_passes = 3'd6;
        write_dwell(2, 0, 1);
        cfg_passes = 3'd4;
        wait_reader_idle;

        // Bank swap right behind the last fill write: the reader is idle,
        // so the first read of the new read bank follows the write to that
        // macro as closely as the rule allows.
        $display("swap after the last write");
        for (n = 0; n < 24; n = n + 1) begin
            ready_percent = (n % 3 == 0) ? 100 : 70;
            hold_limit = (n % 2) ? 0 : 15;
            write_dwell(n < 8 ? 1 : 1 + random_below(12), n % 3, 1);
        end
        wait_reader_idle;
        ready_percent = 80;
        hold_limit = 20;

        // gate timing with a lane that never stalls
        $display("gate timing");
        ready_percent = 100;
        hold_limit = 0;
        write_dwell(6, 2, 1);
        while (queue_head < queue_tail - 2)
            @(posedge clk);
        wait_reader_idle;
        check(first_pulse_delay == 4, "first pulse four cycles after the gate start");
        check(start_cycle - last_start_cycle == 20, "a gate without stalls occupies the reader 20 cycles");
        $display("gate timing: first pulse %0d cycles after the start, gates %0d cycles apart",
                 first_pulse_delay, start_cycle - last_start_cycle);
        ready_percent = 80;
        hold_limit = 20;

        // a dwell completed while the reader is loading is dropped, the
        // register copies of the dwell in flight stay
        $display("overrun");
        hold_limit = 300;
        write_dwell(40, 1, 1);
        cfg_passes = 3'd1;
        cfg_notch = 1'b0;
        write_dwell(8, 0, 0);
        check(reader_busy, "reader still busy after the overrun");
        write_dwell(3, 2, 0);
        wait_reader_idle;
        hold_limit = 20;
        write_dwell(6, 0, 1);
        wait_reader_idle;

        // proc reset in the middle of a dwell, a dwell completing during it is
        // an overrun, and the next one is numbered 0
        $display("proc reset mid-dwell");
        cfg_passes = 3'd3;
        cfg_notch = 1'b1;
        hold_limit = 100;
        write_dwell(30, 2, 1);
        while (queue_head < queue_tail - 20)
            @(posedge clk);
        hold_proc_reset(5);
        proc_hold <= 1'b1;
        write_dwell(4, 2, 0);
        proc_hold <= 1'b0;
        repeat (2) @(posedge clk);
        hold_limit = 20;
        write_dwell(9, 0, 1);
        wait_reader_idle;
        dwell_done_in_clear(3);
        write_dwell(5, 1, 1);
        wait_reader_idle;

        // proc resets at random points of the load
        for (n = 0; n < 6; n = n + 1) begin
            write_dwell(10 + random_below(10), n % 3, 1);
            repeat (random_below(300)) @(posedge clk);
            hold_proc_reset(1 + random_below(4));
            proc_hold <= 1'b0;
            repeat (2) @(posedge clk);
        end
        write_dwell(4, 0, 1);
        wait_reader_idle;

        // rx reset while a dwell is written leaves the reader alone
        $display("rx reset mid-dwell");
        hold_limit = 60;
        write_dwell(20, 2, 1);
        fork
            begin
                for (n = 0; n < 100; n = n + 1) begin
                    wr_valid <= 1'b1;
                    wr_pulse <= n / 10;
                    wr_gate <= n % 10;
                    wr_data <= 32'hdead0000 + n;
                    @(posedge clk);
                    wr_valid <= 1'b0;
                    @(posedge clk);
                end
            end
            begin
                repeat (77) @(posedge clk);
                rx_hold <= 1'b1;
                repeat (40) @(posedge clk);
                rx_hold <= 1'b0;
            end
        join
        check(reader_busy, "reader carries on through rx reset");
        wait_reader_idle;
        hold_limit = 20;
        write_dwell(20, 0, 1);
        wait_reader_idle;

        // all 256 gates, with slow lanes that hold the ready low often
        $display("256 gates");
        ready_percent = 40;
        write_dwell(256, 0, 1);
        wait_reader_idle;
        ready_percent = 80;

        // random gate counts, backpressure and swap distances
        $display("random dwells");
        for (n = 0; n < 40; n = n + 1) begin
            ready_percent = 20 + random_below(81);
            hold_limit = random_below(40);
            gates = (random_below(4) == 0) ? 1 + random_below(3) : 1 + random_below(40);
            write_dwell(gates, random_below(4), 1);
        end
        wait_reader_idle;
        ready_percent = 80;
        hold_limit = 20;

        // dwell numbers wrap at 256
        $display("dwell numbering");
        for (n = 0; n < 260; n = n + 1)
            write_dwell(1, n % 3, 1);
        wait_reader_idle;

        // BIST after normal operation, and normal operation again after it
        $display("BIST");
        run_bist;
        hold_proc_reset(2);
        rx_hold <= 1'b0;
        proc_hold <= 1'b0;
        repeat (3) @(posedge clk);
        write_dwell(12, 0, 1);
        write_dwell(7, 1, 1);
        wait_reader_idle;

        repeat (20) @(posedge clk);
        $display("rgb_ctrl_compact LANES=%0d: %0d dwells accepted, %0d overruns, %0d swaps right after the last write",
                 LANES, accepted_total, overrun_total, swaps_after_write);
        $display("rgb_ctrl_compact LANES=%0d: %0d gates, %0d beats (%0d stalled cycles)",
                 LANES, gates_loaded, beats_seen, stalls_seen);
        $display("rgb_ctrl_compact LANES=%0d: %0d checks passed, %0d failed", LANES, passed, failed);
        if (failed == 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

    initial begin
        #20000000;
        $display("FAIL: timeout");
        $finish;
    end

endmodule
