// Complex mixer: I = rnd(x * cos, 13) and Q = rnd(x * -sin, 13). Each
// product is formed in two cycles, from the upper nine and the lower seven
// bits of the oscillator value, with the rounding constant added to the lower
// part. Both results fit in 16 bits, because the table peaks at 32767 and
// the sample at -8192.

module rx_mixer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,

    // sample and oscillator, from rx_nco
    input  wire        in_valid,
    input  wire        in_sync,
    input  wire [13:0] in_data,
    input  wire [15:0] in_cos,
    input  wire [15:0] in_nsin,

    // mixed sample {I, Q}, to rx_cic
    output reg         out_valid,
    output reg         out_sync,
    output reg  [31:0] out_data
);

    // partial products
    reg        part_valid;
    reg        part_sync;
    reg [22:0] upper_i;
    reg [20:0] lower_i;
    reg [22:0] upper_q;
    reg [20:0] lower_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            part_valid <= 1'b0;
        else
            part_valid <= in_valid & ~clear;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            part_sync <= 1'b0;
            upper_i <= 23'd0;
            lower_i <= 21'd0;
            upper_q <= 23'd0;
            lower_q <= 21'd0;
        end else if (in_valid) begin
            part_sync <= in_sync;
            upper_i <= $signed(in_data) * $signed(in_cos[15:7]);
            lower_i <= $signed(in_data) * $signed({1'b0, in_cos[6:0]}) + 21'sd4096;
            upper_q <= $signed(in_data) * $signed(in_nsin[15:7]);
            lower_q <= $signed(in_data) * $signed({1'b0, in_nsin[6:0]}) + 21'sd4096;
        end
    end

    // sums, exact in 29 bits
    wire [28:0] product_i = {upper_i[21:0], 7'd0} + {{8{lower_i[20]}}, lower_i};
    wire [28:0] product_q = {upper_q[21:0], 7'd0} + {{8{lower_q[20]}}, lower_q};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else
            out_valid <= part_valid & ~clear;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_sync <= 1'b0;
            out_data <= 32'd0;
        end else if (part_valid) begin
            out_sync <= part_sync;
            out_data <= {product_i[28:13], product_q[28:13]};
        end
    end

endmodule
