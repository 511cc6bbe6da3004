// Reset synchronizer: asynchronous assertion, synchronous release

module reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    input  wire test_rst_n,
    output wire rst_out_n
);

    reg meta;
    reg stable;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            meta <= 1'b0;
            stable <= 1'b0;
        end else begin
            meta <= 1'b1;
            stable <= meta;
        end
    end

    // In test mode the reset pin drives every register directly, so scan
    // capture and shift never depend on a synchronizer's state.
    assign rst_out_n = test_mode ? test_rst_n : stable;

endmodule
