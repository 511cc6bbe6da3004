// Range-gate buffer control
//
// The receiver fills one bank of four SRAMs while the reader hands the gates
// of the other bank to the lanes. A completed dwell swaps the banks when the
// reader is idle and is dropped as an overrun otherwise. A gate is read as two
// 256-bit words, and the bank and pulse multiplexers behind the DOUT
// registers feed the load bus register one pulse a cycle.

module rgb_ctrl #(
    parameter LANES = 2
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             rx_clear,
    input  wire             proc_clear,

    input  wire             wr_valid,
    input  wire [3:0]       wr_pulse,
    input  wire [7:0]       wr_gate,
    input  wire [31:0]      wr_data,
    input  wire             dwell_done,
    input  wire [8:0]       dwell_gates,

    input  wire [2:0]       cfg_passes,
    input  wire             cfg_notch,
    output reg              dwell_accepted,
    output reg              dwell_overrun,
    output wire             reader_busy,

    input  wire [1:0]       next_lane,
    input  wire             next_free,
    output wire             gate_taken,

    output reg              ld_valid,
    output reg  [1:0]       ld_lane,
    output reg  [3:0]       ld_pulse,
    output reg  [31:0]      ld_data,
    output reg              ld_first,
    output reg              ld_last,
    output wire [7:0]       ld_gate,
    output wire [7:0]       ld_dwell,
    output wire [2:0]       ld_passes,
    output wire             ld_notch,
    input  wire [LANES-1:0] ld_ready,

    input  wire             bist_men,
    input  wire             bist_wen,
    input  wire             bist_ren,
    input  wire [8:0]       bist_addr,
    input  wire [63:0]      bist_din,
    input  wire [7:0]       rgb_bist_en,
    output wire [63:0]      rgb_bist_dout
);

    // bank pointer and swap
    reg  fill_bank;
    reg  proc_running;
    reg  rd_busy;
    wire read_bank = ~fill_bank;
    // A dwell that completes while the processing clear is up is an overrun.
    wire reader_free = proc_running & ~rd_busy & ~proc_clear;
    wire swap = dwell_done & reader_free;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_bank <= 1'b0;
            dwell_accepted <= 1'b0;
            dwell_overrun <= 1'b0;
        end else begin
            if (swap)
                fill_bank <= ~fill_bank;
            dwell_accepted <= swap;
            dwell_overrun <= dwell_done & ~reader_free;
        end
    end

    // write side
    reg        wr_q_valid;
    reg        wr_q_bank;
    reg  [1:0] wr_q_sram;
    reg  [8:0] wr_q_addr;
    reg        wr_q_high;
    reg [31:0] wr_q_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            wr_q_valid <= 1'b0;
        else
            wr_q_valid <= wr_valid & ~rx_clear;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_q_bank <= 1'b0;
            wr_q_sram <= 2'd0;
            wr_q_addr <= 9'd0;
            wr_q_high <= 1'b0;
            wr_q_data <= 32'd0;
        end else if (wr_valid) begin
            wr_q_bank <= fill_bank;
            wr_q_sram <= wr_pulse[3:2];
            wr_q_addr <= {wr_gate, wr_pulse[1]};
            wr_q_high <= wr_pulse[0];
            wr_q_data <= wr_data;
        end
    end

    // dwell copy taken at the swap
    reg  [7:0] rd_last_gate;
    reg  [7:0] rd_gate;
    reg  [7:0] rd_dwell;
    reg  [2:0] rd_passes;
    reg        rd_notch;

    wire [2:0] passes_limited = (cfg_passes == 3'd0) ? 3'd1 :
                                (cfg_passes > 3'd4) ? 3'd4 : cfg_passes;

    // gate reader state
    reg        gate_active;
    reg  [4:0] beat;
    reg        read0_q;
    reg        bus_ok;
    reg        read1_q;
    reg        side_use;
    reg [31:0] side;

    wire ready_lane = ld_ready[ld_lane];
    wire transfer = ld_valid & ready_lane;
    wire gate_end = transfer & ld_last;
    wire last_gate = (rd_gate == rd_last_gate);
    wire have_beat = bus_ok & ~beat[4];
    wire advance = have_beat & (~ld_valid | ready_lane);

    // The write registered in the cycle of a swap still goes to the bank that
    // turns into the read bank, so the first read waits for it.
    wire write_to_read_bank = wr_q_valid & (wr_q_bank == read_bank);
    wire start = rd_busy & ~gate_active & next_free & ~write_to_read_bank;

    // The second word is read while pulse 6 leaves, so pulse 8 follows pulse
    // 7 without a gap. Pulse 7 still sits in the DOUT registers for one more
    // cycle and is kept in the side register after that.
    wire read1 = advance & (beat == 5'd6);
    wire rd_men = start | read1;
    wire [8:0] rd_addr = {rd_gate, read1};

    assign gate_taken = start;
    assign reader_busy = rd_busy;
    assign ld_gate = rd_gate;
    assign ld_dwell = rd_dwell;
    assign ld_passes = rd_passes;
    assign ld_notch = rd_notch;

    // SRAM bank
    wire [63:0] dout [0:7];
    wire        bist_any = |rgb_bist_en;
    wire        bus_bank = bist_any ? (|rgb_bist_en[7:4]) : read_bank;
    wire [63:0] bus_word [0:3];
    wire [63:0] bist_pick [0:3];

    genvar bank;
    genvar index;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
            wire write_here = wr_q_valid & (wr_q_bank == bank);
            wire read_here = rd_men & (read_bank == bank);
            wire [8:0] addr = write_here ? wr_q_addr : rd_addr;

            for (index = 0; index < 4; index = index + 1) begin : g_sram
                wire write_hit = write_here & (wr_q_sram == index);

                rgb_sram sram (
                    .clk(clk),
                    .rst_n(rst_n),
                    .men(write_hit | read_here),
                    .wen(write_hit),
                    .ren(read_here),
                    .addr(addr),
                    .din({wr_q_data, wr_q_data}),
                    .bm({{32{wr_q_high}}, {32{~wr_q_high}}}),
                    .dout(dout[4 * bank + index]),
                    .bist_en(rgb_bist_en[4 * bank + index]),
                    .bist_men(bist_men),
                    .bist_wen(bist_wen),
                    .bist_ren(bist_ren),
                    .bist_addr(bist_addr),
                    .bist_din(bist_din)
                );

                always @(posedge clk) begin
                    if (rst_n)
                        assert (!(write_hit && read_here));
                end
            end
        end

        for (index = 0; index < 4; index = index + 1) begin : g_bus
            assign bus_word[index] = bus_bank ? dout[4 + index] : dout[index];
            assign bist_pick[index] = bus_word[index] & {64{rgb_bist_en[index] | rgb_bist_en[4 + index]}};
        end
    endgenerate

    // BIST read data
    assign rgb_bist_dout = bist_pick[0] | bist_pick[1] | bist_pick[2] | bist_pick[3];

    // pulse multiplexer: read k[3], SRAM k[2:1], half k[0]
    wire [63:0] beat_word = bus_word[beat[2:1]];
    wire [31:0] beat_half = beat[0] ? beat_word[63:32] : beat_word[31:0];
    wire [31:0] beat_data = (side_use && beat[3:0] == 4'd7) ? side : beat_half;

    // reader
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            proc_running <= 1'b0;
            rd_busy <= 1'b0;
            rd_gate <= 8'd0;
            rd_dwell <= 8'hff;
            gate_active <= 1'b0;
            beat <= 5'd0;
            read0_q <= 1'b0;
            bus_ok <= 1'b0;
            read1_q <= 1'b0;
            side_use <= 1'b0;
            ld_valid <= 1'b0;
        end else if (proc_clear) begin
            proc_running <= 1'b0;
            rd_busy <= 1'b0;
            rd_gate <= 8'd0;
            rd_dwell <= 8'hff;
            gate_active <= 1'b0;
            beat <= 5'd0;
            read0_q <= 1'b0;
            bus_ok <= 1'b0;
            read1_q <= 1'b0;
            side_use <= 1'b0;
            ld_valid <= 1'b0;
        end else begin
            proc_running <= 1'b1;

            // new dwell
            if (swap) begin
                rd_busy <= 1'b1;
                rd_gate <= 8'd0;
                rd_dwell <= rd_dwell + 8'd1;
            end

            // gate start and end
            read0_q <= start;
            read1_q <= read1;
            if (start) begin
                gate_active <= 1'b1;
                beat <= 5'd0;
            end
            if (read0_q)
                bus_ok <= 1'b1;
            if (read1_q)
                side_use <= 1'b1;
            if (gate_end) begin
                gate_active <= 1'b0;
                bus_ok <= 1'b0;
                side_use <= 1'b0;
                if (last_gate)
                    rd_busy <= 1'b0;
                else
                    rd_gate <= rd_gate + 8'd1;
            end

            // load bus register
            if (advance) begin
                beat <= beat + 5'd1;
                ld_valid <= 1'b1;
            end else if (transfer) begin
                ld_valid <= 1'b0;
            end
        end
    end

    // dwell copy, side word and load bus data
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_last_gate <= 8'd0;
            rd_passes <= 3'd1;
            rd_notch <= 1'b0;
            side <= 32'd0;
            ld_lane <= 2'd0;
            ld_pulse <= 4'd0;
            ld_data <= 32'd0;
            ld_first <= 1'b0;
            ld_last <= 1'b0;
        end else begin
            if (swap) begin
                rd_last_gate <= dwell_gates[7:0] - 8'd1;
                rd_passes <= passes_limited;
                rd_notch <= cfg_notch;
            end
            if (start)
                ld_lane <= next_lane;
            if (read1_q)
                side <= bus_word[3][63:32];
            if (advance) begin
                ld_pulse <= {beat[2:1], beat[3], beat[0]};
                ld_data <= beat_data;
                ld_first <= (beat[3:0] == 4'd0);
                ld_last <= (beat[3:0] == 4'd15);
            end
        end
    end

    always @(posedge clk) begin
        if (dwell_done)
            assert (dwell_gates >= 9'd1 && dwell_gates <= 9'd256);
    end

endmodule
