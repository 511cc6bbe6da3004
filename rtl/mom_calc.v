// Moment calculator
//
// Turns one gate's R0, R1, R2 and PU into power, clutter ratio, width and
// velocity, one step a cycle in about 150 cycles. A single CORDIC runs first
// on R2 (angle) and then on R1 (angle and magnitude). R0 and R1 are read
// from ac_est later than R2, and ac_est holds them until acc_release.
// One serial multiplier takes the CORDIC gain and the width scale, and the
// width ends in a two-bits-a-step square root.

module mom_calc (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        scan_en,

    input  wire        acc_valid,
    output wire        acc_ready,
    output wire        acc_release,
    input  wire [39:0] acc_r0,
    input  wire [39:0] acc_r1_re,
    input  wire [39:0] acc_r1_im,
    input  wire [39:0] acc_r2_re,
    input  wire [39:0] acc_r2_im,
    input  wire [39:0] acc_pu,
    input  wire [7:0]  acc_gate,
    input  wire [7:0]  acc_dwell,

    output wire        mom_valid,
    input  wire        mom_ready,
    output reg  [7:0]  mom_dwell,
    output reg  [7:0]  mom_gate,
    output reg  [15:0] mom_power,
    output reg  [15:0] mom_clutter,
    output wire [15:0] mom_width,
    output reg  [15:0] mom_velocity
);

    localparam IDLE = 4'd0;
    localparam LOG_R0 = 4'd1;
    localparam POWER = 4'd2;
    localparam NORM = 4'd3;
    localparam START = 4'd4;
    localparam TURN = 4'd5;
    localparam MULTIPLY = 4'd6;
    localparam LOG_R1 = 4'd7;
    localparam WIDTH = 4'd8;
    localparam ROOT = 4'd9;
    localparam DONE = 4'd10;

    localparam [15:0] CORDIC_GAIN = 16'd19898;
    localparam [15:0] WIDTH_SCALE = 16'd45426;

    // log2 fraction table, 256 log2(1 + m/64)
    function [7:0] log_fraction;
        input [5:0] m;
        begin
            case (m)
                6'd0:  log_fraction = 8'd0;
                6'd1:  log_fraction = 8'd6;
                6'd2:  log_fraction = 8'd11;
                6'd3:  log_fraction = 8'd17;
                6'd4:  log_fraction = 8'd22;
                6'd5:  log_fraction = 8'd28;
                6'd6:  log_fraction = 8'd33;
                6'd7:  log_fraction = 8'd38;
                6'd8:  log_fraction = 8'd44;
                6'd9:  log_fraction = 8'd49;
                6'd10: log_fraction = 8'd54;
                6'd11: log_fraction = 8'd59;
                6'd12: log_fraction = 8'd63;
                6'd13: log_fraction = 8'd68;
                6'd14: log_fraction = 8'd73;
                6'd15: log_fraction = 8'd78;
                6'd16: log_fraction = 8'd82;
                6'd17: log_fraction = 8'd87;
                6'd18: log_fraction = 8'd92;
                6'd19: log_fraction = 8'd96;
                6'd20: log_fraction = 8'd100;
                6'd21: log_fraction = 8'd105;
                6'd22: log_fraction = 8'd109;
                6'd23: log_fraction = 8'd113;
                6'd24: log_fraction = 8'd118;
                6'd25: log_fraction = 8'd122;
                6'd26: log_fraction = 8'd126;
                6'd27: log_fraction = 8'd130;
                6'd28: log_fraction = 8'd134;
                6'd29: log_fraction = 8'd138;
                6'd30: log_fraction = 8'd142;
                6'd31: log_fraction = 8'd146;
                6'd32: log_fraction = 8'd150;
                6'd33: log_fraction = 8'd154;
                6'd34: log_fraction = 8'd157;
                6'd35: log_fraction = 8'd161;
                6'd36: log_fraction = 8'd165;
                6'd37: log_fraction = 8'd169;
                6'd38: log_fraction = 8'd172;
                6'd39: log_fraction = 8'd176;
                6'd40: log_fraction = 8'd179;
                6'd41: log_fraction = 8'd183;
                6'd42: log_fraction = 8'd186;
                6'd43: log_fraction = 8'd190;
                6'd44: log_fraction = 8'd193;
                6'd45: log_fraction = 8'd197;
                6'd46: log_fraction = 8'd200;
                6'd47: log_fraction = 8'd203;
                6'd48: log_fraction = 8'd207;
                6'd49: log_fraction = 8'd210;
                6'd50: log_fraction = 8'd213;
                6'd51: log_fraction = 8'd216;
                6'd52: log_fraction = 8'd220;
                6'd53: log_fraction = 8'd223;
                6'd54: log_fraction = 8'd226;
                6'd55: log_fraction = 8'd229;
                6'd56: log_fraction = 8'd232;
                6'd57: log_fraction = 8'd235;
                6'd58: log_fraction = 8'd238;
                6'd59: log_fraction = 8'd241;
                6'd60: log_fraction = 8'd244;
                6'd61: log_fraction = 8'd247;
                6'd62: log_fraction = 8'd250;
                default: log_fraction = 8'd253;
            endcase
        end
    endfunction

    // L(x): exponent and the six bits after the leading one, found by
    // shifting the leading one to the top in halving steps; L(0) = L(1) = 0
    function [15:0] log_value;
        input [35:0] x;
        reg [63:0] w;
        reg [5:0] zeros;
        begin
            w = {x, 28'd0};
            zeros = 6'd0;
            if (~|w[63:32]) begin
                w = w << 32;
                zeros = zeros + 6'd32;
            end
            if (~|w[63:48]) begin
                w = w << 16;
                zeros = zeros + 6'd16;
            end
            if (~|w[63:56]) begin
                w = w << 8;
                zeros = zeros + 6'd8;
            end
            if (~|w[63:60]) begin
                w = w << 4;
                zeros = zeros + 6'd4;
            end
            if (~|w[63:62]) begin
                w = w << 2;
                zeros = zeros + 6'd2;
            end
            if (~w[63]) begin
                w = w << 1;
                zeros = zeros + 6'd1;
            end
            if (w[63])
                log_value = {2'b00, 6'd35 - zeros, log_fraction(w[62:57])};
            else
                log_value = 16'd0;
        end
    endfunction

    // CORDIC angle table
    function [15:0] arctangent;
        input [3:0] i;
        begin
            case (i)
                4'd0:  arctangent = 16'd8192;
                4'd1:  arctangent = 16'd4836;
                4'd2:  arctangent = 16'd2555;
                4'd3:  arctangent = 16'd1297;
                4'd4:  arctangent = 16'd651;
                4'd5:  arctangent = 16'd326;
                4'd6:  arctangent = 16'd163;
                4'd7:  arctangent = 16'd81;
                4'd8:  arctangent = 16'd41;
                4'd9:  arctangent = 16'd20;
                4'd10: arctangent = 16'd10;
                4'd11: arctangent = 16'd5;
                4'd12: arctangent = 16'd3;
                4'd13: arctangent = 16'd1;
                4'd14: arctangent = 16'd1;
                default: arctangent = 16'd0;
            endcase
        end
    endfunction

    // Whether |v| of the unshifted value is still 2^20 or more. The value
    // has been shifted right arithmetically, and sticky holds the bits lost.
    function too_wide;
        input [35:0] v;
        input sticky;
        begin
            if (v[35])
                too_wide = ~&v[35:20] | (~|v[19:0] & ~sticky);
            else
                too_wide = |v[34:20];
        end
    endfunction

    // R0 and PU stay below 2^36 and the parts of R1 and R2 within 2^34, so
    // the low 36 bits of each input carry the whole value.
    reg  [3:0] state;
    reg        r1_pass;
    reg        scaling;
    reg  [4:0] count;
    reg  [3:0] shift;
    reg        sticky_re;
    reg        sticky_im;
    reg [35:0] work_re;
    reg [35:0] work_im;
    reg signed [23:0] x;
    reg signed [23:0] y;
    reg [15:0] z;
    reg        vanish;
    reg [39:0] product;
    reg [15:0] angle2;
    reg [12:0] remainder;
    reg [10:0] root;

    assign acc_ready = (state == IDLE);
    assign acc_release = (state == TURN) & (count == 5'd15) & ~r1_pass;
    assign mom_valid = (state == DONE);
    assign mom_width = {5'd0, root};

    // clock gate: still between gates
    wire gclk;

    clock_gate moment_gate (
        .clk(clk),
        .enable(acc_valid | (state != IDLE) | clear),
        .test_enable(scan_en),
        .gated_clk(gclk)
    );

    // shared L() unit, its result registered: L(PU) in LOG_R0, L(R0) in
    // POWER, L(|R1| >> sh) in WIDTH
    reg  [15:0] log_out;
    reg         log_of_pu;
    reg         log_of_r0;
    wire [35:0] log_in = log_of_pu ? acc_pu[35:0] : log_of_r0 ? acc_r0[35:0] : {14'd0, product[36:15]};
    wire        magnitude_zero = ~|product[36:15];
    wire [15:0] log_r1 = magnitude_zero ? 16'd0 : log_out + {4'd0, shift, 8'd0};
    wire signed [17:0] width_diff = {2'b00, mom_power} - {2'b00, log_r1} - 18'sd261;

    // CORDIC step
    wire signed [23:0] x_shift = x >>> count[3:0];
    wire signed [23:0] y_shift = y >>> count[3:0];
    wire [15:0] step_angle = arctangent(count[3:0]);
    wire signed [23:0] x_next = y[23] ? x - y_shift : x + y_shift;
    wire signed [23:0] y_next = y[23] ? y + x_shift : y - x_shift;
    wire [15:0] z_next = vanish ? z : y[23] ? z - step_angle : z + step_angle;

    // Velocity unfolding from the two angles, a1 from the last R1 step.
    // Adding 65536 k to a1 and halving only changes the top bit, or clamps
    // when a1 already has the sign of k.
    wire signed [15:0] coarse = angle2 - z_next;
    wire signed [17:0] unfold = {coarse[15], coarse, 1'b0} - {{2{z_next[15]}}, z_next};
    wire        above = (unfold > 18'sd32768);
    wire        below = (unfold < -18'sd32768);
    wire [15:0] halved = {z_next[15], z_next[15:1]};
    wire [15:0] wrapped = {~z_next[15], z_next[15:1]};
    wire [15:0] velocity = above ? (z_next[15] ? wrapped : 16'h7fff) :
                           below ? (z_next[15] ? 16'h8000 : wrapped) : halved;

    // serial multiplier: one bit of the low part a cycle
    wire [15:0] factor = scaling ? WIDTH_SCALE : CORDIC_GAIN;
    wire [16:0] partial = {1'b0, product[39:24]} + (product[0] ? {1'b0, factor} : 17'd0);

    // square root: two bits a step
    wire [14:0] root_rem = {remainder, product[29:28]};
    wire [12:0] root_try = {root, 2'b01};
    wire        root_fits = (root_rem >= {2'b00, root_try});
    wire [14:0] root_left = root_rem - {2'b00, root_try};

    // one more halving before the CORDIC
    wire scale_down = too_wide(work_re, sticky_re) | too_wide(work_im, sticky_im);

    // sequence
    // The L() input selects are registered copies of the state, so they are
    // cleared with it.
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            r1_pass <= 1'b0;
            scaling <= 1'b0;
            count <= 5'd0;
            log_of_pu <= 1'b1;
            log_of_r0 <= 1'b0;
        end else if (clear) begin
            state <= IDLE;
            r1_pass <= 1'b0;
            scaling <= 1'b0;
            count <= 5'd0;
            log_of_pu <= 1'b1;
            log_of_r0 <= 1'b0;
        end else begin
            log_of_pu <= ((state == IDLE) & ~acc_valid) | ((state == DONE) & mom_ready);
            log_of_r0 <= (state == IDLE) & acc_valid;
            case (state)
                IDLE: begin
                    if (acc_valid) begin
                        r1_pass <= 1'b0;
                        state <= LOG_R0;
                    end
                end

                LOG_R0: state <= POWER;
                POWER: state <= NORM;

                NORM: begin
                    if (!scale_down)
                        state <= START;
                end

                START: begin
                    count <= 5'd0;
                    state <= TURN;
                end

                TURN: begin
                    count <= count + 5'd1;
                    if (count == 5'd15) begin
                        count <= 5'd0;
                        if (r1_pass) begin
                            scaling <= 1'b0;
                            state <= MULTIPLY;
                        end else begin
                            r1_pass <= 1'b1;
                            state <= NORM;
                        end
                    end
                end

                MULTIPLY: begin
                    count <= count + 5'd1;
                    if (count == 5'd23) begin
                        count <= 5'd0;
                        if (scaling)
                            state <= ROOT;
                        else
                            state <= LOG_R1;
                    end
                end

                LOG_R1: state <= WIDTH;

                WIDTH: begin
                    scaling <= 1'b1;
                    state <= MULTIPLY;
                end

                ROOT: begin
                    count <= count + 5'd1;
                    if (count == 5'd10)
                        state <= DONE;
                end

                DONE: begin
                    if (mom_ready)
                        state <= IDLE;
                end

                default: state <= IDLE;
            endcase
        end
    end

    // datapath
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            shift <= 4'd0;
            sticky_re <= 1'b0;
            sticky_im <= 1'b0;
            work_re <= 36'd0;
            work_im <= 36'd0;
            x <= 24'sd0;
            y <= 24'sd0;
            z <= 16'd0;
            vanish <= 1'b0;
            product <= 40'd0;
            angle2 <= 16'd0;
            remainder <= 13'd0;
            root <= 11'd0;
            mom_dwell <= 8'd0;
            mom_gate <= 8'd0;
            mom_power <= 16'd0;
            mom_clutter <= 16'd0;
            mom_velocity <= 16'd0;
            log_out <= 16'd0;
        end else begin
            log_out <= log_value(log_in);
            case (state)
                IDLE: begin
                    if (acc_valid) begin
                        work_re <= acc_r2_re[35:0];
                        work_im <= acc_r2_im[35:0];
                        mom_gate <= acc_gate;
                        mom_dwell <= acc_dwell;
                        shift <= 4'd0;
                        sticky_re <= 1'b0;
                        sticky_im <= 1'b0;
                    end
                end

                LOG_R0: mom_clutter <= log_out;

                POWER: begin
                    mom_power <= log_out;
                    mom_clutter <= mom_clutter - log_out;
                end

                // scale to 21 bits
                NORM: begin
                    if (scale_down) begin
                        work_re <= {work_re[35], work_re[35:1]};
                        work_im <= {work_im[35], work_im[35:1]};
                        sticky_re <= sticky_re | work_re[0];
                        sticky_im <= sticky_im | work_im[0];
                        shift <= shift + 4'd1;
                    end
                end

                // left half plane turned by pi; zero keeps angle 0
                START: begin
                    vanish <= ~|work_re & ~|work_im;
                    x <= work_re[35] ? -work_re[23:0] : work_re[23:0];
                    y <= work_re[35] ? -work_im[23:0] : work_im[23:0];
                    z <= work_re[35] ? 16'd32768 : 16'd0;
                end

                TURN: begin
                    x <= x_next;
                    y <= y_next;
                    z <= z_next;
                    if (count == 5'd15) begin
                        if (r1_pass) begin
                            mom_velocity <= velocity;
                            product <= {16'd0, x_next};
                        end else begin
                            angle2 <= z_next;
                            work_re <= acc_r1_re[35:0];
                            work_im <= acc_r1_im[35:0];
                            shift <= 4'd0;
                            sticky_re <= 1'b0;
                            sticky_im <= 1'b0;
                        end
                    end
                end

                MULTIPLY: begin
                    product <= {partial, product[23:1]};
                    if (count == 5'd23 && scaling) begin
                        remainder <= 13'd0;
                        root <= 11'd0;
                    end
                end

                // width operand
                WIDTH: product <= width_diff[17] ? 40'd0 : {24'd0, width_diff[15:0]};

                ROOT: begin
                    remainder <= root_fits ? root_left[12:0] : root_rem[12:0];
                    root <= {root[9:0], root_fits};
                    product <= {product[37:0], 2'b00};
                end

                default: ;
            endcase
        end
    end

endmodule
