// Host link unit testbench: host_rx, cfg_regs and host_tx behind test_ctrl
`timescale 1ns / 1ps

module host_link_tb;

    localparam LANES = 2;

    // clocks and reset
    reg core_clk = 1'b0;
    reg host_clk = 1'b0;
    reg adc_clk = 1'b0;
    reg rst_n = 1'b1;

    always #4.1665 core_clk = ~core_clk;
    always #10.0 host_clk = ~host_clk;
    always #5.0 adc_clk = ~adc_clk;

    // results
    integer passed = 0;
    integer failed = 0;

    task automatic check(input condition, input [8*80-1:0] what);
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL %0t: %0s", $time, what);
            end
        end
    endtask

    // design under test
    wire core_rst_n;
    wire host_rst_n;
    wire adc_rst_n;
    wire rx_fifo_rst_n;
    wire rx_clear;
    wire proc_clear;
    wire rx_active;
    wire proc_active;
    wire clock_gate_test_enable;

    reg  [7:0]  host_rx_data = 8'd0;
    reg         host_rx_valid = 1'b0;
    wire        host_rx_ready;
    wire [7:0]  host_tx_data;
    wire        host_tx_valid;
    reg         host_tx_ready = 1'b0;

    wire        cmd_valid;
    wire [1:0]  cmd_kind;
    wire [7:0]  cmd_addr;
    wire [31:0] cmd_data;
    wire        cmd_ready;
    wire        rsp_valid;
    wire [7:0]  rsp_addr;
    wire [31:0] rsp_data;
    wire        rsp_ready;

    reg         mom_valid = 1'b0;
    wire        mom_ready;
    reg  [79:0] mom_word = 80'd0;

    reg         dwell_dropped = 1'b0;
    reg         dwell_accepted = 1'b0;
    reg         overrun_pulse = 1'b0;
    reg         overrun_hook = 1'b0;
    wire        dwell_overrun = overrun_pulse | overrun_hook;
    reg         adc_side = 1'b1;
    reg         adc_running = 1'b0;
    reg  [LANES-1:0]    lane_busy = {LANES{1'b0}};
    reg  [LANES-1:0]    lane_gate_done = {LANES{1'b0}};
    reg  [16*LANES-1:0] lane_gate_cycles = {16*LANES{1'b0}};
    reg         bist_pin = 1'b0;
    reg         bist_busy = 1'b0;
    reg         bist_done = 1'b0;
    reg         bist_pass = 1'b0;
    reg  [3:0]  bist_fail_id = 4'd0;
    wire        bist_start;
    wire        rx_reset_request;
    wire        proc_reset_request;

    wire [8:0]  cfg_gates;
    wire [16:0] cfg_t1;
    wire [16:0] cfg_t2;
    wire [9:0]  cfg_tolerance;
    wire [31:0] cfg_nco_freq;
    wire        cfg_nco_restart;
    wire [2:0]  cfg_passes;
    wire        cfg_notch;

    // the ADC side's running flag, reset with the ADC FIFO as in adc_capture
    always @(posedge core_clk or negedge rx_fifo_rst_n) begin
        if (!rx_fifo_rst_n)
            adc_running <= 1'b0;
        else
            adc_running <= adc_side;
    end

    // one unit's clear from each group stands for all of them
    test_ctrl #(.LANES(LANES)) resets (
        .core_clk(core_clk),
        .host_clk(host_clk),
        .adc_clk(adc_clk),
        .rst_n(rst_n),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .rx_reset_request(rx_reset_request),
        .proc_reset_request(proc_reset_request),
        .bist_busy(bist_busy),
        .adc_running(adc_running),
        .core_rst_n(core_rst_n),
        .host_rst_n(host_rst_n),
        .adc_rst_n(adc_rst_n),
        .rx_fifo_rst_n(rx_fifo_rst_n),
        .rx_clear_capture(),
        .rx_clear_nco(),
        .rx_clear_mixer(),
        .rx_clear_cic(),
        .rx_clear_cfir(),
        .rx_clear_pulse(rx_clear),
        .rx_clear_buffer(),
        .proc_clear_buffer(proc_clear),
        .proc_clear_scheduler(),
        .proc_clear_lane(),
        .proc_clear_autocorrelation(),
        .proc_clear_moments(),
        .rx_active(rx_active),
        .proc_active(proc_active),
        .clock_gate_test_enable(clock_gate_test_enable)
    );

    host_rx receiver (
        .test_mode(1'b0),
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

    cfg_regs #(.LANES(LANES)) registers (
        .clk(core_clk),
        .rst_n(core_rst_n),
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
        .bist_start_pin(bist_pin),
        .bist_busy(bist_busy),
        .bist_done(bist_done),
        .bist_pass(bist_pass),
        .bist_fail_id(bist_fail_id),
        .bist_start(bist_start),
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

    host_tx transmitter (
        .test_mode(1'b0),
        .test_rst_n(rst_n),
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .rsp_valid(rsp_valid),
        .rsp_ready(rsp_ready),
        .rsp_addr(rsp_addr),
        .rsp_data(rsp_data),
        .mom_valid(mom_valid),
        .mom_ready(mom_ready),
        .mom_dwell(mom_word[79:72]),
        .mom_gate(mom_word[71:64]),
        .mom_power(mom_word[63:48]),
        .mom_clutter(mom_word[47:32]),
        .mom_width(mom_word[31:16]),
        .mom_velocity(mom_word[15:0]),
        .host_clk(host_clk),
        .host_rst_n(host_rst_n),
        .host_tx_data(host_tx_data),
        .host_tx_valid(host_tx_valid),
        .host_tx_ready(host_tx_ready)
    );

    // CRC-8, polynomial 0x07
    function automatic [7:0] crc8(input [7:0] crc, input [7:0] value);
        reg [7:0] c;
        integer i;
        begin
            c = crc ^ value;
            for (i = 0; i < 8; i = i + 1)
                c = c[7] ? ((c << 1) ^ 8'h07) : (c << 1);
            crc8 = c;
        end
    endfunction

    // host sender
    byte unsigned send_queue[$];
    integer send_gap = 0;

    always @(posedge host_clk or negedge rst_n) begin
        if (!rst_n) begin
            host_rx_valid <= 1'b0;
            send_queue.delete();
        end else begin
            if (host_rx_valid && host_rx_ready) begin
                void'(send_queue.pop_front());
            end
            if (!(host_rx_valid && !host_rx_ready)) begin
                if (send_queue.size() > 0 && ($urandom % 100) >= send_gap) begin
                    host_rx_valid <= 1'b1;
                    host_rx_data <= send_queue[0];
                end else begin
                    host_rx_valid <= 1'b0;
                end
            end
        end
    end

    task automatic send_raw(input byte unsigned value);
        send_queue.push_back(value);
    endtask

    task automatic send_escaped(input byte unsigned value);
        if (value == 8'h7E || value == 8'h7D) begin
            send_queue.push_back(8'h7D);
            send_queue.push_back(value ^ 8'h20);
        end else begin
            send_queue.push_back(value);
        end
    endtask

    // packet with TYPE, LEN and payload as given and a correct CHECK xored with crc_flip
    task automatic send_packet(input [7:0] kind, input [7:0] length, input integer count,
                               input [39:0] payload, input [7:0] crc_flip);
        reg [7:0] crc;
        reg [7:0] value;
        integer i;
        begin
            crc = 8'd0;
            send_raw(8'h7E);
            send_escaped(kind);
            crc = crc8(crc, kind);
            send_escaped(length);
            crc = crc8(crc, length);
            for (i = 0; i < count; i = i + 1) begin
                value = payload[39 - 8*i -: 8];
                send_escaped(value);
                crc = crc8(crc, value);
            end
            send_escaped(crc ^ crc_flip);
        end
    endtask

    task automatic send_write(input [7:0] addr, input [31:0] data);
        send_packet(8'h01, 8'd5, 5, {addr, data}, 8'h00);
    endtask

    task automatic send_read(input [7:0] addr);
        send_packet(8'h02, 8'd1, 1, {addr, 32'd0}, 8'h00);
    endtask

    task automatic wait_sent;
        integer guard;
        begin
            guard = 0;
            while ((send_queue.size() > 0 || host_rx_valid) && guard < 1000000) begin
                @(posedge host_clk);
                guard = guard + 1;
            end
            check(guard < 1000000, "sender drained");
        end
    endtask

    // host receiver: ready pattern, hold check and deframer
    integer tx_ready_percent = 100;
    reg        tx_stalled = 1'b0;
    reg [7:0]  tx_stalled_data = 8'd0;
    integer    hold_errors = 0;
    integer    reset_valid_errors = 0;

    byte unsigned raw_log[$];
    reg        parse_in_packet = 1'b0;
    reg        parse_escaped = 1'b0;
    integer    parse_count = 0;
    reg [7:0]  parse_buffer [0:15];
    integer    cut_packets = 0;
    integer    stray_bytes = 0;
    integer    bad_packets = 0;
    integer    read_data_packets = 0;
    integer    moment_packets = 0;
    integer    escapes_seen = 0;
    reg [7:0]  last_crc = 8'd0;

    reg [39:0]  read_results[$];
    reg [79:0]  moment_results[$];

    // packets taken by host_tx, in order: bit 80 set for a moment
    reg [80:0]  expected_packets[$];
    integer     order_errors = 0;

    task automatic parse_byte(input [7:0] raw);
        reg [7:0] value;
        reg [7:0] crc;
        reg [79:0] word;
        reg [80:0] expected;
        integer i;
        begin
            raw_log.push_back(raw);
            if (raw == 8'h7E) begin
                if (parse_in_packet)
                    cut_packets = cut_packets + 1;
                parse_in_packet = 1'b1;
                parse_escaped = 1'b0;
                parse_count = 0;
            end else if (!parse_in_packet) begin
                stray_bytes = stray_bytes + 1;
            end else if (!parse_escaped && raw == 8'h7D) begin
                parse_escaped = 1'b1;
                escapes_seen = escapes_seen + 1;
            end else begin
                if (parse_escaped && raw != 8'h5E && raw != 8'h5D)
                    bad_packets = bad_packets + 1;
                value = parse_escaped ? (raw ^ 8'h20) : raw;
                parse_escaped = 1'b0;
                parse_buffer[parse_count] = value;
                parse_count = parse_count + 1;
                if (parse_count >= 2 && parse_count == parse_buffer[1] + 3) begin
                    parse_in_packet = 1'b0;
                    crc = 8'd0;
                    for (i = 0; i < parse_count - 1; i = i + 1)
                        crc = crc8(crc, parse_buffer[i]);
                    last_crc = parse_buffer[parse_count - 1];
                    word = 80'd0;
                    for (i = 0; i < parse_buffer[1]; i = i + 1)
                        word[79 - 8*i -: 8] = parse_buffer[2 + i];
                    if (crc != parse_buffer[parse_count - 1]) begin
                        bad_packets = bad_packets + 1;
                    end else if (parse_buffer[0] == 8'h81 && parse_buffer[1] == 8'd5) begin
                        read_data_packets = read_data_packets + 1;
                        read_results.push_back(word[79:40]);
                    end else if (parse_buffer[0] == 8'h82 && parse_buffer[1] == 8'd10) begin
                        moment_packets = moment_packets + 1;
                        moment_results.push_back(word);
                    end else begin
                        bad_packets = bad_packets + 1;
                    end
                    if (expected_packets.size() == 0) begin
                        order_errors = order_errors + 1;
                    end else begin
                        expected = expected_packets.pop_front();
                        if (expected[80] != (parse_buffer[0] == 8'h82) || expected[79:0] != word)
                            order_errors = order_errors + 1;
                    end
                end else if (parse_count > 13) begin
                    bad_packets = bad_packets + 1;
                    parse_in_packet = 1'b0;
                end
            end
        end
    endtask

    always @(posedge host_clk) begin
        if (!rst_n) begin
            if (host_tx_valid)
                reset_valid_errors = reset_valid_errors + 1;
            tx_stalled = 1'b0;
        end else begin
            if (tx_stalled && (!host_tx_valid || host_tx_data != tx_stalled_data))
                hold_errors = hold_errors + 1;
            tx_stalled = host_tx_valid && !host_tx_ready;
            tx_stalled_data = host_tx_data;
            if (host_tx_valid && host_tx_ready)
                parse_byte(host_tx_data);
        end
        host_tx_ready <= (($urandom % 100) < tx_ready_percent);
    end

    // core side monitor: order, whole packets, READ_DATA priority
    integer space_errors = 0;
    integer priority_errors = 0;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            expected_packets.delete();
        end else begin
            if (rsp_valid && rsp_ready) begin
                expected_packets.push_back({1'b0, rsp_addr, rsp_data, 40'd0});
                if (transmitter.fifo_free < 8)
                    space_errors = space_errors + 1;
            end
            if (mom_valid && mom_ready) begin
                expected_packets.push_back({1'b1, mom_word});
                if (transmitter.fifo_free < 13)
                    space_errors = space_errors + 1;
                if (rsp_valid)
                    priority_errors = priority_errors + 1;
            end
        end
    end

    // moment source, held until taken
    reg [79:0] moment_queue[$];
    integer moments_on_read = 0;
    integer moment_serial = 0;

    // Two moments as a READ enters the command FIFO: the first is being
    // written when the READ_DATA arrives and the second waits beside it.
    always @(posedge host_clk) begin
        if (moments_on_read > 0 && receiver.push && receiver.push_kind == 2'd1) begin
            moments_on_read = moments_on_read - 1;
            moment_queue.push_back({8'd7, moment_serial[7:0], 64'h7E7D_0000_0000_0001});
            moment_queue.push_back({8'd7, moment_serial[7:0] + 8'd1, 64'h0000_7D7E_0000_0002});
            moment_serial = moment_serial + 2;
        end
    end

    always @(posedge core_clk) begin
        if (mom_valid && mom_ready)
            void'(moment_queue.pop_front());
        if (moment_queue.size() > 0) begin
            mom_valid <= 1'b1;
            mom_word <= moment_queue[0];
        end else begin
            mom_valid <= 1'b0;
        end
    end

    // register access from the host
    task automatic read_register(input [7:0] addr, output [31:0] data);
        reg [39:0] result;
        integer guard;
        begin
            send_read(addr);
            guard = 0;
            while (read_results.size() == 0 && guard < 400000) begin
                @(posedge host_clk);
                guard = guard + 1;
            end
            if (read_results.size() == 0) begin
                check(1'b0, "READ_DATA arrives");
                data = 32'hxxxxxxxx;
            end else begin
                result = read_results.pop_front();
                check(result[39:32] == addr, "READ_DATA has the address read");
                if (result[39:32] != addr)
                    $display("     read 0x%02h answered for 0x%02h", result[39:32], addr);
                data = result[31:0];
            end
        end
    endtask

    task automatic expect_register(input [7:0] addr, input [31:0] expected, input [8*80-1:0] what);
        reg [31:0] data;
        begin
            read_register(addr, data);
            check(data === expected, what);
            if (data !== expected)
                $display("     0x%02h read 0x%08h, expected 0x%08h", addr, data, expected);
        end
    endtask

    task automatic write_register(input [7:0] addr, input [31:0] data);
        send_write(addr, data);
    endtask

    integer expected_errors = 0;

    task automatic expect_errors(input [8*80-1:0] what);
        expect_register(8'h0B, expected_errors, what);
    endtask

    // one-cycle pulses on core_clk
    task automatic core_cycles(input integer count);
        repeat (count) @(posedge core_clk);
    endtask

    task automatic host_cycles(input integer count);
        repeat (count) @(posedge host_clk);
    endtask

    // chip reset with the count of host cycles until host_rx_ready
    task automatic chip_reset(input integer low_ns, output integer ready_cycles);
        integer low_ready;
        begin
            rst_n = 1'b0;
            #(low_ns);
            low_ready = host_rx_ready;
            check(low_ready == 0, "host_rx_ready low in reset");
            check(host_tx_valid == 0, "host_tx_valid low in reset");
            #3.3;
            rst_n = 1'b1;
            ready_cycles = 0;
            while (!host_rx_ready && ready_cycles < 50) begin
                @(posedge host_clk);
                #0.1;
                ready_cycles = ready_cycles + 1;
            end
        end
    endtask

    // bist_start pulses
    integer bist_pulses = 0;
    integer bist_pulse_long = 0;
    reg     bist_start_last = 1'b0;

    always @(posedge core_clk) begin
        if (bist_start)
            bist_pulses = bist_pulses + 1;
        if (bist_start && bist_start_last)
            bist_pulse_long = bist_pulse_long + 1;
        bist_start_last = bist_start;
    end

    // overrun in the same cycle as a STATUS write
    reg overrun_on_status_write = 1'b0;

    always @(negedge core_clk) begin
        if (overrun_on_status_write && registers.write_status) begin
            overrun_hook <= 1'b1;
            overrun_on_status_write <= 1'b0;
        end else begin
            overrun_hook <= 1'b0;
        end
    end

    task automatic pulse_dropped;
        begin
            @(negedge core_clk);
            dwell_dropped = 1'b1;
            @(negedge core_clk);
            dwell_dropped = 1'b0;
        end
    endtask

    task automatic pulse_accepted;
        begin
            @(negedge core_clk);
            dwell_accepted = 1'b1;
            @(negedge core_clk);
            dwell_accepted = 1'b0;
        end
    endtask

    task automatic pulse_overrun;
        begin
            @(negedge core_clk);
            overrun_pulse = 1'b1;
            @(negedge core_clk);
            overrun_pulse = 1'b0;
        end
    endtask

    task automatic gate_done(input integer lane, input [15:0] cycles);
        begin
            @(negedge core_clk);
            lane_gate_done[lane] = 1'b1;
            lane_gate_cycles[16*lane +: 16] = cycles;
            @(negedge core_clk);
            lane_gate_done[lane] = 1'b0;
            lane_gate_cycles[16*lane +: 16] = 16'hFFFF;
        end
    endtask

    task automatic push_moments(input integer count, input [7:0] dwell);
        integer i;
        reg [31:0] random;
        begin
            for (i = 0; i < count; i = i + 1) begin
                random = $urandom;
                moment_queue.push_back({dwell, i[7:0], 16'h7E00 + i[15:0], 16'h7D7D, random[15:0], 16'h1234});
            end
        end
    endtask

    task automatic wait_moments;
        integer guard;
        begin
            guard = 0;
            while ((moment_queue.size() > 0 || expected_packets.size() > 0) && guard < 400000) begin
                @(posedge host_clk);
                guard = guard + 1;
            end
            check(guard < 400000, "moment packets delivered");
        end
    endtask

    // tests
    reg [31:0] value;
    reg [31:0] earlier;
    integer ready_cycles;
    integer i;
    integer count_before;
    integer cuts_before;
    integer saw_rx_not_ready;
    integer gates_in_order;
    reg [79:0] moment;
    reg [31:0] search;
    reg [7:0] crc;

    initial begin
        // reset and ready timing
        #1;
        chip_reset(200, ready_cycles);
        $display("host_rx_ready rose %0d host cycles after rst_n", ready_cycles);
        check(ready_cycles <= 8, "host_rx_ready within eight host cycles of reset");

        // the worked example of the interface page, byte for byte
        raw_log.delete();
        send_raw(8'h7E);
        send_raw(8'h02);
        send_raw(8'h01);
        send_raw(8'h00);
        send_raw(8'hC3);
        read_register_wait_raw();
        check(raw_log.size() == 9, "example answer is nine bytes");
        check(raw_log.size() == 9 && raw_log[0] == 8'h7E && raw_log[1] == 8'h81 && raw_log[2] == 8'h05
              && raw_log[3] == 8'h00 && raw_log[4] == 8'h52 && raw_log[5] == 8'h53 && raw_log[6] == 8'h50
              && raw_log[7] == 8'h01 && raw_log[8] == 8'h9A, "example answer 7E 81 05 00 52 53 50 01 9A");

        // reset values
        expect_register(8'h00, 32'h52535001, "ID");
        expect_register(8'h01, 32'd0, "CTRL reset");
        read_register(8'h02, value);
        check(value[1:0] == 2'b00 && value[7:4] == 4'd0 && value[31:12] == 0 && value[11:8] == 0, "STATUS reset");
        check(value[2] == 1'b1 && value[3] == 1'b1, "STATUS RX_ACTIVE and PROC_ACTIVE after reset");
        expect_register(8'h03, 32'd256, "GATES reset");
        expect_register(8'h04, 32'd60000, "T1_COUNT reset");
        expect_register(8'h05, 32'd90000, "T2_COUNT reset");
        expect_register(8'h06, 32'd32, "TOLERANCE reset");
        expect_register(8'h07, 32'h40000000, "NCO_FREQ reset");
        expect_register(8'h08, 32'd4, "PASSES reset");
        expect_register(8'h09, 32'd1, "NOTCH_WIDTH reset");
        expect_register(8'h0A, 32'd0, "DWELLS reset");
        expect_register(8'h0E, 32'd0, "NCO_MODE reset");
        expect_register(8'h0B, 32'd0, "RX_ERRORS reset");
        expect_register(8'h10, 32'd0, "LANE0_BUSY reset");
        expect_register(8'h11, 32'd0, "LANE1_BUSY reset");
        expect_register(8'h12, 32'd0, "LANE2_BUSY absent");
        expect_register(8'h14, 32'd0, "LANE0_GATE_MAX reset");
        expect_register(8'h15, 32'd0, "LANE1_GATE_MAX reset");
        expect_register(8'h16, 32'd0, "LANE2_GATE_MAX absent");
        read_register(8'h0C, earlier);
        read_register(8'h0C, value);
        check(value > earlier && value - earlier < 2000, "CYCLES counts core cycles");

        // writes, unused bits dropped, outputs follow
        write_register(8'h03, 32'hFFFF_FE64);
        expect_register(8'h03, 32'h064, "GATES keeps bits 8:0");
        check(cfg_gates == 9'h064, "cfg_gates output");
        write_register(8'h04, 32'hFFFF_ABCD);
        expect_register(8'h04, 32'h1ABCD, "T1_COUNT keeps bits 16:0");
        check(cfg_t1 == 17'h1ABCD, "cfg_t1 output");
        write_register(8'h05, 32'h0001_2345);
        expect_register(8'h05, 32'h12345, "T2_COUNT");
        check(cfg_t2 == 17'h12345, "cfg_t2 output");
        write_register(8'h06, 32'hFFFF_FFFF);
        expect_register(8'h06, 32'h3FF, "TOLERANCE keeps bits 9:0");
        check(cfg_tolerance == 10'h3FF, "cfg_tolerance output");
        write_register(8'h07, 32'h1357_9BDF);
        expect_register(8'h07, 32'h13579BDF, "NCO_FREQ");
        check(cfg_nco_freq == 32'h13579BDF, "cfg_nco_freq output");
        write_register(8'h08, 32'h0000_000F);
        expect_register(8'h08, 32'h7, "PASSES keeps bits 2:0");
        check(cfg_passes == 3'd7, "cfg_passes output");
        write_register(8'h09, 32'h0000_0002);
        expect_register(8'h09, 32'h0, "NOTCH_WIDTH keeps bit 0");
        check(cfg_notch == 1'b0, "cfg_notch output");
        write_register(8'h0E, 32'hFFFF_FFFF);
        expect_register(8'h0E, 32'h1, "NCO_MODE keeps bit 0");
        check(cfg_nco_restart == 1'b1, "cfg_nco_restart output");
        write_register(8'h0E, 32'h0000_0002);
        expect_register(8'h0E, 32'h0, "NCO_MODE RESTART cleared");
        check(cfg_nco_restart == 1'b0, "cfg_nco_restart output cleared");
        write_register(8'h16, 32'h1234);
        expect_register(8'h16, 32'd0, "write to absent LANE2_GATE_MAX is accepted");
        expect_errors("good traffic counts no error");

        // every framing error: count, no answer, resynchronise on START
        send_packet(8'h01, 8'd5, 3, {8'h03, 32'h0000_0005}, 8'h00);
        void'(send_queue.pop_back());
        expected_errors = expected_errors + 1;
        expect_register(8'h03, 32'h064, "truncated WRITE not executed, next READ served");
        expect_errors("truncated packet counted");

        send_packet(8'h03, 8'd1, 1, {8'h00, 32'd0}, 8'h00);
        expected_errors = expected_errors + 1;
        expect_errors("unknown TYPE counted");

        send_packet(8'h81, 8'd5, 5, {8'h00, 32'd0}, 8'h00);
        expected_errors = expected_errors + 1;
        expect_errors("chip TYPE from host counted");

        send_packet(8'h02, 8'd2, 2, {8'h00, 32'd0}, 8'h00);
        expected_errors = expected_errors + 1;
        expect_errors("READ with LEN 2 counted");

        send_packet(8'h01, 8'd4, 4, {8'h03, 32'h0000_0009}, 8'h00);
        expected_errors = expected_errors + 1;
        expect_errors("WRITE with LEN 4 counted");

        send_packet(8'h01, 8'd6, 6, {8'h03, 32'h0000_0009}, 8'h00);
        expected_errors = expected_errors + 1;
        expect_errors("WRITE with LEN 6 counted");
        expect_register(8'h03, 32'h064, "bad LEN WRITE not executed");

        // wrong LEN with the right number of bytes after it and a good CHECK
        send_raw(8'h7E);
        send_raw(8'h02);
        send_raw(8'h02);
        send_raw(8'h03);
        send_raw(crc8(crc8(crc8(8'd0, 8'h02), 8'h02), 8'h03));
        expected_errors = expected_errors + 1;
        expect_errors("READ with LEN 2 and one byte counted, no answer");
        send_raw(8'h7E);
        send_raw(8'h01);
        send_raw(8'h04);
        send_raw(8'h03);
        send_raw(8'h00);
        send_raw(8'h00);
        send_raw(8'h00);
        send_raw(8'h09);
        send_raw(crc8(crc8(crc8(crc8(crc8(crc8(crc8(8'd0, 8'h01), 8'h04), 8'h03), 8'h00), 8'h00), 8'h00), 8'h09));
        expected_errors = expected_errors + 1;
        expect_errors("WRITE with LEN 4 and five bytes counted");
        expect_register(8'h03, 32'h064, "WRITE with LEN 4 not executed");

        send_packet(8'h01, 8'd5, 5, {8'h03, 32'h0000_0011}, 8'h01);
        expected_errors = expected_errors + 1;
        expect_errors("bad CHECK on WRITE counted");
        expect_register(8'h03, 32'h064, "bad CHECK WRITE not executed");

        send_packet(8'h02, 8'd1, 1, {8'h00, 32'd0}, 8'h80);
        expected_errors = expected_errors + 1;
        expect_errors("bad CHECK on READ counted, no answer");

        send_raw(8'h7E);
        send_raw(8'h01);
        send_raw(8'h05);
        send_raw(8'h7D);
        send_raw(8'h11);
        send_raw(8'h00);
        send_raw(8'h00);
        send_raw(8'h00);
        send_raw(8'h05);
        send_raw(8'h00);
        expected_errors = expected_errors + 1;
        expect_errors("bad escape counted once");

        // a bad escape that would otherwise make a good WRITE to GATES
        send_raw(8'h7E);
        send_raw(8'h01);
        send_raw(8'h05);
        send_raw(8'h03);
        send_raw(8'h00);
        send_raw(8'h00);
        send_raw(8'h00);
        send_raw(8'h7D);
        send_raw(8'h11);
        send_raw(crc8(crc8(crc8(crc8(crc8(crc8(crc8(8'd0, 8'h01), 8'h05), 8'h03), 8'h00), 8'h00), 8'h00), 8'h31));
        expected_errors = expected_errors + 1;
        expect_errors("bad escape in data counted");
        expect_register(8'h03, 32'h064, "bad escape WRITE not executed");

        // a run of STARTs: each one cuts the packet the last one began
        for (i = 0; i < 40; i = i + 1)
            send_raw(8'h7E);
        expected_errors = expected_errors + 40;
        expect_errors("every START cuts the empty packet before it");

        // bytes after an error and between packets are ignored
        send_packet(8'h05, 8'd1, 1, {8'h00, 32'd0}, 8'h00);
        send_raw(8'h02);
        send_raw(8'h01);
        send_raw(8'h00);
        send_raw(8'hC3);
        expected_errors = expected_errors + 1;
        expect_errors("bytes after an error ignored");
        send_raw(8'h02);
        send_raw(8'h01);
        send_raw(8'h00);
        send_raw(8'hC3);
        send_raw(8'h55);
        expect_errors("bytes between packets ignored, not counted");

        // addresses: unknown and read-only
        send_read(8'h0F);
        send_read(8'h18);
        send_read(8'h13);
        send_read(8'h17);
        send_read(8'h20);
        send_read(8'hFF);
        expected_errors = expected_errors + 6;
        expect_errors("READ of unknown addresses counted");
        send_write(8'h00, 32'h1);
        send_write(8'h0A, 32'h1);
        send_write(8'h0C, 32'h1);
        send_write(8'h10, 32'h1);
        send_write(8'h12, 32'h1);
        send_write(8'h0F, 32'h1);
        expected_errors = expected_errors + 6;
        expect_errors("WRITE of read-only and unknown addresses counted");
        expect_register(8'h00, 32'h52535001, "ID unchanged");

        // escaped address 0x7E arrives as 0x7E
        send_read(8'h7E);
        expected_errors = expected_errors + 1;
        expect_errors("escaped unknown address decoded and counted");

        // RW0
        write_register(8'h0B, 32'h5);
        expected_errors = 0;
        expect_errors("RX_ERRORS cleared by a write");

        // escapes in payload both ways
        write_register(8'h07, 32'h7E7D_207E);
        count_before = escapes_seen;
        expect_register(8'h07, 32'h7E7D207E, "payload 0x7E and 0x7D both ways");
        check(escapes_seen >= count_before + 3, "chip escaped its payload");
        expect_errors("escaped traffic counted no error");

        // a READ_DATA whose CHECK is 0x7E, then one whose CHECK is 0x7D
        for (i = 0; i < 2; i = i + 1) begin
            search = 32'd0;
            crc = 8'd0;
            while (crc != (i == 0 ? 8'h7E : 8'h7D)) begin
                search = search + 32'd1;
                crc = crc8(crc8(crc8(crc8(crc8(crc8(crc8(8'd0, 8'h81), 8'h05), 8'h07),
                      search[31:24]), search[23:16]), search[15:8]), search[7:0]);
            end
            write_register(8'h07, search);
            count_before = escapes_seen;
            expect_register(8'h07, search, "READ_DATA with CHECK to escape");
            check(last_crc == (i == 0 ? 8'h7E : 8'h7D) && raw_log[raw_log.size() - 2] == 8'h7D
                  && raw_log[raw_log.size() - 1] == (i == 0 ? 8'h5E : 8'h5D), "CHECK byte escaped by the chip");
        end

        // a WRITE whose own CHECK needs escaping
        search = 32'd0;
        crc = 8'd0;
        while (crc != 8'h7D) begin
            search = search + 32'd1;
            crc = crc8(crc8(crc8(crc8(crc8(crc8(crc8(8'd0, 8'h01), 8'h05), 8'h06),
                  search[31:24]), search[23:16]), search[15:8]), search[7:0]);
        end
        write_register(8'h06, search);
        expect_register(8'h06, search & 32'h3FF, "WRITE with escaped CHECK executed");
        expect_errors("escaped CHECK from the host is no error");

        // STATUS events and W1C
        pulse_dropped();
        pulse_overrun();
        read_register(8'h02, value);
        check(value[1:0] == 2'b11, "DWELL_DROPPED and DWELL_OVERRUN set");
        write_register(8'h02, 32'h1);
        read_register(8'h02, value);
        check(value[1:0] == 2'b10, "write 1 clears DWELL_DROPPED only");
        overrun_on_status_write = 1'b1;
        write_register(8'h02, 32'h2);
        read_register(8'h02, value);
        check(overrun_on_status_write == 1'b0, "overrun raised with the STATUS write");
        check(value[1] == 1'b1, "event in the clearing cycle keeps the bit set");
        write_register(8'h02, 32'h2);
        read_register(8'h02, value);
        check(value[1:0] == 2'b00, "DWELL_OVERRUN cleared");
        pulse_accepted();
        pulse_accepted();
        pulse_accepted();
        expect_register(8'h0A, {16'd3, 16'd3}, "DWELLS counts accepted, dropped and overrun");

        // RX_RESET: the framer reports the drop of its started dwell, and
        // the registers count only what it reports
        write_register(8'h01, 32'h1);
        wait_sent();
        core_cycles(20);
        check(rx_reset_request == 1'b1 && rx_clear == 1'b1 && rx_fifo_rst_n == 1'b0 && adc_rst_n == 1'b0,
              "RX_RESET holds the rx clear and the ADC resets");
        check(proc_clear == 1'b0 && core_rst_n == 1'b1, "RX_RESET leaves proc and core running");
        pulse_dropped();
        read_register(8'h02, value);
        check(value[0] == 1'b1 && value[2] == 1'b0 && value[3] == 1'b1, "RX_RESET drops the started dwell, RX_ACTIVE 0");
        expect_register(8'h0A, {16'd4, 16'd3}, "rx reset drop counted once");
        expect_register(8'h01, 32'h1, "CTRL reads RX_RESET");
        write_register(8'h01, 32'h0);
        expect_register(8'h01, 32'h0, "CTRL written back to 0");
        check(rx_clear == 1'b0, "rx clear released");
        read_register(8'h02, value);
        check(value[2] == 1'b1, "RX_ACTIVE back");
        write_register(8'h02, 32'h3);
        write_register(8'h01, 32'h1);
        write_register(8'h01, 32'h0);
        read_register(8'h02, value);
        check(value[0] == 1'b0, "RX_RESET without a reported drop counts nothing");
        expect_register(8'h0A, {16'd4, 16'd3}, "no drop counted by the registers themselves");
        adc_side = 1'b0;
        read_register(8'h02, value);
        check(value[2] == 1'b0, "RX_ACTIVE needs the ADC side running");
        adc_side = 1'b1;

        // PROC_RESET
        write_register(8'h01, 32'h2);
        wait_sent();
        core_cycles(20);
        check(proc_clear == 1'b1 && rx_clear == 1'b0, "PROC_RESET holds the proc clear only");
        read_register(8'h02, value);
        check(value[3] == 1'b0 && value[2] == 1'b1, "PROC_ACTIVE 0 in PROC_RESET");
        write_register(8'h01, 32'h0);
        read_register(8'h02, value);
        check(value[3] == 1'b1, "PROC_ACTIVE back");

        // BIST start from CTRL and from the pin, BIST status bits
        bist_pulses = 0;
        write_register(8'h01, 32'h4);
        wait_sent();
        core_cycles(10);
        check(bist_pulses == 1 && bist_pulse_long == 0, "CTRL BIST_START gives one pulse");
        expect_register(8'h01, 32'h0, "BIST_START reads 0");
        bist_pin = 1'b1;
        core_cycles(10);
        check(bist_pulses == 2, "bist_start pin rising edge gives one pulse");
        bist_pin = 1'b0;
        core_cycles(10);
        check(bist_pulses == 2, "pin falling edge starts nothing");
        bist_pin = 1'b1;
        core_cycles(3);
        bist_pin = 1'b0;
        core_cycles(10);
        check(bist_pulses == 3 && bist_pulse_long == 0, "three-cycle pin pulse gives one pulse");
        @(negedge core_clk);
        bist_busy = 1'b1;
        repeat (2) @(negedge core_clk);
        check(rx_clear == 1'b1 && proc_clear == 1'b1, "BIST holds the rx and proc clears");
        pulse_dropped();
        read_register(8'h02, value);
        check(value[4] == 1'b1 && value[0] == 1'b1 && value[2] == 1'b0 && value[3] == 1'b0,
              "BIST_BUSY, dropped dwell, both sides held");
        expect_register(8'h0A, {16'd5, 16'd3}, "BIST drop counted");
        bist_busy = 1'b0;
        bist_done = 1'b1;
        bist_pass = 1'b0;
        bist_fail_id = 4'd9;
        read_register(8'h02, value);
        check(value[11:4] == 8'h92 && value[3:2] == 2'b11, "BIST_DONE, BIST_PASS and BIST_FAIL_ID");
        bist_pass = 1'b1;
        bist_fail_id = 4'd15;
        read_register(8'h02, value);
        check(value[11:4] == 8'hF6, "BIST pass reads FAIL_ID 15");

        // lane counters
        @(negedge core_clk);
        lane_busy = 2'b01;
        repeat (37) @(negedge core_clk);
        lane_busy = 2'b11;
        repeat (5) @(negedge core_clk);
        lane_busy = 2'b00;
        expect_register(8'h10, 32'd42, "LANE0_BUSY counts busy cycles");
        expect_register(8'h11, 32'd5, "LANE1_BUSY counts busy cycles");
        gate_done(0, 16'd4000);
        gate_done(0, 16'd4500);
        gate_done(0, 16'd4200);
        gate_done(1, 16'd100);
        expect_register(8'h14, 32'd4500, "LANE0_GATE_MAX keeps the largest");
        expect_register(8'h15, 32'd100, "LANE1_GATE_MAX");
        write_register(8'h14, 32'hFFFF);
        expect_register(8'h14, 32'd0, "LANE0_GATE_MAX cleared by a write");
        expect_register(8'h15, 32'd100, "LANE1_GATE_MAX kept");
        expect_errors("status traffic counts no error");

        // moments in gate order with random host back-pressure
        tx_ready_percent = 40;
        send_gap = 30;
        push_moments(40, 8'd3);
        wait_moments();
        check(moment_packets == 40, "all moments delivered");
        gates_in_order = 1;
        for (i = 0; i < 40; i = i + 1) begin
            moment = moment_results.pop_front();
            if (moment[71:64] != i[7:0] || moment[79:72] != 8'd3)
                gates_in_order = 0;
        end
        check(gates_in_order == 1, "moments in gate order");

        // READ_DATA against a stream of moments
        push_moments(60, 8'd4);
        core_cycles(200);
        for (i = 0; i < 6; i = i + 1) begin
            expect_register(8'h03, 32'h064, "READ between moments");
            host_cycles(37);
        end
        wait_moments();
        check(moment_packets == 100, "moments around READs delivered");
        moment_results.delete();

        // READ_DATA against a moment in flight and one waiting, fast host
        tx_ready_percent = 100;
        send_gap = 0;
        count_before = moment_packets;
        for (i = 0; i < 12; i = i + 1) begin
            moments_on_read = 1;
            host_cycles(i % 5);
            expect_register(8'h08, 32'h7, "READ against a moment in flight");
            wait_moments();
        end
        check(moment_packets == count_before + 24, "moments around READs delivered");
        check(priority_errors == 0, "no MOMENT taken while a READ_DATA waits");
        moment_results.delete();

        // host stops reading: FIFO fills, host_rx_ready falls, nothing lost
        tx_ready_percent = 0;
        send_gap = 0;
        count_before = read_data_packets;
        for (i = 0; i < 16; i = i + 1)
            send_read(8'h04 + (i % 3));
        saw_rx_not_ready = 0;
        for (i = 0; i < 3000; i = i + 1) begin
            @(posedge host_clk);
            if (!host_rx_ready)
                saw_rx_not_ready = 1;
        end
        check(saw_rx_not_ready == 1, "host_rx_ready falls when the chip cannot answer");
        check(send_queue.size() > 0, "host bytes wait for the chip");
        check(read_data_packets == count_before, "nothing sent while host_tx_ready is low");
        tx_ready_percent = 100;
        wait_sent();
        host_cycles(400);
        check(read_data_packets == count_before + 16, "all sixteen answers after back-pressure");
        for (i = 0; i < 16; i = i + 1) begin
            reg [39:0] result;
            result = read_results.pop_front();
            check(result[39:32] == 8'h04 + (i % 3), "answers in request order");
        end
        // a full command FIFO meets a run of STARTs, one entry per byte
        tx_ready_percent = 0;
        count_before = read_data_packets;
        for (i = 0; i < 5; i = i + 1)
            send_read(8'h08);
        for (i = 0; i < 12; i = i + 1)
            send_raw(8'h7E);
        send_read(8'h0B);
        host_cycles(600);
        check(send_queue.size() > 0, "STARTs held back by host_rx_ready");
        tx_ready_percent = 100;
        wait_sent();
        host_cycles(400);
        check(read_data_packets == count_before + 6, "answers after the START run");
        for (i = 0; i < 6; i = i + 1) begin
            reg [39:0] result;
            result = read_results.pop_front();
            if (i < 5)
                check(result == {8'h08, 32'h7}, "PASSES answers before the START run");
            else
                check(result == {8'h0B, 16'd0, expected_errors[15:0] + 16'd12}, "every START of the run counted");
        end
        write_register(8'h0B, 32'd0);
        expected_errors = 0;

        tx_ready_percent = 70;
        send_gap = 20;

        // saturation of RX_ERRORS
        if (!$test$plusargs("quick")) begin
            send_gap = 0;
            tx_ready_percent = 100;
            for (i = 0; i < 65540; i = i + 1) begin
                send_raw(8'h7E);
                send_raw(8'h03);
            end
            wait_sent();
            expected_errors = 16'hFFFF;
            expect_errors("RX_ERRORS saturates at 0xFFFF");
            write_register(8'h0B, 32'd0);
            expected_errors = 0;
            expect_errors("RX_ERRORS cleared after saturation");
        end

        // reset in the middle of a host packet
        send_raw(8'h7E);
        send_raw(8'h01);
        send_raw(8'h05);
        send_raw(8'h03);
        wait_sent();
        chip_reset(100, ready_cycles);
        check(ready_cycles <= 8, "host_rx_ready within eight host cycles after a second reset");
        send_raw(8'h00);
        send_raw(8'h00);
        send_raw(8'h00);
        send_raw(8'h07);
        send_raw(8'h55);
        expect_register(8'h03, 32'd256, "registers reset, tail of the cut packet ignored");
        expect_errors("cut host packet leaves no error after reset");

        // reset in the middle of a chip packet
        tx_ready_percent = 15;
        cuts_before = cut_packets;
        send_read(8'h00);
        while (parse_count < 3 || !parse_in_packet)
            @(posedge host_clk);
        chip_reset(60, ready_cycles);
        tx_ready_percent = 100;
        expect_register(8'h00, 32'h52535001, "first packet after a cut one is whole");
        check(cut_packets == cuts_before + 1, "host saw one cut packet");

        // reset while moments wait and one is being sent
        tx_ready_percent = 30;
        push_moments(5, 8'd9);
        host_cycles(40);
        moment_queue.delete();
        chip_reset(60, ready_cycles);
        tx_ready_percent = 100;
        host_cycles(100);
        expect_register(8'h00, 32'h52535001, "link works after reset among moments");

        // overall integrity
        host_cycles(200);
        check(hold_errors == 0, "host_tx_data held while valid and not ready");
        check(reset_valid_errors == 0, "host_tx_valid low during reset");
        check(stray_bytes == 0, "no chip byte outside a packet");
        check(bad_packets == 0, "every chip packet well formed");
        check(order_errors == 0, "packets leave in the order host_tx took them");
        check(space_errors == 0, "packets start only with room for all of them");
        check(priority_errors == 0, "a waiting READ_DATA passes at most one MOMENT");
        check(read_results.size() == 0, "no unexpected READ_DATA");
        $display("host_link: %0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "host link unit test failed");
        $finish;
    end

    // waits for the example answer
    task automatic read_register_wait_raw;
        integer guard;
        begin
            guard = 0;
            while (read_results.size() == 0 && guard < 10000) begin
                @(posedge host_clk);
                guard = guard + 1;
            end
            if (read_results.size() > 0)
                void'(read_results.pop_front());
            check(guard < 10000, "example READ answered");
        end
    endtask

    // watchdog
    initial begin
        #80_000_000;
        $display("host_link: %0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "host link unit test timed out");
    end

endmodule
