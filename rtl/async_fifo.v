// Asynchronous FIFO with Gray-coded pointers. A reset of either side resets
// both, and the write side reports full until the read side is running.

module async_fifo #(
    parameter WIDTH = 8,
    parameter ADDR_BITS = 3
) (
    input  wire                 test_mode,
    input  wire                 test_rst_n,

    input  wire                 wr_clk,
    input  wire                 wr_rst_n,
    input  wire                 wr_valid,
    input  wire [WIDTH-1:0]     wr_data,
    output wire                 wr_ready,
    output wire [ADDR_BITS:0]   wr_free,

    input  wire                 rd_clk,
    input  wire                 rd_rst_n,
    output wire                 rd_valid,
    output wire [WIDTH-1:0]     rd_data,
    input  wire                 rd_ready
);

    localparam DEPTH = 1 << ADDR_BITS;

    // combined reset, released separately in each domain
    wire both_rst_n = wr_rst_n & rd_rst_n;
    wire wr_side_rst_n;
    wire rd_side_rst_n;

    reset_sync wr_reset (
        .clk(wr_clk),
        .rst_in_n(both_rst_n),
        .test_mode(test_mode),
        .test_rst_n(test_rst_n),
        .rst_out_n(wr_side_rst_n)
    );

    reset_sync rd_reset (
        .clk(rd_clk),
        .rst_in_n(both_rst_n),
        .test_mode(test_mode),
        .test_rst_n(test_rst_n),
        .rst_out_n(rd_side_rst_n)
    );

    // read side running, seen from the write side
    reg rd_running;
    wire rd_running_wr;

    always @(posedge rd_clk or negedge rd_side_rst_n) begin
        if (!rd_side_rst_n)
            rd_running <= 1'b0;
        else
            rd_running <= 1'b1;
    end

    sync_cell running_sync (
        .clk(wr_clk),
        .rst_n(wr_side_rst_n),
        .d(rd_running),
        .q(rd_running_wr)
    );

    // storage
    reg [WIDTH-1:0] mem [0:DEPTH-1];

    // write pointer
    reg  [ADDR_BITS:0] wr_bin;
    reg  [ADDR_BITS:0] wr_gray;
    wire [ADDR_BITS:0] rd_gray_wr;
    wire [ADDR_BITS:0] rd_bin_wr;
    wire [ADDR_BITS:0] wr_used = wr_bin - rd_bin_wr;
    wire wr_full = wr_used[ADDR_BITS];
    wire wr_take = wr_valid & wr_ready;
    wire [ADDR_BITS:0] wr_bin_next = wr_bin + 1'b1;

    assign wr_ready = ~wr_full & rd_running_wr;
    assign wr_free = rd_running_wr ? (DEPTH[ADDR_BITS:0] - wr_used) : {(ADDR_BITS + 1){1'b0}};

    always @(posedge wr_clk or negedge wr_side_rst_n) begin
        if (!wr_side_rst_n) begin
            wr_bin <= {(ADDR_BITS + 1){1'b0}};
            wr_gray <= {(ADDR_BITS + 1){1'b0}};
        end else if (wr_take) begin
            wr_bin <= wr_bin_next;
            wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
        end
    end

    always @(posedge wr_clk) begin
        if (wr_take)
            mem[wr_bin[ADDR_BITS-1:0]] <= wr_data;
    end

    // read pointer
    reg  [ADDR_BITS:0] rd_bin;
    reg  [ADDR_BITS:0] rd_gray;
    wire [ADDR_BITS:0] wr_gray_rd;
    wire [ADDR_BITS:0] rd_bin_next = rd_bin + 1'b1;

    assign rd_valid = (wr_gray_rd != rd_gray);
    assign rd_data = mem[rd_bin[ADDR_BITS-1:0]];

    always @(posedge rd_clk or negedge rd_side_rst_n) begin
        if (!rd_side_rst_n) begin
            rd_bin <= {(ADDR_BITS + 1){1'b0}};
            rd_gray <= {(ADDR_BITS + 1){1'b0}};
        end else if (rd_valid & rd_ready) begin
            rd_bin <= rd_bin_next;
            rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
        end
    end

    // pointer synchronizers
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index <= ADDR_BITS; bit_index = bit_index + 1) begin : pointer_sync
            sync_cell to_read (
                .clk(rd_clk),
                .rst_n(rd_side_rst_n),
                .d(wr_gray[bit_index]),
                .q(wr_gray_rd[bit_index])
            );
            sync_cell to_write (
                .clk(wr_clk),
                .rst_n(wr_side_rst_n),
                .d(rd_gray[bit_index]),
                .q(rd_gray_wr[bit_index])
            );
        end
    endgenerate

    // Gray to binary for the write side's fill level
    generate
        for (bit_index = 0; bit_index <= ADDR_BITS; bit_index = bit_index + 1) begin : gray_decode
            assign rd_bin_wr[bit_index] = ^rd_gray_wr[ADDR_BITS:bit_index];
        end
    endgenerate

endmodule
