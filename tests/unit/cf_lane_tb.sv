// Clutter-filter lane unit testbench: cf_lane against the model's lane vectors
`timescale 1ns / 1ps

module cf_lane_tb;

    localparam RECORD = 1010;
    localparam MAX_GATES = 64;
    localparam MAX_LOADS = 4 * MAX_GATES;

    // record offsets
    localparam PASSES_AT = 0;
    localparam NOTCH_AT = 1;
    localparam U_AT = 18;
    localparam PASS_AT = 34;
    localparam PASS_SIZE = 240;
    localparam NOTCH_OUT_AT = 120;
    localparam I1_AT = 160;
    localparam I2_AT = 200;
    localparam V_AT = 994;

    // working store regions
    localparam GRID_BASE = 0;
    localparam TEMP_BASE = 64;
    localparam SPEC_BASE = 128;
    localparam MEAS_BASE = 192;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #4.1665 clk = ~clk;

    // the processing clear, up while reset is low as in test_ctrl
    reg clear = 1'b1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            clear <= 1'b1;
        else
            clear <= 1'b0;
    end

    // vectors
    reg [31:0] vectors [0:RECORD*MAX_GATES-1];
    integer gates;
    integer seed;
    reg [8*256-1:0] vector_file;

    // results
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

    // lane ports
    reg         ld_valid = 1'b0;
    reg  [3:0]  ld_pulse = 4'd0;
    reg  [31:0] ld_data = 32'd0;
    reg         ld_first = 1'b0;
    reg         ld_last = 1'b0;
    reg  [2:0]  ld_passes = 3'd0;
    reg         ld_notch = 1'b0;
    wire        ld_ready;
    wire        free;

    wire        out_valid;
    wire [3:0]  out_pulse;
    wire [31:0] out_data;
    wire        out_last;
    reg         out_ready = 1'b0;

    wire        busy;
    wire        gate_done;
    wire [15:0] gate_cycles;

    reg         bist_en_a = 1'b0;
    reg         bist_en_b = 1'b0;
    reg         bist_men = 1'b0;
    reg         bist_wen = 1'b0;
    reg         bist_ren = 1'b0;
    reg  [7:0]  bist_addr = 8'd0;
    reg  [31:0] bist_din = 32'd0;
    wire [31:0] bist_dout;
    reg         scan_en = 1'b0;

    cf_lane dut (
        .clk(clk),
        .rst_n(rst_n),
        .clear(clear),
        .scan_en(scan_en),
        .ld_valid(ld_valid),
        .ld_pulse(ld_pulse),
        .ld_data(ld_data),
        .ld_first(ld_first),
        .ld_last(ld_last),
        .ld_passes(ld_passes),
        .ld_notch(ld_notch),
        .ld_ready(ld_ready),
        .free(free),
        .out_valid(out_valid),
        .out_pulse(out_pulse),
        .out_data(out_data),
        .out_last(out_last),
        .out_ready(out_ready),
        .busy(busy),
        .gate_done(gate_done),
        .gate_cycles(gate_cycles),
        .bist_en_a(bist_en_a),
        .bist_en_b(bist_en_b),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_din(bist_din),
        .bist_dout(bist_dout)
    );

    function [31:0] stored;
        input integer address;
        begin
            stored = dut.store.macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
        end
    endfunction

    // traffic settings, changed between rounds
    integer ready_percent = 100;
    integer load_percent = 100;
    integer stall_percent = 0;

    // gate order and the order results must come back in
    integer load_list [0:MAX_LOADS-1];
    integer load_count = 0;
    integer loaded = 0;
    integer expect_list [0:MAX_LOADS-1];
    integer expect_head = 0;
    integer expect_tail = 0;
    integer finished = 0;

    // largest gate time seen at each PASSES, from the round without back-pressure
    integer cycles_by_passes [1:4];
    integer timing_round = 0;
    integer window_reads = 0;

    // PASSES: 0 acts as 1, above 4 as 4
    function integer passes_run;
        input [31:0] value;
        begin
            if (value[2:0] == 3'd0)
                passes_run = 1;
            else if (value[2:0] > 3'd4)
                passes_run = 4;
            else
                passes_run = value[2:0];
        end
    endfunction

    // bus order of the pulses: {g, 0} then {g, 1}
    function [3:0] bus_pulse;
        input integer k;
        begin
            bus_pulse = {k[2], k[1], k[3], k[0]};
        end
    endfunction

    // loader: one gate at a time, whenever the lane has a free region
    integer k;
    integer g;
    reg fire;

    initial begin : loader
        wait (rst_n);
        forever begin
            @(posedge clk);
            #1;
            if (loaded < load_count && free) begin
                g = load_list[loaded];
                k = 0;
                while (k < 16) begin
                    ld_valid = (($random(seed) & 32'h7FFF_FFFF) % 100) < load_percent;
                    ld_pulse = bus_pulse(k);
                    ld_data = vectors[g*RECORD + 2 + bus_pulse(k)];
                    ld_first = (k == 0);
                    ld_last = (k == 15);
                    ld_passes = vectors[g*RECORD + PASSES_AT][2:0];
                    ld_notch = vectors[g*RECORD + NOTCH_AT][0];
                    fire = ld_valid & ld_ready;
                    @(posedge clk);
                    #1;
                    if (fire) begin
                        if (k == 0) begin
                            expect_list[expect_tail] = g;
                            expect_tail = expect_tail + 1;
                        end
                        k = k + 1;
                    end
                end
                ld_valid = 1'b0;
                ld_first = 1'b0;
                ld_last = 1'b0;
                loaded = loaded + 1;
            end
        end
    end

    // results, gate time and the protocol of the result port
    integer current = -1;
    integer next_pulse = 0;
    integer busy_cycles = 0;
    reg held = 1'b0;
    reg [3:0] held_pulse;
    reg [31:0] held_data;
    reg busy_before = 1'b0;
    integer p;
    integer n;
    integer last_block;
    reg [8*96-1:0] text;

    initial begin : results
        wait (rst_n);
        forever begin
            @(posedge clk);
            #1;
            if ((($random(seed) & 32'h7FFF_FFFF) % 100) < stall_percent)
                out_ready = 1'b0;
            else
                out_ready = (($random(seed) & 32'h7FFF_FFFF) % 100) < ready_percent;
            #1;

            if (held) begin
                check(out_valid && out_pulse == held_pulse && out_data == held_data, "result held while not taken");
            end
            held = out_valid & !out_ready;
            held_pulse = out_pulse;
            held_data = out_data;

            // busy opens with the window's first read of the input region
            if (busy && !busy_before) begin
                check(dut.rd_en && dut.rd_addr[7:5] == 3'b111, "busy rises with the first window read");
                busy_cycles = 0;
                window_reads = window_reads + 1;
            end
            if (busy)
                busy_cycles = busy_cycles + 1;
            busy_before = busy;

            check(gate_done == (out_valid && out_ready && out_last), "gate_done marks the last result taken");

            if (out_valid && out_ready) begin
                if (next_pulse == 0) begin
                    if (expect_head < expect_tail) begin
                        current = expect_list[expect_head];
                        expect_head = expect_head + 1;
                    end else begin
                        current = -1;
                    end
                end
                check(current >= 0, "result belongs to a loaded gate");
                if (current >= 0) begin
                    $sformat(text, "gate %0d pulse %0d: got %h expected %h", current, next_pulse, out_data,
                             vectors[current*RECORD + V_AT + next_pulse]);
                    check(out_data == vectors[current*RECORD + V_AT + next_pulse], text);
                end
                check(out_pulse == next_pulse, "results come in pulse order");
                check(out_last == (next_pulse == 15), "out_last on pulse 15");

                if (next_pulse == 15) begin
                    check(busy, "busy while the last result is taken");
                    $sformat(text, "gate %0d: gate_cycles %0d, busy cycles %0d", current, gate_cycles, busy_cycles);
                    check(gate_cycles == busy_cycles, text);

                    // the working store holds the last pass of this gate
                    if (current >= 0) begin
                        p = passes_run(vectors[current*RECORD + PASSES_AT]);
                        last_block = current*RECORD + PASS_AT + PASS_SIZE*(p - 1);
                        for (n = 0; n < 40; n = n + 1) begin
                            $sformat(text, "gate %0d GRID %0d", current, n);
                            check(stored(GRID_BASE + n) == vectors[last_block + I2_AT + n], text);
                            $sformat(text, "gate %0d TEMP %0d after I1", current, n);
                            check(stored(TEMP_BASE + n) == vectors[last_block + I1_AT + n], text);
                            $sformat(text, "gate %0d SPEC %0d after the notch", current, n);
                            check(stored(SPEC_BASE + n) == vectors[last_block + NOTCH_OUT_AT + n], text);
                        end
                        for (n = 0; n < 16; n = n + 1) begin
                            $sformat(text, "gate %0d MEAS %0d: %h expected %h", current, n, stored(MEAS_BASE + n), vectors[current*RECORD + U_AT + n]);
                            check(stored(MEAS_BASE + n) == vectors[current*RECORD + U_AT + n], text);
                        end
                        if (timing_round) begin
                            if (gate_cycles > cycles_by_passes[p])
                                cycles_by_passes[p] = gate_cycles;
                            $display("gate %0d passes %0d notch %0d: gate_cycles %0d", current, p,
                                     vectors[current*RECORD + NOTCH_AT], gate_cycles);
                        end
                        if (p == 4 && timing_round) begin
                            $sformat(text, "gate %0d: gate_cycles %0d above 5000 at four passes", current, gate_cycles);
                            check(gate_cycles <= 5000, text);
                        end
                    end
                    finished = finished + 1;
                    next_pulse = 0;
                end else begin
                    next_pulse = next_pulse + 1;
                end
            end
        end
    end

    // lane clock edges, to see the clock gate at work
    integer lane_edges = 0;

    always @(posedge dut.lane_clk)
        lane_edges = lane_edges + 1;

    task automatic run_round(input integer round);
        integer i;
        begin
            for (i = 0; i < gates; i = i + 1) begin
                load_list[load_count] = (round == 2) ? (gates - 1 - i) : i;
                load_count = load_count + 1;
            end
            while (finished < load_count)
                @(posedge clk);
        end
    endtask

    task automatic bist_cycle(input a, input b, input men, input wen, input ren, input [7:0] address,
                              input [31:0] data);
        begin
            @(posedge clk);
            #1;
            bist_en_a = a;
            bist_en_b = b;
            bist_men = men;
            bist_wen = wen;
            bist_ren = ren;
            bist_addr = address;
            bist_din = data;
        end
    endtask

    // BIST port: write on port A, read back on both ports
    task automatic bist_check;
        begin
            bist_cycle(1, 0, 0, 0, 0, 8'd0, 32'd0);
            bist_cycle(1, 0, 0, 0, 0, 8'd0, 32'd0);
            bist_cycle(1, 0, 1, 1, 0, 8'd77, 32'hA5C3_0F96);
            bist_cycle(1, 0, 1, 1, 0, 8'd78, 32'h1234_5678);
            bist_cycle(1, 0, 1, 0, 1, 8'd77, 32'd0);
            bist_cycle(1, 0, 0, 0, 0, 8'd0, 32'd0);
            bist_cycle(1, 0, 0, 0, 0, 8'd0, 32'd0);
            check(bist_dout == 32'hA5C3_0F96, "BIST read on port A");
            bist_cycle(0, 0, 0, 0, 0, 8'd0, 32'd0);
            bist_cycle(0, 0, 0, 0, 0, 8'd0, 32'd0);
            bist_cycle(0, 1, 0, 0, 0, 8'd0, 32'd0);
            bist_cycle(0, 1, 0, 0, 0, 8'd0, 32'd0);
            bist_cycle(0, 1, 1, 0, 1, 8'd78, 32'd0);
            bist_cycle(0, 1, 0, 0, 0, 8'd0, 32'd0);
            bist_cycle(0, 1, 0, 0, 0, 8'd0, 32'd0);
            check(bist_dout == 32'h1234_5678, "BIST read on port B");
            bist_cycle(0, 0, 0, 0, 0, 8'd0, 32'd0);
            repeat (4) @(posedge clk);
        end
    endtask

    integer edges_before;

    initial begin
        if (!$value$plusargs("vectors=%s", vector_file))
            vector_file = "lane.hex";
        if (!$value$plusargs("gates=%d", gates))
            gates = 26;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        $readmemh(vector_file, vectors);
        for (p = 1; p <= 4; p = p + 1)
            cycles_by_passes[p] = 0;

        repeat (5) @(posedge clk);
        rst_n = 1'b1;
        repeat (5) @(posedge clk);

        bist_check;

        // round 1: back to back at full rate
        timing_round = 1;
        run_round(1);
        timing_round = 0;
        $display("round 1 done: %0d gates back to back", gates);

        // round 2: result back-pressure and gaps in the load, gates in reverse order
        ready_percent = 60;
        load_percent = 70;
        run_round(2);
        $display("round 2 done: back-pressure 40%%, load gaps 30%%");

        // round 3: long stalls of the result port
        ready_percent = 100;
        load_percent = 100;
        stall_percent = 85;
        run_round(3);
        stall_percent = 0;
        $display("round 3 done: result port stalled 85%% of cycles");

        // the lane clock stops once the lane is idle
        repeat (20) @(posedge clk);
        edges_before = lane_edges;
        repeat (50) @(posedge clk);
        check(lane_edges == edges_before, "lane clock stopped while idle");

        // scan_en opens the gate of an idle lane
        scan_en = 1'b1;
        repeat (2) @(posedge clk);
        edges_before = lane_edges;
        repeat (50) @(posedge clk);
        check(lane_edges - edges_before == 50, "lane clock ran with scan_en while idle");
        scan_en = 1'b0;
        repeat (2) @(posedge clk);
        edges_before = lane_edges;
        repeat (20) @(posedge clk);
        check(lane_edges == edges_before, "lane clock stopped again after scan_en");

        check(window_reads == 3 * gates, "one busy span per gate");
        for (p = 1; p <= 4; p = p + 1)
            $display("gate_cycles at %0d passes: %0d", p, cycles_by_passes[p]);
        $display("%0d checks passed, %0d failed", passed, failed);
        if (failed == 0 && passed > 0)
            $display("PASS cf_lane");
        else
            $display("FAIL cf_lane");
        $finish;
    end

    initial begin
        #50_000_000;
        $display("FAIL cf_lane: timeout");
        $finish;
    end

endmodule
