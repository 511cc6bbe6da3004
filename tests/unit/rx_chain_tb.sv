// Unit testbench of adc_capture and the receiver chain against the model

`timescale 1ns / 1ps

module rx_chain_tb;

    // Stimulus lines, one record each:
    //   S word                   ADC sample {sync, data[13:0]}
    //   G gates t1 t2 tol nco restart
    //                            register values, from the next sample on
    //   R cycles                 rx reset held for that many core cycles
    // Expected lines: W pulse gate data, D gates (dwell done), X (dropped).
    // CIC lines, optional: P starts a pulse, then its words c(m).
    string stimulus_path;
    string expected_path;
    string cic_path;

    // clocks and resets
    reg adc_clk = 1'b0;
    reg core_clk = 1'b0;
    reg rst_n = 1'b0;
    reg rx_reset = 1'b0;

    always #5.0 adc_clk = ~adc_clk;
    always #4.1665 core_clk = ~core_clk;

    // resets and the receiver's clears, as in the chip
    wire core_rst_n;
    wire adc_rst_n;
    wire rx_fifo_rst_n;
    wire clear_capture;
    wire clear_nco;
    wire clear_mixer;
    wire clear_cic;
    wire clear_cfir;
    wire clear_pulse;
    wire adc_running;

    test_ctrl #(
        .LANES(1)
    ) resets (
        .core_clk(core_clk),
        .host_clk(core_clk),
        .adc_clk(adc_clk),
        .rst_n(rst_n),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .rx_reset_request(rx_reset),
        .proc_reset_request(1'b0),
        .bist_busy(1'b0),
        .adc_running(adc_running),
        .core_rst_n(core_rst_n),
        .host_rst_n(),
        .adc_rst_n(adc_rst_n),
        .rx_fifo_rst_n(rx_fifo_rst_n),
        .rx_clear_capture(clear_capture),
        .rx_clear_nco(clear_nco),
        .rx_clear_mixer(clear_mixer),
        .rx_clear_cic(clear_cic),
        .rx_clear_cfir(clear_cfir),
        .rx_clear_pulse(clear_pulse),
        .rx_clear_buffer(),
        .proc_clear_buffer(),
        .proc_clear_scheduler(),
        .proc_clear_lane(),
        .proc_clear_autocorrelation(),
        .proc_clear_moments(),
        .rx_active(),
        .proc_active(),
        .clock_gate_test_enable()
    );

    // register values
    reg [8:0]  cfg_gates = 9'd256;
    reg [16:0] cfg_t1 = 17'd60000;
    reg [16:0] cfg_t2 = 17'd90000;
    reg [9:0]  cfg_tolerance = 10'd32;
    reg [31:0] cfg_nco_freq = 32'h40000000;
    reg        cfg_nco_restart = 1'b0;

    // ADC pins
    reg [13:0] adc_data = 14'd0;
    reg        adc_sync = 1'b0;

    // capture and chain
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
        .clear(clear_capture),
        .test_mode(1'b0),
        .test_rst_n(rst_n),
        .sample_valid(sample_valid),
        .sample_data(sample_data),
        .sample_sync(sample_sync),
        .adc_running(adc_running)
    );

    wire [31:0] nco_freq;
    wire        nco_restart;
    wire        hunting;
    wire        nco_valid;
    wire        nco_sync;
    wire [13:0] nco_data;
    wire [15:0] nco_cos;
    wire [15:0] nco_nsin;

    rx_nco nco (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .clear(clear_nco),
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
        .clear(clear_mixer),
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

    rx_cic cic (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .clear(clear_cic),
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

    rx_cfir cfir (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .clear(clear_cfir),
        .scan_en(1'b0),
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
        .clear(clear_pulse),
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

    // expected results
    localparam MAX_EXPECTED = 65536;

    reg [7:0]  expect_kind [0:MAX_EXPECTED-1];
    reg [31:0] expect_a [0:MAX_EXPECTED-1];
    reg [31:0] expect_b [0:MAX_EXPECTED-1];
    reg [31:0] expect_c [0:MAX_EXPECTED-1];
    integer    expect_count = 0;
    integer    drop_count = 0;

    reg [31:0] cic_word [0:MAX_EXPECTED-1];
    reg        cic_start [0:MAX_EXPECTED-1];
    integer    cic_count = 0;

    task automatic load_expected;
        integer handle;
        integer status;
        string kind;
        reg [31:0] a;
        reg [31:0] b;
        reg [31:0] c;
        handle = $fopen(expected_path, "r");
        if (handle == 0)
            $fatal(1, "cannot open %s", expected_path);
        while (!$feof(handle)) begin
            status = $fscanf(handle, "%s", kind);
            if (status == 1) begin
                a = 0;
                b = 0;
                c = 0;
                if (kind == "W")
                    status = $fscanf(handle, "%d %d %h", a, b, c);
                else if (kind == "D")
                    status = $fscanf(handle, "%d", a);
                else if (kind != "X")
                    $fatal(1, "bad expected record %s", kind);
                if (kind == "W")
                    expect_kind[expect_count] = "W";
                else if (kind == "D")
                    expect_kind[expect_count] = "D";
                else
                    expect_kind[expect_count] = "X";
                expect_a[expect_count] = a;
                expect_b[expect_count] = b;
                expect_c[expect_count] = c;
                if (kind == "X")
                    drop_count = drop_count + 1;
                expect_count = expect_count + 1;
            end
        end
        $fclose(handle);
    endtask

    task automatic load_cic;
        integer handle;
        integer status;
        string kind;
        reg [31:0] word;
        reg starting;
        handle = $fopen(cic_path, "r");
        if (handle == 0)
            $fatal(1, "cannot open %s", cic_path);
        starting = 1'b0;
        while (!$feof(handle)) begin
            status = $fscanf(handle, "%s", kind);
            if (status == 1) begin
                if (kind == "P") begin
                    starting = 1'b1;
                end else begin
                    status = $sscanf(kind, "%h", word);
                    cic_word[cic_count] = word;
                    cic_start[cic_count] = starting;
                    cic_count = cic_count + 1;
                    starting = 1'b0;
                end
            end
        end
        $fclose(handle);
    endtask

    // checking
    integer write_cursor = 0;
    integer drop_cursor = 0;
    integer writes_seen = 0;
    integer done_seen = 0;
    integer drops_seen = 0;
    integer cic_cursor = 0;
    integer cic_seen = 0;
    integer errors = 0;
    reg     cic_tracking = 1'b0;

    task automatic fail(input string message);
        errors = errors + 1;
        if (errors <= 20)
            $display("%0t ns: MISMATCH %s", $time, message);
    endtask

    // next W or D record, skipping drops
    task automatic next_ordered(output integer index);
        while (write_cursor < expect_count && expect_kind[write_cursor] == "X")
            write_cursor = write_cursor + 1;
        index = write_cursor;
        write_cursor = write_cursor + 1;
    endtask

    task automatic check_drop;
        while (drop_cursor < expect_count && expect_kind[drop_cursor] != "X")
            drop_cursor = drop_cursor + 1;
        if (drop_cursor >= expect_count)
            fail("dwell dropped, none expected");
        drop_cursor = drop_cursor + 1;
        drops_seen = drops_seen + 1;
    endtask

    always @(posedge core_clk) begin : monitor
        integer index;
        if (wr_valid) begin
            writes_seen = writes_seen + 1;
            next_ordered(index);
            if (index >= expect_count)
                fail($sformatf("write p%0d g%0d %08x, none expected", wr_pulse, wr_gate, wr_data));
            else if (expect_kind[index] != "W")
                fail($sformatf("write p%0d g%0d %08x, expected dwell done", wr_pulse, wr_gate, wr_data));
            else if (wr_pulse != expect_a[index] || wr_gate != expect_b[index] || wr_data != expect_c[index])
                fail($sformatf("write p%0d g%0d %08x, expected p%0d g%0d %08x", wr_pulse, wr_gate, wr_data,
                               expect_a[index], expect_b[index], expect_c[index]));
        end
        if (dwell_done) begin
            done_seen = done_seen + 1;
            next_ordered(index);
            if (index >= expect_count || expect_kind[index] != "D")
                fail($sformatf("dwell done with %0d gates, not expected here", dwell_gates));
            else if (dwell_gates != expect_a[index])
                fail($sformatf("dwell done with %0d gates, expected %0d", dwell_gates, expect_a[index]));
        end
        if (dwell_dropped)
            check_drop();
        if (cic_valid && cic_count > 0) begin
            if (cic_first) begin
                while (cic_cursor < cic_count && !cic_start[cic_cursor])
                    cic_cursor = cic_cursor + 1;
                cic_tracking = (cic_cursor < cic_count);
            end else if (cic_cursor < cic_count && cic_start[cic_cursor]) begin
                cic_tracking = 1'b0;
            end
            if (cic_tracking && cic_cursor < cic_count) begin
                cic_seen = cic_seen + 1;
                if (cic_data != cic_word[cic_cursor])
                    fail($sformatf("CIC word %0d is %08x, expected %08x", cic_cursor, cic_data, cic_word[cic_cursor]));
                cic_cursor = cic_cursor + 1;
            end
        end
    end

    // stimulus
    task automatic drive(input [14:0] word);
        @(posedge adc_clk);
        #2.0;
        adc_data = word[13:0];
        adc_sync = word[14];
    endtask

    // The framer reports the drop of a started dwell itself when its clear
    // takes effect, and the monitor checks it like any other drop.
    task automatic hold_rx_reset(input integer cycles);
        integer count;
        @(posedge core_clk);
        #1.0;
        rx_reset = 1'b1;
        repeat (cycles) @(posedge core_clk);
        #1.0;
        rx_reset = 1'b0;
        count = 0;
        while (!adc_running) begin
            drive(15'd0);
            count = count + 1;
        end
        $display("%0t ns: rx reset released, running after %0d ADC cycles", $time, count);
    endtask

    integer handle;
    integer status;
    integer samples = 0;
    string  kind;
    reg [31:0] value;
    reg [31:0] field [0:5];

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_path))
            $fatal(1, "+stimulus=FILE missing");
        if (!$value$plusargs("expected=%s", expected_path))
            $fatal(1, "+expected=FILE missing");
        load_expected();
        if ($value$plusargs("cic=%s", cic_path))
            load_cic();
        $display("%0d expected records, %0d CIC words", expect_count, cic_count);

        // reset, then wait for the ADC side to run
        repeat (4) @(posedge core_clk);
        rst_n = 1'b1;
        while (!adc_running)
            drive(15'd0);

        handle = $fopen(stimulus_path, "r");
        if (handle == 0)
            $fatal(1, "cannot open %s", stimulus_path);
        while (!$feof(handle)) begin
            status = $fscanf(handle, "%s", kind);
            if (status == 1) begin
                if (kind == "S") begin
                    status = $fscanf(handle, "%h", value);
                    drive(value[14:0]);
                    samples = samples + 1;
                end else if (kind == "G") begin
                    status = $fscanf(handle, "%d %d %d %d %h %d", field[0], field[1], field[2], field[3], field[4],
                                     field[5]);
                    cfg_gates = field[0][8:0];
                    cfg_t1 = field[1][16:0];
                    cfg_t2 = field[2][16:0];
                    cfg_tolerance = field[3][9:0];
                    cfg_nco_freq = field[4];
                    cfg_nco_restart = field[5][0];
                end else if (kind == "R") begin
                    status = $fscanf(handle, "%d", value);
                    hold_rx_reset(value);
                end else begin
                    $fatal(1, "bad stimulus record %s", kind);
                end
            end
        end
        $fclose(handle);

        // flush the chain
        repeat (400)
            drive(15'd0);

        while (write_cursor < expect_count && expect_kind[write_cursor] == "X")
            write_cursor = write_cursor + 1;
        if (write_cursor < expect_count)
            fail($sformatf("%0d expected writes or dwell ends never came", expect_count - write_cursor));
        if (drops_seen != drop_count)
            fail($sformatf("%0d drops seen, %0d expected", drops_seen, drop_count));
        if (cic_count > 0 && cic_cursor < cic_count)
            fail($sformatf("%0d of %0d CIC words compared", cic_cursor, cic_count));

        $display("%0d samples, %0d gate writes, %0d dwells done, %0d dropped, %0d CIC words compared",
                 samples, writes_seen, done_seen, drops_seen, cic_seen);
        if (errors == 0)
            $display("rx_chain PASS");
        else
            $fatal(1, "rx_chain FAIL, %0d mismatches", errors);
        $finish;
    end

endmodule
