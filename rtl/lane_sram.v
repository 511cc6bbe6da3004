// Lane working store: one two-port 256x32 macro, DOUT registers and BIST guard

module lane_sram (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        a_men,
    input  wire        a_wen,
    input  wire        a_ren,
    input  wire [7:0]  a_addr,
    input  wire [31:0] a_din,
    output reg  [31:0] a_dout,

    input  wire        b_men,
    input  wire        b_wen,
    input  wire        b_ren,
    input  wire [7:0]  b_addr,
    input  wire [31:0] b_din,
    output reg  [31:0] b_dout,

    input  wire        bist_en_a,
    input  wire        bist_en_b,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [7:0]  bist_addr,
    input  wire [31:0] bist_din
);

    // BIST enable guard, as in rgb_sram
    reg [1:0] bist_en_q;
    reg [1:0] bist_en_qq;
    wire [1:0] bist_en = {bist_en_b, bist_en_a};
    wire [1:0] guard = (bist_en ^ bist_en_q) | (bist_en_q ^ bist_en_qq);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_en_q <= 2'b00;
            bist_en_qq <= 2'b00;
        end else begin
            bist_en_q <= bist_en;
            bist_en_qq <= bist_en_q;
        end
    end

    wire [31:0] macro_a_dout;
    wire [31:0] macro_b_dout;

    RM_IHPSG13_2P_256x32_c2_bm_bist macro (
        .A_CLK(clk),
        .A_MEN(a_men & ~guard[0]),
        .A_WEN(a_wen),
        .A_REN(a_ren),
        .A_ADDR(a_addr),
        .A_DIN(a_din),
        .A_DLY(1'b1),
        .A_DOUT(macro_a_dout),
        .A_BM({32{1'b1}}),
        .A_BIST_CLK(clk),
        .A_BIST_EN(bist_en_q[0]),
        .A_BIST_MEN(bist_men & ~guard[0]),
        .A_BIST_WEN(bist_wen),
        .A_BIST_REN(bist_ren),
        .A_BIST_ADDR(bist_addr),
        .A_BIST_DIN(bist_din),
        .A_BIST_BM({32{1'b1}}),
        .B_CLK(clk),
        .B_MEN(b_men & ~guard[1]),
        .B_WEN(b_wen),
        .B_REN(b_ren),
        .B_ADDR(b_addr),
        .B_DIN(b_din),
        .B_DLY(1'b1),
        .B_DOUT(macro_b_dout),
        .B_BM({32{1'b1}}),
        .B_BIST_CLK(clk),
        .B_BIST_EN(bist_en_q[1]),
        .B_BIST_MEN(bist_men & ~guard[1]),
        .B_BIST_WEN(bist_wen),
        .B_BIST_REN(bist_ren),
        .B_BIST_ADDR(bist_addr),
        .B_BIST_DIN(bist_din),
        .B_BIST_BM({32{1'b1}})
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_dout <= 32'd0;
            b_dout <= 32'd0;
        end else begin
            a_dout <= macro_a_dout;
            b_dout <= macro_b_dout;
        end
    end

    // The macro has no conflict handling: two accesses to one address in a
    // cycle, at least one of them a write, leave the word or the read undefined.
    wire a_access = a_men & (a_wen | a_ren);
    wire b_access = b_men & (b_wen | b_ren);
    wire same_address_conflict = a_access & b_access & (a_addr == b_addr) & (a_wen | b_wen);

    always @(posedge clk) begin
        if (rst_n)
            assert (!same_address_conflict);
    end

endmodule
