// Range-gate buffer SRAM: one 512x64 macro, its DOUT register and BIST guard

module rgb_sram (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        men,
    input  wire        wen,
    input  wire        ren,
    input  wire [8:0]  addr,
    input  wire [63:0] din,
    input  wire [63:0] bm,
    output reg  [63:0] dout,

    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [8:0]  bist_addr,
    input  wire [63:0] bist_din
);

    // The macro allows no access in the cycle before or after its BIST
    // enable changes, so both enables are held low around each change.
    reg bist_en_q;
    reg bist_en_qq;
    wire guard = (bist_en ^ bist_en_q) | (bist_en_q ^ bist_en_qq);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_en_q <= 1'b0;
            bist_en_qq <= 1'b0;
        end else begin
            bist_en_q <= bist_en;
            bist_en_qq <= bist_en_q;
        end
    end

    wire [63:0] macro_dout;

    RM_IHPSG13_1P_512x64_c2_bm_bist macro (
        .A_CLK(clk),
        .A_MEN(men & ~guard),
        .A_WEN(wen),
        .A_REN(ren),
        .A_ADDR(addr),
        .A_DIN(din),
        .A_DLY(1'b1),
        .A_DOUT(macro_dout),
        .A_BM(bm),
        .A_BIST_CLK(clk),
        .A_BIST_EN(bist_en_q),
        .A_BIST_MEN(bist_men & ~guard),
        .A_BIST_WEN(bist_wen),
        .A_BIST_REN(bist_ren),
        .A_BIST_ADDR(bist_addr),
        .A_BIST_DIN(bist_din),
        .A_BIST_BM({64{1'b1}})
    );

    // read data register at the pin edge, nothing in front of it
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            dout <= 64'd0;
        else
            dout <= macro_dout;
    end

endmodule
