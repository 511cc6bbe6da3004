// Lane scheduler: gates to lanes in turn, results back in the same order
//
// Gate j goes to lane j mod LANES and its results are taken from the same
// lane, so moments leave in gate order. The result path has no register, so
// a lane's result is handed to the estimators in the cycle they accept it.

module lane_sched #(
    parameter LANES = 2
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                clear,

    input  wire [LANES-1:0]    lane_free,
    input  wire                gate_taken,
    output wire [1:0]          next_lane,
    output wire                next_free,

    input  wire [LANES-1:0]    out_valid,
    input  wire [4*LANES-1:0]  out_pulse,
    input  wire [32*LANES-1:0] out_data,
    input  wire [LANES-1:0]    out_last,
    output wire [LANES-1:0]    out_ready,

    output wire                est_valid,
    output wire [3:0]          est_pulse,
    output wire [31:0]         est_data,
    output wire                est_last,
    input  wire                est_ready
);

    reg [1:0] load_lane;
    reg [1:0] result_lane;

    wire result_done = est_valid & est_ready & est_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_lane <= 2'd0;
            result_lane <= 2'd0;
        end else if (clear) begin
            load_lane <= 2'd0;
            result_lane <= 2'd0;
        end else begin
            if (gate_taken)
                load_lane <= (load_lane == LANES - 1) ? 2'd0 : load_lane + 2'd1;
            if (result_done)
                result_lane <= (result_lane == LANES - 1) ? 2'd0 : result_lane + 2'd1;
        end
    end

    assign next_lane = load_lane;
    assign next_free = lane_free[load_lane];

    // result multiplexer
    assign est_valid = out_valid[result_lane];
    assign est_pulse = out_pulse[4 * result_lane +: 4];
    assign est_data = out_data[32 * result_lane +: 32];
    assign est_last = out_last[result_lane];

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_ready
            assign out_ready[lane] = est_ready & (result_lane == lane);
        end
    endgenerate

endmodule
