// Reset tree and test controls

module test_ctrl (
    input  wire core_clk,
    input  wire host_clk,
    input  wire adc_clk,
    input  wire rst_n,
    input  wire test_mode,
    input  wire scan_en,

    input  wire rx_reset_request,
    input  wire proc_reset_request,
    input  wire bist_busy,
    input  wire adc_running,

    output wire core_rst_n,
    output wire host_rst_n,
    output wire adc_rst_n,
    output wire rx_rst_n,
    output wire proc_rst_n,
    output wire rx_active,
    output wire proc_active,
    output wire clock_gate_test_enable
);

    // held resets, CTRL or BIST
    // They come from core_clk registers, so they are blocked in test mode.
    // Otherwise scan shift would clear the synchronizers' own flip-flops
    // through their asynchronous resets.
    wire rx_hold = (rx_reset_request | bist_busy) & ~test_mode;
    wire proc_hold = (proc_reset_request | bist_busy) & ~test_mode;
    wire rx_source_n = rst_n & ~rx_hold;
    wire proc_source_n = rst_n & ~proc_hold;

    reset_sync core_reset (
        .clk(core_clk),
        .rst_in_n(rst_n),
        .test_mode(test_mode),
        .test_rst_n(rst_n),
        .rst_out_n(core_rst_n)
    );

    reset_sync host_reset (
        .clk(host_clk),
        .rst_in_n(rst_n),
        .test_mode(test_mode),
        .test_rst_n(rst_n),
        .rst_out_n(host_rst_n)
    );

    reset_sync adc_reset (
        .clk(adc_clk),
        .rst_in_n(rx_source_n),
        .test_mode(test_mode),
        .test_rst_n(rst_n),
        .rst_out_n(adc_rst_n)
    );

    reset_sync rx_reset (
        .clk(core_clk),
        .rst_in_n(rx_source_n),
        .test_mode(test_mode),
        .test_rst_n(rst_n),
        .rst_out_n(rx_rst_n)
    );

    reset_sync proc_reset (
        .clk(core_clk),
        .rst_in_n(proc_source_n),
        .test_mode(test_mode),
        .test_rst_n(rst_n),
        .rst_out_n(proc_rst_n)
    );

    assign rx_active = rx_rst_n & adc_running;
    assign proc_active = proc_rst_n;

    // Clock gate test enable straight from the pin. The scan flip-flops take
    // scan_en unqualified as well, so it must be 0 in functional use anyway,
    // and gating it with test_mode here would only add a cell to the path.
    assign clock_gate_test_enable = scan_en;

endmodule
