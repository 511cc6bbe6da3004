// Reset tree, partial-reset clears and test controls
//
// The rx and proc resets are synchronous clears: one register per unit, all
// loaded in the same cycle from CTRL and BIST, so a hold that rises at edge e
// clears the units at edge e+2. Only the ADC FIFO, its running flag and the
// ADC side still take an asynchronous reset from the rx clear, released
// through a reset_sync in each clock domain.

module test_ctrl #(
    parameter LANES = 2
) (
    input  wire             core_clk,
    input  wire             host_clk,
    input  wire             adc_clk,
    input  wire             rst_n,
    input  wire             test_mode,
    input  wire             scan_en,

    input  wire             rx_reset_request,
    input  wire             proc_reset_request,
    input  wire             bist_busy,
    input  wire             adc_running,

    output wire             core_rst_n,
    output wire             host_rst_n,
    output wire             adc_rst_n,
    output wire             rx_fifo_rst_n,

    output reg              rx_clear_capture,
    output reg              rx_clear_nco,
    output reg              rx_clear_mixer,
    output reg              rx_clear_cic,
    output reg              rx_clear_cfir,
    output reg              rx_clear_pulse,
    output reg              rx_clear_buffer,

    output reg              proc_clear_buffer,
    output reg              proc_clear_scheduler,
    output reg  [LANES-1:0] proc_clear_lane,
    output reg              proc_clear_autocorrelation,
    output reg              proc_clear_moments,

    output wire             rx_active,
    output wire             proc_active,
    output wire             clock_gate_test_enable
);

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

    // held resets, CTRL or BIST
    wire rx_hold = rx_reset_request | bist_busy;
    wire proc_hold = proc_reset_request | bist_busy;

    // The rx clear stays up until adc_running has been seen low, so a hold
    // of a single cycle still resets the ADC FIFO in both domains before the
    // receiver runs again.
    reg  rx_clear;
    reg  proc_clear;
    wire rx_clear_next = rx_hold | (rx_clear & adc_running);

    // One clear register per unit, kept apart by synthesis so that each
    // fanout tree stays inside its unit. The unit clears are up while rst_n
    // is low, so the clock gates of the cleared units run in reset. The two
    // registers behind the ADC resets and STATUS start at 0 instead, so the
    // ADC side leaves reset with rst_n, as the other domains do.
    (* keep *)
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            rx_clear <= 1'b0;
            rx_clear_capture <= 1'b1;
            rx_clear_nco <= 1'b1;
            rx_clear_mixer <= 1'b1;
            rx_clear_cic <= 1'b1;
            rx_clear_cfir <= 1'b1;
            rx_clear_pulse <= 1'b1;
            rx_clear_buffer <= 1'b1;
            proc_clear <= 1'b0;
            proc_clear_buffer <= 1'b1;
            proc_clear_scheduler <= 1'b1;
            proc_clear_autocorrelation <= 1'b1;
            proc_clear_moments <= 1'b1;
        end else begin
            rx_clear <= rx_clear_next;
            rx_clear_capture <= rx_clear_next;
            rx_clear_nco <= rx_clear_next;
            rx_clear_mixer <= rx_clear_next;
            rx_clear_cic <= rx_clear_next;
            rx_clear_cfir <= rx_clear_next;
            rx_clear_pulse <= rx_clear_next;
            rx_clear_buffer <= rx_clear_next;
            proc_clear <= proc_hold;
            proc_clear_buffer <= proc_hold;
            proc_clear_scheduler <= proc_hold;
            proc_clear_autocorrelation <= proc_hold;
            proc_clear_moments <= proc_hold;
        end
    end

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lane_clear
            (* keep *)
            always @(posedge core_clk or negedge core_rst_n) begin
                if (!core_rst_n)
                    proc_clear_lane[lane] <= 1'b1;
                else
                    proc_clear_lane[lane] <= proc_hold;
            end
        end
    endgenerate

    // ADC FIFO and ADC side reset
    // The clear is a core_clk register, so it is blocked in test mode.
    // Otherwise scan shift would clear the synchronizers' own flip-flops
    // through their asynchronous resets.
    wire rx_source_n = rst_n & ~(rx_clear & ~test_mode);

    reset_sync adc_reset (
        .clk(adc_clk),
        .rst_in_n(rx_source_n),
        .test_mode(test_mode),
        .test_rst_n(rst_n),
        .rst_out_n(adc_rst_n)
    );

    reset_sync rx_fifo_reset (
        .clk(core_clk),
        .rst_in_n(rx_source_n),
        .test_mode(test_mode),
        .test_rst_n(rst_n),
        .rst_out_n(rx_fifo_rst_n)
    );

    assign rx_active = ~rx_clear & adc_running;
    assign proc_active = ~proc_clear;

    // Clock gate test enable straight from the pin. The scan flip-flops take
    // scan_en unqualified as well, so it must be 0 in functional use anyway,
    // and gating it with test_mode here would only add a cell to the path.
    assign clock_gate_test_enable = scan_en;

endmodule
