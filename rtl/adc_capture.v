// ADC capture. The pad registers take adc_data and adc_sync on adc_clk with
// nothing in front of them, and every captured sample goes through the ADC
// FIFO to core_clk, where it leaves registered at most one a cycle.

module adc_capture (
    input  wire        adc_clk,
    input  wire        adc_rst_n,
    input  wire [13:0] adc_data,
    input  wire        adc_sync,

    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        fifo_rst_n,
    input  wire        clear,
    input  wire        test_mode,
    input  wire        test_rst_n,

    output reg         sample_valid,
    output reg  [13:0] sample_data,
    output reg         sample_sync,
    output wire        adc_running
);

    // pad registers
    reg [13:0] pad_data;
    reg        pad_sync;

    always @(posedge adc_clk or negedge adc_rst_n) begin
        if (!adc_rst_n) begin
            pad_data <= 14'd0;
            pad_sync <= 1'b0;
        end else begin
            pad_data <= adc_data;
            pad_sync <= adc_sync;
        end
    end

    // crossing
    // The write side offers every cycle. The FIFO releases its write reset
    // two adc_clk cycles after adc_rst_n, so the pad registers already hold
    // a real sample when the first one is taken.
    wire        fifo_wr_ready;
    wire        fifo_rd_valid;
    wire [14:0] fifo_rd_data;

    async_fifo #(
        .WIDTH(15),
        .ADDR_BITS(3)
    ) sample_fifo (
        .test_mode(test_mode),
        .test_rst_n(test_rst_n),
        .wr_clk(adc_clk),
        .wr_rst_n(adc_rst_n),
        .wr_valid(1'b1),
        .wr_data({pad_sync, pad_data}),
        .wr_ready(fifo_wr_ready),
        .wr_free(),
        .rd_clk(core_clk),
        .rd_rst_n(fifo_rst_n),
        .rd_valid(fifo_rd_valid),
        .rd_data(fifo_rd_data),
        .rd_ready(1'b1)
    );

    // ADC side running
    reg adc_side_ready;

    always @(posedge adc_clk or negedge adc_rst_n) begin
        if (!adc_rst_n)
            adc_side_ready <= 1'b0;
        else
            adc_side_ready <= fifo_wr_ready;
    end

    // The reader takes a word every core_clk cycle, so once running the
    // FIFO must never refuse a sample.
    always @(posedge adc_clk) begin
        if (adc_side_ready)
            assert (fifo_wr_ready);
    end

    sync_cell running_sync (
        .clk(core_clk),
        .rst_n(fifo_rst_n),
        .d(adc_side_ready),
        .q(adc_running)
    );

    // sample out
    // The FIFO's read side is reset asynchronously while the clear is up, so
    // nothing is taken from it then.
    wire take = fifo_rd_valid & ~clear;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n)
            sample_valid <= 1'b0;
        else
            sample_valid <= take;
    end

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            sample_data <= 14'd0;
            sample_sync <= 1'b0;
        end else if (take) begin
            sample_data <= fifo_rd_data[13:0];
            sample_sync <= fifo_rd_data[14];
        end
    end

endmodule
