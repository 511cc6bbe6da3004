// Pulse and dwell framer. It watches the sample stream where it enters the
// receiver, counts each pulse's interval and formed gates, and moves between
// HUNT, PROVISIONAL and PULSE 1 to 15 at every sync, taking the register
// copies whenever it enters PROVISIONAL. A gate is formed here when its last
// sample passes, and its pulse and gate index wait for the FIR to deliver it,
// so a gate that finishes just before a sync is still written at its own
// pulse, and a completed dwell is reported only after its last write.

module rx_pulse (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,

    // register values
    input  wire [8:0]  cfg_gates,
    input  wire [16:0] cfg_t1,
    input  wire [16:0] cfg_t2,
    input  wire [9:0]  cfg_tolerance,
    input  wire [31:0] cfg_nco_freq,
    input  wire        cfg_nco_restart,

    // sample marks, from adc_capture
    input  wire        sample_valid,
    input  wire        sample_sync,

    // NCO copies and framer state, to rx_nco
    output reg  [31:0] nco_freq,
    output reg         nco_restart,
    output reg         hunting,

    // gate due and its sample, with rx_cfir
    output reg         gate_due,
    input  wire        gate_valid,
    input  wire [31:0] gate_data,

    // to rgb_ctrl
    output wire        wr_valid,
    output reg  [3:0]  wr_pulse,
    output reg  [7:0]  wr_gate,
    output wire [31:0] wr_data,
    output reg         dwell_done,
    output reg  [8:0]  dwell_gates,

    // to cfg_regs
    output reg         dwell_dropped
);

    localparam [16:0] INTERVAL_MAX = 17'd131071;

    // copies taken on entering PROVISIONAL
    reg [8:0]  gates;
    reg [16:0] t1_low;
    reg [17:0] t1_high;
    reg [16:0] t2_low;
    reg [17:0] t2_high;

    // framer state, pulse 0 is PROVISIONAL
    reg [3:0] pulse;

    // counts since the last sync
    reg [16:0] interval;
    reg [6:0]  gate_position;
    reg [8:0]  gates_formed;

    // interval tests
    wire sync = sample_valid & sample_sync;
    wire complete = (gates_formed == gates);
    wire is_t1 = (interval >= t1_low) & ({1'b0, interval} <= t1_high);
    wire is_t2 = (interval >= t2_low) & ({1'b0, interval} <= t2_high);
    wire advance = ~hunting & complete & (pulse[0] ? is_t2 : is_t1);
    wire next_pulse = advance & (pulse != 4'd15);
    wire enter_provisional = sync & ~next_pulse;

    // register values as taken
    wire [8:0]  gates_taken = (cfg_gates == 9'd0) ? 9'd1 : (cfg_gates[8] ? 9'd256 : cfg_gates);
    wire [17:0] t1_difference = {1'b0, cfg_t1} - {8'd0, cfg_tolerance};
    wire [17:0] t2_difference = {1'b0, cfg_t2} - {8'd0, cfg_tolerance};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gates <= 9'd0;
            t1_low <= 17'd0;
            t1_high <= 18'd0;
            t2_low <= 17'd0;
            t2_high <= 18'd0;
            nco_freq <= 32'd0;
            nco_restart <= 1'b0;
        end else if (enter_provisional) begin
            gates <= gates_taken;
            t1_low <= t1_difference[17] ? 17'd0 : t1_difference[16:0];
            t1_high <= {1'b0, cfg_t1} + {8'd0, cfg_tolerance};
            t2_low <= t2_difference[17] ? 17'd0 : t2_difference[16:0];
            t2_high <= {1'b0, cfg_t2} + {8'd0, cfg_tolerance};
            nco_freq <= cfg_nco_freq;
            nco_restart <= cfg_nco_restart;
        end
    end

    // state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hunting <= 1'b1;
            pulse <= 4'd0;
        end else if (clear) begin
            hunting <= 1'b1;
            pulse <= 4'd0;
        end else if (sync) begin
            hunting <= 1'b0;
            pulse <= next_pulse ? pulse + 4'd1 : 4'd0;
        end
    end

    wire dwell_started = (pulse != 4'd0);

    // interval and gate counts
    wire gate_end = sample_valid & ~sample_sync & (gate_position == 7'd99);
    wire gate_formed = gate_end & ~hunting & ~complete;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            interval <= 17'd0;
            gate_position <= 7'd0;
            gates_formed <= 9'd0;
        end else if (clear) begin
            interval <= 17'd0;
            gate_position <= 7'd0;
            gates_formed <= 9'd0;
        end else if (sample_valid) begin
            if (sample_sync) begin
                interval <= 17'd1;
                gate_position <= 7'd1;
                gates_formed <= 9'd0;
            end else begin
                if (interval != INTERVAL_MAX)
                    interval <= interval + 17'd1;
                gate_position <= gate_end ? 7'd0 : gate_position + 7'd1;
                if (gate_formed)
                    gates_formed <= gates_formed + 9'd1;
            end
        end
    end

    // gate in flight
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            gate_due <= 1'b0;
        else if (clear)
            gate_due <= 1'b0;
        else if (gate_formed)
            gate_due <= 1'b1;
        else if (gate_valid)
            gate_due <= 1'b0;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_pulse <= 4'd0;
            wr_gate <= 8'd0;
        end else if (gate_formed) begin
            wr_pulse <= pulse;
            wr_gate <= gates_formed[7:0];
        end
    end

    // The chain delivers a gate within about 40 cycles of its last sample,
    // and the next one can form only 100 samples later.
    always @(posedge clk) begin
        if (gate_formed)
            assert (!gate_due);
        if (gate_valid)
            assert (gate_due);
    end

    assign wr_valid = gate_valid;
    assign wr_data = gate_data;

    // dwell events
    // At the edge where the clear takes effect, a started dwell or a
    // completed one still waiting for its last write counts as one drop, and
    // no other event goes out. An earlier drop or completion has already left
    // pulse and done_waiting, so no dwell is counted twice.
    reg  done_waiting;
    wire dwell_complete = sync & advance & (pulse == 4'd15);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_waiting <= 1'b0;
            dwell_done <= 1'b0;
            dwell_dropped <= 1'b0;
        end else if (clear) begin
            done_waiting <= 1'b0;
            dwell_done <= 1'b0;
            dwell_dropped <= dwell_started | done_waiting;
        end else begin
            dwell_dropped <= sync & dwell_started & ~advance;
            dwell_done <= done_waiting & ~gate_due;
            if (dwell_complete)
                done_waiting <= 1'b1;
            else if (~gate_due)
                done_waiting <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            dwell_gates <= 9'd0;
        else if (dwell_complete)
            dwell_gates <= gates;
    end

endmodule
