// Autocorrelation estimators
//
// PU is summed from the raw samples seen on the load bus and queued per lane
// in load order. R0, R1 and R2 are summed from a lane's filtered result, one
// pulse at a time. Two squarers serve both: a load beat gives I^2 and Q^2, and
// a result pulse v(p) = c + jd with the previous one a + jb takes five steps,
// c^2 + d^2 for R0 and then the lag product from squares of sums, because
// 4(ac + bd) = (a+c)^2 + (b+d)^2 - (a-c)^2 - (b-d)^2 and
// 4(ad - bc) = (a+d)^2 + (b-c)^2 - (a-d)^2 - (b+c)^2. The load bus cannot
// wait, so it has priority over the result stream.

module ac_est #(
    parameter LANES = 2
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             clear,
    input  wire             scan_en,

    input  wire             ld_valid,
    input  wire [1:0]       ld_lane,
    input  wire [31:0]      ld_data,
    input  wire             ld_first,
    input  wire             ld_last,
    input  wire [7:0]       ld_gate,
    input  wire [7:0]       ld_dwell,
    input  wire [LANES-1:0] ld_ready,

    input  wire             est_valid,
    input  wire [3:0]       est_pulse,
    input  wire [31:0]      est_data,
    input  wire             est_last,
    output wire             est_ready,

    output reg              acc_valid,
    input  wire             acc_ready,
    input  wire             acc_release,
    output wire [39:0]      acc_r0,
    output wire [39:0]      acc_r1_re,
    output wire [39:0]      acc_r1_im,
    output wire [39:0]      acc_r2_re,
    output wire [39:0]      acc_r2_im,
    output wire [39:0]      acc_pu,
    output reg  [7:0]       acc_gate,
    output reg  [7:0]       acc_dwell
);

    localparam IDLE = 3'd0;
    localparam SQUARE = 3'd1;
    localparam RE_PLUS = 3'd2;
    localparam RE_MINUS = 3'd3;
    localparam IM_PLUS = 3'd4;
    localparam IM_MINUS = 3'd5;

    localparam TO_NONE = 3'd0;
    localparam TO_PU = 3'd1;
    localparam TO_R0 = 3'd2;
    localparam TO_R1_RE = 3'd3;
    localparam TO_R1_IM = 3'd4;
    localparam TO_R2_RE = 3'd5;
    localparam TO_R2_IM = 3'd6;

    // Square of a 17-bit value v = u - s 2^16 as u^2 - s u 2^17 + s 2^32,
    // all terms of one adder tree: the diagonal bits of u^2, its cross terms
    // twice, and for negative v the two's complement of u 2^17 plus 2^32.
    function [32:0] square;
        input [16:0] value;
        reg [15:0] u;
        reg [33:0] total;
        integer i;
        begin
            u = value[15:0];
            total = 34'd0;
            for (i = 0; i < 16; i = i + 1)
                total[2 * i] = u[i];
            for (i = 0; i < 15; i = i + 1)
                total = total + ({18'd0, u & ({16{u[i]}} << (i + 1))} << (i + 1));
            total = total + ({34{value[16]}} & {1'b1, ~u, 17'h1ffff}) + {1'b0, value[16], 31'd0, value[16]};
            square = total[32:0];
        end
    endfunction

    // The sums reach at most 2^35 (PU, R0) and 2^34 in size (R1, R2), so
    // PU and R0 are kept in 36 bits and 4 R1, 4 R2 in 38, and the 40-bit
    // outputs extend them.
    reg [35:0] pu_sum;
    reg [35:0] r0_sum;
    reg [37:0] r1_re4;
    reg [37:0] r1_im4;
    reg [37:0] r2_re4;
    reg [37:0] r2_im4;
    reg [35:0] pu_out;

    assign acc_pu = {4'd0, pu_out};
    assign acc_r0 = {4'd0, r0_sum};
    assign acc_r1_re = {{4{r1_re4[37]}}, r1_re4[37:2]};
    assign acc_r1_im = {{4{r1_im4[37]}}, r1_im4[37:2]};
    assign acc_r2_re = {{4{r2_re4[37]}}, r2_re4[37:2]};
    assign acc_r2_im = {{4{r2_im4[37]}}, r2_im4[37:2]};

    reg  [1:0] meta_lane;
    reg  [7:0] meta_gate;
    reg  [7:0] meta_dwell;

    reg  [2:0] state;
    reg [31:0] current;
    reg [31:0] previous;
    reg  [3:0] pulse;
    reg        last;
    reg        hold;

    reg  [2:0] op_target;
    reg        op_clear;
    reg        op_sub;
    reg        op_end;
    reg [16:0] op0;
    reg [16:0] op1;

    reg  [2:0] sq_target;
    reg        sq_clear;
    reg        sq_sub;
    reg        sq_end;
    reg [32:0] sq0;
    reg [32:0] sq1;

    // clock gate: everything here is still unless one of these is active
    wire gclk;
    wire active = ld_valid | (op_target != TO_NONE) | (sq_target != TO_NONE) |
                  est_valid | (state != IDLE) | acc_valid | acc_release;

    clock_gate estimator_gate (
        .clk(clk),
        .enable(active | clear),
        .test_enable(scan_en),
        .gated_clk(gclk)
    );

    wire load_transfer = ld_valid & ld_ready[ld_lane];

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            meta_lane <= 2'd0;
            meta_gate <= 8'd0;
            meta_dwell <= 8'd0;
        end else if (load_transfer & ld_last) begin
            meta_lane <= ld_lane;
            meta_gate <= ld_gate;
            meta_dwell <= ld_dwell;
        end
    end

    // result stream, one pulse after the other
    assign est_ready = ~hold & (state == IDLE);
    wire take = est_valid & est_ready;
    wire issue = (state != IDLE) & ~load_transfer;

    // a pair (p-1, p) belongs to R1 when p is odd
    wire to_r1 = pulse[0];
    wire pair_first = (pulse == 4'd1) | (pulse == 4'd2);

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n)
            state <= IDLE;
        else if (clear)
            state <= IDLE;
        else if (take)
            state <= SQUARE;
        else if (issue) begin
            if (state == IM_MINUS || (state == SQUARE && pulse == 4'd0))
                state <= IDLE;
            else
                state <= state + 3'd1;
        end
    end

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            current <= 32'd0;
            previous <= 32'd0;
            pulse <= 4'd0;
            last <= 1'b0;
        end else if (take) begin
            previous <= current;
            current <= est_data;
            pulse <= est_pulse;
            last <= est_last;
        end
    end

    // squarer operands
    wire [16:0] a = {previous[31], previous[31:16]};
    wire [16:0] b = {previous[15], previous[15:0]};
    wire [16:0] c = {current[31], current[31:16]};
    wire [16:0] d = {current[15], current[15:0]};

    // sums of the lag steps: (a+c, b+d), (a-c, b-d), (a+d, b-c), (a-d, b+c)
    wire imaginary = (state == IM_PLUS) | (state == IM_MINUS);
    wire [16:0] cross0 = imaginary ? d : c;
    wire [16:0] cross1 = imaginary ? c : d;
    wire minus0 = (state == RE_MINUS) | (state == IM_MINUS);
    wire minus1 = (state == RE_MINUS) | (state == IM_PLUS);
    wire [16:0] lag0 = minus0 ? a - cross0 : a + cross0;
    wire [16:0] lag1 = minus1 ? b - cross1 : b + cross1;
    wire [16:0] raw0 = load_transfer ? {ld_data[31], ld_data[31:16]} : (state == SQUARE) ? c : lag0;
    wire [16:0] raw1 = load_transfer ? {ld_data[15], ld_data[15:0]} : (state == SQUARE) ? d : lag1;

    // The end marks raise acc_valid and push a queue entry, so they are
    // cleared with the targets.
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            op_target <= TO_NONE;
            op_end <= 1'b0;
        end else if (clear) begin
            op_target <= TO_NONE;
            op_end <= 1'b0;
        end else if (load_transfer) begin
            op_target <= TO_PU;
            op_end <= ld_last;
        end else if (issue) begin
            op_end <= 1'b0;
            case (state)
                SQUARE:   op_target <= TO_R0;
                RE_PLUS,
                RE_MINUS: op_target <= to_r1 ? TO_R1_RE : TO_R2_RE;
                IM_PLUS:  op_target <= to_r1 ? TO_R1_IM : TO_R2_IM;
                default: begin
                    op_target <= to_r1 ? TO_R1_IM : TO_R2_IM;
                    op_end <= last;
                end
            endcase
        end else begin
            op_target <= TO_NONE;
            op_end <= 1'b0;
        end
    end

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            op_clear <= 1'b0;
            op_sub <= 1'b0;
            op0 <= 17'd0;
            op1 <= 17'd0;
        end else begin
            op_clear <= 1'b0;
            op_sub <= 1'b0;
            if (load_transfer) begin
                op_clear <= ld_first;
                op0 <= raw0;
                op1 <= raw1;
            end else if (issue) begin
                case (state)
                    SQUARE:   op_clear <= (pulse == 4'd0);
                    RE_PLUS,
                    IM_PLUS:  op_clear <= pair_first;
                    default:  op_sub <= 1'b1;
                endcase
                op0 <= raw0;
                op1 <= raw1;
            end
        end
    end

    // squarers
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            sq_target <= TO_NONE;
            sq_end <= 1'b0;
        end else if (clear) begin
            sq_target <= TO_NONE;
            sq_end <= 1'b0;
        end else begin
            sq_target <= op_target;
            sq_end <= op_end;
        end
    end

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            sq_clear <= 1'b0;
            sq_sub <= 1'b0;
            sq0 <= 33'd0;
            sq1 <= 33'd0;
        end else begin
            sq_clear <= op_clear;
            sq_sub <= op_sub;
            if (op_target != TO_NONE) begin
                sq0 <= square(op0);
                sq1 <= square(op1);
            end
        end
    end

    // accumulators
    reg  [37:0] sum_in;

    always @(*) begin
        case (sq_target)
            TO_R0:    sum_in = {2'b00, r0_sum};
            TO_R1_RE: sum_in = r1_re4;
            TO_R1_IM: sum_in = r1_im4;
            TO_R2_RE: sum_in = r2_re4;
            TO_R2_IM: sum_in = r2_im4;
            default:  sum_in = {2'b00, pu_sum};
        endcase
    end

    // base - sq0 - sq1 as base + ~sq0 + ~sq1 + 2, one adder tree
    wire [37:0] base = sq_clear ? 38'd0 : sum_in;
    wire [37:0] sum = base + ({38{sq_sub}} ^ {5'd0, sq0}) + ({38{sq_sub}} ^ {5'd0, sq1}) + {36'd0, sq_sub, 1'b0};

    // PU queues, two entries a lane
    reg [35:0] queue_pu [0:2*LANES-1];
    reg  [7:0] queue_gate [0:2*LANES-1];
    reg  [7:0] queue_dwell [0:2*LANES-1];
    reg [LANES-1:0] queue_write;
    reg [LANES-1:0] queue_read;
    reg  [1:0] result_lane;

    wire push = (sq_target == TO_PU) & sq_end;
    wire pop = take & est_last;
    wire [2:0] push_slot = {meta_lane, queue_write[meta_lane]};
    wire [2:0] pop_slot = {result_lane, queue_read[result_lane]};

    always @(posedge gclk) begin
        if (push) begin
            queue_pu[push_slot] <= sum[35:0];
            queue_gate[push_slot] <= meta_gate;
            queue_dwell[push_slot] <= meta_dwell;
        end
    end

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            pu_sum <= 36'd0;
            r0_sum <= 36'd0;
            r1_re4 <= 38'd0;
            r1_im4 <= 38'd0;
            r2_re4 <= 38'd0;
            r2_im4 <= 38'd0;
        end else begin
            case (sq_target)
                TO_PU:    pu_sum <= sum[35:0];
                TO_R0:    r0_sum <= sum[35:0];
                TO_R1_RE: r1_re4 <= sum;
                TO_R1_IM: r1_im4 <= sum;
                TO_R2_RE: r2_re4 <= sum;
                TO_R2_IM: r2_im4 <= sum;
                default:  ;
            endcase
        end
    end

    // The queue entry leaves with the last pulse, because the lane may
    // load its next gate before the sums are handed on.
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write <= {LANES{1'b0}};
            queue_read <= {LANES{1'b0}};
            result_lane <= 2'd0;
            hold <= 1'b0;
            acc_valid <= 1'b0;
        end else if (clear) begin
            queue_write <= {LANES{1'b0}};
            queue_read <= {LANES{1'b0}};
            result_lane <= 2'd0;
            hold <= 1'b0;
            acc_valid <= 1'b0;
        end else begin
            if (push)
                queue_write[meta_lane] <= ~queue_write[meta_lane];

            if (pop) begin
                queue_read[result_lane] <= ~queue_read[result_lane];
                result_lane <= (result_lane == LANES - 1) ? 2'd0 : result_lane + 2'd1;
                hold <= 1'b1;
            end

            if (sq_end && sq_target != TO_PU)
                acc_valid <= 1'b1;
            // R1 stays for mom_calc until it is released
            if (acc_valid & acc_ready)
                acc_valid <= 1'b0;
            if (acc_release)
                hold <= 1'b0;
        end
    end

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            pu_out <= 36'd0;
            acc_gate <= 8'd0;
            acc_dwell <= 8'd0;
        end else if (pop) begin
            pu_out <= queue_pu[pop_slot];
            acc_gate <= queue_gate[pop_slot];
            acc_dwell <= queue_dwell[pop_slot];
        end
    end

endmodule
