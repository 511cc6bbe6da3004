// Range-gate buffer unit testbench: rgb_ctrl with its eight SRAM models and lane_sched
`timescale 1ns / 1ps

module rgb_ctrl_tb;

    parameter LANES = 2;

    reg clk = 1'b0;
    reg rst_n = 1'b1;
    reg rx_hold = 1'b0;
    reg proc_hold = 1'b0;

    always #4.1665 clk = ~clk;

    // every flop sees a reset edge
    initial begin
        #1;
        rst_n = 1'b0;
    end

    // the clear registers of test_ctrl: a hold set at one edge clears at the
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

    reg         bist_men = 1'b0;
    reg         bist_wen = 1'b0;
    reg         bist_ren = 1'b0;
    reg  [8:0]  bist_addr = 9'd0;
    reg  [63:0] bist_din = 64'd0;
    reg  [7:0]  rgb_bist_en = 8'd0;
    wire [63:0] rgb_bist_dout;

    wire [LANES-1:0] out_ready;
    wire        est_valid;
    wire [3:0]  est_pulse;
    wire [31:0] est_data;
    wire        est_last;

    rgb_ctrl #(.LANES(LANES)) dut (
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
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_din(bist_din),
        .rgb_bist_en(rgb_bist_en),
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

    // SRAM contents, for the write addressing check
    function [63:0] peek(input integer macro, input integer address);
        case (macro)
            0: peek = dut.g_bank[0].g_sram[0].sram.macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
            1: peek = dut.g_bank[0].g_sram[1].sram.macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
            2: peek = dut.g_bank[0].g_sram[2].sram.macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
            3: peek = dut.g_bank[0].g_sram[3].sram.macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
            4: peek = dut.g_bank[1].g_sram[0].sram.macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
            5: peek = dut.g_bank[1].g_sram[1].sram.macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
            6: peek = dut.g_bank[1].g_sram[2].sram.macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
            default: peek = dut.g_bank[1].g_sram[3].sram.macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
        endcase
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
    reg [3:0] bus_order [0:15];
    integer expected_word;

    initial begin
        bus_order[0] = 0;   bus_order[1] = 1;   bus_order[2] = 4;   bus_order[3] = 5;
        bus_order[4] = 8;   bus_order[5] = 9;   bus_order[6] = 12;  bus_order[7] = 13;
        bus_order[8] = 2;   bus_order[9] = 3;   bus_order[10] = 6;  bus_order[11] = 7;
        bus_order[12] = 10; bus_order[13] = 11; bus_order[14] = 14; bus_order[15] = 15;
    end

    always @(posedge clk) begin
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
            end

            // one pulse a cycle while the lane accepts
            if (!beat_gap_allowed)
                check(ld_valid, "gap inside a gate on the load bus");
            if (ld_valid) begin
                check(current >= 0, "load bus valid without a gate");
                if (!ld_ready[ld_lane])
                    stalls_seen = stalls_seen + 1;
            end
            beat_gap_allowed = 1'b1;

            if (ld_valid && ld_ready[ld_lane] && current >= 0) begin
                expected_word = sample(entry_serial[current], bus_order[beat], entry_gate[current]);
                check(ld_lane == current_lane, "ld_lane is the lane that took the gate");
                check(ld_pulse == bus_order[beat], "pulse order 0 1 4 5 8 9 12 13 2 3 6 7 10 11 14 15");
                check(ld_data == expected_word, "sample data");
                check(ld_first == (beat == 0) && ld_last == (beat == 15), "ld_first and ld_last");
                check(ld_gate == entry_gate[current], "ld_gate");
                check(ld_dwell == entry_dwell[current], "ld_dwell");
                check(ld_passes == entry_passes[current], "ld_passes copied at the swap");
                check(ld_notch == entry_notch[current], "ld_notch copied at the swap");
                if (ld_data != expected_word && failed < 40)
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

    always @(posedge clk) begin
        accepted_q <= dwell_accepted;
        overrun_q <= dwell_overrun;
        if (dwell_accepted)
            accepted_total = accepted_total + 1;
        if (dwell_overrun)
            overrun_total = overrun_total + 1;
        check(!(dwell_accepted && accepted_q) && !(dwell_overrun && overrun_q), "status pulses last one cycle");
    end

    // writes land in the fill bank at SRAM p[3:2], address {g, p[1]}, half p[0]
    task automatic check_written(input integer serial, input integer gates);
        integer p;
        integer g;
        reg [63:0] word;
        integer wrong;
        begin
            // after the write register and the macro have taken the last write
            #1;
            wrong = 0;
            for (p = 0; p < 16; p = p + 1)
                for (g = 0; g < gates; g = g + 1) begin
                    word = peek(4 * fill_bank + p / 4, 2 * g + (p / 2) % 2);
                    if ((p % 2 ? word[63:32] : word[31:0]) != sample(serial, p, g))
                        wrong = wrong + 1;
                end
            check(wrong == 0, "write addressing in the fill bank");
        end
    endtask

    // one dwell from the receiver side; done_with_last puts dwell_done in the
    // cycle of the last write
    integer serial = 0;

    task automatic write_dwell(input integer gates, input integer done_with_last, input integer expect_accept);
        integer p;
        integer g;
        integer k;
        begin
            serial = serial + 1;
            for (p = 0; p < 16; p = p + 1)
                for (g = 0; g < gates; g = g + 1) begin
                    wr_valid <= 1'b1;
                    wr_pulse <= p;
                    wr_gate <= g;
                    wr_data <= sample(serial, p, g);
                    if (p == 15 && g == gates - 1 && done_with_last) begin
                        dwell_done <= 1'b1;
                        dwell_gates <= gates;
                    end
                    @(posedge clk);
                    wr_valid <= 1'b0;
                    if (p < 15 || g < gates - 1)
                        repeat (random_below(3) == 0 ? random_below(3) : 0) @(posedge clk);
                end
            if (!done_with_last) begin
                repeat (2) @(posedge clk);
                check_written(serial, gates);
                // the reader finishes first, or is still busy for an overrun
                if (expect_accept)
                    while (reader_busy)
                        @(posedge clk);
                else if (!proc_hold)
                    check(reader_busy, "reader busy when the overrun dwell completes");
                dwell_done <= 1'b1;
                dwell_gates <= gates;
                @(posedge clk);
            end
            dwell_done <= 1'b0;
            if (expect_accept) begin
                for (k = 0; k < gates; k = k + 1) begin
                    entry_serial[queue_tail % QUEUE] = serial;
                    entry_gate[queue_tail % QUEUE] = k;
                    entry_dwell[queue_tail % QUEUE] = dwell_number % 256;
                    entry_passes[queue_tail % QUEUE] = (cfg_passes == 0) ? 1 : (cfg_passes > 4) ? 4 : cfg_passes;
                    entry_notch[queue_tail % QUEUE] = cfg_notch;
                    queue_tail = queue_tail + 1;
                end
                dwell_number = dwell_number + 1;
            end
            @(posedge clk);
            check(dwell_accepted == expect_accept && dwell_overrun == !expect_accept,
                  expect_accept ? "dwell accepted" : "dwell dropped as an overrun");
            if (dwell_accepted) begin
                if (done_with_last)
                    check_written(serial, gates);
                fill_bank = 1 - fill_bank;
            end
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
        integer p;
        integer g;
        begin
            serial = serial + 1;
            for (p = 0; p < 16; p = p + 1)
                for (g = 0; g < gates; g = g + 1) begin
                    wr_valid <= 1'b1;
                    wr_pulse <= p;
                    wr_gate <= g;
                    wr_data <= sample(serial, p, g);
                    @(posedge clk);
                    wr_valid <= 1'b0;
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

    // BIST port of one macro: write and read back through the shared bus
    function [63:0] pattern(input integer macro, input integer address);
        pattern = {8'(macro), 8'hc3, 16'(address), ~16'(address), 8'(macro * 37), 8'h3c};
    endfunction

    task automatic bist_op(input write, input integer address, input [63:0] data);
        begin
            bist_men <= 1'b1;
            bist_wen <= write;
            bist_ren <= !write;
            bist_addr <= address;
            bist_din <= data;
            @(posedge clk);
            bist_men <= 1'b0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
        end
    endtask

    task automatic bist_read_check(input integer macro, input integer address);
        begin
            bist_op(1'b0, address, 64'd0);
            @(posedge clk);
            @(posedge clk);
            check(rgb_bist_dout == pattern(macro, address), "BIST read data of the enabled macro");
        end
    endtask

    integer addresses [0:4];

    task automatic bist_macro(input integer macro, input integer write_first);
        integer i;
        begin
            rgb_bist_en <= 8'd1 << macro;
            repeat (3) @(posedge clk);
            if (write_first)
                for (i = 0; i < 5; i = i + 1)
                    bist_op(1'b1, addresses[i], pattern(macro, addresses[i]));
            for (i = 0; i < 5; i = i + 1)
                bist_read_check(macro, addresses[i]);
            rgb_bist_en <= 8'd0;
            repeat (3) @(posedge clk);
        end
    endtask

    integer n;
    integer first_serial;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        for (n = 0; n < LANES; n = n + 1) begin
            loaded_count[n] = 0;
            done_count[n] = 0;
        end
        addresses[0] = 0;
        addresses[1] = 1;
        addresses[2] = 170;
        addresses[3] = 510;
        addresses[4] = 511;

        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        repeat (3) @(posedge clk);

        // dwells back to back, with the PASSES limits and both notch widths
        $display("dwells in turn");
        cfg_passes = 3'd0;
        cfg_notch = 1'b0;
        write_dwell(5, 0, 1);
        cfg_passes = 3'd7;
        cfg_notch = 1'b1;
        write_dwell(3, 0, 1);
        wait_reader_idle;
        cfg_passes = 3'd2;
        write_dwell(17, 0, 1);
        cfg_passes = 3'd5;
        wait_reader_idle;
        write_dwell(2, 0, 1);
        cfg_passes = 3'd6;
        write_dwell(2, 0, 1);
        cfg_passes = 3'd4;
        wait_reader_idle;

        // the last write in the cycle of dwell_done, one gate
        $display("last write with dwell_done");
        write_dwell(1, 1, 1);
        wait_reader_idle;
        write_dwell(1, 1, 1);
        wait_reader_idle;

        // a dwell completed while the reader is loading is dropped, the
        // register copies of the dwell in flight stay
        $display("overrun");
        hold_limit = 300;
        write_dwell(40, 0, 1);
        cfg_passes = 3'd1;
        cfg_notch = 1'b0;
        write_dwell(8, 0, 0);
        check(reader_busy, "reader still busy after the overrun");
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
        write_dwell(30, 0, 1);
        while (queue_head < queue_tail - 20)
            @(posedge clk);
        hold_proc_reset(5);
        proc_hold <= 1'b1;
        write_dwell(4, 0, 0);
        proc_hold <= 1'b0;
        repeat (2) @(posedge clk);
        hold_limit = 20;
        write_dwell(9, 0, 1);
        wait_reader_idle;
        dwell_done_in_clear(3);
        write_dwell(5, 0, 1);
        wait_reader_idle;

        // rx reset while a dwell is written leaves the reader alone
        $display("rx reset mid-dwell");
        hold_limit = 60;
        write_dwell(20, 0, 1);
        fork
            begin
                for (n = 0; n < 100; n = n + 1) begin
                    wr_valid <= 1'b1;
                    wr_pulse <= n / 10;
                    wr_gate <= n % 10;
                    wr_data <= 32'hdead0000 + n;
                    @(posedge clk);
                end
                wr_valid <= 1'b0;
            end
            begin
                repeat (37) @(posedge clk);
                rx_hold <= 1'b1;
                repeat (20) @(posedge clk);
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

        // dwell numbers wrap at 256
        $display("dwell numbering");
        for (n = 0; n < 260; n = n + 1) begin
            write_dwell(1, n % 2, 1);
            wait_reader_idle;
        end

        // BIST path with the rx and proc resets held, as BIST holds them
        $display("BIST path");
        rx_hold <= 1'b1;
        proc_hold <= 1'b1;
        repeat (3) @(posedge clk);
        check(rgb_bist_dout == 64'd0, "BIST read data is zero with no macro enabled");
        for (n = 0; n < 8; n = n + 1)
            bist_macro(n, 1);
        for (n = 0; n < 8; n = n + 1)
            bist_macro(n, 0);
        hold_proc_reset(2);
        rx_hold <= 1'b0;
        proc_hold <= 1'b0;
        repeat (3) @(posedge clk);
        write_dwell(12, 0, 1);
        wait_reader_idle;

        repeat (20) @(posedge clk);
        $display("rgb_ctrl LANES=%0d: %0d dwells accepted, %0d overruns, %0d gates, %0d beats (%0d stalled cycles)",
                 LANES, accepted_total, overrun_total, gates_loaded, beats_seen, stalls_seen);
        $display("rgb_ctrl LANES=%0d: %0d checks passed, %0d failed", LANES, passed, failed);
        if (failed == 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

    initial begin
        #5000000;
        $display("FAIL: timeout");
        $finish;
    end

endmodule
