// Range-gate buffer control of photinia-compact
//
// The receiver fills one bank while the reader hands the gates of the other
// bank to the lanes, and a completed dwell swaps the banks when the reader is
// idle. Each bank is one 2048x64 SRAM that may be accessed
// only every other edge, so a gate is read as eight 64-bit words, one every
// other cycle, and a word feeds two pulses to the load bus. The DOUT register
// and a side register that keeps the word before it let the load bus stall at
// any pulse without losing data or starving the bus.

module rgb_ctrl_compact #(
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

    input  wire [1:0]       rgb_bist_en,
    input  wire [1:0]       rgb_bist_men,
    input  wire [1:0]       rgb_bist_wen,
    input  wire [1:0]       rgb_bist_ren,
    input  wire [21:0]      rgb_bist_addr,
    input  wire [127:0]     rgb_bist_din,
    output wire [127:0]     rgb_bist_dout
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

    // dwell copy taken at the swap
    reg  [7:0] rd_last_gate;
    reg  [7:0] rd_gate;
    reg  [7:0] rd_dwell;
    reg  [2:0] rd_passes;
    reg        rd_notch;

    wire [2:0] passes_limited = (cfg_passes == 3'd0) ? 3'd1 :
                                (cfg_passes > 3'd4) ? 3'd4 : cfg_passes;

    // gate reader state
    // words counts the reads of the gate and moves at the edge after each
    // read, so the read address holds for the macro's second edge. arrived
    // counts the words that have reached the DOUT register, and beat the
    // pulses that have gone to the load bus register.
    reg        gate_active;
    reg  [4:0] beat;
    reg  [3:0] words;
    reg  [3:0] arrived;
    reg [63:0] side;

    wire ready_lane = ld_ready[ld_lane];
    wire transfer = ld_valid & ready_lane;
    wire gate_end = transfer & ld_last;
    wire last_gate = (rd_gate == rd_last_gate);
    wire have_beat = gate_active & ~beat[4] & (arrived > {1'b0, beat[3:1]});
    wire advance = have_beat & (~ld_valid | ready_lane);
    wire [4:0] beat_next = advance ? beat + 5'd1 : beat;

    // macro access pipeline of each bank
    reg  [1:0] write_now;
    reg  [1:0] write_q;
    reg  [1:0] read_q;
    reg  [1:0] read_qq;
    wire [1:0] read_now;

    // Every access to a macro is followed by an edge without one. This
    // also keeps the first read after a swap two edges behind the last fill
    // write to that bank.
    wire read_bank_idle = ~write_now[read_bank] & ~write_q[read_bank] & ~read_q[read_bank];
    wire start = rd_busy & ~gate_active & next_free & ~write_now[read_bank] & ~write_q[read_bank];

    // A word is read once the pulses of the word two before it have all
    // gone, since the side register takes the DOUT word as the new word
    // arrives. The processing clear blocks reads so that the address holds.
    wire fetch = gate_active & ~words[3] & (beat_next[4:1] + 4'd1 >= words);
    wire read_issue = (start | fetch) & read_bank_idle & ~proc_clear;
    wire [10:0] rd_addr = {rd_gate, words[2:0]};

    assign read_now = {read_issue & read_bank, read_issue & ~read_bank};
    wire word_arrives = read_qq[read_bank];

    assign gate_taken = start;
    assign reader_busy = rd_busy;
    assign ld_gate = rd_gate;
    assign ld_dwell = rd_dwell;
    assign ld_passes = rd_passes;
    assign ld_notch = rd_notch;

    // write registers of each bank
    // Writes come at most once a gate time, never on consecutive cycles
    // (rx_pulse), so a bank's write is held for the edge after it without
    // any stall. Each bank keeps its own copy so that a write to the fill
    // bank never disturbs a read of the other bank.
    reg [10:0] wr_addr [0:1];
    reg [31:0] wr_data_bank [0:1];
    reg  [1:0] wr_high;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_now <= 2'b00;
            write_q <= 2'b00;
        end else begin
            write_now <= {wr_valid & fill_bank, wr_valid & ~fill_bank} & {2{~rx_clear}};
            write_q <= write_now;
        end
    end

    // A read still on its way when the processing clear comes is dropped
    // here, while the macro pins keep it for its second edge.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_q <= 2'b00;
            read_qq <= 2'b00;
        end else if (proc_clear) begin
            read_q <= 2'b00;
            read_qq <= 2'b00;
        end else begin
            read_q <= read_now;
            read_qq <= read_q;
        end
    end

    // SRAM banks
    wire [63:0] dout [0:1];

    genvar bank;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
            wire write_hold = write_now[bank] | write_q[bank];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    wr_addr[bank] <= 11'd0;
                    wr_data_bank[bank] <= 32'd0;
                    wr_high[bank] <= 1'b0;
                end else if (wr_valid && fill_bank == bank) begin
                    wr_addr[bank] <= {wr_gate, wr_pulse[1], wr_pulse[3:2]};
                    wr_data_bank[bank] <= wr_data;
                    wr_high[bank] <= wr_pulse[0];
                end
            end

            rgb_sram_compact sram (
                .clk(clk),
                .rst_n(rst_n),
                .men(write_now[bank] | read_now[bank]),
                .wen(write_hold),
                .ren(read_now[bank] | read_q[bank]),
                .addr(write_hold ? wr_addr[bank] : rd_addr),
                .din({wr_data_bank[bank], wr_data_bank[bank]}),
                .bm({{32{wr_high[bank]}}, {32{~wr_high[bank]}}}),
                .dout(dout[bank]),
                .bist_en(rgb_bist_en[bank]),
                .bist_men(rgb_bist_men[bank]),
                .bist_wen(rgb_bist_wen[bank]),
                .bist_ren(rgb_bist_ren[bank]),
                .bist_addr(rgb_bist_addr[11 * bank +: 11]),
                .bist_din(rgb_bist_din[64 * bank +: 64])
            );

            always @(posedge clk) begin
                if (rst_n)
                    assert (!(write_now[bank] && read_now[bank]));
            end
        end
    endgenerate

    // BIST read data, both DOUT registers
    assign rgb_bist_dout = {dout[1], dout[0]};

    // pulse multiplexer: word k[3:1] from DOUT or the side register, half k[0]
    wire [63:0] bank_word = read_bank ? dout[1] : dout[0];
    wire        from_dout = (beat[3:1] + 3'd1 == arrived[2:0]);
    wire [63:0] beat_word = from_dout ? bank_word : side;
    wire [31:0] beat_data = beat[0] ? beat_word[63:32] : beat_word[31:0];

    // reader
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            proc_running <= 1'b0;
            rd_busy <= 1'b0;
            rd_gate <= 8'd0;
            rd_dwell <= 8'hff;
            gate_active <= 1'b0;
            beat <= 5'd0;
            words <= 4'd0;
            arrived <= 4'd0;
            ld_valid <= 1'b0;
        end else if (proc_clear) begin
            proc_running <= 1'b0;
            rd_busy <= 1'b0;
            rd_gate <= 8'd0;
            rd_dwell <= 8'hff;
            gate_active <= 1'b0;
            beat <= 5'd0;
            words <= 4'd0;
            arrived <= 4'd0;
            ld_valid <= 1'b0;
        end else begin
            proc_running <= 1'b1;

            // new dwell
            if (swap) begin
                rd_busy <= 1'b1;
                rd_gate <= 8'd0;
                rd_dwell <= rd_dwell + 8'd1;
            end

            // words read and arrived
            if (read_q[read_bank])
                words <= words + 4'd1;
            if (word_arrives)
                arrived <= arrived + 4'd1;

            // gate start and end
            if (start) begin
                gate_active <= 1'b1;
                beat <= 5'd0;
            end
            if (gate_end) begin
                gate_active <= 1'b0;
                words <= 4'd0;
                arrived <= 4'd0;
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
            side <= 64'd0;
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
            if (word_arrives)
                side <= bank_word;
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
        if (rst_n && wr_valid)
            assert (!(write_now[0] || write_now[1]));
    end

endmodule
