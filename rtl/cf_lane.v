// Clutter-filter lane: working store, sequencer, multiply-accumulate and notch
//
// A gate is loaded into one of two input regions while the previous gate
// runs, then filtered and handed out in pulse order on the result port. Port B
// of the working store only reads and port A only writes. Compute and notch
// writes take port A first, and a load word is accepted only in a cycle in
// which neither of them writes. The lane clock stops while nothing is loading,
// running or waiting, and runs during BIST.

module cf_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        scan_en,

    // load port
    input  wire        ld_valid,
    input  wire [3:0]  ld_pulse,
    input  wire [31:0] ld_data,
    input  wire        ld_first,
    input  wire        ld_last,
    input  wire [2:0]  ld_passes,
    input  wire        ld_notch,
    output wire        ld_ready,
    output wire        free,

    // result port
    output wire        out_valid,
    output wire [3:0]  out_pulse,
    output wire [31:0] out_data,
    output wire        out_last,
    input  wire        out_ready,

    // gate time
    output reg         busy,
    output wire        gate_done,
    output wire [15:0] gate_cycles,

    // memory BIST
    input  wire        bist_en_a,
    input  wire        bist_en_b,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [7:0]  bist_addr,
    input  wire [31:0] bist_din,
    output wire [31:0] bist_dout
);

    wire lane_clk;

    // clock gate
    // The wrapper's BIST guard needs two edges after a BIST enable falls, so
    // the clock runs on for two cycles after it.
    reg [1:0] bist_hold;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            bist_hold <= 2'b00;
        else
            bist_hold <= {bist_hold[0], bist_en_a | bist_en_b};
    end

    wire       seq_idle;
    reg        wr_en;
    reg  [1:0] ready;

    wire lane_enable = !seq_idle | wr_en | ld_valid | (|ready) | bist_en_a | bist_en_b | (|bist_hold);

    clock_gate lane_gate (
        .clk(clk),
        .enable(lane_enable | clear),
        .test_enable(scan_en),
        .gated_clk(lane_clk)
    );

    // input regions
    reg  [1:0] in_use;
    reg        load_region;
    reg        run_region;
    reg        loading;
    reg  [1:0] last_pass_0;
    reg  [1:0] last_pass_1;
    reg  [1:0] notch_width;

    wire       cw_valid;
    wire [7:0] cw_addr;
    wire       notch_wr_valid;
    wire [7:0] notch_wr_addr;
    wire [31:0] notch_wr_data;
    wire [31:0] cmac_result;

    assign free = !in_use[load_region];
    assign ld_ready = (loading | !in_use[load_region]) & !cw_valid & !notch_wr_valid;

    wire load_fire = ld_valid & ld_ready;
    wire start = seq_idle & ready[run_region];
    wire gate_begin;
    wire gate_end;

    // PASSES: 0 acts as 1, above 4 as 4
    wire [1:0] ld_last_pass = (ld_passes == 3'd0) ? 2'd0 :
                              (ld_passes >= 3'd4) ? 2'd3 : ld_passes[1:0] - 2'd1;

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            in_use <= 2'b00;
            ready <= 2'b00;
            load_region <= 1'b0;
            run_region <= 1'b0;
            loading <= 1'b0;
        end else if (clear) begin
            in_use <= 2'b00;
            ready <= 2'b00;
            load_region <= 1'b0;
            run_region <= 1'b0;
            loading <= 1'b0;
        end else begin
            if (load_fire & ld_first) begin
                loading <= 1'b1;
                in_use[load_region] <= 1'b1;
            end
            if (load_fire & ld_last) begin
                loading <= 1'b0;
                load_region <= !load_region;
                ready[load_region] <= 1'b1;
            end
            if (start)
                ready[run_region] <= 1'b0;
            if (gate_end) begin
                run_region <= !run_region;
                in_use[run_region] <= 1'b0;
            end
        end
    end

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            last_pass_0 <= 2'd0;
            last_pass_1 <= 2'd0;
            notch_width <= 2'b00;
        end else if (load_fire & ld_first) begin
            notch_width[load_region] <= ld_notch;
            if (load_region)
                last_pass_1 <= ld_last_pass;
            else
                last_pass_0 <= ld_last_pass;
        end
    end

    // port A write register
    reg [7:0]  wr_addr;
    reg [31:0] wr_data;

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n)
            wr_en <= 1'b0;
        else
            wr_en <= (cw_valid | notch_wr_valid | load_fire) & ~clear;
    end

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_addr <= 8'd0;
            wr_data <= 32'd0;
        end else begin
            if (cw_valid) begin
                wr_addr <= cw_addr;
                wr_data <= cmac_result;
            end else if (notch_wr_valid) begin
                wr_addr <= notch_wr_addr;
                wr_data <= notch_wr_data;
            end else begin
                wr_addr <= {3'b111, load_region, ld_pulse};
                wr_data <= ld_data;
            end
        end
    end

    always @(posedge lane_clk) begin
        if (rst_n)
            assert (!(cw_valid && notch_wr_valid));
    end

    // gate time
    reg [15:0] gate_count;

    assign gate_done = gate_end;
    assign gate_cycles = gate_count;

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            gate_count <= 16'd0;
        end else if (clear) begin
            busy <= 1'b0;
            gate_count <= 16'd0;
        end else if (gate_begin) begin
            busy <= 1'b1;
            gate_count <= 16'd1;
        end else if (gate_end) begin
            busy <= 1'b0;
        end else if (busy && gate_count != 16'hFFFF) begin
            gate_count <= gate_count + 16'd1;
        end
    end

    // working store
    wire        rd_en;
    wire [7:0]  rd_addr;
    wire [31:0] a_dout;
    wire [31:0] b_dout;

    // The store takes no clear, since BIST holds the processing clear while
    // it tests the macro through this wrapper.
    lane_sram store (
        .clk(lane_clk),
        .rst_n(rst_n),
        .a_men(wr_en),
        .a_wen(wr_en),
        .a_ren(1'b0),
        .a_addr(wr_addr),
        .a_din(wr_data),
        .a_dout(a_dout),
        .b_men(rd_en),
        .b_wen(1'b0),
        .b_ren(rd_en),
        .b_addr(rd_addr),
        .b_din(32'd0),
        .b_dout(b_dout),
        .bist_en_a(bist_en_a),
        .bist_en_b(bist_en_b),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_din(bist_din)
    );

    assign bist_dout = bist_en_b ? b_dout : a_dout;

    // sequencer and datapath
    wire [31:0] coef;
    wire        acc_first;
    wire [1:0]  round_mode;
    wire        notch_take_width;
    wire        notch_left;
    wire        notch_right;
    wire [5:0]  notch_centre;

    cf_seq seq (
        .clk(lane_clk),
        .rst_n(rst_n),
        .clear(clear),
        .start(start),
        .start_region(run_region),
        .start_last_pass(run_region ? last_pass_1 : last_pass_0),
        .start_notch(notch_width[run_region]),
        .idle(seq_idle),
        .gate_begin(gate_begin),
        .rd_en(rd_en),
        .rd_addr(rd_addr),
        .rd_data(b_dout),
        .coef(coef),
        .acc_first(acc_first),
        .round_mode(round_mode),
        .cw_valid(cw_valid),
        .cw_addr(cw_addr),
        .notch_width(notch_take_width),
        .notch_left(notch_left),
        .notch_right(notch_right),
        .notch_centre(notch_centre),
        .out_valid(out_valid),
        .out_pulse(out_pulse),
        .out_data(out_data),
        .out_last(out_last),
        .out_ready(out_ready),
        .gate_end(gate_end)
    );

    cf_cmac cmac (
        .clk(lane_clk),
        .rst_n(rst_n),
        .data(b_dout),
        .coef(coef),
        .acc_first(acc_first),
        .round_mode(round_mode),
        .result(cmac_result)
    );

    cf_notch notch (
        .clk(lane_clk),
        .rst_n(rst_n),
        .clear(clear),
        .width(notch_take_width),
        .data(b_dout),
        .take_left(notch_left),
        .take_right(notch_right),
        .centre(notch_centre),
        .wr_valid(notch_wr_valid),
        .wr_addr(notch_wr_addr),
        .wr_data(notch_wr_data)
    );

endmodule
