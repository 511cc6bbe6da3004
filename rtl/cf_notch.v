// Notch and interpolation of the clutter-filter lane
//
// The sequencer reads the left and right neighbours L and R of each notched
// group of bins, and the words arrive here on the read port's DOUT. From the
// cycle R arrives we write the group's bins, one a cycle: with three bins
// L + ((R - L) j >>> 2) for j = 1, 2, 3, with one bin the j = 2 value. We form
// each as ((4 - j) L + j R) >>> 2, which is the same number, so a value is a
// single sum of three words and R can come straight from DOUT.

module cf_notch (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,

    input  wire        width,
    input  wire [31:0] data,
    input  wire        take_left,
    input  wire        take_right,
    input  wire [5:0]  centre,

    output wire        wr_valid,
    output wire [7:0]  wr_addr,
    output wire [31:0] wr_data
);

    localparam [7:0] SPEC_BASE = 8'd128;

    reg [31:0] left;
    reg [31:0] right;
    reg [5:0]  centre_q;
    reg [1:0]  step;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            step <= 2'd0;
        else if (clear)
            step <= 2'd0;
        else if (take_right)
            step <= width ? 2'd2 : 2'd0;
        else if (step == 2'd2)
            step <= 2'd3;
        else
            step <= 2'd0;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            left <= 32'd0;
            right <= 32'd0;
            centre_q <= 6'd0;
        end else begin
            if (take_left)
                left <= data;
            if (take_right) begin
                right <= data;
                centre_q <= centre;
            end
        end
    end

    // bin j of the group: j = 1 is centre - 1, j = 3 is centre + 1
    wire [1:0] j = take_right ? (width ? 2'd1 : 2'd2) : step;
    wire [5:0] group_centre = take_right ? centre : centre_q;
    wire [31:0] r_word = take_right ? data : right;

    reg [5:0] bin;

    always @(*) begin
        case (j)
            2'd1:    bin = (group_centre == 6'd0) ? 6'd39 : group_centre - 6'd1;
            2'd3:    bin = group_centre + 6'd1;
            default: bin = group_centre;
        endcase
    end

    // (4 - j) L + j R as 2L + L + R, 2L + 2R or L + 2R + R
    function [15:0] interpolate;
        input [15:0] l;
        input [15:0] r;
        input [1:0]  jj;
        reg   [18:0] l_ext;
        reg   [18:0] r_ext;
        reg   [18:0] first_word;
        reg   [18:0] second_word;
        reg   [18:0] third_word;
        reg   [18:0] sum;
        begin
            l_ext = {{3{l[15]}}, l};
            r_ext = {{3{r[15]}}, r};
            first_word = (jj == 2'd3) ? l_ext : (l_ext << 1);
            second_word = (jj == 2'd1) ? r_ext : (r_ext << 1);
            if (jj == 2'd1)
                third_word = l_ext;
            else if (jj == 2'd3)
                third_word = r_ext;
            else
                third_word = 19'd0;
            sum = first_word + second_word + third_word;
            interpolate = sum[17:2];
        end
    endfunction

    assign wr_valid = take_right | (step != 2'd0);
    assign wr_addr = SPEC_BASE + {2'b00, bin};
    assign wr_data = {interpolate(left[31:16], r_word[31:16], j), interpolate(left[15:0], r_word[15:0], j)};

endmodule
