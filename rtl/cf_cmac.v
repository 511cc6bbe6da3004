// Complex multiply-accumulate of the clutter-filter lane
//
// We take one complex term a cycle, the word (a, b) times the twiddle (c, d),
// giving (a c - b d, a d + b c). The first multiplier stage recodes c and d
// into radix-4 Booth digits and reduces the sixteen partial products of each
// part to a sum word and a carry word, and the second stage adds the two.
// Each part has its own 36-bit accumulator, loaded by the first term of a sum,
// and the finished sum leaves through round and saturate by the stage's shift.

module cf_cmac (
    input  wire        clk,
    input  wire        rst_n,

    // first multiplier stage
    input  wire [31:0] data,
    input  wire [31:0] coef,

    // accumulate stage
    input  wire        acc_first,

    // round stage
    input  wire [1:0]  round_mode,
    output wire [31:0] result
);

    // round modes besides rnd(sum, 16)
    localparam [1:0] ROUND_15 = 2'd1;
    localparam [1:0] ROUND_14 = 2'd2;

    // Sign extension of the partial products is replaced by an inverted sign
    // bit in each row and this one constant, -2^17 * 21845 modulo 2^33.
    localparam [32:0] SIGN_CONSTANT = 33'h155560000;

    wire [15:0] a = data[31:16];
    wire [15:0] b = data[15:0];
    wire [16:0] c_bits = {coef[31:16], 1'b0};
    wire [16:0] d_bits = {coef[15:0], 1'b0};

    function [16:0] booth_row;
        input [15:0] x;
        input [2:0]  digit;
        input        flip;
        reg          one;
        reg          two;
        reg          neg;
        begin
            one = digit[1] ^ digit[0];
            two = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
            neg = digit[2] ^ flip;
            booth_row = (({17{one}} & {x[15], x}) | ({17{two}} & {x, 1'b0})) ^ {17{neg}};
        end
    endfunction

    function [65:0] csa;
        input [32:0] x;
        input [32:0] y;
        input [32:0] z;
        reg   [32:0] majority;
        begin
            majority = (x & y) | (x & z) | (y & z);
            csa = {majority[31:0], 1'b0, x ^ y ^ z};
        end
    endfunction

    // partial product rows
    wire [32:0] re_row [0:16];
    wire [32:0] im_row [0:16];
    wire [7:0]  ac_neg;
    wire [7:0]  bd_neg;
    wire [7:0]  ad_neg;
    wire [7:0]  bc_neg;

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : digit
            wire [2:0]  c_digit = c_bits[2*i+2:2*i];
            wire [2:0]  d_digit = d_bits[2*i+2:2*i];
            wire [16:0] ac = booth_row(a, c_digit, 1'b0);
            wire [16:0] bd = booth_row(b, d_digit, 1'b1);
            wire [16:0] ad = booth_row(a, d_digit, 1'b0);
            wire [16:0] bc = booth_row(b, c_digit, 1'b0);

            assign ac_neg[i] = c_digit[2];
            assign bd_neg[i] = ~d_digit[2];
            assign ad_neg[i] = d_digit[2];
            assign bc_neg[i] = c_digit[2];

            // the negation bit of a row rides in the empty low bits of the next
            if (i == 0) begin : low
                assign re_row[0] = {16'd0, ~ac[16], ac[15:0]};
                assign re_row[8] = {16'd0, ~bd[16], bd[15:0]};
                assign im_row[0] = {16'd0, ~ad[16], ad[15:0]};
                assign im_row[8] = {16'd0, ~bc[16], bc[15:0]};
            end else begin : high
                assign re_row[i]     = ({16'd0, ~ac[16], ac[15:0]} << (2 * i)) | ({32'd0, ac_neg[i-1]} << (2 * i - 2));
                assign re_row[i + 8] = ({16'd0, ~bd[16], bd[15:0]} << (2 * i)) | ({32'd0, bd_neg[i-1]} << (2 * i - 2));
                assign im_row[i]     = ({16'd0, ~ad[16], ad[15:0]} << (2 * i)) | ({32'd0, ad_neg[i-1]} << (2 * i - 2));
                assign im_row[i + 8] = ({16'd0, ~bc[16], bc[15:0]} << (2 * i)) | ({32'd0, bc_neg[i-1]} << (2 * i - 2));
            end
        end
    endgenerate

    // the two last negation bits share the constant row
    assign re_row[16] = SIGN_CONSTANT | {17'd0, ac_neg[7] & bd_neg[7], ac_neg[7] ^ bd_neg[7], 14'd0};
    assign im_row[16] = SIGN_CONSTANT | {17'd0, ad_neg[7] & bc_neg[7], ad_neg[7] ^ bc_neg[7], 14'd0};

    // carry-save tree, 17 rows to 2 in six levels
    function [65:0] reduce;
        input [17*33-1:0] rows;
        reg   [32:0] r [0:16];
        reg   [65:0] t [0:14];
        integer k;
        begin
            for (k = 0; k < 17; k = k + 1)
                r[k] = rows[33*k +: 33];
            t[0]  = csa(r[0], r[1], r[2]);
            t[1]  = csa(r[3], r[4], r[5]);
            t[2]  = csa(r[6], r[7], r[8]);
            t[3]  = csa(r[9], r[10], r[11]);
            t[4]  = csa(r[12], r[13], r[14]);
            t[5]  = csa(t[0][32:0], t[0][65:33], t[1][32:0]);
            t[6]  = csa(t[1][65:33], t[2][32:0], t[2][65:33]);
            t[7]  = csa(t[3][32:0], t[3][65:33], t[4][32:0]);
            t[8]  = csa(t[4][65:33], r[15], r[16]);
            t[9]  = csa(t[5][32:0], t[5][65:33], t[6][32:0]);
            t[10] = csa(t[6][65:33], t[7][32:0], t[7][65:33]);
            t[11] = csa(t[9][32:0], t[9][65:33], t[10][32:0]);
            t[12] = csa(t[10][65:33], t[8][32:0], t[8][65:33]);
            t[13] = csa(t[11][32:0], t[11][65:33], t[12][32:0]);
            t[14] = csa(t[13][32:0], t[13][65:33], t[12][65:33]);
            reduce = t[14];
        end
    endfunction

    wire [17*33-1:0] re_rows;
    wire [17*33-1:0] im_rows;

    generate
        for (i = 0; i < 17; i = i + 1) begin : pack
            assign re_rows[33*i +: 33] = re_row[i];
            assign im_rows[33*i +: 33] = im_row[i];
        end
    endgenerate

    wire [65:0] re_tree = reduce(re_rows);
    wire [65:0] im_tree = reduce(im_rows);

    // first multiplier stage
    reg [32:0] re_sum;
    reg [32:0] re_carry;
    reg [32:0] im_sum;
    reg [32:0] im_carry;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            re_sum <= 33'd0;
            re_carry <= 33'd0;
            im_sum <= 33'd0;
            im_carry <= 33'd0;
        end else begin
            re_sum <= re_tree[32:0];
            re_carry <= re_tree[65:33];
            im_sum <= im_tree[32:0];
            im_carry <= im_tree[65:33];
        end
    end

    // second multiplier stage, carry-select product sums
    wire [17:0] re_low = {1'b0, re_sum[16:0]} + {1'b0, re_carry[16:0]};
    wire [15:0] re_high = re_sum[32:17] + re_carry[32:17];
    wire [15:0] re_high_carry = re_sum[32:17] + re_carry[32:17] + 16'd1;
    wire [17:0] im_low = {1'b0, im_sum[16:0]} + {1'b0, im_carry[16:0]};
    wire [15:0] im_high = im_sum[32:17] + im_carry[32:17];
    wire [15:0] im_high_carry = im_sum[32:17] + im_carry[32:17] + 16'd1;

    reg [32:0] re_product;
    reg [32:0] im_product;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            re_product <= 33'd0;
            im_product <= 33'd0;
        end else begin
            re_product <= {re_low[17] ? re_high_carry : re_high, re_low[16:0]};
            im_product <= {im_low[17] ? im_high_carry : im_high, im_low[16:0]};
        end
    end

    // accumulators, one carry-select adder and the load multiplexer each
    wire [35:0] re_term = {{3{re_product[32]}}, re_product};
    wire [35:0] im_term = {{3{im_product[32]}}, im_product};

    reg [35:0] re_acc;
    reg [35:0] im_acc;

    wire [18:0] re_acc_low = {1'b0, re_acc[17:0]} + {1'b0, re_term[17:0]};
    wire [17:0] re_acc_high = re_acc[35:18] + re_term[35:18];
    wire [17:0] re_acc_high_carry = re_acc[35:18] + re_term[35:18] + 18'd1;
    wire [18:0] im_acc_low = {1'b0, im_acc[17:0]} + {1'b0, im_term[17:0]};
    wire [17:0] im_acc_high = im_acc[35:18] + im_term[35:18];
    wire [17:0] im_acc_high_carry = im_acc[35:18] + im_term[35:18] + 18'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            re_acc <= 36'd0;
            im_acc <= 36'd0;
        end else if (acc_first) begin
            re_acc <= re_term;
            im_acc <= im_term;
        end else begin
            re_acc <= {re_acc_low[18] ? re_acc_high_carry : re_acc_high, re_acc_low[17:0]};
            im_acc <= {im_acc_low[18] ? im_acc_high_carry : im_acc_high, im_acc_low[17:0]};
        end
    end

    // round and saturate: rnd(a, s) is ((a >>> (s - 1)) + 1) >>> 1
    function [15:0] round_saturate;
        input [35:0] value;
        input [1:0]  mode;
        reg   [22:0] shifted;
        reg   [23:0] rounded;
        begin
            case (mode)
                ROUND_14: shifted = value[35:13];
                ROUND_15: shifted = {value[35], value[35:14]};
                default:  shifted = {{2{value[35]}}, value[35:15]};
            endcase
            rounded = {shifted[22], shifted} + 24'd1;
            if (!rounded[23] && rounded[22:16] != 7'd0)
                round_saturate = 16'h7FFF;
            else if (rounded[23] && rounded[22:16] != 7'h7F)
                round_saturate = 16'h8000;
            else
                round_saturate = rounded[16:1];
        end
    endfunction

    assign result = {round_saturate(re_acc, round_mode), round_saturate(im_acc, round_mode)};

endmodule
