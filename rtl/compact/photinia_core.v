// Photinia-RSP core: receiver, range-gate buffer, clutter-filter lanes,
// estimators and host link, between the pad ring and the units.

module photinia_core #(
    parameter LANES = 1
) (
    input  wire        core_clk,
    input  wire        adc_clk,
    input  wire        host_clk,
    input  wire        rst_n,

    input  wire [13:0] adc_data,
    input  wire        adc_sync,

    input  wire [7:0]  host_rx_data,
    input  wire        host_rx_valid,
    output wire        host_rx_ready,
    output wire [7:0]  host_tx_data,
    output wire        host_tx_valid,
    input  wire        host_tx_ready,

    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        bist_start,
    input  wire [2:0]  scan_in,
    output wire [2:0]  scan_out
);

    // Scan chains are stitched by the flow, which drives these outputs.
    assign scan_out = 3'b000;

    // resets, clears and test control
    wire             core_rst_n;
    wire             host_rst_n;
    wire             adc_rst_n;
    wire             rx_fifo_rst_n;
    wire             rx_clear_capture;
    wire             rx_clear_nco;
    wire             rx_clear_mixer;
    wire             rx_clear_cic;
    wire             rx_clear_cfir;
    wire             rx_clear_pulse;
    wire             rx_clear_buffer;
    wire             proc_clear_buffer;
    wire             proc_clear_scheduler;
    wire [LANES-1:0] proc_clear_lane;
    wire             proc_clear_autocorrelation;
    wire             proc_clear_moments;
    wire             rx_active;
    wire             proc_active;
    wire             gate_test_enable;
    wire             rx_reset_request;
    wire             proc_reset_request;
    wire             adc_running;
    wire             bist_busy;

    test_ctrl #(
        .LANES(LANES)
    ) test_control (
        .core_clk(core_clk),
        .host_clk(host_clk),
        .adc_clk(adc_clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .rx_reset_request(rx_reset_request),
        .proc_reset_request(proc_reset_request),
        .bist_busy(bist_busy),
        .adc_running(adc_running),
        .core_rst_n(core_rst_n),
        .host_rst_n(host_rst_n),
        .adc_rst_n(adc_rst_n),
        .rx_fifo_rst_n(rx_fifo_rst_n),
        .rx_clear_capture(rx_clear_capture),
        .rx_clear_nco(rx_clear_nco),
        .rx_clear_mixer(rx_clear_mixer),
        .rx_clear_cic(rx_clear_cic),
        .rx_clear_cfir(rx_clear_cfir),
        .rx_clear_pulse(rx_clear_pulse),
        .rx_clear_buffer(rx_clear_buffer),
        .proc_clear_buffer(proc_clear_buffer),
        .proc_clear_scheduler(proc_clear_scheduler),
        .proc_clear_lane(proc_clear_lane),
        .proc_clear_autocorrelation(proc_clear_autocorrelation),
        .proc_clear_moments(proc_clear_moments),
        .rx_active(rx_active),
        .proc_active(proc_active),
        .clock_gate_test_enable(gate_test_enable)
    );

    // register values
    wire [8:0]  cfg_gates;
    wire [16:0] cfg_t1;
    wire [16:0] cfg_t2;
    wire [9:0]  cfg_tolerance;
    wire [31:0] cfg_nco_freq;
    wire        cfg_nco_restart;
    wire [2:0]  cfg_passes;
    wire        cfg_notch;

    // ADC capture
    wire        sample_valid;
    wire [13:0] sample_data;
    wire        sample_sync;

    adc_capture capture (
        .adc_clk(adc_clk),
        .adc_rst_n(adc_rst_n),
        .adc_data(adc_data),
        .adc_sync(adc_sync),
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .fifo_rst_n(rx_fifo_rst_n),
        .clear(rx_clear_capture),
        .test_mode(test_mode),
        .test_rst_n(rst_n),
        .sample_valid(sample_valid),
        .sample_data(sample_data),
        .sample_sync(sample_sync),
        .adc_running(adc_running)
    );

    // receiver
    wire [31:0] nco_freq;
    wire        nco_restart;
    wire        hunting;
    wire        nco_valid;
    wire        nco_sync;
    wire [13:0] nco_data;
    wire [15:0] nco_cos;
    wire [15:0] nco_nsin;

    rx_nco oscillator (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .clear(rx_clear_nco),
        .freq(nco_freq),
        .restart(nco_restart),
        .hunting(hunting),
        .in_valid(sample_valid),
        .in_sync(sample_sync),
        .in_data(sample_data),
        .out_valid(nco_valid),
        .out_sync(nco_sync),
        .out_data(nco_data),
        .out_cos(nco_cos),
        .out_nsin(nco_nsin)
    );

    wire        mix_valid;
    wire        mix_sync;
    wire [31:0] mix_data;

    rx_mixer mixer (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .clear(rx_clear_mixer),
        .in_valid(nco_valid),
        .in_sync(nco_sync),
        .in_data(nco_data),
        .in_cos(nco_cos),
        .in_nsin(nco_nsin),
        .out_valid(mix_valid),
        .out_sync(mix_sync),
        .out_data(mix_data)
    );

    wire        cic_valid;
    wire        cic_first;
    wire [31:0] cic_data;

    rx_cic decimator (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .clear(rx_clear_cic),
        .in_valid(mix_valid),
        .in_sync(mix_sync),
        .in_data(mix_data),
        .out_valid(cic_valid),
        .out_first(cic_first),
        .out_data(cic_data)
    );

    wire        gate_due;
    wire        gate_valid;
    wire [31:0] gate_data;

    rx_cfir compensation (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .clear(rx_clear_cfir),
        .scan_en(gate_test_enable),
        .in_valid(cic_valid),
        .in_first(cic_first),
        .in_data(cic_data),
        .form(gate_due),
        .out_valid(gate_valid),
        .out_data(gate_data)
    );

    wire        wr_valid;
    wire [3:0]  wr_pulse;
    wire [7:0]  wr_gate;
    wire [31:0] wr_data;
    wire        dwell_done;
    wire [8:0]  dwell_gates;
    wire        dwell_dropped;

    rx_pulse framer (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .clear(rx_clear_pulse),
        .cfg_gates(cfg_gates),
        .cfg_t1(cfg_t1),
        .cfg_t2(cfg_t2),
        .cfg_tolerance(cfg_tolerance),
        .cfg_nco_freq(cfg_nco_freq),
        .cfg_nco_restart(cfg_nco_restart),
        .sample_valid(sample_valid),
        .sample_sync(sample_sync),
        .nco_freq(nco_freq),
        .nco_restart(nco_restart),
        .hunting(hunting),
        .gate_due(gate_due),
        .gate_valid(gate_valid),
        .gate_data(gate_data),
        .wr_valid(wr_valid),
        .wr_pulse(wr_pulse),
        .wr_gate(wr_gate),
        .wr_data(wr_data),
        .dwell_done(dwell_done),
        .dwell_gates(dwell_gates),
        .dwell_dropped(dwell_dropped)
    );

    // range-gate buffer and scheduler
    wire             dwell_accepted;
    wire             dwell_overrun;
    wire             reader_busy;
    wire [1:0]       next_lane;
    wire             next_free;
    wire             gate_taken;
    wire             ld_valid;
    wire [1:0]       ld_lane;
    wire [3:0]       ld_pulse;
    wire [31:0]      ld_data;
    wire             ld_first;
    wire             ld_last;
    wire [7:0]       ld_gate;
    wire [7:0]       ld_dwell;
    wire [2:0]       ld_passes;
    wire             ld_notch;
    wire [LANES-1:0] ld_ready;

    wire             bist_men;
    wire             bist_wen;
    wire             bist_ren;
    wire [10:0]      bist_addr;
    wire [63:0]      bist_din;
    wire             bist_late_men;
    wire             bist_late_wen;
    wire             bist_late_ren;
    wire [10:0]      bist_late_addr;
    wire [63:0]      bist_late_din;
    wire [1:0]       rgb_bist_en;
    wire [127:0]     rgb_bist_dout;
    wire [LANES-1:0] lane_bist_en_a;
    wire [LANES-1:0] lane_bist_en_b;
    wire [32*LANES-1:0] lane_bist_dout;

    rgb_ctrl_compact #(
        .LANES(LANES)
    ) buffer (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .rx_clear(rx_clear_buffer),
        .proc_clear(proc_clear_buffer),
        .wr_valid(wr_valid),
        .wr_pulse(wr_pulse),
        .wr_gate(wr_gate),
        .wr_data(wr_data),
        .dwell_done(dwell_done),
        .dwell_gates(dwell_gates),
        .cfg_passes(cfg_passes),
        .cfg_notch(cfg_notch),
        .dwell_accepted(dwell_accepted),
        .dwell_overrun(dwell_overrun),
        .reader_busy(reader_busy),
        .next_lane(next_lane),
        .next_free(next_free),
        .gate_taken(gate_taken),
        .ld_valid(ld_valid),
        .ld_lane(ld_lane),
        .ld_pulse(ld_pulse),
        .ld_data(ld_data),
        .ld_first(ld_first),
        .ld_last(ld_last),
        .ld_gate(ld_gate),
        .ld_dwell(ld_dwell),
        .ld_passes(ld_passes),
        .ld_notch(ld_notch),
        .ld_ready(ld_ready),
        .rgb_bist_en(rgb_bist_en),
        .rgb_bist_men({bist_late_men, bist_men}),
        .rgb_bist_wen({bist_late_wen, bist_wen}),
        .rgb_bist_ren({bist_late_ren, bist_ren}),
        .rgb_bist_addr({bist_late_addr, bist_addr}),
        .rgb_bist_din({bist_late_din, bist_din}),
        .rgb_bist_dout(rgb_bist_dout)
    );

    wire [LANES-1:0]    lane_free;
    wire [LANES-1:0]    lane_out_valid;
    wire [4*LANES-1:0]  lane_out_pulse;
    wire [32*LANES-1:0] lane_out_data;
    wire [LANES-1:0]    lane_out_last;
    wire [LANES-1:0]    lane_out_ready;
    wire                est_valid;
    wire [3:0]          est_pulse;
    wire [31:0]         est_data;
    wire                est_last;
    wire                est_ready;

    lane_sched #(
        .LANES(LANES)
    ) scheduler (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .clear(proc_clear_scheduler),
        .lane_free(lane_free),
        .gate_taken(gate_taken),
        .next_lane(next_lane),
        .next_free(next_free),
        .out_valid(lane_out_valid),
        .out_pulse(lane_out_pulse),
        .out_data(lane_out_data),
        .out_last(lane_out_last),
        .out_ready(lane_out_ready),
        .est_valid(est_valid),
        .est_pulse(est_pulse),
        .est_data(est_data),
        .est_last(est_last),
        .est_ready(est_ready)
    );

    // clutter-filter lanes
    wire [LANES-1:0]    lane_busy;
    wire [LANES-1:0]    lane_gate_done;
    wire [16*LANES-1:0] lane_gate_cycles;

    genvar lane_index;
    generate
        for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin : lane_slot
            cf_lane lane (
                .clk(core_clk),
                .rst_n(core_rst_n),
                .clear(proc_clear_lane[lane_index]),
                .scan_en(gate_test_enable),
                .ld_valid(ld_valid & (ld_lane == lane_index)),
                .ld_pulse(ld_pulse),
                .ld_data(ld_data),
                .ld_first(ld_first),
                .ld_last(ld_last),
                .ld_passes(ld_passes),
                .ld_notch(ld_notch),
                .ld_ready(ld_ready[lane_index]),
                .free(lane_free[lane_index]),
                .out_valid(lane_out_valid[lane_index]),
                .out_pulse(lane_out_pulse[4*lane_index +: 4]),
                .out_data(lane_out_data[32*lane_index +: 32]),
                .out_last(lane_out_last[lane_index]),
                .out_ready(lane_out_ready[lane_index]),
                .busy(lane_busy[lane_index]),
                .gate_done(lane_gate_done[lane_index]),
                .gate_cycles(lane_gate_cycles[16*lane_index +: 16]),
                .bist_en_a(lane_bist_en_a[lane_index]),
                .bist_en_b(lane_bist_en_b[lane_index]),
                .bist_men(bist_men),
                .bist_wen(bist_wen),
                .bist_ren(bist_ren),
                .bist_addr(bist_addr[7:0]),
                .bist_din(bist_din[31:0]),
                .bist_dout(lane_bist_dout[32*lane_index +: 32])
            );
        end
    endgenerate

    // estimators
    wire        acc_valid;
    wire        acc_ready;
    wire        acc_release;
    wire [39:0] acc_r0;
    wire [39:0] acc_r1_re;
    wire [39:0] acc_r1_im;
    wire [39:0] acc_r2_re;
    wire [39:0] acc_r2_im;
    wire [39:0] acc_pu;
    wire [7:0]  acc_gate;
    wire [7:0]  acc_dwell;

    ac_est #(
        .LANES(LANES)
    ) autocorrelation (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .clear(proc_clear_autocorrelation),
        .scan_en(gate_test_enable),
        .ld_valid(ld_valid),
        .ld_lane(ld_lane),
        .ld_data(ld_data),
        .ld_first(ld_first),
        .ld_last(ld_last),
        .ld_gate(ld_gate),
        .ld_dwell(ld_dwell),
        .ld_ready(ld_ready),
        .est_valid(est_valid),
        .est_pulse(est_pulse),
        .est_data(est_data),
        .est_last(est_last),
        .est_ready(est_ready),
        .acc_valid(acc_valid),
        .acc_ready(acc_ready),
        .acc_release(acc_release),
        .acc_r0(acc_r0),
        .acc_r1_re(acc_r1_re),
        .acc_r1_im(acc_r1_im),
        .acc_r2_re(acc_r2_re),
        .acc_r2_im(acc_r2_im),
        .acc_pu(acc_pu),
        .acc_gate(acc_gate),
        .acc_dwell(acc_dwell)
    );

    wire        mom_valid;
    wire        mom_ready;
    wire [7:0]  mom_dwell;
    wire [7:0]  mom_gate;
    wire [15:0] mom_power;
    wire [15:0] mom_clutter;
    wire [15:0] mom_width;
    wire [15:0] mom_velocity;

    mom_calc moments (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .clear(proc_clear_moments),
        .scan_en(gate_test_enable),
        .acc_valid(acc_valid),
        .acc_ready(acc_ready),
        .acc_release(acc_release),
        .acc_r0(acc_r0),
        .acc_r1_re(acc_r1_re),
        .acc_r1_im(acc_r1_im),
        .acc_r2_re(acc_r2_re),
        .acc_r2_im(acc_r2_im),
        .acc_pu(acc_pu),
        .acc_gate(acc_gate),
        .acc_dwell(acc_dwell),
        .mom_valid(mom_valid),
        .mom_ready(mom_ready),
        .mom_dwell(mom_dwell),
        .mom_gate(mom_gate),
        .mom_power(mom_power),
        .mom_clutter(mom_clutter),
        .mom_width(mom_width),
        .mom_velocity(mom_velocity)
    );

    // host link and registers
    wire        cmd_valid;
    wire [1:0]  cmd_kind;
    wire [7:0]  cmd_addr;
    wire [31:0] cmd_data;
    wire        cmd_ready;
    wire        rsp_valid;
    wire [7:0]  rsp_addr;
    wire [31:0] rsp_data;
    wire        rsp_ready;

    host_rx link_receive (
        .test_mode(test_mode),
        .test_rst_n(rst_n),
        .host_clk(host_clk),
        .host_rst_n(host_rst_n),
        .host_rx_data(host_rx_data),
        .host_rx_valid(host_rx_valid),
        .host_rx_ready(host_rx_ready),
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .cmd_valid(cmd_valid),
        .cmd_kind(cmd_kind),
        .cmd_addr(cmd_addr),
        .cmd_data(cmd_data),
        .cmd_ready(cmd_ready)
    );

    wire       bist_start_request;
    wire       bist_done;
    wire       bist_pass;
    wire [3:0] bist_fail_id;

    // ID metal revision, 1 at first masks
    // Every bit has the opposite tie placed beside it with its output open,
    // so a metal-only revision can flip the bit by moving its net over. The
    // flow keeps all eight cells (flow/id_revision.tcl).
    wire [3:0] id_revision;

    (* keep *) sg13g2_tiehi id_revision_bit0 (.L_HI(id_revision[0]));
    (* keep *) sg13g2_tielo id_revision_bit0_other (.L_LO());
    (* keep *) sg13g2_tielo id_revision_bit1 (.L_LO(id_revision[1]));
    (* keep *) sg13g2_tiehi id_revision_bit1_other (.L_HI());
    (* keep *) sg13g2_tielo id_revision_bit2 (.L_LO(id_revision[2]));
    (* keep *) sg13g2_tiehi id_revision_bit2_other (.L_HI());
    (* keep *) sg13g2_tielo id_revision_bit3 (.L_LO(id_revision[3]));
    (* keep *) sg13g2_tiehi id_revision_bit3_other (.L_HI());

    cfg_regs #(
        .LANES(LANES),
        .CHIP_ID(32'h52535011),
        .REVISION_FROM_PINS(1)
    ) registers (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .id_revision(id_revision),
        .cmd_valid(cmd_valid),
        .cmd_kind(cmd_kind),
        .cmd_addr(cmd_addr),
        .cmd_data(cmd_data),
        .cmd_ready(cmd_ready),
        .rsp_valid(rsp_valid),
        .rsp_addr(rsp_addr),
        .rsp_data(rsp_data),
        .rsp_ready(rsp_ready),
        .dwell_dropped(dwell_dropped),
        .dwell_accepted(dwell_accepted),
        .dwell_overrun(dwell_overrun),
        .rx_active(rx_active),
        .proc_active(proc_active),
        .lane_busy(lane_busy),
        .lane_gate_done(lane_gate_done),
        .lane_gate_cycles(lane_gate_cycles),
        .bist_start_pin(bist_start),
        .bist_busy(bist_busy),
        .bist_done(bist_done),
        .bist_pass(bist_pass),
        .bist_fail_id(bist_fail_id),
        .bist_start(bist_start_request),
        .rx_reset_request(rx_reset_request),
        .proc_reset_request(proc_reset_request),
        .cfg_gates(cfg_gates),
        .cfg_t1(cfg_t1),
        .cfg_t2(cfg_t2),
        .cfg_tolerance(cfg_tolerance),
        .cfg_nco_freq(cfg_nco_freq),
        .cfg_nco_restart(cfg_nco_restart),
        .cfg_passes(cfg_passes),
        .cfg_notch(cfg_notch)
    );

    host_tx link_transmit (
        .test_mode(test_mode),
        .test_rst_n(rst_n),
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .rsp_valid(rsp_valid),
        .rsp_ready(rsp_ready),
        .rsp_addr(rsp_addr),
        .rsp_data(rsp_data),
        .mom_valid(mom_valid),
        .mom_ready(mom_ready),
        .mom_dwell(mom_dwell),
        .mom_gate(mom_gate),
        .mom_power(mom_power),
        .mom_clutter(mom_clutter),
        .mom_width(mom_width),
        .mom_velocity(mom_velocity),
        .host_clk(host_clk),
        .host_rst_n(host_rst_n),
        .host_tx_data(host_tx_data),
        .host_tx_valid(host_tx_valid),
        .host_tx_ready(host_tx_ready)
    );

    // memory BIST
    mbist_compact #(
        .LANES(LANES)
    ) memory_test (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .start(bist_start_request),
        .busy(bist_busy),
        .done(bist_done),
        .pass(bist_pass),
        .fail_id(bist_fail_id),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_din(bist_din),
        .bist_late_men(bist_late_men),
        .bist_late_wen(bist_late_wen),
        .bist_late_ren(bist_late_ren),
        .bist_late_addr(bist_late_addr),
        .bist_late_din(bist_late_din),
        .rgb_bist_en(rgb_bist_en),
        .lane_bist_en_a(lane_bist_en_a),
        .lane_bist_en_b(lane_bist_en_b),
        .rgb_bist_dout(rgb_bist_dout),
        .lane_bist_dout(lane_bist_dout)
    );

endmodule
