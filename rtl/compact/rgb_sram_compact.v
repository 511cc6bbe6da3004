// Range-gate buffer SRAM of photinia-compact: one 2048x64 macro, its DOUT
// register, BIST guard and the two-cycle access rule
//
// The macro's access at slow is longer than the clock period, so every
// access is followed by an edge with the memory enable low, and the DOUT
// register takes the read data at the second edge after the read. The
// register's enable comes from the macro's own pins, and the assertions
// below check that the neighbours keep the rule on both ports.

module rgb_sram_compact (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        men,
    input  wire        wen,
    input  wire        ren,
    input  wire [10:0] addr,
    input  wire [63:0] din,
    input  wire [63:0] bm,
    output reg  [63:0] dout,

    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [10:0] bist_addr,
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

    // The shared BIST bus also carries the lane SRAMs' tests, so the BIST
    // enable is kept low while this macro's BIST port is not selected.
    wire macro_men = men & ~guard;
    wire macro_bist_men = bist_men & bist_en_q & ~guard;
    wire [63:0] macro_dout;

    RM_IHPSG13_1P_2048x64_c2_bm_bist macro (
        .A_CLK(clk),
        .A_MEN(macro_men),
        .A_WEN(wen),
        .A_REN(ren),
        .A_ADDR(addr),
        .A_DIN(din),
        .A_DLY(1'b1),
        .A_DOUT(macro_dout),
        .A_BM(bm),
        .A_BIST_CLK(clk),
        .A_BIST_EN(bist_en_q),
        .A_BIST_MEN(macro_bist_men),
        .A_BIST_WEN(bist_wen),
        .A_BIST_REN(bist_ren),
        .A_BIST_ADDR(bist_addr),
        .A_BIST_DIN(bist_din),
        .A_BIST_BM({64{1'b1}})
    );

    // read pipeline to the DOUT enable
    wire read_access = bist_en_q ? (macro_bist_men & bist_ren) : (macro_men & ren);
    reg  read_q;
    reg  read_qq;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_q <= 1'b0;
            read_qq <= 1'b0;
        end else begin
            read_q <= read_access;
            read_qq <= read_q;
        end
    end

    // read data register, nothing in front of it
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            dout <= 64'd0;
        else if (read_qq)
            dout <= macro_dout;
    end

    // access rule
    // These registers feed the assertions only and are removed in synthesis.
    reg        func_access_q;
    reg        func_wen_q;
    reg        func_ren_q;
    reg [10:0] func_addr_q;
    reg [63:0] func_din_q;
    reg [63:0] func_bm_q;
    reg        bist_access_q;
    reg        bist_wen_q;
    reg        bist_ren_q;
    reg [10:0] bist_addr_q;
    reg [63:0] bist_din_q;

    always @(posedge clk) begin
        func_access_q <= rst_n & macro_men;
        func_wen_q <= wen;
        func_ren_q <= ren;
        func_addr_q <= addr;
        func_din_q <= din;
        func_bm_q <= bm;
        bist_access_q <= rst_n & macro_bist_men;
        bist_wen_q <= bist_wen;
        bist_ren_q <= bist_ren;
        bist_addr_q <= bist_addr;
        bist_din_q <= bist_din;
    end

    always @(posedge clk) begin
        if (rst_n && func_access_q) begin
            assert (!macro_men);
            assert (wen == func_wen_q && ren == func_ren_q && addr == func_addr_q);
            assert (din == func_din_q && bm == func_bm_q);
        end
        if (rst_n && bist_access_q) begin
            assert (!macro_bist_men);
            assert (bist_wen == bist_wen_q && bist_ren == bist_ren_q && bist_addr == bist_addr_q);
            assert (bist_din == bist_din_q);
        end
    end

endmodule
