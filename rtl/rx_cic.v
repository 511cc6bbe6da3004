// Fourth-order CIC decimator by 25 for I and Q, with 35-bit wrapping
// registers. The registered integrator cascade adds on every sample and is
// cleared by the sync sample. After each 25th sample the four combs run one
// after another on a single subtractor per channel, over four cycles, with
// the comb delays kept as a shift chain. A sync only marks the next comb run
// to take its delays as zero, so a run already started finishes with the
// old ones.

module rx_cic (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,

    // mixed sample {I, Q}, from rx_mixer
    input  wire        in_valid,
    input  wire        in_sync,
    input  wire [31:0] in_data,

    // decimated sample c(m) {I, Q}, first marks m = 0, to rx_cfir
    output reg         out_valid,
    output reg         out_first,
    output wire [31:0] out_data
);

    // sample position n mod 25 of the next sample
    reg  [4:0] position;
    wire       block_end = in_valid & ~in_sync & (position == 5'd24);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            position <= 5'd0;
        else if (clear)
            position <= 5'd0;
        else if (in_valid) begin
            if (in_sync)
                position <= 5'd1;
            else if (position == 5'd24)
                position <= 5'd0;
            else
                position <= position + 5'd1;
        end
    end

    // comb sequence, steps 1 to 4
    reg [2:0] comb_step;
    reg       comb_fresh;
    reg       comb_first;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            comb_step <= 3'd0;
            comb_fresh <= 1'b0;
            comb_first <= 1'b0;
            out_valid <= 1'b0;
        end else if (clear) begin
            comb_step <= 3'd0;
            comb_fresh <= 1'b0;
            comb_first <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            if (block_end)
                comb_step <= 3'd1;
            else if (comb_step == 3'd4)
                comb_step <= 3'd0;
            else if (comb_step != 3'd0)
                comb_step <= comb_step + 3'd1;

            if (in_valid & in_sync)
                comb_fresh <= 1'b1;
            else if (block_end)
                comb_fresh <= 1'b0;

            if (block_end)
                comb_first <= comb_fresh;

            out_valid <= (comb_step == 3'd4);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            out_first <= 1'b0;
        else if (comb_step == 3'd4)
            out_first <= comb_first;
    end

    wire comb_run = (comb_step != 3'd0);

    // I and Q channels
    genvar channel;
    generate
        for (channel = 0; channel < 2; channel = channel + 1) begin : branch
            wire [15:0] x = in_data[16 * channel + 15 : 16 * channel];

            // integrators
            reg  [34:0] stage1;
            reg  [34:0] stage2;
            reg  [34:0] stage3;
            reg  [34:0] stage4;
            wire [34:0] stage4_next = stage4 + stage3;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    stage1 <= 35'd0;
                    stage2 <= 35'd0;
                    stage3 <= 35'd0;
                    stage4 <= 35'd0;
                end else if (in_valid) begin
                    if (in_sync) begin
                        stage1 <= {{19{x[15]}}, x};
                        stage2 <= 35'd0;
                        stage3 <= 35'd0;
                        stage4 <= 35'd0;
                    end else begin
                        stage1 <= stage1 + {{19{x[15]}}, x};
                        stage2 <= stage2 + stage1;
                        stage3 <= stage3 + stage2;
                        stage4 <= stage4_next;
                    end
                end
            end

            // combs
            // The running difference starts as the new stage4. Each step
            // takes the oldest delay off it and moves the value it had into
            // the tail of the delay chain.
            reg  [34:0] difference;
            reg  [34:0] delay1;
            reg  [34:0] delay2;
            reg  [34:0] delay3;
            reg  [34:0] delay4;
            wire [34:0] subtrahend = comb_first ? 35'd0 : delay1;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    difference <= 35'd0;
                    delay1 <= 35'd0;
                    delay2 <= 35'd0;
                    delay3 <= 35'd0;
                    delay4 <= 35'd0;
                end else if (block_end) begin
                    difference <= stage4_next;
                end else if (comb_run) begin
                    difference <= difference - subtrahend;
                    delay1 <= delay2;
                    delay2 <= delay3;
                    delay3 <= delay4;
                    delay4 <= difference;
                end
            end

            // sat16(rnd(d4, 19)) cannot saturate, because |d4| stays below
            // 32768 * 25^4, so the rounding is one added at bit 18
            // and the saturation needs no logic.
            wire [16:0] rounded = difference[34:18] + 17'd1;

            assign out_data[16 * channel + 15 : 16 * channel] = rounded[16:1];
        end
    endgenerate

endmodule
