// Estimator unit testbench: lane_sched, ac_est and mom_calc against the model's estimator vectors
`timescale 1ns / 1ps

module estimators_tb;

    parameter LANES = 2;

    localparam RECORD = 48;
    localparam MAX_GATES = 1024;

    // record offsets
    localparam X_AT = 0;
    localparam V_AT = 16;
    localparam PU_AT = 32;
    localparam R0_AT = 33;
    localparam R1_AT = 34;
    localparam R2_AT = 36;
    localparam POWER_AT = 44;

    reg clk = 1'b0;
    reg rst_n = 1'b1;

    always #4.1665 clk = ~clk;

    // every flop sees a reset edge
    initial begin
        #1;
        rst_n = 1'b0;
    end

    // the processing clear, up while reset is low as in test_ctrl
    reg clear = 1'b1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            clear <= 1'b1;
        else
            clear <= 1'b0;
    end

    // vectors
    reg [39:0] vectors [0:RECORD*MAX_GATES-1];
    integer gates;
    integer rounds;
    integer seed;
    integer total;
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

    // load bus, driven as rgb_ctrl drives it
    reg         ld_valid = 1'b0;
    reg  [1:0]  ld_lane = 2'd0;
    reg  [3:0]  ld_pulse = 4'd0;
    reg  [31:0] ld_data = 32'd0;
    reg         ld_first = 1'b0;
    reg         ld_last = 1'b0;
    reg  [7:0]  ld_gate = 8'd0;
    reg  [7:0]  ld_dwell = 8'd0;
    reg  [LANES-1:0] ld_ready = {LANES{1'b0}};
    reg         gate_taken = 1'b0;

    wire [1:0]  next_lane;
    wire        next_free;
    reg  [LANES-1:0] lane_free;

    reg  [LANES-1:0]    out_valid;
    reg  [4*LANES-1:0]  out_pulse;
    reg  [32*LANES-1:0] out_data;
    reg  [LANES-1:0]    out_last;
    wire [LANES-1:0]    out_ready;

    wire        est_valid;
    wire [3:0]  est_pulse;
    wire [31:0] est_data;
    wire        est_last;
    wire        est_ready;

    wire        acc_valid;
    wire        acc_ready;
    wire        acc_release;
    wire [39:0] acc_r0;
    wire [39:0] acc_r1_re;
    wire [39:0] acc_r1_im;
    wire [39:0] acc_r2_re;
    wire [39:0] acc_r2_im;
    wire [39:0] acc_pu;
    wire [7:0]  acc_gate;
    wire [7:0]  acc_dwell;

    wire        mom_valid;
    reg         mom_ready = 1'b0;
    wire [7:0]  mom_dwell;
    wire [7:0]  mom_gate;
    wire [15:0] mom_power;
    wire [15:0] mom_clutter;
    wire [15:0] mom_width;
    wire [15:0] mom_velocity;

    lane_sched #(.LANES(LANES)) scheduler (
        .clk(clk),
        .rst_n(rst_n),
        .clear(clear),
        .lane_free(lane_free),
        .gate_taken(gate_taken),
        .next_lane(next_lane),
        .next_free(next_free),
        .out_valid(out_valid),
        .out_pulse(out_pulse),
        .out_data(out_data),
        .out_last(out_last),
        .out_ready(out_ready),
        .est_valid(est_valid),
        .est_pulse(est_pulse),
        .est_data(est_data),
        .est_last(est_last),
        .est_ready(est_ready)
    );

    ac_est #(.LANES(LANES)) correlator (
        .clk(clk),
        .rst_n(rst_n),
        .clear(clear),
        .scan_en(1'b0),
        .ld_valid(ld_valid),
        .ld_lane(ld_lane),
        .ld_data(ld_data),
        .ld_first(ld_first),
        .ld_last(ld_last),
        .ld_gate(ld_gate),
        .ld_dwell(ld_dwell),
        .ld_ready(ld_ready),
        .est_valid(est_valid),
        .est_pulse(est_pulse),
        .est_data(est_data),
        .est_last(est_last),
        .est_ready(est_ready),
        .acc_valid(acc_valid),
        .acc_ready(acc_ready),
        .acc_release(acc_release),
        .acc_r0(acc_r0),
        .acc_r1_re(acc_r1_re),
        .acc_r1_im(acc_r1_im),
        .acc_r2_re(acc_r2_re),
        .acc_r2_im(acc_r2_im),
        .acc_pu(acc_pu),
        .acc_gate(acc_gate),
        .acc_dwell(acc_dwell)
    );

    mom_calc moments (
        .clk(clk),
        .rst_n(rst_n),
        .clear(clear),
        .scan_en(1'b0),
        .acc_valid(acc_valid),
        .acc_ready(acc_ready),
        .acc_release(acc_release),
        .acc_r0(acc_r0),
        .acc_r1_re(acc_r1_re),
        .acc_r1_im(acc_r1_im),
        .acc_r2_re(acc_r2_re),
        .acc_r2_im(acc_r2_im),
        .acc_pu(acc_pu),
        .acc_gate(acc_gate),
        .acc_dwell(acc_dwell),
        .mom_valid(mom_valid),
        .mom_ready(mom_ready),
        .mom_dwell(mom_dwell),
        .mom_gate(mom_gate),
        .mom_power(mom_power),
        .mom_clutter(mom_clutter),
        .mom_width(mom_width),
        .mom_velocity(mom_velocity)
    );

    // Gate j of the stream uses record j mod gates, gate number j mod gates
    // and dwell number j / gates. Every lane model keeps the stream index of
    // the gates it took, and holds at most two: the one it runs and the one
    // loaded behind it.
    integer ring [0:LANES-1][0:3];
    integer loaded_count [0:LANES-1];
    integer done_count [0:LANES-1];
    integer loading = 0;

    function integer random_below(input integer n);
        random_below = {$random(seed)} % n;
    endfunction

    function integer record_of(input integer j);
        record_of = RECORD * (j % gates);
    endfunction

    function [31:0] word_of(input [39:0] value);
        word_of = value[31:0];
    endfunction

    // pulse order on the bus
    function [3:0] bus_pulse(input integer k);
        bus_pulse = {k[2:1], k[3], k[0]};
    endfunction

    // load side: one gate after the other, as the buffer reader does
    task automatic load_gate(input integer j);
        integer k;
        integer lane;
        begin
            while (!next_free)
                @(posedge clk);
            lane = next_lane;
            check(lane == j % LANES, "next_lane follows the gate order");
            loading = j;
            gate_taken <= 1'b1;
            @(posedge clk);
            gate_taken <= 1'b0;
            repeat (2) @(posedge clk);
            for (k = 0; k < 16; k = k + 1) begin
                ld_valid <= 1'b1;
                ld_lane <= lane;
                ld_pulse <= bus_pulse(k);
                ld_data <= word_of(vectors[record_of(j) + X_AT + bus_pulse(k)]);
                ld_first <= (k == 0);
                ld_last <= (k == 15);
                ld_gate <= j % gates;
                ld_dwell <= j / gates;
                @(posedge clk);
                while (!ld_ready[lane])
                    @(posedge clk);
            end
            ld_valid <= 1'b0;
            // short gaps between gates, and none at all now and then
            repeat (random_below(4)) @(posedge clk);
        end
    endtask

    // lane models
    reg [LANES-1:0] ready_random = {LANES{1'b0}};

    genvar lane_index;
    generate
        for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin : g_lane
            integer p;
            integer j;
            integer wait_cycles;

            always @(*) begin
                lane_free[lane_index] = (loaded_count[lane_index] - done_count[lane_index] < 2);
                ld_ready[lane_index] = ready_random[lane_index] & lane_free[lane_index];
            end

            // takes loads at random, only with a free region
            always @(posedge clk) begin
                ready_random[lane_index] <= (random_below(8) != 0);
                if (ld_valid && ld_ready[lane_index] && ld_lane == lane_index && ld_last) begin
                    ring[lane_index][loaded_count[lane_index] % 4] <= loading;
                    loaded_count[lane_index] <= loaded_count[lane_index] + 1;
                end
            end

            // runs the oldest gate and hands on its results in pulse order
            initial begin
                out_valid[lane_index] = 1'b0;
                out_pulse[4*lane_index +: 4] = 4'd0;
                out_data[32*lane_index +: 32] = 32'd0;
                out_last[lane_index] = 1'b0;
                @(posedge rst_n);
                forever begin
                    @(posedge clk);
                    if (loaded_count[lane_index] > done_count[lane_index]) begin
                        j = ring[lane_index][done_count[lane_index] % 4];
                        // mostly short runs, so that results meet loads
                        wait_cycles = (random_below(4) == 0) ? random_below(400) : random_below(40);
                        repeat (wait_cycles) @(posedge clk);
                        for (p = 0; p < 16; p = p + 1) begin
                            while (random_below(4) == 0)
                                @(posedge clk);
                            out_valid[lane_index] <= 1'b1;
                            out_pulse[4*lane_index +: 4] <= p;
                            out_data[32*lane_index +: 32] <= word_of(vectors[record_of(j) + V_AT + p]);
                            out_last[lane_index] <= (p == 15);
                            @(posedge clk);
                            while (!out_ready[lane_index])
                                @(posedge clk);
                            out_valid[lane_index] <= 1'b0;
                            out_last[lane_index] <= 1'b0;
                        end
                        done_count[lane_index] <= done_count[lane_index] + 1;
                    end
                end
            end
        end
    endgenerate

    // the sums handed to mom_calc
    integer handed = 0;

    always @(posedge clk) begin
        if (rst_n && acc_valid && acc_ready) begin
            check(acc_pu == vectors[record_of(handed) + PU_AT], "PU");
            check(acc_r0 == vectors[record_of(handed) + R0_AT], "R0");
            check(acc_r1_re == vectors[record_of(handed) + R1_AT], "R1 real");
            check(acc_r1_im == vectors[record_of(handed) + R1_AT + 1], "R1 imaginary");
            check(acc_r2_re == vectors[record_of(handed) + R2_AT], "R2 real");
            check(acc_r2_im == vectors[record_of(handed) + R2_AT + 1], "R2 imaginary");
            check(acc_gate == (handed % gates) % 256 && acc_dwell == (handed / gates) % 256, "gate and dwell to mom_calc");
            handed = handed + 1;
        end
        // R0 and R1 are read later, and must still be there
        if (rst_n && acc_release) begin
            check(acc_r1_re == vectors[record_of(handed - 1) + R1_AT] &&
                  acc_r1_im == vectors[record_of(handed - 1) + R1_AT + 1] &&
                  acc_r0 == vectors[record_of(handed - 1) + R0_AT], "R0 and R1 held until released");
        end
    end

    // moments, in gate order
    integer received = 0;
    integer record;

    always @(posedge clk) begin
        mom_ready <= (random_below(3) != 0);
        if (rst_n && mom_valid && mom_ready) begin
            record = record_of(received);
            check(mom_gate == (received % gates) % 256, "mom_gate in order");
            check(mom_dwell == (received / gates) % 256, "mom_dwell");
            check(mom_power == vectors[record + POWER_AT][15:0], "POWER");
            check(mom_clutter == vectors[record + POWER_AT + 1][15:0], "CLUTTER_RATIO");
            check(mom_width == vectors[record + POWER_AT + 2][15:0], "WIDTH");
            check(mom_velocity == vectors[record + POWER_AT + 3][15:0], "VELOCITY");
            if (mom_power != vectors[record + POWER_AT][15:0] ||
                mom_clutter != vectors[record + POWER_AT + 1][15:0] ||
                mom_width != vectors[record + POWER_AT + 2][15:0] ||
                mom_velocity != vectors[record + POWER_AT + 3][15:0])
                $display("  gate %0d (record %0d): got %h %h %h %h, expected %h %h %h %h", received,
                         received % gates, mom_power, mom_clutter, mom_width, mom_velocity,
                         vectors[record + POWER_AT][15:0], vectors[record + POWER_AT + 1][15:0],
                         vectors[record + POWER_AT + 2][15:0], vectors[record + POWER_AT + 3][15:0]);
            received = received + 1;
        end
    end

    // how often a load beat took the squarers from a waiting result
    integer collisions = 0;

    always @(posedge clk)
        if (correlator.load_transfer && correlator.state != 3'd0)
            collisions = collisions + 1;

    // mom_calc time from taking the sums to offering the moments
    integer busy_cycles = 0;
    integer busy_most = 0;

    always @(posedge clk) begin
        if (acc_valid && acc_ready)
            busy_cycles = 0;
        else if (!acc_ready && !mom_valid)
            busy_cycles = busy_cycles + 1;
        if (busy_cycles > busy_most)
            busy_most = busy_cycles;
    end

    // a lane never holds more than two gates
    integer lane_check;

    always @(posedge clk) begin
        for (lane_check = 0; lane_check < LANES; lane_check = lane_check + 1)
            if (loaded_count[lane_check] - done_count[lane_check] > 2)
                check(0, "lane model holds more than two gates");
    end

    integer j;
    integer lane_init;
    integer square_wrong;
    reg [16:0] square_in;
    reg [33:0] square_out;
    integer timeout;

    initial begin
        if (!$value$plusargs("vectors=%s", vector_file))
            vector_file = "est.hex";
        if (!$value$plusargs("gates=%d", gates))
            gates = 0;
        if (!$value$plusargs("rounds=%d", rounds))
            rounds = 3;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        for (j = 0; j < RECORD * MAX_GATES; j = j + 1)
            vectors[j] = 40'hxxxxxxxxxx;
        $readmemh(vector_file, vectors, 0, RECORD * gates - 1);
        if (gates <= 0 || gates > MAX_GATES || ^vectors[RECORD * gates - 1] === 1'bx) begin
            $display("FAIL: no vectors or wrong count (%0d gates in %0s)", gates, vector_file);
            $finish;
        end
        for (lane_init = 0; lane_init < LANES; lane_init = lane_init + 1) begin
            loaded_count[lane_init] = 0;
            done_count[lane_init] = 0;
        end
        total = gates * rounds;

        // the squarer over its whole input range
        square_wrong = 0;
        for (j = -65536; j < 65536; j = j + 1) begin
            square_in = j;
            square_out = j * j;
            if (correlator.square(square_in) !== square_out[32:0])
                square_wrong = square_wrong + 1;
        end
        check(square_wrong == 0, "squarer exact for every 17-bit input");

        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        repeat (3) @(posedge clk);

        fork
            begin
                for (j = 0; j < total; j = j + 1)
                    load_gate(j);
            end
        join_none

        timeout = 0;
        while (received < total && timeout < 2000 * total + 10000) begin
            @(posedge clk);
            timeout = timeout + 1;
        end

        check(received == total, "every gate gave its moments");
        check(collisions > 0, "load beats met the result stream");
        check(handed == total, "every gate's sums reached mom_calc");
        $display("estimators LANES=%0d: %0d gates, %0d load beats met a result, mom_calc busy %0d cycles at most",
                 LANES, received, collisions, busy_most);
        $display("estimators LANES=%0d: %0d checks passed, %0d failed", LANES, passed, failed);
        if (failed == 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

endmodule
