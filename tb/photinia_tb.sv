// Photinia-RSP chip testbench: one run per +test, self-checking
`timescale 1ns/1ps

module photinia_tb;

  // link bytes and packet types
  localparam bit [7:0] START     = 8'h7E;
  localparam bit [7:0] ESCAPE    = 8'h7D;
  localparam bit [7:0] WRITE     = 8'h01;
  localparam bit [7:0] READ      = 8'h02;
  localparam bit [7:0] READ_DATA = 8'h81;
  localparam bit [7:0] MOMENT    = 8'h82;

  // register map
  localparam bit [7:0] ID          = 8'h00;
  localparam bit [7:0] CTRL        = 8'h01;
  localparam bit [7:0] STATUS      = 8'h02;
  localparam bit [7:0] GATES       = 8'h03;
  localparam bit [7:0] T1_COUNT    = 8'h04;
  localparam bit [7:0] T2_COUNT    = 8'h05;
  localparam bit [7:0] TOLERANCE   = 8'h06;
  localparam bit [7:0] NCO_FREQ    = 8'h07;
  localparam bit [7:0] PASSES      = 8'h08;
  localparam bit [7:0] NOTCH_WIDTH = 8'h09;
  localparam bit [7:0] DWELLS      = 8'h0A;
  localparam bit [7:0] RX_ERRORS   = 8'h0B;
  localparam bit [7:0] CYCLES      = 8'h0C;
  localparam bit [7:0] CONFIG      = 8'h0D;
  localparam bit [7:0] NCO_MODE    = 8'h0E;
  localparam bit [7:0] LANE0_BUSY  = 8'h10;
  localparam bit [7:0] LANE1_BUSY  = 8'h11;
  localparam bit [7:0] LANE2_BUSY  = 8'h12;
  localparam bit [7:0] LANE0_GMAX  = 8'h14;
  localparam bit [7:0] LANE1_GMAX  = 8'h15;
  localparam bit [7:0] LANE2_GMAX  = 8'h16;

  localparam bit [31:0] CHIP_ID = photinia_build::CHIP_ID;

  // one term a cycle: F1 needs only the 80 terms at measured slots in pass 1, 200 in later passes
  localparam int FOUR_PASS_TERMS = (80 + 320 + 200 + 320) + 3 * (200 + 320 + 200 + 320);

  // STATUS bits
  localparam int DWELL_DROPPED = 0;
  localparam int DWELL_OVERRUN = 1;
  localparam int RX_ACTIVE     = 2;
  localparam int PROC_ACTIVE   = 3;
  localparam int BIST_BUSY     = 4;
  localparam int BIST_DONE     = 5;
  localparam int BIST_PASS     = 6;

  // expected-file lines
  localparam bit [79:0] END_LINE = {20{4'hF}};
  localparam bit [79:0] ANY_LINE = {20{4'hE}};

  // pulse flags of the case files
  localparam int FLAG_RX_RESET   = 1;
  localparam int FLAG_PROC_RESET = 2;
  localparam int FLAG_BIST       = 4;
  localparam int FLAG_NCO_WRITE  = 8;

  // NCO_FREQ written in a flagged interval alternates between the case's value and this one
  localparam bit [31:0] NCO_ALTERNATE = 32'h0ABCDEF1;

  // March C- on every port, one port at a time: 10 accesses a word
  localparam int BUFFER_PORT_WORDS = 512;
  localparam int LANE_PORT_WORDS = 256;

  typedef bit [7:0] bytes_t [$];

  // ports
  logic        core_clk = 1'b0;
  logic        adc_clk = 1'b0;
  logic        host_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [13:0] adc_data = '0;
  logic        adc_sync = 1'b0;
  logic [7:0]  host_rx_data = '0;
  logic        host_rx_valid = 1'b0;
  wire         host_rx_ready;
  wire  [7:0]  host_tx_data;
  wire         host_tx_valid;
  logic        host_tx_ready = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        bist_start = 1'b0;
  logic [2:0]  scan_in = '0;
  wire  [2:0]  scan_out;

  photinia dut (
    .core_clk(core_clk),
    .adc_clk(adc_clk),
    .host_clk(host_clk),
    .rst_n(rst_n),
    .adc_data(adc_data),
    .adc_sync(adc_sync),
    .host_rx_data(host_rx_data),
    .host_rx_valid(host_rx_valid),
    .host_rx_ready(host_rx_ready),
    .host_tx_data(host_tx_data),
    .host_tx_valid(host_tx_valid),
    .host_tx_ready(host_tx_ready),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .bist_start(bist_start),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks, with unrelated phases
  real core_period = 8.333;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #3.71;
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #1.37;
    forever begin
      adc_clk = 1'b1;
      #5.0;
      adc_clk = 1'b0;
      #5.0;
    end
  end

  initial begin
    #6.19;
    forever begin
      host_clk = 1'b1;
      #10.0;
      host_clk = 1'b0;
      #10.0;
    end
  end

  // -------------------------------------------------------------------------
  // Bookkeeping

  string test_name = "workload";
  int    errors = 0;
  int    checks = 0;
  bit    finished = 1'b0;

  function automatic void fail(input string what);
    errors++;
    if (finished)
      return;
    if (errors <= 60)
      $display("%0.1f ns ERROR %s", $realtime, what);
    else if (errors == 61)
      $display("%0.1f ns ERROR (further errors not printed)", $realtime);
  endfunction

  function automatic void check(input bit ok, input string what);
    checks++;
    if (!ok)
      fail(what);
  endfunction

  function automatic void note(input string what);
    if (!finished)
      $display("%0.1f ns %s", $realtime, what);
  endfunction

  function automatic void figure(input string name, input longint value);
    if (!finished)
      $display("FIGURE %s %0d", name, value);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("%0.1f ns %0d checks, %0d errors", $realtime, checks, errors);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);

    // nothing else runs or prints after the verdict
    forever
      #1000;
  endtask

  // bench's own random numbers (xorshift32), seeded by +seed
  bit [31:0] rng = 32'h2545F491;

  function automatic int unsigned rand_below(input int unsigned n);
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return (n == 0) ? 0 : rng % n;
  endfunction

  function automatic int rand_range(input int low, input int high);
    return low + int'(rand_below(high - low + 1));
  endfunction

  // watchdog
  real watchdog_ns = 2.0e6;

  initial begin
    #1000;
    while ($realtime < watchdog_ns)
      #1000;
    fail($sformatf("watchdog: run not finished after %0.0f ns", watchdog_ns));
    finish_run();
  end

  // -------------------------------------------------------------------------
  // Case files

  bit [31:0] params [0:4095];
  bit [79:0] expected [0:8191];

  int        sc_gates;
  int        sc_t1;
  int        sc_t2;
  int        sc_tolerance;
  bit [31:0] sc_nco;
  int        sc_passes;
  int        sc_notch;
  bit [31:0] sc_seed;
  int        sc_noise;
  bit        sc_nco_restart;
  bit        sc_tx_restart;
  int        target_count;
  int        tg_low [4];
  int        tg_high [4];
  int        tg_amp [4];
  bit [31:0] tg_delta [4];
  bit [31:0] tg_phase [4];
  int        pulse_count;
  int        pl_interval [0:1023];
  int        pl_slots [0:1023];
  int        pl_flags [0:1023];
  bit [31:0] pl_time [0:1024];
  bit [31:0] pl_carrier [0:1024];
  int        expected_count;
  int        expected_end;
  int        gates_effective;
  int        nco_writes = 0;
  string     case_name = "";

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string params_path;
    string expected_path;
    int i;

    case_name = name;
    params_path = {"tests/cases/", name, ".params.hex"};
    expected_path = {"tests/cases/", name, ".expected.hex"};
    if (!file_exists(params_path) || !file_exists(expected_path)) begin
      fail($sformatf("case files of %s missing (run model/gen_cases.py tests/cases/%s.scn)", name, name));
      finish_run();
    end
    for (i = 0; i < 4096; i++)
      params[i] = '0;
    for (i = 0; i < 8192; i++)
      expected[i] = END_LINE;
    $readmemh(params_path, params);
    $readmemh(expected_path, expected);
    check(params[0] == 32'h50525350, $sformatf("%s: bad magic %h", params_path, params[0]));

    sc_gates = params[1];
    sc_t1 = params[2];
    sc_t2 = params[3];
    sc_tolerance = params[4];
    sc_nco = params[5];
    sc_passes = params[6];
    sc_notch = params[7];
    sc_seed = params[8];
    sc_noise = params[9];
    check(params[10][31:2] == 0, $sformatf("%s: mode word 0x%08h", params_path, params[10]));
    sc_nco_restart = params[10][0];
    sc_tx_restart = params[10][1];
    target_count = params[11];
    check(target_count <= 4, "more than four targets");
    i = 12;
    for (int t = 0; t < target_count && t < 4; t++) begin
      tg_low[t] = params[i];
      tg_high[t] = params[i + 1];
      tg_amp[t] = params[i + 2];
      tg_delta[t] = params[i + 3];
      tg_phase[t] = params[i + 4];
      i += 5;
    end
    pulse_count = params[i];
    i++;
    check(pulse_count > 0 && pulse_count < 1024, "pulse count out of range");
    pl_time[0] = 0;
    pl_carrier[0] = 0;
    for (int k = 0; k < pulse_count && k < 1024; k++) begin
      pl_interval[k] = params[i];
      pl_slots[k] = params[i + 1];
      pl_flags[k] = params[i + 2];
      pl_time[k + 1] = pl_time[k] + params[i + 1];
      pl_carrier[k + 1] = pl_carrier[k] + sc_nco * params[i];
      i += 3;
    end
    expected_count = params[i];

    expected_end = 0;
    while (expected_end < 8191 && expected[expected_end] != END_LINE)
      expected_end++;
    gates_effective = clamp_gates(sc_gates);
    nco_writes = 0;
    note($sformatf("case %s: %0d gates, T1 %0d, T2 %0d, %0d passes, %0d pulse lines, %0d expected lines",
                   name, sc_gates, sc_t1, sc_t2, sc_passes, pulse_count, expected_end));
    check(expected_end == expected_count,
          $sformatf("%s: %0d expected lines but the parameter file announces %0d", name, expected_end,
                    expected_count));
  endtask

  function automatic int clamp_gates(input int value); /* verilator no_inline_task */
    int g;
    g = value & 9'h1FF;
    if (g == 0)
      return 1;
    if (g > 256)
      return 256;
    return g;
  endfunction

  // -------------------------------------------------------------------------
  // ADC stimulus

  int sine_table [0:255];

  initial begin
    for (int i = 0; i < 256; i++)
      sine_table[i] = $rtoi($floor(32767.0 * $sin(2.0 * 3.141592653589793 * (2 * i + 1) / 2048.0) + 0.5));
  end

  function automatic int sine10(input bit [9:0] p);
    case (p[9:8])
      2'd0: return sine_table[p[7:0]];
      2'd1: return sine_table[255 - p[7:0]];
      2'd2: return -sine_table[p[7:0]];
      default: return -sine_table[255 - p[7:0]];
    endcase
  endfunction

  function automatic int cosine10(input bit [9:0] p);
    bit [9:0] shifted;
    shifted = p + 10'd256;
    return sine10(shifted);
  endfunction

  bit        adc_on = 1'b0;
  bit        rx_hunting = 1'b1;
  int        adc_k = 0;
  int        adc_n = 0;
  int        adc_last = 0;
  bit        adc_cut = 1'b0;
  int        adc_cut_align = 1;
  realtime   adc_sync_time [0:1024];
  longint    adc_sync_sample [0:1024];
  longint    adc_samples = 0;
  bit [31:0] adc_noise = 1;
  bit [31:0] adc_carrier = 0;
  bit [31:0] adc_offset [4];
  real       adc_skew_ns = 2.5;

  // One sample per adc_clk, changing adc_skew_ns after the edge
  initial begin
    forever begin
      @(posedge adc_clk);
      #(adc_skew_ns);
      adc_step();
    end
  end

  task automatic adc_step();
    int total;
    int top;
    bit [31:0] k_word;
    bit [31:0] phase;

    if (!adc_on) begin
      adc_sync = 1'b0;
      adc_data = '0;
      return;
    end

    // early end of an interval that the receiver spends in reset
    if (adc_cut && adc_n != 0 && adc_k < adc_last && adc_n % adc_cut_align == 0) begin
      adc_k++;
      adc_n = 0;
    end
    adc_cut = 1'b0;

    if (adc_n == 0) begin
      k_word = adc_k;
      adc_noise = sc_seed ^ (k_word * 32'h9E3779B9);
      if (adc_noise == 0)
        adc_noise = 1;
      // the IF runs on from the first sync, over every interval at its scenario length, cut short or not,
      // unless the transmitter restarts it at every trigger
      adc_carrier = sc_tx_restart ? 32'h0 : pl_carrier[adc_k];
      adc_sync_time[adc_k] = $realtime;
      adc_sync_sample[adc_k] = adc_samples;
      for (int t = 0; t < target_count; t++)
        adc_offset[t] = tg_phase[t] + tg_delta[t] * pl_time[adc_k];
      rx_hunting = 1'b0;
    end

    adc_noise ^= adc_noise << 13;
    adc_noise ^= adc_noise >> 17;
    adc_noise ^= adc_noise << 5;
    top = adc_noise[31:24];
    if (top > 127)
      top -= 256;
    total = (top * sc_noise) >>> 7;
    for (int t = 0; t < target_count; t++) begin
      if (adc_n >= 100 * tg_low[t] && adc_n < 100 * tg_high[t]) begin
        phase = adc_carrier + adc_offset[t];
        total += (tg_amp[t] * cosine10(phase[31:22])) >>> 15;
      end
    end
    if (total > 8191)
      total = 8191;
    if (total < -8192)
      total = -8192;

    adc_sync = (adc_n == 0);
    adc_data = total[13:0];
    adc_carrier += sc_nco;
    adc_samples++;
    adc_n++;
    if (adc_k < adc_last && adc_n >= pl_interval[adc_k]) begin
      adc_k++;
      adc_n = 0;
    end
  endtask

  // true once n samples of pulse line k have been sent
  function automatic bit adc_reached(input int k, input int n);
    return adc_k > k || (adc_k == k && adc_n >= n);
  endfunction

  task automatic wait_adc(input int k, input int n);
    while (!adc_reached(k, n))
      @(posedge adc_clk);
  endtask

  // n samples after the sync of line k, over any number of lines
  task automatic wait_after_sync(input int k, input int n);
    wait_adc(k, 1);
    while (adc_samples < adc_sync_sample[k] + n)
      @(posedge adc_clk);
  endtask

  // -------------------------------------------------------------------------
  // Host to chip link

  bit     rx_ready_seen = 1'b0;
  int     rst_epoch = 0;
  int     host_gap_max = 0;
  realtime host_last_sent = 0;

  // Pure helpers are kept out of line, because Verilator otherwise copies them into every caller.
  function automatic bit [7:0] crc8(input bit [7:0] crc, input bit [7:0] value); /* verilator no_inline_task */
    bit [7:0] c;
    c = crc ^ value;
    for (int i = 0; i < 8; i++)
      c = c[7] ? ((c << 1) ^ 8'h07) : (c << 1);
    return c;
  endfunction

  function automatic bytes_t encode(input bit [7:0] kind, input bit [7:0] length, input bytes_t payload,
                                    input bit [7:0] check_flip); /* verilator no_inline_task */
    bytes_t plain;
    bytes_t raw;
    bit [7:0] crc;
    crc = 0;
    plain.push_back(kind);
    plain.push_back(length);
    foreach (payload[i])
      plain.push_back(payload[i]);
    foreach (plain[i])
      crc = crc8(crc, plain[i]);
    plain.push_back(crc ^ check_flip);
    raw.push_back(START);
    foreach (plain[i]) begin
      if (plain[i] == START || plain[i] == ESCAPE) begin
        raw.push_back(ESCAPE);
        raw.push_back(plain[i] ^ 8'h20);
      end else begin
        raw.push_back(plain[i]);
      end
    end
    return raw;
  endfunction

  function automatic bytes_t write_packet(input bit [7:0] address, input bit [31:0] data); /* verilator no_inline_task */
    bytes_t payload;
    payload = '{address, data[31:24], data[23:16], data[15:8], data[7:0]};
    return encode(WRITE, 8'd5, payload, 8'h00);
  endfunction

  function automatic bytes_t read_packet(input bit [7:0] address); /* verilator no_inline_task */
    bytes_t payload;
    payload = '{address};
    return encode(READ, 8'd1, payload, 8'h00);
  endfunction

  always @(negedge host_clk)
    rx_ready_seen = (host_rx_ready === 1'b1);

  // packets wait in a byte queue for the one transmitter below
  bit [7:0] host_fifo [$];
  int       host_lengths [$];
  int       host_tickets [$];
  int       host_posted = 0;
  int       host_done = 0;
  bit       host_ok [0:4095];
  realtime  host_first_taken [0:4095];

  function automatic int host_post(input bytes_t raw, input int ticket);
    foreach (raw[i])
      host_fifo.push_back(raw[i]);
    host_lengths.push_back(raw.size());
    host_tickets.push_back(ticket);
    host_posted++;
    return host_posted - 1;
  endfunction

  // A reset ends the packet being sent, and its remaining bytes are dropped.
  initial begin
    int length;
    int ticket;
    int epoch;
    int gap;
    bit ok;
    bit [7:0] value;
    forever begin
      @(posedge host_clk);
      if (host_lengths.size() == 0)
        continue;
      length = host_lengths.pop_front();
      ticket = host_tickets.pop_front();
      epoch = rst_epoch;
      ok = 1'b1;
      #5;
      for (int i = 0; i < length; i++) begin
        value = host_fifo.pop_front();
        if (!ok)
          continue;
        gap = (host_gap_max > 0) ? rand_range(0, host_gap_max) : 0;
        if (gap > 0) begin
          host_rx_valid = 1'b0;
          host_rx_data = rand_below(256);
          repeat (gap) @(posedge host_clk);
          #5;
        end
        host_rx_data = value;
        host_rx_valid = 1'b1;
        forever begin
          @(posedge host_clk);
          if (rst_epoch != epoch || (rx_ready_seen && rst_n))
            break;
        end
        if (rst_epoch != epoch) begin
          ok = 1'b0;
          host_rx_valid = 1'b0;
          continue;
        end
        host_last_sent = $realtime;
        if (i == 0)
          host_first_taken[host_done % 4096] = $realtime;
        #5;
        host_rx_valid = 1'b0;
      end
      host_rx_valid = 1'b0;
      if (ticket >= 0) begin
        if (ok)
          read_sent(ticket);
        else
          rd_lost[ticket % 4096] = 1'b1;
      end
      host_ok[host_done % 4096] = ok;
      host_done++;
    end
  end

  task automatic host_send(input bytes_t raw);
    int sequence_number;
    sequence_number = host_post(raw, -1);
    while (host_done <= sequence_number)
      @(posedge host_clk);
    if (!host_ok[sequence_number % 4096])
      fail("host packet cut by a reset");
  endtask

  task automatic reg_write(input bit [7:0] address, input bit [31:0] data);
    host_send(write_packet(address, data));
  endtask

  // reads: issued in order, answered in order
  bit [7:0]  rd_address [$];
  int        rd_ticket_queue [$];
  int        rd_issued = 0;
  int        rd_answered = 0;
  bit [31:0] rd_data [0:4095];
  int        rd_moments_at_send [0:4095];
  longint    rd_stall_at_send [0:4095];
  int        rd_moments_at_answer [0:4095];
  realtime   rd_sent_time [0:4095];
  longint    rd_samples_at_send [0:4095];
  realtime   rd_answer_time [0:4095];
  bit        rd_lost [0:4095];
  bit        rd_free_at_send [0:4095];
  real       read_timeout_ns = 200000.0;

  function automatic int read_book(input bit [7:0] address);
    int ticket;
    ticket = rd_issued;
    rd_issued++;
    rd_address.push_back(address);
    rd_ticket_queue.push_back(ticket);
    rd_lost[ticket % 4096] = 1'b0;
    rd_free_at_send[ticket % 4096] = 1'b0;
    return ticket;
  endfunction

  function automatic void read_sent(input int ticket);
    rd_sent_time[ticket % 4096] = $realtime;
    rd_samples_at_send[ticket % 4096] = adc_samples;
    rd_moments_at_send[ticket % 4096] = moments_done;
    rd_stall_at_send[ticket % 4096] = tx_stall_cycles;
    rd_free_at_send[ticket % 4096] = ($realtime - last_stall_time > 10000.0);
  endfunction

  function automatic int read_issue(input bit [7:0] address);
    int ticket;
    ticket = read_book(address);
    void'(host_post(read_packet(address), ticket));
    return ticket;
  endfunction

  task automatic read_collect(input int ticket, output bit [31:0] data, output bit ok);
    realtime limit;
    limit = $realtime + read_timeout_ns;
    ok = 1'b0;
    data = '0;
    while (rd_answered <= ticket && !rd_lost[ticket % 4096] && $realtime < limit)
      @(posedge host_clk);
    if (rd_lost[ticket % 4096])
      return;
    if (rd_answered <= ticket) begin
      fail($sformatf("no READ_DATA within %0.0f ns", read_timeout_ns));
      return;
    end
    ok = 1'b1;
    data = rd_data[ticket % 4096];
  endtask

  task automatic reg_read(input bit [7:0] address, output bit [31:0] data);
    int ticket;
    bit ok;
    ticket = read_issue(address);
    read_collect(ticket, data, ok);
    if (!ok)
      fail($sformatf("READ of 0x%02h got no answer", address));
  endtask

  task automatic expect_reg(input bit [7:0] address, input bit [31:0] value, input string what);
    bit [31:0] data;
    reg_read(address, data);
    check(data == value, $sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, data,
                                   value));
  endtask

  task automatic poll_status(input bit [31:0] mask, input bit [31:0] value, input real timeout_ns,
                             output bit [31:0] status, output bit ok);
    realtime limit;
    limit = $realtime + timeout_ns;
    ok = 1'b0;
    do begin
      reg_read(STATUS, status);
      if ((status & mask) == value) begin
        ok = 1'b1;
        return;
      end
    end while ($realtime < limit && !finished);
  endtask

  // -------------------------------------------------------------------------
  // Chip to host link

  int     tx_mode = 0;
  int     tx_ready_percent = 100;
  int     tx_low_min = 1;
  int     tx_low_max = 1;
  int     tx_high_min = 1;
  int     tx_high_max = 1;
  bit     tx_hold_low = 1'b0;
  int     tx_left = 0;
  bit     tx_state = 1'b1;
  longint tx_stall_cycles = 0;
  realtime last_stall_time = 0;

  initial begin
    forever begin
      @(posedge host_clk);
      if (!host_tx_ready) begin
        tx_stall_cycles++;
        last_stall_time = $realtime;
      end
      #5;
      if (tx_hold_low) begin
        host_tx_ready = 1'b0;
      end else if (tx_mode == 1) begin
        host_tx_ready = rand_below(100) < tx_ready_percent;
      end else if (tx_mode == 2) begin
        if (tx_left <= 0) begin
          tx_state = !tx_state;
          tx_left = tx_state ? rand_range(tx_high_min, tx_high_max) : rand_range(tx_low_min, tx_low_max);
        end
        tx_left--;
        host_tx_ready = tx_state;
      end else begin
        host_tx_ready = 1'b1;
      end
    end
  end

  bit       tx_valid_seen = 1'b0;
  bit [7:0] tx_data_seen = '0;
  bit       tx_hold_due = 1'b0;
  bit [7:0] tx_hold_byte = '0;
  int       tx_hold_epoch = 0;
  realtime  rst_fall_time = 0;
  bit       reset_checks_on = 1'b0;

  always @(negedge host_clk) begin
    if (tx_hold_due && rst_n && tx_hold_epoch == rst_epoch)
      check(host_tx_valid === 1'b1 && host_tx_data === tx_hold_byte,
            "host_tx_valid or host_tx_data changed while host_tx_ready was low");
    if (!rst_n && reset_checks_on && $realtime - rst_fall_time > 15.0 && $realtime > 100.0) begin
      check(host_rx_ready === 1'b0, "host_rx_ready high during reset");
      check(host_tx_valid === 1'b0, "host_tx_valid high during reset");
    end
    tx_valid_seen = (host_tx_valid === 1'b1);
    tx_data_seen = host_tx_data;
  end

  always @(posedge host_clk) begin
    tx_hold_due = 1'b0;
    if (rst_n && tx_valid_seen) begin
      if (host_tx_ready) begin
        chip_byte(tx_data_seen);
      end else begin
        tx_hold_due = 1'b1;
        tx_hold_byte = tx_data_seen;
        tx_hold_epoch = rst_epoch;
      end
    end
  end

  // parser state
  int       rx_state = 0;
  bit       rx_escape = 1'b0;
  bit [7:0] rx_kind;
  bit [7:0] rx_length;
  bit [7:0] rx_crc;
  bit [7:0] rx_payload [0:15];
  int       rx_count;
  int       packets_cut = 0;
  int       chip_packets = 0;
  int       chip_bytes = 0;
  int       moments_started = 0;
  int       moments_done = 0;
  int       read_data_started = 0;
  bit [79:0] last_moment = '0;

  always @(negedge rst_n) begin
    rst_epoch++;
    rx_hunting = 1'b1;
    rst_fall_time = $realtime;
    if (rx_state != 0)
      packets_cut++;
    rx_state = 0;
    rx_escape = 1'b0;
    while (rd_ticket_queue.size() > 0) begin
      rd_lost[rd_ticket_queue[0] % 4096] = 1'b1;
      void'(rd_ticket_queue.pop_front());
      void'(rd_address.pop_front());
    end
  end

  function automatic void chip_byte(input bit [7:0] raw);
    bit [7:0] value;
    chip_bytes++;
    if (raw == START) begin
      check(rx_state == 0, "START inside a chip packet without a reset");
      rx_state = 1;
      rx_escape = 1'b0;
      rx_crc = 0;
      rx_count = 0;
      return;
    end
    if (rx_state == 0) begin
      fail($sformatf("chip byte 0x%02h outside a packet", raw));
      return;
    end
    if (raw == ESCAPE) begin
      check(!rx_escape, "chip sent 0x7D twice in a row");
      rx_escape = 1'b1;
      return;
    end
    value = raw;
    if (rx_escape) begin
      check(raw == 8'h5E || raw == 8'h5D, $sformatf("chip escaped 0x%02h, which needs no escape", raw ^ 8'h20));
      value = raw ^ 8'h20;
      rx_escape = 1'b0;
    end
    case (rx_state)
      1: begin
        rx_kind = value;
        rx_crc = crc8(rx_crc, value);
        if (value == MOMENT) begin
          moments_started++;
          rx_state = 2;
        end else if (value == READ_DATA) begin
          read_data_started++;
          rx_state = 2;
        end else begin
          fail($sformatf("chip packet of unknown TYPE 0x%02h", value));
          rx_state = 0;
        end
      end
      2: begin
        rx_length = value;
        rx_crc = crc8(rx_crc, value);
        if ((rx_kind == MOMENT && value != 10) || (rx_kind == READ_DATA && value != 5)) begin
          fail($sformatf("chip packet TYPE 0x%02h with LEN %0d", rx_kind, value));
          rx_state = 0;
        end else begin
          rx_state = 3;
        end
      end
      3: begin
        rx_payload[rx_count] = value;
        rx_count++;
        rx_crc = crc8(rx_crc, value);
        if (rx_count == rx_length)
          rx_state = 4;
      end
      default: begin
        rx_state = 0;
        if (value != rx_crc) begin
          fail($sformatf("chip packet TYPE 0x%02h has CHECK 0x%02h, expected 0x%02h", rx_kind, value, rx_crc));
        end else begin
          chip_packets++;
          if (rx_kind == MOMENT)
            moment_received({rx_payload[0], rx_payload[1], rx_payload[2], rx_payload[3], rx_payload[4],
                             rx_payload[5], rx_payload[6], rx_payload[7], rx_payload[8], rx_payload[9]});
          else
            read_data_received(rx_payload[0], {rx_payload[1], rx_payload[2], rx_payload[3], rx_payload[4]});
        end
      end
    endcase
  endfunction

  function automatic void read_data_received(input bit [7:0] address, input bit [31:0] data);
    int ticket;
    bit [7:0] wanted;
    if (rd_ticket_queue.size() == 0) begin
      fail($sformatf("READ_DATA for 0x%02h (0x%08h) that no READ asked for", address, data));
      return;
    end
    ticket = rd_ticket_queue.pop_front();
    wanted = rd_address.pop_front();
    if (address != wanted)
      fail($sformatf("READ_DATA for 0x%02h, expected 0x%02h", address, wanted));
    rd_data[ticket % 4096] = data;
    rd_answer_time[ticket % 4096] = $realtime;
    rd_moments_at_answer[ticket % 4096] = moments_done;
    rd_answered = ticket + 1;

    // A READ_DATA waits for at most the MOMENT being written, so on a link that has not stalled
    // for a while at most that one and the one already on the link can pass it.
    if (rd_free_at_send[ticket % 4096] && tx_stall_cycles == rd_stall_at_send[ticket % 4096])
      check(moments_done - rd_moments_at_send[ticket % 4096] <= 2,
            $sformatf("READ_DATA for 0x%02h came after %0d MOMENT packets on a free link", address,
                      moments_done - rd_moments_at_send[ticket % 4096]));
  endfunction

  // -------------------------------------------------------------------------
  // Moment comparison

  int        moment_mode = 0;       // 0 none expected, 1 in order against the file, 2 overrun matching,
                                    // 3 whole dwells in turn, 4 one dwell of the file renumbered 0
  int        exp_pointer = 0;
  int        exp_stop = 0;
  bit        any_open = 1'b0;
  int        any_dwell = 0;
  int        any_gate = 0;
  int        mismatches = 0;
  bit [79:0] gate_store [0:255];
  int        store_dwell = -1;

  // overrun matching
  int        source_start [$];
  int        ov_source = -1;
  int        ov_dwell = -1;
  int        ov_gate = 0;
  int        ov_dwells = 0;

  function automatic string moment_text(input bit [79:0] m); /* verilator no_inline_task */
    return $sformatf("dwell %0d gate %0d power %0d clutter %0d width %0d velocity %0d", m[79:72], m[71:64],
                     m[63:48], $signed(m[47:32]), m[31:16], $signed(m[15:0]));
  endfunction

  function automatic void moment_received(input bit [79:0] m);
    moments_done++;
    last_moment = m;
    if (m[79:72] == store_dwell[7:0])
      gate_store[m[71:64]] = m;
    case (moment_mode)
      1: match_in_order(m);
      2: match_overrun(m);
      3: match_count(m);
      4: match_trial(m);
      default: fail($sformatf("unexpected MOMENT: %s", moment_text(m)));
    endcase
  endfunction

  // dwells numbered in turn, each in gate order
  int count_dwell = -1;
  int count_gate = 0;
  int count_whole = 0;

  function automatic void match_count(input bit [79:0] m);
    if (m[71:64] == 0) begin
      check(count_dwell < 0 || count_gate == gates_effective,
            $sformatf("dwell %0d ended after %0d of %0d gates", count_dwell, count_gate, gates_effective));
      check(count_dwell < 0 || m[79:72] == ((count_dwell + 1) % 256),
            $sformatf("dwell numbered %0d after %0d", m[79:72], count_dwell));
      count_dwell = m[79:72];
      count_gate = 0;
    end
    check(m[79:72] == count_dwell && m[71:64] == count_gate,
          $sformatf("MOMENT out of order, expected dwell %0d gate %0d: %s", count_dwell, count_gate, moment_text(m)));
    count_gate = m[71:64] + 1;
    if (count_gate == gates_effective)
      count_whole++;
  endfunction

  // the gates of expected line trial_line on, numbered dwell 0
  int trial_line = 0;
  int trial_moments = 0;

  function automatic void match_trial(input bit [79:0] m);
    bit [79:0] want;
    want = expected[trial_line + trial_moments];
    want[79:72] = 0;
    if (m != want) begin
      fail($sformatf("MOMENT %0d of expected line %0d differs: got %s", trial_moments, trial_line, moment_text(m)));
      if (!finished)
        $display("               expected %s", moment_text(want));
    end else begin
      checks++;
    end
    trial_moments++;
  endfunction

  function automatic void match_in_order(input bit [79:0] m);
    bit [79:0] want;
    int next;
    if (exp_pointer >= exp_stop) begin
      fail($sformatf("MOMENT beyond the expected packets: %s", moment_text(m)));
      return;
    end
    want = expected[exp_pointer];
    if (want == ANY_LINE) begin
      // the first exact line after a run of timing-dependent dwells ends the run
      next = exp_pointer + 1;
      while (next < exp_stop && expected[next] == ANY_LINE)
        next++;
      if (next < exp_stop && expected[next] == m) begin
        exp_pointer = next + 1;
        any_open = 1'b0;
        return;
      end
      // a gate 0 opens the next timing-dependent dwell when there is one
      if (any_open && m[71:64] == 0 && exp_pointer + 1 < exp_stop && expected[exp_pointer + 1] == ANY_LINE) begin
        exp_pointer++;
        any_open = 1'b0;
      end
      if (!any_open) begin
        check(m[71:64] == 0, $sformatf("timing-dependent dwell starts at gate %0d: %s", m[71:64], moment_text(m)));
        any_open = 1'b1;
        any_dwell = m[79:72];
        any_gate = m[71:64];
      end else begin
        check(m[79:72] == any_dwell && m[71:64] == any_gate + 1,
              $sformatf("timing-dependent packets not of one dwell in gate order: %s", moment_text(m)));
        any_gate = m[71:64];
      end
      return;
    end
    if (m != want) begin
      mismatches++;
      fail($sformatf("MOMENT %0d differs: got %s", exp_pointer, moment_text(m)));
      if (mismatches <= 20 && !finished)
        $display("               expected %s", moment_text(want));
    end else begin
      checks++;
    end
    exp_pointer++;
  endfunction

  function automatic void match_overrun(input bit [79:0] m);
    int found;
    if (m[71:64] == 0) begin
      if (ov_dwell >= 0)
        check(ov_gate == gates_effective, $sformatf("accepted dwell %0d ended after %0d of %0d gates", ov_dwell,
                                                    ov_gate, gates_effective));
      check(m[79:72] == ((ov_dwell < 0) ? 0 : ((ov_dwell + 1) % 256)),
            $sformatf("accepted dwell numbered %0d after %0d", m[79:72], ov_dwell));
      found = -1;
      for (int j = ov_source + 1; j < source_start.size(); j++) begin
        if (expected[source_start[j]][71:0] == m[71:0]) begin
          found = j;
          break;
        end
      end
      check(found >= 0, $sformatf("gate 0 matches no later dwell of the model: %s", moment_text(m)));
      if (found >= 0)
        ov_source = found;
      ov_dwell = m[79:72];
      ov_gate = 1;
      ov_dwells++;
      return;
    end
    if (m[79:72] != ov_dwell || m[71:64] != ov_gate) begin
      fail($sformatf("MOMENT out of order, expected dwell %0d gate %0d: %s", ov_dwell, ov_gate, moment_text(m)));
    end else if (ov_source >= 0) begin
      check(expected[source_start[ov_source] + ov_gate][71:0] == m[71:0],
            $sformatf("MOMENT differs from the model's dwell %0d: %s", ov_source, moment_text(m)));
    end
    ov_gate = m[71:64] + 1;
  endfunction

  // Expects lines first..stop-1 of the expected file, in order
  task automatic expect_moments(input int first, input int stop);
    exp_pointer = first;
    exp_stop = stop;
    any_open = 1'b0;
    moment_mode = 1;
  endtask

  function automatic bit moments_complete();
    if (exp_pointer == exp_stop)
      return 1'b1;
    return exp_pointer + 1 == exp_stop && expected[exp_pointer] == ANY_LINE;
  endfunction

  // Waits until every expected packet arrived; a trailing timing-dependent dwell is given the time
  task automatic wait_moments(input real timeout_ns);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (!(exp_pointer == exp_stop) && $realtime < limit) begin
      if (moments_complete() && any_open && last_moment[71:64] == gates_effective - 1)
        break;
      repeat (50) @(posedge host_clk);
    end
    check(moments_complete(), $sformatf("%0d expected MOMENT packets missing (%0d of %0d received)",
                                        exp_stop - exp_pointer, exp_pointer, exp_stop));
  endtask

  // -------------------------------------------------------------------------
  // Dwell framing prediction, from the framing table

  int frame_done [0:1023];
  int frame_dropped [0:1023];
  int frame_pulse [0:1023];

  task automatic predict_framing(input int last);
    int state;
    int done;
    int dropped;
    int interval;
    bit complete;
    bit is_t1;
    bit is_t2;
    int t1;
    int t2;
    int tolerance;

    t1 = sc_t1 & 32'h1FFFF;
    t2 = sc_t2 & 32'h1FFFF;
    tolerance = sc_tolerance & 32'h3FF;
    state = -1;
    done = 0;
    dropped = 0;
    for (int k = 0; k <= last; k++) begin
      if (k == 0 || state == -1) begin
        state = 0;
      end else begin
        interval = (pl_interval[k - 1] > 131071) ? 131071 : pl_interval[k - 1];
        complete = interval >= 100 * gates_effective;
        is_t1 = complete && (interval - t1 <= tolerance) && (t1 - interval <= tolerance);
        is_t2 = complete && (interval - t2 <= tolerance) && (t2 - interval <= tolerance);
        if (state == 0) begin
          state = is_t1 ? 1 : 0;
        end else if (state == 15) begin
          if (is_t2)
            done++;
          else
            dropped++;
          state = 0;
        end else if ((state % 2 == 1) ? is_t2 : is_t1) begin
          state++;
        end else begin
          dropped++;
          state = 0;
        end
      end
      frame_pulse[k] = state;
      if (k < last && (pl_flags[k] & 5) != 0) begin
        if (state >= 1)
          dropped++;
        state = -1;
      end
      frame_done[k] = done;
      frame_dropped[k] = dropped;
    end
  endtask

  // -------------------------------------------------------------------------
  // Chip set-up

  task automatic chip_reset(input real low_ns);
    int edges;
    reset_checks_on = 1'b1;
    rst_fall_time = $realtime;
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;

    // host_rx_ready within eight host_clk cycles
    edges = 0;
    while (!rx_ready_seen && edges < 12) begin
      @(posedge host_clk);
      edges++;
    end
    check(edges <= 9, $sformatf("host_rx_ready rose %0d host_clk edges after rst_n", edges));
  endtask

  task automatic wait_active();
    bit [31:0] status;
    bit ok;
    poll_status(32'h0C, 32'h0C, 20000.0, status, ok);
    check(ok, $sformatf("RX_ACTIVE and PROC_ACTIVE not both 1 (STATUS 0x%08h)", status));
  endtask

  // lane count from CONFIG, read at the start of every run
  int lanes = 0;

  task automatic read_config();
    bit [31:0] data;
    reg_read(CONFIG, data);
    check(data[31:2] == 0 && data[1:0] != 0, $sformatf("CONFIG reads 0x%08h", data));
    lanes = (data[1:0] == 0) ? 1 : data[1:0];
    note($sformatf("CONFIG: %0d lanes", lanes));
  endtask

  task automatic start_chip(input real low_ns);
    chip_reset(low_ns);
    wait_active();
    read_config();
  endtask

  function automatic int bist_min_cycles();
    return 10 * (8 * BUFFER_PORT_WORDS + 2 * lanes * LANE_PORT_WORDS);
  endfunction

  // a tenth above the minimum for the steps between elements and ports
  function automatic int bist_max_cycles();
    return bist_min_cycles() + bist_min_cycles() / 10;
  endfunction

  int gates_override = -1;
  int passes_override = -1;

  task automatic configure_body();
    int gates_value;
    int passes_value;
    gates_value = (gates_override >= 0) ? gates_override : sc_gates;
    passes_value = (passes_override >= 0) ? passes_override : sc_passes;
    reg_write(GATES, gates_value);
    reg_write(T1_COUNT, sc_t1);
    reg_write(T2_COUNT, sc_t2);
    reg_write(TOLERANCE, sc_tolerance);
    reg_write(NCO_FREQ, sc_nco);
    reg_write(PASSES, passes_value);
    reg_write(NOTCH_WIDTH, sc_notch);
    reg_write(NCO_MODE, sc_nco_restart);
    nco_writes = 0;
    expect_reg(GATES, gates_value & 32'h1FF, "configure");
    expect_reg(T1_COUNT, sc_t1 & 32'h1FFFF, "configure");
    expect_reg(T2_COUNT, sc_t2 & 32'h1FFFF, "configure");
    expect_reg(TOLERANCE, sc_tolerance & 32'h3FF, "configure");
    expect_reg(NCO_FREQ, sc_nco, "configure");
    expect_reg(PASSES, passes_value & 32'h7, "configure");
    expect_reg(NOTCH_WIDTH, sc_notch & 32'h1, "configure");
    expect_reg(NCO_MODE, sc_nco_restart, "configure");
  endtask

  // The model starts every scenario in HUNT, where the NCO phase is set at the first sync. A sync since
  // the last rst_n has taken the framer out of HUNT, so the next stream starts after an rx reset.
  task automatic rx_restart();
    if (rx_hunting)
      return;
    reg_write(CTRL, 32'h1);
    reg_write(CTRL, 32'h0);
    rx_hunting = 1'b1;
  endtask

  // Starts the stream through line `last` (whose sync ends it) on the first adc_clk after
  // RX_ACTIVE reads 1, with the framer in HUNT
  task automatic adc_begin(input int last);
    bit [31:0] status;
    bit ok;
    rx_restart();
    poll_status(32'h04, 32'h04, 20000.0, status, ok);
    check(ok, "RX_ACTIVE not 1 before the stream");
    adc_k = 0;
    adc_n = 0;
    adc_last = last;
    adc_cut = 1'b0;
    adc_on = 1'b1;
  endtask

  task automatic adc_end();
    adc_on = 1'b0;
  endtask

  // -------------------------------------------------------------------------
  // Flag actions inside an interval

  int      cut_rx_intervals = 0;      // end rx-reset and BIST intervals once RX_ACTIVE reads 1
  int      late_proc_line = -1;       // proc reset released just before this interval's end
  int      held_proc_line = -1;       // proc reset from this interval's last gate ...
  int      proc_release_line = -1;    // ... held until the middle of this one
  int      pin_bist_line = -1;        // BIST by the pin in this interval
  int      bist_restart_line = -1;    // try to restart BIST while it runs
  real     bist_cycles_seen [$];
  int      moments_during_rx_reset = -1;
  real     rx_hold_ns = 1000.0;

  // rx resets of the rx_short and rx_stale cases, per flagged line
  int      rx_style [0:1023];         // 0 held, 1 for one cycle, 2 followed by a sync timed by a STATUS read,
                                      // 3 written just before the sync
  int      rx_argument [0:1023];      // READs queued in front of a one-cycle reset, the read to time by, or
                                      // the samples before the sync at which the write starts
  int      rx_write_packet [0:1023];  // host packet of a reset written just before the sync
  int      rx_open_at [0:1023];       // samples after the line's sync at which the link opens again
  int      rx_prepare [0:1023];       // flagged line whose one-cycle reset is queued during this line
  int      rx_reads [$];
  int      probes_conclusive = 0;
  int      shut_reads = 0;

  task automatic clear_rx_styles();
    for (int k = 0; k < 1024; k++) begin
      rx_style[k] = 0;
      rx_prepare[k] = -1;
    end
  endtask

  initial
    clear_rx_styles();

  task automatic await_rx_active(input int k, input bit cut);
    bit [31:0] status;
    bit ok;
    poll_status(32'h04, 32'h04, 20000.0, status, ok);
    check(ok, $sformatf("RX_ACTIVE not back within 20 us (STATUS 0x%08h)", status));
    if (cut) begin
      longint samples_then;
      check(adc_k == k, $sformatf("interval %0d ended before the receiver came out of reset", k));
      samples_then = adc_samples;
      adc_cut = 1'b1;
      while (adc_samples <= samples_then || adc_k == k)
        #0.5;
      check(adc_sync == 1'b1 && adc_k == k + 1 && adc_samples - samples_then <= adc_cut_align,
            "no adc_sync on the first adc_clk after RX_ACTIVE");
    end
  endtask

  task automatic do_rx_reset(input int k);
    bit [31:0] status;
    int moments_then;
    if (rx_style[k] == 1) begin
      finish_short_reset(k);
      return;
    end
    if (rx_style[k] == 2) begin
      probe_rx_active(k);
      return;
    end
    if (rx_style[k] == 3) begin
      await_rx_active(k, 1'b0);
      check(!adc_reached(k + 1, 0), $sformatf("RX_ACTIVE not back before sync %0d", k + 1));
      note($sformatf("RX_RESET WRITE from %0.0f ns against sync %0d",
                     host_first_taken[rx_write_packet[k] % 4096] - adc_sync_time[k], k));
      return;
    end
    wait_adc(k, 40);
    reg_write(CTRL, 32'h1);
    reg_read(STATUS, status);
    check(status[RX_ACTIVE] == 1'b0 && status[PROC_ACTIVE] == 1'b1,
          $sformatf("STATUS 0x%08h while RX_RESET is held", status));
    expect_reg(CTRL, 32'h1, "CTRL with RX_RESET");
    moments_then = moments_done;
    #(rx_hold_ns);
    moments_during_rx_reset = moments_done - moments_then;
    reg_write(CTRL, 32'h0);
    await_rx_active(k, cut_rx_intervals != 0);
    if (cut_rx_intervals == 0)
      check(!adc_reached(k + 1, 0), $sformatf("RX_RESET of interval %0d did not fit in it", k));
  endtask

  task automatic do_proc_reset(input int k);
    bit [31:0] status;
    bit late;
    bit held;
    int release_line;
    late = (k == late_proc_line);
    held = (k == held_proc_line);
    release_line = held ? proc_release_line : k;
    if (late)
      wait_adc(k, pl_interval[k] - 400);
    else if (held)
      wait_adc(k, 100 * gates_effective + 20);
    else
      wait_adc(k, pl_interval[k] * 3 / 10);
    reg_write(CTRL, 32'h2);
    reg_read(STATUS, status);
    check(status[PROC_ACTIVE] == 1'b0 && status[RX_ACTIVE] == 1'b1,
          $sformatf("STATUS 0x%08h while PROC_RESET is held", status));
    if (held)
      check(!adc_reached(k + 1, 0), $sformatf("PROC_RESET of interval %0d took effect after the next sync", k));
    if (late)
      wait_adc(k, pl_interval[k] - 70);
    else if (held)
      wait_adc(release_line, pl_interval[release_line] / 2);
    else
      #(2000);
    reg_write(CTRL, 32'h0);
    check(!adc_reached(release_line + 1, 0),
          $sformatf("PROC_RESET of interval %0d still held at the sync that ends interval %0d", k, release_line));
    if (late)
      note($sformatf("PROC_RESET released %0d samples before the dwell's last sync", pl_interval[k] - adc_n));
    if (held)
      note($sformatf("PROC_RESET held from line %0d to line %0d", k, adc_k));
    reg_read(STATUS, status);
    check(status[PROC_ACTIVE] == 1'b1, $sformatf("PROC_ACTIVE not back after PROC_RESET (STATUS 0x%08h)", status));
  endtask

  // READs the chip takes while host_tx_ready is held low: those whose answers fit in the chip to host
  // FIFO, the one waiting to go in, and those the command FIFO holds behind it
  task automatic count_shut_reads(output int taken);
    int tickets [$];
    int sequence_number;
    realtime limit;
    bit [31:0] data;
    bit ok;
    tx_hold_low = 1'b1;
    repeat (3) @(posedge host_clk);
    taken = 0;
    for (int i = 0; i < 16; i++) begin
      sequence_number = host_posted;
      tickets.push_back(read_issue(ID));
      limit = $realtime + 1000.0;
      while (host_done <= sequence_number && $realtime < limit)
        @(posedge host_clk);
      if (host_done <= sequence_number)
        break;
      taken++;
    end
    tx_hold_low = 1'b0;
    foreach (tickets[i]) begin
      read_collect(tickets[i], data, ok);
      check(ok && data == CHIP_ID, "READ of ID sent with the link shut");
    end
    note($sformatf("%0d READs taken with host_tx_ready held low", taken));
  endtask

  // Two CTRL writes, a value and then 0, queued behind a READ whose answer cannot leave. With host_tx_ready
  // held low the chip to host FIFO fills with READ_DATA packets, the core waits to hand on the next answer,
  // and the writes behind it run in consecutive cycles once the link opens, so the value holds for a
  // single cycle. The READs are ones the chip takes with the link shut (count_shut_reads), less two.
  task automatic queue_short_ctrl(input bit [31:0] value, input int reads);
    int first;
    realtime limit;
    tx_hold_low = 1'b1;
    repeat (3) @(posedge host_clk);
    rx_reads.delete();
    for (int i = 0; i < reads; i++)
      rx_reads.push_back(read_issue(ID));
    first = host_post(write_packet(CTRL, value), -1);
    void'(host_post(write_packet(CTRL, 32'h0), -1));
    limit = $realtime + 4000.0;
    while (host_done < first + 2 && $realtime < limit)
      @(posedge host_clk);
    check(host_done >= first + 2 && host_ok[first % 4096] && host_ok[(first + 1) % 4096],
          $sformatf("the CTRL writes behind %0d READs were not taken with the link shut", reads));
  endtask

  task automatic collect_queued_reads();
    bit [31:0] data;
    bit ok;
    foreach (rx_reads[i]) begin
      read_collect(rx_reads[i], data, ok);
      check(ok && data == CHIP_ID, "READ of ID queued in front of a one-cycle CTRL value");
    end
  endtask

  task automatic prepare_short_reset(input int k);
    if (rx_style[k] == 3) begin
      wait_adc(k - 1, pl_interval[k - 1] - rx_argument[k]);
      rx_write_packet[k] = host_posted;
      reg_write(CTRL, 32'h1);
      reg_write(CTRL, 32'h0);
      return;
    end
    wait_adc(k - 3, 1200);
    check(exp_pointer >= frame_done[k] * gates_effective,
          $sformatf("the dwell before line %0d is still on its way out", k));
    queue_short_ctrl(32'h1, rx_argument[k]);
    check(!adc_reached(k, 0), $sformatf("the one-cycle reset of line %0d queued too late", k));
    if (rx_open_at[k] < 0)
      wait_adc(k - 1, pl_interval[k - 1] + rx_open_at[k]);
    else
      wait_adc(k, rx_open_at[k]);
    tx_hold_low = 1'b0;
  endtask

  task automatic finish_short_reset(input int k);
    collect_queued_reads();
    note($sformatf("one-cycle RX_RESET behind %0d READs, link open %0d samples after sync %0d", rx_reads.size(),
                   rx_open_at[k], k));
    reg_write(CTRL, 32'h2);
    reg_write(CTRL, 32'h0);
    await_rx_active(k, 1'b1);
  endtask

  // A sync on the first adc_clk after the TYPE byte of the j-th of a row of STATUS READs. That READ ran
  // before the sync reached the pins, so if it shows RX_ACTIVE, the sync must open the provisional pulse 0.
  // Otherwise the sync may be lost, and the dwell after it is not compared.
  task automatic probe_rx_active(input int k);
    bit [31:0] data;
    bit ok;
    int base;
    int first_active;
    int dwell_line;
    bit active;
    real gap;
    active = 1'b0;
    wait_adc(k, 40);
    check(exp_pointer >= frame_done[k] * gates_effective,
          $sformatf("the dwell before line %0d is still on its way out", k));
    reg_write(CTRL, 32'h3);
    reg_write(CTRL, 32'h0);
    rx_reads.delete();
    base = read_data_started;
    for (int i = 0; i < 8; i++)
      rx_reads.push_back(read_issue(STATUS));
    wait (read_data_started >= base + rx_argument[k]);
    adc_cut = 1'b1;
    wait (adc_k == k + 1);
    gap = adc_sync_time[k + 1] + 7.5 - rd_sent_time[rx_reads[rx_argument[k] - 1] % 4096];
    first_active = -1;
    foreach (rx_reads[i]) begin
      read_collect(rx_reads[i], data, ok);
      check(ok, "STATUS READ in a row");
      if (ok && data[RX_ACTIVE] && first_active < 0)
        first_active = i + 1;
      if (ok && first_active > 0)
        check(data[RX_ACTIVE], $sformatf("RX_ACTIVE fell again at READ %0d after an rx reset", i + 1));
      if (i + 1 == rx_argument[k])
        active = ok && data[RX_ACTIVE];
    end
    // one gate a dwell, so the dwell's line stands alone
    dwell_line = frame_done[k];
    if (active)
      probes_conclusive++;
    else
      expected[dwell_line] = ANY_LINE;
    note($sformatf("sync %0d sampled %0.0f ns after READ %0d of a row was sent, RX_ACTIVE first read 1 in READ %0d%s",
                   k + 1, gap, rx_argument[k], first_active, active ? "" : ", so the dwell after it is not compared"));
  endtask

  // NCO_FREQ right after the sync, alternating between the case's value XOR NCO_ALTERNATE and the case's
  // value, so that it is in the register long before the sync that may copy it
  task automatic do_nco_write(input int k);
    bit [31:0] value;
    value = nco_writes[0] ? sc_nco : sc_nco ^ NCO_ALTERNATE;
    nco_writes++;
    reg_write(NCO_FREQ, value);
    check(!adc_reached(k, pl_interval[k] - 50),
          $sformatf("NCO_FREQ write of interval %0d ended %0d samples after its sync", k, adc_n));
  endtask

  task automatic do_bist(input int k);
    bit [31:0] status;
    bit [31:0] cycles_before;
    bit [31:0] cycles_after;
    bit [31:0] dwells_before;
    bit [31:0] data;
    bit by_pin;
    bit restarted;
    bit busy_seen;
    realtime started;
    realtime done_at;
    realtime cycles_read_at;
    real cycles;

    by_pin = (k == pin_bist_line);
    wait_adc(k, 60);
    reg_read(CYCLES, cycles_before);
    cycles_read_at = host_last_sent;
    reg_read(DWELLS, dwells_before);
    if (by_pin) begin
      @(posedge core_clk);
      #1.1;
      bist_start = 1'b1;
      started = $realtime;
      repeat (6) @(posedge core_clk);
      #1.1;
      bist_start = 1'b0;
    end else begin
      reg_write(CTRL, 32'h4);
      started = host_last_sent;
    end

    // poll while it runs
    busy_seen = 1'b0;
    restarted = 1'b0;
    done_at = 0;
    do begin
      reg_read(STATUS, status);
      if (status[BIST_BUSY]) begin
        busy_seen = 1'b1;
        check(status[RX_ACTIVE] == 1'b0 && status[PROC_ACTIVE] == 1'b0 && status[BIST_DONE] == 1'b0,
              $sformatf("STATUS 0x%08h while BIST runs", status));
        if (k == bist_restart_line && !restarted && $realtime - started > 200000.0) begin
          // a start while BIST runs is ignored
          restarted = 1'b1;
          reg_write(CTRL, 32'h4);
          @(posedge core_clk);
          #1.1;
          bist_start = 1'b1;
          repeat (6) @(posedge core_clk);
          #1.1;
          bist_start = 1'b0;
          expect_reg(CTRL, 32'h0, "CTRL while BIST runs");
        end
      end
      if (status[BIST_DONE])
        done_at = $realtime;
    end while (!status[BIST_DONE] && $realtime - started < 1.0e6);
    check(busy_seen, "BIST_BUSY never read 1");
    check(status[BIST_DONE] == 1'b1, "BIST_DONE not set within 1 ms");
    check(status[BIST_BUSY] == 1'b0, $sformatf("BIST_BUSY with BIST_DONE (STATUS 0x%08h)", status));
    check(status[BIST_PASS] == 1'b1, $sformatf("BIST_PASS not set (STATUS 0x%08h)", status));
    check(status[11:8] == 4'hF, $sformatf("BIST_FAIL_ID %0d after a passing BIST", status[11:8]));
    cycles = (done_at - started) / core_period;
    bist_cycles_seen.push_back(cycles);
    if (by_pin)
      note($sformatf("BIST by the pin took at most %0.0f core cycles", cycles));
    else
      note($sformatf("BIST by CTRL took at most %0.0f core cycles", cycles));
    check(cycles >= bist_min_cycles(), $sformatf("BIST done after %0.0f cycles, below March C- on the %0d ports (%0d)",
                                                 cycles, 8 + 2 * lanes, bist_min_cycles()));
    check(cycles <= bist_max_cycles(), $sformatf("BIST took %0.0f cycles, above %0d", cycles, bist_max_cycles()));

    // an access right after done: the sync on the first adc_clk once the receiver runs
    await_rx_active(k, cut_rx_intervals != 0);
    expect_reg(CTRL, 32'h0, "CTRL after BIST");
    reg_read(CYCLES, cycles_after);
    cycles = real'(cycles_after - cycles_before) * core_period - (host_last_sent - cycles_read_at);
    check(cycles < 2000.0 && cycles > -2000.0,
          $sformatf("CYCLES advanced %0d across BIST in %0.0f ns", cycles_after - cycles_before,
                    host_last_sent - cycles_read_at));
    reg_read(DWELLS, data);
    check(data[15:0] == dwells_before[15:0], "BIST changed the accepted-dwell count");
    reg_read(STATUS, status);
    check(status[PROC_ACTIVE] == 1'b1, $sformatf("PROC_ACTIVE not back after BIST (STATUS 0x%08h)", status));
  endtask

  // -------------------------------------------------------------------------
  // A scenario stream with flag actions and count checkpoints

  bit count_checks = 1'b1;
  bit overrun_counts = 1'b0;
  int dropped_clear_base = 0;
  int base_accepted = 0;
  int base_dropped = 0;
  int checkpoints_skipped = 0;

  bit w1c_pending = 1'b0;

  task automatic checkpoint(input int k);
    bit [31:0] dwells;
    bit [31:0] status;
    reg_read(DWELLS, dwells);
    reg_read(STATUS, status);
    if (adc_k != k && k < adc_last) begin
      checkpoints_skipped++;
      return;
    end
    if (overrun_counts) begin
      check(dwells[15:0] - base_accepted + dwells[31:16] - base_dropped == frame_done[k] + frame_dropped[k],
            $sformatf("line %0d: DWELLS 0x%08h, expected accepted plus dropped %0d", k, dwells,
                      frame_done[k] + frame_dropped[k]));
    end else begin
      check(dwells[15:0] == base_accepted + frame_done[k] && dwells[31:16] == base_dropped + frame_dropped[k],
            $sformatf("line %0d: DWELLS accepted %0d dropped %0d, expected %0d and %0d", k, dwells[15:0],
                      dwells[31:16], base_accepted + frame_done[k], base_dropped + frame_dropped[k]));
      check(status[DWELL_DROPPED] == (frame_dropped[k] > dropped_clear_base),
            $sformatf("line %0d: DWELL_DROPPED %0d, expected %0d", k, status[DWELL_DROPPED],
                      frame_dropped[k] > dropped_clear_base));
      check(status[DWELL_OVERRUN] == 1'b0, $sformatf("line %0d: DWELL_OVERRUN set", k));
      if (w1c_pending && status[DWELL_DROPPED]) begin
        // W1C: 0 and the other bit leave DWELL_DROPPED, 1 clears it, the next drop sets it again
        w1c_pending = 1'b0;
        reg_write(STATUS, 32'hFFFFFFF2);
        reg_read(STATUS, status);
        check(status[DWELL_DROPPED] == 1'b1, "writing 0 to DWELL_DROPPED cleared it");
        check(status[3:2] == 2'b11, "writing STATUS changed RX_ACTIVE or PROC_ACTIVE");
        reg_write(STATUS, 32'h1);
        reg_read(STATUS, status);
        check(status[DWELL_DROPPED] == 1'b0, "writing 1 to DWELL_DROPPED left it set");
        dropped_clear_base = frame_dropped[k];
      end
    end
  endtask

  task automatic play_body(input int last);
    bit [31:0] dwells;
    predict_framing(last);
    rx_restart();
    reg_read(DWELLS, dwells);
    base_accepted = dwells[15:0];
    base_dropped = dwells[31:16];
    adc_begin(last);
    for (int k = 0; k < last; k++) begin
      wait_adc(k, 1);
      if (pl_flags[k] & FLAG_NCO_WRITE)
        do_nco_write(k);
      if (pl_flags[k] & FLAG_RX_RESET)
        do_rx_reset(k);
      if (pl_flags[k] & FLAG_PROC_RESET)
        do_proc_reset(k);
      if (pl_flags[k] & FLAG_BIST)
        do_bist(k);
      if (count_checks && (pl_flags[k] & 7) == 0 && pl_interval[k] >= 300) begin
        wait_adc(k, pl_interval[k] / 2);
        checkpoint(k);
      end
      if (rx_prepare[k] >= 0)
        prepare_short_reset(rx_prepare[k]);
    end
    wait_adc(last, 200);
    if (count_checks)
      checkpoint(last);
  endtask

  // time for one lane to process a dwell at the 5,000-cycle bound for four passes
  function automatic real processing_ns();
    return (gates_effective + 2) * 1250.0 * ((sc_passes == 0) ? 1 : (sc_passes > 4) ? 4 : sc_passes) * core_period
           + 100000.0;
  endfunction

  // Shared routines run in their own process, so that their code exists once
  int service_request = 0;
  int service_argument = 0;

  initial begin
    forever begin
      wait (service_request != 0);
      case (service_request)
        1: play_body(service_argument);
        2: configure_body();
        default: check_reset_values_body();
      endcase
      service_request = 0;
    end
  end

  task automatic call_service(input int what, input int argument);
    wait (service_request == 0);
    service_argument = argument;
    service_request = what;
    wait (service_request == 0);
  endtask

  task automatic play(input int last);
    call_service(1, last);
  endtask

  task automatic configure();
    call_service(2, 0);
  endtask

  task automatic check_reset_values();
    call_service(3, 0);
  endtask

  // -------------------------------------------------------------------------
  // Runs

  bit window_done = 1'b0;

  // Peak load: every lane at four passes while the next dwell streams in
  int        window_ticket [4];
  bit [31:0] first [4];
  bit [31:0] last [4];
  realtime   start_ns;
  realtime   end_ns;
  longint    start_samples;
  longint    end_samples;

  task automatic run_workload();
    bit [31:0] gate_max [3];
    bit ok;
    real busy;
    int gate_cycles;
    bit [7:0] window_addresses [4];

    watchdog_ns = 6.0e6;
    window_addresses = '{CYCLES, LANE0_BUSY, LANE1_BUSY, LANE2_BUSY};
    load_case("workload");
    start_chip(200.0);
    configure();
    expect_moments(0, expected_end);
    window_done = 1'b0;

    fork
      begin : peak_window
        // from the first result of dwell 1 to the one five gates before its end
        wait (moments_done > 0 && last_moment[79:72] == 8'd1);
        for (int i = 0; i < 4; i++)
          window_ticket[i] = read_issue(window_addresses[i]);
        for (int i = 0; i < 4; i++) begin
          read_collect(window_ticket[i], first[i], ok);
          check(ok, "peak window read");
        end
        start_ns = rd_sent_time[window_ticket[0] % 4096];
        start_samples = rd_samples_at_send[window_ticket[0] % 4096];
        check(adc_on && adc_k < pulse_count, "peak window opens after the samples stopped");
        wait (last_moment[79:72] == 8'd1 && last_moment[71:64] >= gates_effective - 5);
        for (int i = 0; i < 4; i++)
          window_ticket[i] = read_issue(window_addresses[i]);
        for (int i = 0; i < 4; i++) begin
          read_collect(window_ticket[i], last[i], ok);
          check(ok, "peak window read");
        end
        end_ns = rd_sent_time[window_ticket[0] % 4096];
        end_samples = rd_samples_at_send[window_ticket[0] % 4096];
        check(adc_on && adc_k < pulse_count, "peak window closes after the samples stopped");
        window_done = 1'b1;
      end
    join_none

    play(pulse_count);
    wait_moments(processing_ns());
    wait (window_done || finished);
    adc_end();

    // window figures
    figure("peak_start_ns", longint'(start_ns));
    figure("peak_end_ns", longint'(end_ns));
    check(last[0] - first[0] > 10000, $sformatf("peak window of only %0d cycles", last[0] - first[0]));
    check((end_samples - start_samples) >= longint'((end_ns - start_ns) / 10.0) - 2,
          "ADC samples did not arrive throughout the peak window");
    busy = real'(last[0] - first[0]) * core_period;
    check(busy > 0.98 * (end_ns - start_ns) && busy < 1.02 * (end_ns - start_ns),
          $sformatf("CYCLES advanced %0d in %0.0f ns", last[0] - first[0], end_ns - start_ns));
    for (int lane = 0; lane < 3; lane++) begin
      if (lane >= lanes) begin
        check(first[lane + 1] == 0 && last[lane + 1] == 0,
              $sformatf("LANE%0d_BUSY of an absent lane reads %0d and %0d", lane, first[lane + 1], last[lane + 1]));
        continue;
      end
      busy = real'(last[lane + 1] - first[lane + 1]) / real'(last[0] - first[0]);
      note($sformatf("lane %0d busy %0.1f%% of %0d cycles in the peak window", lane, 100.0 * busy,
                     last[0] - first[0]));
      check(busy >= 0.95 && busy <= 1.001, $sformatf("lane %0d busy %0.3f of the peak window", lane, busy));
    end

    // gate time
    reg_read(LANE0_GMAX, gate_max[0]);
    reg_read(LANE1_GMAX, gate_max[1]);
    reg_read(LANE2_GMAX, gate_max[2]);
    gate_cycles = 0;
    for (int lane = 0; lane < 3; lane++) begin
      if (lane >= lanes) begin
        check(gate_max[lane] == 0, $sformatf("LANE%0d_GATE_MAX of an absent lane reads %0d", lane, gate_max[lane]));
        continue;
      end
      check(gate_max[lane][31:16] == 0, $sformatf("LANE%0d_GATE_MAX bits 31:16 not 0", lane));
      check(gate_max[lane][15:0] >= FOUR_PASS_TERMS, $sformatf("lane %0d gate time %0d below the %0d terms of four passes",
                                                               lane, gate_max[lane][15:0], FOUR_PASS_TERMS));
      if (gate_max[lane][15:0] > gate_cycles)
        gate_cycles = gate_max[lane][15:0];
    end
    figure("gate_cycles", gate_cycles);
    check(gate_cycles <= 5000, $sformatf("gate_cycles %0d above 5,000", gate_cycles));

    // RW0
    reg_write(LANE0_GMAX, 32'h0000FFFF);
    reg_write(LANE1_GMAX, 32'h00000001);
    reg_write(LANE2_GMAX, 32'hFFFF0000);
    expect_reg(LANE0_GMAX, 0, "LANE0_GATE_MAX after a write");
    expect_reg(LANE1_GMAX, 0, "LANE1_GATE_MAX after a write");
    expect_reg(LANE2_GMAX, 0, "LANE2_GATE_MAX after a write");
    expect_reg(DWELLS, 32'd3, "DWELLS after three dwells");
    expect_reg(RX_ERRORS, 0, "RX_ERRORS after writes of every LANEn_GATE_MAX");
  endtask

  // Every gate of a pulse, one pass; GATES above 256 acts as 256 and PASSES 0 as 1
  task automatic run_full_gates();
    bit [31:0] data;
    watchdog_ns = 8.0e6;
    load_case("full_gates");
    start_chip(150.0);
    gates_override = 32'h1FF;
    passes_override = 0;
    configure();
    expect_moments(0, expected_end);
    count_checks = 1'b0;

    fork
      begin : reads_against_moments
        // READ_DATA against MOMENT traffic on a free link
        wait (moments_done > 0);
        while (moments_done < gates_effective - 8 && !finished) begin
          reg_read(STATUS, data);
          check(data[3:2] == 2'b11, "STATUS during traffic");
          repeat (rand_range(20, 300)) @(posedge host_clk);
        end
      end
    join_none

    play(pulse_count);
    wait_moments(processing_ns());
    adc_end();
    expect_reg(DWELLS, 32'd1, "DWELLS after one dwell");
    reg_read(STATUS, data);
    check(data[1:0] == 2'b00, $sformatf("STATUS 0x%08h after one clean dwell", data));
  endtask

  // Clutter-only, clutter-plus-weather and noise-only gates
  task automatic run_clutter();
    int noise_power;
    int noise_clutter;
    int count;
    int value;
    watchdog_ns = 6.0e6;
    load_case("clutter");
    start_chip(120.0);
    configure();
    expect_moments(0, expected_end);
    store_dwell = 0;
    play(pulse_count);
    wait_moments(processing_ns());
    adc_end();

    // noise-only gates 3..7
    noise_power = 0;
    noise_clutter = 0;
    for (int g = 3; g <= 7; g++) begin
      noise_power += gate_store[g][63:48];
      noise_clutter += $signed(gate_store[g][47:32]);
    end
    noise_power /= 5;
    noise_clutter /= 5;
    note($sformatf("noise gates: power %0d, clutter ratio %0d", noise_power, noise_clutter));

    // clutter-only gates 14..17: suppressed by at least 20 dB and left near the noise floor
    for (int g = 14; g <= 17; g++) begin
      note($sformatf("clutter-only %s", moment_text(gate_store[g])));
      check($signed(gate_store[g][47:32]) >= noise_clutter + 1701,
            $sformatf("gate %0d clutter ratio %0d not 20 dB above the noise gates' %0d", g,
                      $signed(gate_store[g][47:32]), noise_clutter));
      check(gate_store[g][63:48] <= noise_power + 512,
            $sformatf("gate %0d power %0d more than 6 dB above the noise gates' %0d", g, gate_store[g][63:48],
                      noise_power));
    end

    // weather over clutter: 0x14000000 a slot is velocity 5120, 0xB0000000 is -20480 (beyond the T1 Nyquist)
    for (int g = 24; g <= 26; g++) begin
      value = $signed(gate_store[g][15:0]);
      note($sformatf("weather %s", moment_text(gate_store[g])));
      check(value >= 5120 - 1024 && value <= 5120 + 1024,
            $sformatf("gate %0d velocity %0d, target 5120", g, value));
      check(gate_store[g][63:48] >= noise_power + 1700, $sformatf("gate %0d weather power %0d too low", g,
                                                                  gate_store[g][63:48]));
    end
    for (int g = 33; g <= 35; g++) begin
      value = $signed(gate_store[g][15:0]);
      note($sformatf("weather %s", moment_text(gate_store[g])));
      check(value >= -20480 - 1024 && value <= -20480 + 1024,
            $sformatf("gate %0d velocity %0d, target -20480", g, value));
      check(gate_store[g][63:48] >= noise_power + 1700, $sformatf("gate %0d weather power %0d too low", g,
                                                                  gate_store[g][63:48]));
    end
    count = 0;
    for (int g = 0; g < gates_effective; g++)
      if (gate_store[g][79:72] == 0 && gate_store[g][71:64] == g)
        count++;
    check(count == gates_effective, "clutter dwell incomplete");

    run_sync_offset("sync_offset");
    run_sync_offset("sync_restart");
    run_nco_write();
  endtask

  // NCO_FREQ written in pulse 15 and in mid-dwell: each dwell keeps the copy taken at its provisional
  // pulse 0, and the NCO runs on across each change
  task automatic run_nco_write();
    bit [31:0] data;
    int flagged;
    load_case("nco_write");
    configure();
    reg_write(CTRL, 32'h2);
    reg_write(CTRL, 32'h0);
    predict_framing(pulse_count);
    flagged = 0;
    for (int k = 0; k < pulse_count; k++)
      if (pl_flags[k] & FLAG_NCO_WRITE) begin
        if (flagged == 0)
          check(frame_pulse[k] == 15, "the first NCO_FREQ write of the nco_write case is not in pulse 15");
        flagged++;
      end
    check(flagged >= 2 && frame_done[pulse_count] >= 3, "the nco_write case needs two writes and three dwells");
    expect_moments(0, expected_end);
    play(pulse_count);
    wait_moments(processing_ns());
    adc_end();
    check(nco_writes == flagged, $sformatf("%0d NCO_FREQ writes for %0d flagged intervals", nco_writes, flagged));
    expect_reg(NCO_FREQ, flagged[0] ? sc_nco ^ NCO_ALTERNATE : sc_nco, "NCO_FREQ after the nco_write case");
  endtask

  // Intervals one sample off nominal and at the tolerance edges, none a whole number of IF cycles, with the
  // NCO and the transmitter's IF both running on (sync_offset) or both restarting at every sync (sync_restart)
  task automatic run_sync_offset(input string name);
    int noise_power;
    int count;
    int value;
    load_case(name);
    configure();
    reg_write(CTRL, 32'h2);
    reg_write(CTRL, 32'h0);
    for (int k = 0; k < pulse_count; k++)
      check(pl_carrier[k + 1] - pl_carrier[k] < 32'hFC000000 && pl_carrier[k + 1] - pl_carrier[k] > 32'h04000000,
            $sformatf("line %0d of the %s case holds a whole number of IF cycles", k, name));
    for (int g = 0; g < 256; g++)
      gate_store[g] = '0;
    expect_moments(0, expected_end);
    store_dwell = 0;
    play(pulse_count);
    wait_moments(processing_ns());
    adc_end();

    noise_power = 0;
    for (int g = 3; g <= 5; g++)
      noise_power += gate_store[g][63:48];
    noise_power /= 3;

    // Clutter-only gates 12..15 must lose at least 40 dB (CLUTTER_RATIO 3,402). The model gives 5,439 or
    // more in both cases. If the NCO restarted at every sync and the IF did not, or the other way round,
    // the clutter would turn by the interval's fraction of an IF cycle from pulse to pulse, and the model
    // then gives 820, about what white noise reads.
    for (int g = 12; g <= 15; g++) begin
      note($sformatf("%s clutter-only %s", name, moment_text(gate_store[g])));
      check($signed(gate_store[g][47:32]) >= 3402,
            $sformatf("gate %0d clutter ratio %0d, less than 40 dB", g, $signed(gate_store[g][47:32])));
      check(gate_store[g][63:48] <= noise_power + 512,
            $sformatf("gate %0d power %0d more than 6 dB above the noise gates' %0d", g, gate_store[g][63:48],
                      noise_power));
    end

    // weather at 0x18000000 a slot is velocity 6144
    for (int g = 22; g <= 23; g++) begin
      value = $signed(gate_store[g][15:0]);
      note($sformatf("%s weather %s", name, moment_text(gate_store[g])));
      check(value >= 6144 - 1024 && value <= 6144 + 1024,
            $sformatf("gate %0d velocity %0d, target 6144", g, value));
      check(gate_store[g][63:48] >= noise_power + 1700, $sformatf("gate %0d weather power %0d too low", g,
                                                                  gate_store[g][63:48]));
    end
    count = 0;
    for (int g = 0; g < gates_effective; g++)
      if (gate_store[g][79:72] == 0 && gate_store[g][71:64] == g)
        count++;
    check(count == gates_effective, $sformatf("%s dwell incomplete", name));
  endtask

  // Start on T2, missing and extra syncs, tolerance edges, rx_reset mid-dwell
  task automatic run_framing();
    bit [31:0] status;
    watchdog_ns = 3.0e6;
    load_case("framing");
    start_chip(100.0);
    configure();
    expect_moments(0, expected_end);
    w1c_pending = 1'b1;
    play(pulse_count);
    check(!w1c_pending, "no dropped dwell to test DWELL_DROPPED's clearing on");
    wait_moments(processing_ns());
    adc_end();
    reg_read(STATUS, status);
    check(status[DWELL_DROPPED] == 1'b1, "DWELL_DROPPED not set at the end");
    check(status[DWELL_OVERRUN] == 1'b0, "DWELL_OVERRUN set");
    note($sformatf("framing: %0d dwells accepted, %0d dropped", frame_done[pulse_count],
                   frame_dropped[pulse_count]));
  endtask

  // Each reset alone in mid-traffic, each followed by an access right after it ends
  task automatic run_resets();
    bit [31:0] data;
    bit [31:0] status;
    bit ok;
    int edges;
    int first_dwell_lines;
    int ticket;
    int posted;
    realtime rise;
    bytes_t packet;

    watchdog_ns = 5.0e6;
    load_case("resets");
    start_chip(100.0);
    passes_override = 7;
    configure();
    tx_mode = 1;
    tx_ready_percent = 60;
    cut_rx_intervals = 1;
    rx_hold_ns = 40000.0;
    late_proc_line = -1;
    for (int k = 0; k < pulse_count; k++)
      if (pl_flags[k] & 2)
        late_proc_line = k;

    // rx and proc resets through the scenario's flags
    expect_moments(0, expected_end);
    play(pulse_count);
    wait_moments(processing_ns());
    check(moments_during_rx_reset > 0, "no MOMENT packet while RX_RESET was held");
    adc_end();

    first_dwell_lines = 0;
    while (first_dwell_lines < expected_end && expected[first_dwell_lines][79:72] == 0 &&
           expected[first_dwell_lines] != ANY_LINE)
      first_dwell_lines++;
    check(first_dwell_lines == gates_effective, "the first dwell of the resets case is not whole");

    // PROC_RESET from the end of pulse 7 of a dwell to its pulse 12, while the dwell before is processed.
    // The fill side carries on in the same bank, so the dwell is accepted whole and numbered 0.
    load_case("proc_reset_fill");
    configure();
    reg_write(CTRL, 32'h2);
    reg_write(CTRL, 32'h0);
    predict_framing(pulse_count);
    late_proc_line = -1;
    for (int k = 0; k < pulse_count; k++)
      if ((pl_flags[k] & 2) && frame_pulse[k] == 7)
        held_proc_line = k;
    proc_release_line = held_proc_line + 5;
    check(held_proc_line > 0 && frame_pulse[proc_release_line] == 12 && frame_done[pulse_count] == 2,
          "the proc_reset_fill case needs two dwells and proc_reset in pulse 7 of the second");
    check(expected[expected_end - gates_effective - 1] == ANY_LINE &&
          expected[expected_end - gates_effective] != ANY_LINE,
          "the dwell filled under PROC_RESET must be compared exactly");
    count_checks = 1'b0;
    reg_read(DWELLS, data);
    expect_moments(0, expected_end);
    play(pulse_count);
    wait_moments(processing_ns());
    adc_end();
    reg_read(DWELLS, status);
    check(status[15:0] == data[15:0] + 2 && status[31:16] == data[31:16],
          $sformatf("DWELLS 0x%08h after two dwells and a PROC_RESET in mid-fill (was 0x%08h)", status, data));
    reg_read(STATUS, status);
    check(status[DWELL_OVERRUN] == 1'b0, "DWELL_OVERRUN set by a PROC_RESET in mid-fill");
    held_proc_line = -1;
    load_case("resets");
    configure();

    // PROC_RESET held over a dwell's completion: dropped as an overrun
    count_checks = 1'b0;
    moment_mode = 0;
    rx_restart();
    reg_read(DWELLS, data);
    adc_begin(16);
    wait_adc(14, 100);
    reg_write(CTRL, 32'h2);
    reg_read(STATUS, status);
    check(status[PROC_ACTIVE] == 1'b0, "PROC_ACTIVE while PROC_RESET is held");
    wait_adc(16, 300);
    reg_write(CTRL, 32'h0);
    wait_adc(16, 600);
    adc_end();
    #(20000);
    reg_read(DWELLS, status);
    check(status[15:0] == data[15:0] && status[31:16] == data[31:16] + 1,
          $sformatf("DWELLS 0x%08h after a dwell completed under PROC_RESET (was 0x%08h)", status, data));
    reg_read(STATUS, status);
    check(status[DWELL_OVERRUN] == 1'b1, "DWELL_OVERRUN not set by a dwell completed under PROC_RESET");
    reg_write(STATUS, 32'h2);
    reg_read(STATUS, status);
    check(status[DWELL_OVERRUN] == 1'b0 && status[DWELL_DROPPED] == 1'b1,
          $sformatf("STATUS 0x%08h after clearing DWELL_OVERRUN alone", status));

    // rst_n in mid-traffic: a MOMENT on the link, a host packet half sent, samples streaming
    expect_moments(0, first_dwell_lines);
    adc_begin(16);
    wait (moments_done > 0 && last_moment[79:72] == 0 && exp_pointer >= 1);
    wait (rx_state == 3);
    tx_hold_low = 1'b1;
    host_gap_max = 3;
    posted = host_post(write_packet(GATES, 32'd77), -1);
    repeat (4) @(posedge host_clk);
    #3.3;
    rst_n = 1'b0;
    #1;
    check(rx_state == 0 && packets_cut > 0, "rst_n did not cut the MOMENT packet");
    #(93.0);

    // a host byte offered from the first cycle: taken on the first edge host_rx_ready is high
    ticket = read_book(ID);
    posted = host_post(read_packet(ID), ticket);
    #3;
    rst_n = 1'b1;
    rise = $realtime;
    tx_hold_low = 1'b0;
    host_gap_max = 0;
    read_collect(ticket, data, ok);
    check(ok && data == CHIP_ID, "READ of ID offered from the end of rst_n");
    check(host_first_taken[posted % 4096] > rise && host_first_taken[posted % 4096] - rise <= 8 * 20.0 + 20.0,
          $sformatf("first byte after rst_n taken %0.1f ns after the release", host_first_taken[posted % 4096] - rise));
    check(!host_ok[(posted - 1) % 4096], "the WRITE cut by rst_n was sent whole");
    expect_reg(GATES, 256, "GATES after a WRITE cut by rst_n");

    // reset values, and CYCLES counting from the release
    ticket = read_issue(CYCLES);
    read_collect(ticket, data, ok);
    check(ok && real'(data) * core_period <= $realtime - rise &&
          real'(data) * core_period >= rd_sent_time[ticket % 4096] - rise - 10.0 * core_period,
          $sformatf("CYCLES %0d at %0.0f ns after rst_n", data, $realtime - rise));
    check_reset_values();
    adc_end();

    // after rst_n the first sync once RX_ACTIVE reads 1 starts pulse 0, and dwell 0 comes out again
    configure();
    expect_moments(0, first_dwell_lines);
    count_checks = 1'b1;
    dropped_clear_base = 0;
    play(16);
    wait_moments(processing_ns());
    adc_end();
    expect_reg(DWELLS, 32'd1, "DWELLS after rst_n and one dwell");
    tx_mode = 0;
  endtask

  task automatic check_reset_values_body();
    bit [31:0] status;
    bit ok;
    expect_reg(ID, CHIP_ID, "reset value");
    expect_reg(CTRL, 0, "reset value");
    poll_status(32'hFFFFFFFF, 32'h0000000C, 5000.0, status, ok);
    check(ok, $sformatf("STATUS 0x%08h after reset, expected only RX_ACTIVE and PROC_ACTIVE", status));
    expect_reg(GATES, 256, "reset value");
    expect_reg(T1_COUNT, 60000, "reset value");
    expect_reg(T2_COUNT, 90000, "reset value");
    expect_reg(TOLERANCE, 32, "reset value");
    expect_reg(NCO_FREQ, 32'h40000000, "reset value");
    expect_reg(PASSES, 4, "reset value");
    expect_reg(NOTCH_WIDTH, 1, "reset value");
    expect_reg(DWELLS, 0, "reset value");
    expect_reg(RX_ERRORS, 0, "reset value");
    expect_reg(CONFIG, lanes, "reset value");
    expect_reg(NCO_MODE, 0, "reset value");
    expect_reg(LANE0_BUSY, 0, "reset value");
    expect_reg(LANE1_BUSY, 0, "reset value");
    expect_reg(LANE2_BUSY, 0, "reset value");
    expect_reg(LANE0_GMAX, 0, "reset value");
    expect_reg(LANE1_GMAX, 0, "reset value");
    expect_reg(LANE2_GMAX, 0, "reset value");
  endtask

  // BIST by CTRL and by the pin in mid-dwell
  task automatic run_bist();
    bit [31:0] status;
    watchdog_ns = 4.0e6;
    read_timeout_ns = 400000.0;
    load_case("bist");

    // a pin held high through rst_n starts nothing, and neither does its fall
    bist_start = 1'b1;
    start_chip(100.0);
    #(3000);
    reg_read(STATUS, status);
    check(status[5:4] == 2'b00 && status[3:2] == 2'b11,
          $sformatf("STATUS 0x%08h with bist_start high since reset", status));
    @(posedge core_clk);
    #1.1;
    bist_start = 1'b0;
    #(3000);
    reg_read(STATUS, status);
    check(status[5:4] == 2'b00 && status[3:2] == 2'b11, $sformatf("STATUS 0x%08h after bist_start fell", status));
    configure();
    cut_rx_intervals = 1;
    pin_bist_line = -1;
    bist_restart_line = -1;
    for (int k = 0; k < pulse_count; k++)
      if (pl_flags[k] & 4) begin
        pin_bist_line = k;
        bist_restart_line = k;
      end
    expect_moments(0, expected_end);
    play(pulse_count);
    wait_moments(processing_ns());
    adc_end();
    check(bist_cycles_seen.size() == 2, "the bist case needs two BIST intervals");
    if (bist_cycles_seen.size() == 2)
      check(bist_cycles_seen[1] < 1.15 * bist_cycles_seen[0],
            $sformatf("BIST restarted by a start while it ran (%0.0f against %0.0f cycles)", bist_cycles_seen[1],
                      bist_cycles_seen[0]));
    reg_read(STATUS, status);
    check(status[6:5] == 2'b11 && status[11:8] == 4'hF, $sformatf("STATUS 0x%08h at the end", status));
  endtask

  // Malformed host packets, escaping, and rst_n in mid-packet each way
  int rx_error_count = 0;

  task automatic bad_packet(input bytes_t raw, input string what);
    int packets_then;
    packets_then = chip_packets;
    host_send(raw);
    #(3000);
    check(chip_packets == packets_then && rx_state == 0, {"the chip answered a dropped packet: ", what});
    expect_reg(ID, CHIP_ID, {"good READ after ", what});
    rx_errors_step(what);
  endtask

  // RX_ERRORS must have gone up by exactly one since the last look
  task automatic rx_errors_step(input string what);
    bit [31:0] data;
    reg_read(RX_ERRORS, data);
    check(data == rx_error_count + 1, $sformatf("%s: RX_ERRORS %0d, expected %0d", what, data, rx_error_count + 1));
    rx_error_count = data;
  endtask

  function automatic bytes_t cat(input bytes_t a, input bytes_t b); /* verilator no_inline_task */
    bytes_t r;
    r = a;
    foreach (b[i])
      r.push_back(b[i]);
    return r;
  endfunction

  function automatic bytes_t raw_packet(input bit [7:0] kind, input bit [7:0] length, input bytes_t payload,
                                        input bit [7:0] check_flip); /* verilator no_inline_task */
    return encode(kind, length, payload, check_flip);
  endfunction

  task automatic run_host_errors();
    bytes_t packet;
    bytes_t junk;
    bit [31:0] data;
    bit [31:0] value;
    bit [7:0] crc;
    bit ok;
    int ticket;
    int edges;
    bit [7:0] unknown [9];
    bit [7:0] read_only [7];

    watchdog_ns = 2.0e6;
    start_chip(100.0);
    expect_reg(RX_ERRORS, 0, "start");
    rx_error_count = 0;
    host_gap_max = 2;

    // bytes between packets are ignored and not counted
    junk = '{8'h00, 8'h55, 8'h7D, 8'h5E, 8'hAA, 8'h02, 8'h01};
    host_send(junk);
    expect_reg(ID, CHIP_ID, "after bytes between packets");
    expect_reg(RX_ERRORS, 0, "bytes between packets");

    // truncated by START; the new START begins a packet that executes
    packet = write_packet(GATES, 32'd5);
    packet = packet[0:3];
    host_send(cat(packet, write_packet(T1_COUNT, 32'd1234)));
    expect_reg(T1_COUNT, 1234, "packet after a truncated one");
    rx_errors_step("truncated packet");
    expect_reg(GATES, 256, "truncated WRITE");

    // 0x7E right after 0x7D cuts the packet too, counted once
    packet = write_packet(GATES, 32'h0000007E);
    while (packet[packet.size() - 1] != ESCAPE)
      void'(packet.pop_back());
    host_send(cat(packet, write_packet(T1_COUNT, 32'd4321)));
    expect_reg(T1_COUNT, 4321, "packet after one cut at an escape");
    rx_errors_step("packet cut after 0x7D");
    expect_reg(GATES, 256, "WRITE cut after 0x7D");

    // a START alone before a packet counts as a truncated packet
    junk = '{START};
    host_send(cat(junk, write_packet(T1_COUNT, 32'd1235)));
    expect_reg(T1_COUNT, 1235, "packet after an idle START");
    rx_errors_step("idle START");

    // wrong LEN
    bad_packet(raw_packet(READ, 8'd2, '{GATES, 8'h00}, 0), "READ with LEN 2");
    bad_packet(raw_packet(READ, 8'd0, '{}, 0), "READ with LEN 0");
    bad_packet(raw_packet(WRITE, 8'd4, '{GATES, 8'h00, 8'h00, 8'h05}, 0), "WRITE with LEN 4");
    bad_packet(raw_packet(WRITE, 8'd6, '{GATES, 8'h00, 8'h00, 8'h00, 8'h05, 8'h00}, 0), "WRITE with LEN 6");
    expect_reg(GATES, 256, "WRITEs of wrong LEN");

    // unknown TYPE
    bad_packet(raw_packet(8'h03, 8'd1, '{GATES}, 0), "TYPE 0x03");
    bad_packet(raw_packet(8'h00, 8'd1, '{GATES}, 0), "TYPE 0x00");
    bad_packet(raw_packet(READ_DATA, 8'd5, '{GATES, 8'h00, 8'h00, 8'h00, 8'h05}, 0), "TYPE 0x81");
    bad_packet(raw_packet(MOMENT, 8'd10, '{8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00}, 0),
               "TYPE 0x82");
    expect_reg(GATES, 256, "packets of unknown TYPE");

    // bad CHECK
    bad_packet(raw_packet(READ, 8'd1, '{GATES}, 8'h01), "READ with a bad CHECK");
    bad_packet(raw_packet(WRITE, 8'd5, '{GATES, 8'h00, 8'h00, 8'h00, 8'h07}, 8'h80), "WRITE with a bad CHECK");
    expect_reg(GATES, 256, "WRITE with a bad CHECK");

    // 0x7D followed by a byte other than 0x5E or 0x5D
    packet = raw_packet(READ, 8'd1, '{GATES}, 0);
    packet[3] = 8'h7D;
    packet.insert(4, 8'h41);
    bad_packet(packet, "bad escape");
    packet = raw_packet(WRITE, 8'd5, '{GATES, 8'h00, 8'h00, 8'h00, 8'h09}, 0);
    packet[6] = 8'h7D;
    packet.insert(7, 8'h20);
    bad_packet(packet, "bad escape in WRITE data");
    expect_reg(GATES, 256, "WRITE with a bad escape");

    // unknown addresses, with NCO_MODE at 0x0E right below the first gap
    unknown = '{8'h0F, 8'h13, 8'h17, 8'h18, 8'h1F, 8'h20, 8'h7D, 8'h7E, 8'hFF};
    foreach (unknown[i])
      bad_packet(read_packet(unknown[i]), $sformatf("READ of unknown address 0x%02h", unknown[i]));
    bad_packet(write_packet(8'h0F, 32'h1), "WRITE of unknown address 0x0F");
    bad_packet(write_packet(8'h7E, 32'h1), "WRITE of unknown address 0x7E");
    reg_write(NCO_MODE, 32'hFFFFFFFF);
    expect_reg(NCO_MODE, 32'h1, "NCO_MODE written with all ones");
    reg_write(NCO_MODE, 32'h0);
    expect_reg(NCO_MODE, 32'h0, "NCO_MODE written with 0");
    expect_reg(RX_ERRORS, rx_error_count, "after a WRITE and READ of NCO_MODE");

    // writes to read-only registers
    read_only = '{ID, DWELLS, CYCLES, CONFIG, LANE0_BUSY, LANE1_BUSY, LANE2_BUSY};
    foreach (read_only[i])
      bad_packet(write_packet(read_only[i], 32'hAAAAAAA8 | (~lanes & 3)), $sformatf("WRITE of read-only 0x%02h",
                                                                                 read_only[i]));
    expect_reg(DWELLS, 0, "DWELLS after a WRITE");
    expect_reg(CONFIG, lanes, "CONFIG after a WRITE");
    expect_reg(LANE0_BUSY, 0, "LANE0_BUSY after a WRITE");

    // after an error, bytes until the next START are ignored
    packet = raw_packet(8'h05, 8'd1, '{GATES}, 0);
    junk = write_packet(GATES, 32'd9);
    junk.pop_front();
    bad_packet(cat(packet, junk), "bytes after an error");
    expect_reg(GATES, 256, "a WRITE without START after an error");

    // a packet longer than its LEN: the extra byte is taken as CHECK
    packet = read_packet(GATES);
    crc = packet[packet.size() - 1];
    packet.insert(packet.size() - 1, crc ^ 8'h5A);
    bad_packet(packet, "READ with an extra byte");

    // good packets still work
    reg_write(GATES, 77);
    expect_reg(GATES, 77, "WRITE after errors");
    reg_write(GATES, 256);

    // escaping in WRITE data and READ_DATA
    reg_write(NCO_FREQ, 32'h7E7D7E7D);
    expect_reg(NCO_FREQ, 32'h7E7D7E7D, "escaped WRITE data");
    reg_write(T1_COUNT, 32'h00017E7D);
    expect_reg(T1_COUNT, 32'h00017E7D, "escaped WRITE data");
    for (int want = 0; want < 4; want++) begin
      // a WRITE whose CHECK needs escaping, then a READ_DATA whose CHECK does
      value = 32'h12340000;
      forever begin
        packet = '{READ_DATA, 8'd5, NCO_FREQ, value[31:24], value[23:16], value[15:8], value[7:0]};
        crc = 0;
        foreach (packet[i])
          crc = crc8(crc, packet[i]);
        if (want < 2 && crc == ((want == 0) ? START : ESCAPE))
          break;
        packet = '{WRITE, 8'd5, NCO_FREQ, value[31:24], value[23:16], value[15:8], value[7:0]};
        crc = 0;
        foreach (packet[i])
          crc = crc8(crc, packet[i]);
        if (want >= 2 && crc == ((want == 2) ? START : ESCAPE))
          break;
        value++;
      end
      reg_write(NCO_FREQ, value);
      expect_reg(NCO_FREQ, value, $sformatf("escaped CHECK, case %0d", want));
    end
    expect_reg(RX_ERRORS, rx_error_count, "after the escaping checks");

    // RX_ERRORS is cleared by any write
    reg_write(RX_ERRORS, 32'h0000FFFF);
    expect_reg(RX_ERRORS, 0, "RX_ERRORS after a write");
    rx_error_count = 0;

    // rst_n in mid-packet, host to chip: the rest without START is ignored and not counted
    reg_write(GATES, 99);
    packet = write_packet(GATES, 32'd5);
    host_gap_max = 0;
    host_send(packet[0:3]);
    #(7.1);
    rst_n = 1'b0;
    #(120.0);
    rst_n = 1'b1;
    edges = 0;
    while (!rx_ready_seen && edges < 20) begin
      @(posedge host_clk);
      edges++;
    end
    check(edges <= 9, $sformatf("host_rx_ready high %0d host_clk edges after rst_n", edges));
    junk = packet[4:packet.size() - 1];
    host_send(junk);
    expect_reg(GATES, 256, "GATES after rst_n in mid-packet");
    expect_reg(RX_ERRORS, 0, "RX_ERRORS after rst_n in mid-packet");

    // rst_n in mid-packet, chip to host: the cut packet is dropped, the next one is whole
    tx_mode = 0;
    fork
      begin
        wait (rx_state == 3 && rx_count >= 2);
        tx_hold_low = 1'b1;
      end
    join_none
    ticket = read_issue(NCO_FREQ);
    wait (tx_hold_low);
    repeat (4) @(posedge host_clk);
    #(2.9);
    rst_n = 1'b0;
    #1;
    check(packets_cut == 1, "rst_n did not cut the READ_DATA packet");
    #(59.0);
    rst_n = 1'b1;
    tx_hold_low = 1'b0;
    read_collect(ticket, data, ok);
    check(!ok, "a READ cut by rst_n was answered");
    wait_active();
    expect_reg(NCO_FREQ, 32'h40000000, "READ after rst_n cut a READ_DATA");
    expect_reg(RX_ERRORS, 0, "after rst_n");
    host_gap_max = 0;
    #(20000);
  endtask

  // Dwells completing faster than the reader, with long host stalls: overruns dropped whole
  bit first_stall_done = 1'b0;

  task automatic run_overrun();
    bit [31:0] dwells;
    bit [31:0] status;
    realtime limit;
    watchdog_ns = 4.0e6;
    read_timeout_ns = 1.0e6;
    load_case("overrun");
    start_chip(100.0);
    configure();
    for (int i = 0; i < expected_end; i++)
      if (expected[i][71:64] == 0 && expected[i] != ANY_LINE)
        source_start.push_back(i);
    check(source_start.size() > 0 && expected[0] != ANY_LINE, "the overrun case needs the model's moments");
    moment_mode = 2;
    overrun_counts = 1'b1;
    count_checks = 1'b0;
    tx_low_min = 6000;
    tx_low_max = 14000;
    tx_high_min = 200;
    tx_high_max = 1500;
    fork
      begin : first_stall
        // the link shut for four dwells from the first MOMENT makes the overrun certain, then random stalls
        wait (moments_done > 0);
        tx_hold_low = 1'b1;
        #(400000);
        tx_hold_low = 1'b0;
        tx_mode = 2;
        first_stall_done = 1'b1;
      end
    join_none
    play(pulse_count);
    adc_end();
    wait (first_stall_done);
    tx_mode = 0;
    reg_read(DWELLS, dwells);
    limit = $realtime + processing_ns();
    while (!(ov_dwells == dwells[15:0] && ov_gate == gates_effective) && $realtime < limit)
      #(1000);
    #(20000);
    note($sformatf("overrun: %0d dwells accepted, %0d dropped, of %0d completed", dwells[15:0], dwells[31:16],
                   frame_done[pulse_count]));
    check(dwells[31:16] > frame_dropped[pulse_count], "no dwell was dropped as an overrun");
    check(dwells[15:0] + dwells[31:16] == frame_done[pulse_count] + frame_dropped[pulse_count],
          "DWELLS accepted plus dropped differs from the dwells completed");
    check(ov_dwells == dwells[15:0], $sformatf("%0d dwells arrived, %0d accepted", ov_dwells, dwells[15:0]));
    check(ov_gate == gates_effective, "the last accepted dwell is incomplete");
    reg_read(STATUS, status);
    check(status[DWELL_OVERRUN] == 1'b1, "DWELL_OVERRUN not set");
    check(status[DWELL_DROPPED] == (frame_dropped[pulse_count] > 0), "DWELL_DROPPED wrong after overruns");
    reg_write(STATUS, 32'h1);
    reg_read(STATUS, status);
    check(status[DWELL_OVERRUN] == 1'b1, "writing 1 to DWELL_DROPPED cleared DWELL_OVERRUN");
    reg_write(STATUS, 32'h2);
    reg_read(STATUS, status);
    check(status[DWELL_OVERRUN] == 1'b0, "writing 1 to DWELL_OVERRUN left it set");
  endtask

  // Long stalls on host_tx_ready: every packet of every accepted dwell, in order
  task automatic run_backpressure();
    bit [31:0] status;
    watchdog_ns = 3.0e6;
    read_timeout_ns = 1.0e6;
    load_case("backpressure");
    start_chip(100.0);
    configure();
    expect_moments(0, expected_end);
    tx_mode = 2;
    tx_low_min = 100;
    tx_low_max = 1500;
    tx_high_min = 1;
    tx_high_max = 60;
    host_gap_max = 4;

    fork
      begin : reads_in_a_stall
        // READ_DATAs waiting with MOMENTs go first: at most one MOMENT between them
        int ticket [3];
        bit [31:0] data;
        bit ok;
        wait (last_moment[79:72] == 8'd1 && last_moment[71:64] == 8'd1);
        tx_hold_low = 1'b1;
        #(60000);
        for (int i = 0; i < 3; i++)
          ticket[i] = read_issue((i == 1) ? T1_COUNT : ID);
        #(2000);
        tx_hold_low = 1'b0;
        for (int i = 0; i < 3; i++) begin
          read_collect(ticket[i], data, ok);
          check(ok, "READ in a stall");
        end
        for (int i = 1; i < 3; i++)
          check(rd_moments_at_answer[ticket[i] % 4096] - rd_moments_at_answer[ticket[i - 1] % 4096] <= 1,
                $sformatf("%0d MOMENT packets between two waiting READ_DATAs",
                          rd_moments_at_answer[ticket[i] % 4096] - rd_moments_at_answer[ticket[i - 1] % 4096]));
        note($sformatf("reads in a stall answered after %0d, %0d, %0d MOMENT packets",
                       rd_moments_at_answer[ticket[0] % 4096] - rd_moments_at_send[ticket[0] % 4096],
                       rd_moments_at_answer[ticket[1] % 4096] - rd_moments_at_send[ticket[0] % 4096],
                       rd_moments_at_answer[ticket[2] % 4096] - rd_moments_at_send[ticket[0] % 4096]));
      end
    join_none

    play(pulse_count);
    wait_moments(processing_ns() + 500000.0);
    adc_end();
    tx_mode = 0;
    reg_read(STATUS, status);
    check(status[DWELL_OVERRUN] == 1'b0, "DWELL_OVERRUN set by back-pressure alone");
    run_stalled_accept();
  endtask

  // Dwell 1 completes with the link shut since before dwell 0 completed, so every MOMENT of dwell 0 is
  // still in the chip. Two gates fit in the two input regions of one lane, so the reader has loaded all
  // of dwell 0 by then and dwell 1 must be accepted, not dropped as an overrun.
  task automatic run_stalled_accept();
    bit [31:0] dwells_then;
    bit [31:0] data;
    bit [31:0] counted;
    int ticket [2];
    int moments_before;
    bit ok;
    load_case("overlap");
    check(gates_effective <= 2 && expected_end == 2 * gates_effective,
          "the stalled completion needs two whole dwells of at most two gates");
    configure();
    reg_write(CTRL, 32'h2);
    reg_write(CTRL, 32'h0);
    predict_framing(pulse_count);
    reg_read(DWELLS, dwells_then);
    moments_before = moments_done;
    expect_moments(0, expected_end);
    count_checks = 1'b0;
    host_gap_max = 0;
    fork
      begin : shut_before_dwell_0
        wait (adc_on);
        wait_adc(15, pl_interval[15] / 2);
        tx_hold_low = 1'b1;
      end
    join_none
    play(pulse_count);

    // dwell 1 done, dwell 0 waiting at the port
    check(tx_hold_low, "the link was not shut before dwell 0 completed");
    check(moments_done == moments_before,
          $sformatf("%0d MOMENT packets left before dwell 1 completed", moments_done - moments_before));
    check(host_tx_valid === 1'b1, "no MOMENT of dwell 0 waiting on the shut link when dwell 1 completed");
    ticket[0] = read_issue(DWELLS);
    ticket[1] = read_issue(STATUS);
    #(5000);
    tx_hold_low = 1'b0;
    read_collect(ticket[0], counted, ok);
    check(ok && counted[15:0] == dwells_then[15:0] + 2 && counted[31:16] == dwells_then[31:16],
          $sformatf("DWELLS 0x%08h after a completion on the shut link, expected two more accepted than 0x%08h",
                    counted, dwells_then));
    read_collect(ticket[1], data, ok);
    check(ok && data[DWELL_OVERRUN] == 1'b0, $sformatf("STATUS 0x%08h after a completion on the shut link", data));

    // both dwells whole and in order, each counted once
    wait_moments(processing_ns());
    adc_end();
    count_checks = 1'b1;
    check(frame_done[pulse_count] == 2 && frame_dropped[pulse_count] == 0, "the overlap case frames two dwells");
    reg_read(DWELLS, data);
    check(data == counted, $sformatf("DWELLS 0x%08h once the link opened, 0x%08h under the stall", data, counted));
    reg_read(STATUS, data);
    check(data[DWELL_OVERRUN] == 1'b0, "DWELL_OVERRUN set by a completion on the shut link");
    note($sformatf("dwell 1 completed on the shut link behind dwell 0, DWELLS 0x%08h", counted));
  endtask

  // Reset values, every RW register, RW0 and W1C, ordering, and writes against a dwell in flight
  task automatic run_registers();
    bit [31:0] data;
    bit [31:0] status;
    bit [31:0] patterns [5];
    bit [31:0] masks [8];
    bit [7:0] writable [8];
    bit [31:0] value;
    int ticket [8];
    bit ok;
    realtime rise;

    watchdog_ns = 2.0e6;
    chip_reset(100.0);
    rise = $realtime;
    wait_active();
    reg_read(CYCLES, data);
    check(real'(data) * core_period <= $realtime - rise && data > 10, $sformatf("CYCLES %0d after %0.0f ns", data,
                                                                            $realtime - rise));
    read_config();
    check_reset_values();

    // RW registers, unused bits reading 0
    patterns = '{32'hFFFFFFFF, 32'h00000000, 32'hA5A5A5A5, 32'h5A5A5A5A, 32'h0001FFFE};
    writable = '{GATES, T1_COUNT, T2_COUNT, TOLERANCE, NCO_FREQ, PASSES, NOTCH_WIDTH, NCO_MODE};
    masks = '{32'h1FF, 32'h1FFFF, 32'h1FFFF, 32'h3FF, 32'hFFFFFFFF, 32'h7, 32'h1, 32'h1};
    for (int r = 0; r < 8; r++)
      foreach (patterns[p]) begin
        value = patterns[p] ^ rand_below(32'hFFFF);
        reg_write(writable[r], value);
        expect_reg(writable[r], value & masks[r], "RW register");
      end

    // CTRL: RX_RESET and PROC_RESET held while 1, BIST_START reads 0 (never written here)
    reg_write(CTRL, 32'hFFFFFFFB);
    expect_reg(CTRL, 32'h3, "CTRL written with every bit but BIST_START");
    reg_read(STATUS, status);
    check(status[3:2] == 2'b00, $sformatf("STATUS 0x%08h with both resets held", status));
    reg_write(CTRL, 32'h1);
    reg_read(STATUS, status);
    check(status[3:2] == 2'b10, $sformatf("STATUS 0x%08h with RX_RESET held", status));
    reg_write(CTRL, 32'h2);
    reg_read(STATUS, status);
    check(status[3:2] == 2'b01, $sformatf("STATUS 0x%08h with PROC_RESET held", status));
    reg_write(CTRL, 32'h0);
    wait_active();

    // W1C and RO bits of STATUS with nothing to clear
    reg_write(STATUS, 32'hFFFFFFFF);
    reg_read(STATUS, status);
    check(status == 32'h0000000C, $sformatf("STATUS 0x%08h after writing all ones", status));

    // RW0: RX_ERRORS
    host_send(raw_packet(READ, 8'd1, '{GATES}, 8'h10));
    expect_reg(RX_ERRORS, 1, "one bad packet");
    reg_write(RX_ERRORS, 32'h00000001);
    expect_reg(RX_ERRORS, 0, "RX_ERRORS after a write");

    // packets execute in order: writes and reads interleaved without waiting
    for (int i = 0; i < 4; i++) begin
      reg_write(T2_COUNT, 1000 + i);
      ticket[i] = read_issue(T2_COUNT);
    end
    for (int i = 0; i < 4; i++) begin
      read_collect(ticket[i], data, ok);
      check(ok && data == 1000 + i, $sformatf("READ after WRITE returned %0d, expected %0d", data, 1000 + i));
    end

    // functional: GATES 0 acts as 1, and writes during a dwell change nothing in it
    load_case("registers");
    gates_override = 0;
    configure();
    expect_moments(0, expected_end);
    fork
      begin : writes_in_flight
        // PASSES and NOTCH_WIDTH while dwell 0 is processed, receiver settings while dwell 1 fills
        wait_adc(16, 30);
        reg_write(PASSES, 32'h1);
        reg_write(NOTCH_WIDTH, (sc_notch & 1) ^ 1);
        wait_adc(18, 20);
        reg_write(GATES, 32'd2);
        reg_write(T1_COUNT, sc_t1 + 100);
        reg_write(T2_COUNT, sc_t2 - 100);
        reg_write(TOLERANCE, 32'd0);
        reg_write(NCO_FREQ, sc_nco ^ 32'h12345678);
        wait_adc(28, 20);
        reg_write(PASSES, sc_passes);
        reg_write(NOTCH_WIDTH, sc_notch);
        reg_write(GATES, 32'd0);
        reg_write(T1_COUNT, sc_t1);
        reg_write(T2_COUNT, sc_t2);
        reg_write(TOLERANCE, sc_tolerance);
        reg_write(NCO_FREQ, sc_nco);
      end
    join_none
    count_checks = 1'b0;
    play(pulse_count);
    wait_moments(processing_ns());
    adc_end();
    predict_framing(pulse_count);
    reg_read(DWELLS, data);
    check(data[15:0] == frame_done[pulse_count] && data[31:16] == frame_dropped[pulse_count],
          $sformatf("DWELLS 0x%08h, expected %0d accepted and %0d dropped", data, frame_done[pulse_count],
                    frame_dropped[pulse_count]));
    // the three gates went to lanes 0, 1 and 2 in turn, as far as there are lanes
    for (int lane = 0; lane < 3; lane++) begin
      reg_read(LANE0_BUSY + lane, data);
      if (lane < lanes)
        check(data > 1000, $sformatf("LANE%0d_BUSY %0d after gates ran on lane %0d", lane, data, lane));
      else
        check(data == 0, $sformatf("LANE%0d_BUSY of an absent lane reads %0d", lane, data));
      reg_read(LANE0_GMAX + lane, data);
      if (lane < lanes)
        check(data > 1000 && data < 5000, $sformatf("LANE%0d_GATE_MAX %0d", lane, data));
      else
        check(data == 0, $sformatf("LANE%0d_GATE_MAX of an absent lane reads %0d", lane, data));
      reg_write(LANE0_GMAX + lane, (lane == 1) ? 32'hFFFFFFFF : 32'h0);
      expect_reg(LANE0_GMAX + lane, 0, $sformatf("LANE%0d_GATE_MAX after a write", lane));
      if (lane >= lanes)
        expect_reg(LANE0_BUSY + lane, 0, $sformatf("LANE%0d_BUSY of an absent lane after a write", lane));
    end
    expect_reg(RX_ERRORS, 0, "RX_ERRORS after writes of every LANEn_GATE_MAX");

    // W1C on a set bit: 0 and the other bit leave it, 1 clears it
    reg_read(STATUS, status);
    check(status[DWELL_DROPPED] == (frame_dropped[pulse_count] > 0), "DWELL_DROPPED after the registers case");
    if (status[DWELL_DROPPED]) begin
      reg_write(STATUS, 32'h0);
      reg_write(STATUS, 32'h2);
      reg_read(STATUS, status);
      check(status[DWELL_DROPPED] == 1'b1, "DWELL_DROPPED cleared by writing 0 to it");
      reg_write(STATUS, 32'h1);
      reg_read(STATUS, status);
      check(status == 32'h0000000C, $sformatf("STATUS 0x%08h after clearing DWELL_DROPPED", status));
    end

    run_overlap();
    run_wide_tolerance();

    // Test mode keeps the clears out of the asynchronous resets of the ADC side, but the synchronous clears
    // of the receiver and the processing side still act, so STATUS shows them. Whether the rx clear lets go
    // again in test mode is not specified, so RX_ACTIVE is not read after it.
    test_mode = 1'b1;
    chip_reset(100.0);
    expect_reg(ID, CHIP_ID, "READ in test mode");
    poll_status(32'hFFFFFFFF, 32'h0000000C, 5000.0, status, ok);
    check(ok, $sformatf("STATUS 0x%08h after reset in test mode", status));
    reg_write(CTRL, 32'h2);
    reg_read(STATUS, status);
    check(status[3:2] == 2'b01, $sformatf("STATUS 0x%08h with CTRL 0x2 in test mode", status));
    reg_write(CTRL, 32'h0);
    reg_read(STATUS, status);
    check(status[3:2] == 2'b11, $sformatf("STATUS 0x%08h after CTRL 0x2 in test mode", status));
    reg_write(CTRL, 32'h3);
    reg_read(STATUS, status);
    check(status[3:2] == 2'b00, $sformatf("STATUS 0x%08h with CTRL 0x3 in test mode", status));
    reg_write(CTRL, 32'h0);
    reg_read(STATUS, status);
    check(status[PROC_ACTIVE] == 1'b1, $sformatf("STATUS 0x%08h after CTRL 0x3 in test mode", status));
    cut_answers_in_test_mode();
    test_mode = 1'b0;
    chip_reset(100.0);
    wait_active();
    expect_reg(CTRL, 32'h0, "CTRL after test mode");
  endtask

  // rst_n in test mode from the READ's last byte on, in 5 ns steps, so that some resets fall while the
  // READ_DATA is still being written into the chip to host FIFO. In test mode that FIFO leaves reset
  // with rst_n, so a writer left running would put the rest of the packet out without its START.
  task automatic cut_answers_in_test_mode();
    bit [31:0] data;
    bit ok;
    int ticket;
    int posted;
    int started;
    int before_link;
    int on_link;
    before_link = 0;
    on_link = 0;
    for (int step = 0; step < 40; step++) begin
      ticket = read_issue(ID);
      posted = host_posted - 1;
      started = read_data_started;
      while (host_done <= posted)
        @(posedge host_clk);
      #(5.0 * step);
      if (read_data_started == started)
        before_link++;
      else
        on_link++;
      chip_reset(30.0);
      read_collect(ticket, data, ok);
      check(!ok || data == CHIP_ID, "READ of ID before rst_n in test mode");
      #(400.0);
    end
    check(before_link > 0 && on_link > 0,
          $sformatf("rst_n after a READ in test mode: %0d before its answer reached the link, %0d after",
                    before_link, on_link));
    expect_reg(ID, CHIP_ID, "READ after the cut answers in test mode");
  endtask

  // TOLERANCE above T1_COUNT and T2_COUNT: the lower bounds are 0, so short intervals match. The receiver
  // registers are written while RX_RESET is held, over the overlap case's values and an NCO_FREQ and
  // NCO_MODE set just before, so the dwell matches the model only if the receiver takes the new ones.
  task automatic run_wide_tolerance();
    bit [31:0] data;
    bit [31:0] dwells_then;
    bit [31:0] status;
    load_case("wide_tolerance");
    reg_write(PASSES, sc_passes);
    reg_write(NOTCH_WIDTH, sc_notch);
    reg_write(NCO_FREQ, sc_nco ^ NCO_ALTERNATE);
    reg_write(NCO_MODE, !sc_nco_restart);

    // receiver registers under the rx clear
    reg_write(CTRL, 32'h1);
    reg_write(GATES, sc_gates);
    reg_write(T1_COUNT, sc_t1);
    reg_write(T2_COUNT, sc_t2);
    reg_write(TOLERANCE, sc_tolerance);
    reg_write(NCO_FREQ, sc_nco);
    reg_write(NCO_MODE, sc_nco_restart);
    expect_reg(GATES, sc_gates & 32'h1FF, "written under RX_RESET");
    expect_reg(T1_COUNT, sc_t1 & 32'h1FFFF, "written under RX_RESET");
    expect_reg(T2_COUNT, sc_t2 & 32'h1FFFF, "written under RX_RESET");
    expect_reg(TOLERANCE, sc_tolerance & 32'h3FF, "written under RX_RESET");
    expect_reg(NCO_FREQ, sc_nco, "written under RX_RESET");
    expect_reg(NCO_MODE, sc_nco_restart, "written under RX_RESET");
    reg_read(STATUS, status);
    check(status[RX_ACTIVE] == 1'b0, $sformatf("STATUS 0x%08h while the receiver registers are written", status));
    expect_reg(CTRL, 32'h1, "CTRL while the receiver registers are written");
    reg_write(CTRL, 32'h0);
    rx_hunting = 1'b1;

    reg_write(CTRL, 32'h2);
    reg_write(CTRL, 32'h0);
    predict_framing(pulse_count);
    check(frame_done[pulse_count] == 1, "the wide_tolerance case needs one accepted dwell");
    reg_read(DWELLS, dwells_then);
    expect_moments(0, expected_end);
    play(pulse_count);
    wait_moments(processing_ns());
    adc_end();
    reg_read(DWELLS, data);
    check(data == dwells_then + 1, $sformatf("DWELLS 0x%08h, expected one more accepted than 0x%08h", data, dwells_then));
  endtask

  // Dwell 1 completes while dwell 0 is still in the lane and takes another NOTCH_WIDTH at its bank swap.
  // A pulse's samples after gate G-1 change nothing, so the bench plays every interval as 100 G samples,
  // which leaves the model's moments valid.
  bit [79:0] second_lines [0:63];

  int moments_then = 0;

  task automatic run_overlap();
    bit [31:0] dwells_then;
    bit [31:0] data;
    string path;
    load_case("overlap");
    path = "tests/cases/overlap_notch0.expected.hex";
    check(file_exists(path), {path, " missing"});
    for (int i = 0; i < 64; i++)
      second_lines[i] = END_LINE;
    $readmemh(path, second_lines);
    check(expected_end == 2 * gates_effective && second_lines[expected_end] == END_LINE,
          "the overlap cases need two whole dwells each");
    for (int i = gates_effective; i < expected_end; i++)
      expected[i] = second_lines[i];
    // the shortened intervals must leave the receiver's NCO where the model's are
    for (int k = 0; k < pulse_count; k++)
      check(pl_carrier[k + 1] - pl_carrier[k] == sc_nco * (100 * gates_effective),
            $sformatf("line %0d of the overlap case turns the NCO differently when shortened", k));
    for (int k = 0; k <= pulse_count; k++)
      pl_interval[k] = 100 * gates_effective;
    sc_t1 = 100 * gates_effective;
    sc_t2 = sc_t1;
    gates_override = -1;
    configure();

    // PROC_RESET numbers the next dwell 0 again
    reg_write(CTRL, 32'h2);
    reg_write(CTRL, 32'h0);
    reg_read(DWELLS, dwells_then);
    moments_then = moments_done;
    expect_moments(0, expected_end);
    fork
      begin : notch_for_dwell_1
        wait (adc_on);
        wait_adc(17, 20);
        reg_write(NOTCH_WIDTH, sc_notch ^ 1);
        wait_adc(32, 1);
        check(moments_done - moments_then < gates_effective, "dwell 0 was out before dwell 1 completed");
      end
    join_none
    play(pulse_count);
    wait_moments(processing_ns());
    adc_end();
    reg_read(DWELLS, data);
    check(data[15:0] == dwells_then[15:0] + 2 && data[31:16] == dwells_then[31:16],
          $sformatf("DWELLS 0x%08h after two overlapping dwells (was 0x%08h)", data, dwells_then));
    reg_read(STATUS, data);
    check(data[DWELL_OVERRUN] == 1'b0, "DWELL_OVERRUN set by overlapping dwells");
  endtask

  // Partial resets against the stream, each timed by where its WRITE starts against the ADC samples
  task automatic run_reset_timing();
    watchdog_ns = 3.0e6;
    start_chip(100.0);
    run_rx_short();
    run_rx_offsets();
    run_rx_stale();
    run_proc_offsets();
  endtask

  // RX_RESET just after syncs, one sample later in each block, each followed by a dwell compared exactly
  // and counted at every checkpoint. The samples written to the ADC FIFO before the reset must not come
  // out again after it, since a sync among them would start the dwell one pulse early.
  task automatic run_rx_stale();
    int trial;
    load_case("rx_stale");
    configure();
    reg_write(CTRL, 32'h2);
    reg_write(CTRL, 32'h0);
    reg_write(STATUS, 32'h3);
    clear_rx_styles();
    trial = 0;
    for (int k = 1; k < pulse_count; k++) begin
      if (!(pl_flags[k] & FLAG_RX_RESET))
        continue;
      rx_style[k] = 3;
      rx_argument[k] = 26 - trial;
      rx_prepare[k - 1] = k;
      trial++;
    end
    check(trial == 12, "the rx_stale case needs 12 rx resets");
    expect_moments(0, expected_end);
    play(pulse_count);
    wait_moments(processing_ns());
    adc_end();
    clear_rx_styles();
  endtask

  // One-cycle rx resets, and syncs right after RX_ACTIVE reads 1, each followed by a dwell compared exactly
  task automatic run_rx_short();
    bit [31:0] counts_then;
    bit [31:0] counts_now;
    bit [31:0] status;
    int trial;
    int taken;
    int moments_then;
    int accepted;
    int dropped;
    load_case("rx_short");
    configure();
    reg_write(CTRL, 32'h2);
    reg_write(CTRL, 32'h0);
    predict_framing(pulse_count);
    check(gates_effective == 1, "the rx_short case needs one gate a dwell");

    // a proc reset in every flagged line numbers the next dwell 0
    for (int i = 0; i < expected_end; i++)
      expected[i][79:72] = 0;
    // three one-cycle resets, then two syncs timed by STATUS READs
    count_shut_reads(taken);
    check(taken >= 3, "fewer than three READs taken with the link shut");
    shut_reads = taken;
    clear_rx_styles();
    trial = 0;
    for (int k = 3; k < pulse_count; k++) begin
      if (!(pl_flags[k] & FLAG_RX_RESET))
        continue;
      if (trial < 3) begin
        rx_style[k] = 1;
        rx_argument[k] = taken - 2;
        rx_open_at[k] = 10 + 20 * trial;
        rx_prepare[k - 3] = k;
      end else begin
        rx_style[k] = 2;
        rx_argument[k] = trial - 2;
      end
      trial++;
    end
    check(trial == 5, "the rx_short case needs five rx resets");

    count_checks = 1'b0;
    probes_conclusive = 0;
    reg_write(STATUS, 32'h3);
    reg_read(DWELLS, counts_then);
    moments_then = moments_done;
    expect_moments(0, expected_end);
    play(pulse_count);
    wait_moments(processing_ns());
    adc_end();
    clear_rx_styles();
    count_checks = 1'b1;

    // a dwell whose sync was not taken after an inconclusive READ is dropped in its pulse 14
    reg_read(DWELLS, counts_now);
    accepted = counts_now[15:0] - counts_then[15:0];
    dropped = counts_now[31:16] - counts_then[31:16];
    check(accepted == moments_done - moments_then,
          $sformatf("%0d dwells accepted, %0d arrived", accepted, moments_done - moments_then));
    check(accepted + dropped == frame_done[pulse_count] + frame_dropped[pulse_count] &&
          dropped - frame_dropped[pulse_count] == frame_done[pulse_count] - accepted,
          $sformatf("DWELLS 0x%08h after the rx_short case (was 0x%08h)", counts_now, counts_then));
    check(probes_conclusive > 0, "no STATUS READ in a row showed RX_ACTIVE before its sync");
    reg_read(STATUS, status);
    check(status[1:0] == 2'b01, $sformatf("STATUS 0x%08h after the rx_short case", status));
  endtask

  // RX_RESET around the syncs that complete a dwell with its last gate still due, and around syncs that
  // end a bad interval. Each is counted once, and DWELL_DROPPED is set exactly when it was a drop.
  task automatic run_rx_offsets();
    bit [31:0] counts_then;
    bit [31:0] counts_now;
    bit [31:0] status;
    bit ok;
    bit done;
    int completions;
    int drops;
    int offset;
    int accepted;
    int dropped;
    int accepted_seen;
    int dropped_seen;
    int packet;
    real where;
    load_case("rx_offsets");
    configure();
    reg_write(CTRL, 32'h2);
    reg_write(CTRL, 32'h0);
    predict_framing(pulse_count);
    check(gates_effective == 1, "the rx_offsets case needs one gate a dwell");
    count_dwell = -1;
    count_gate = 0;
    count_whole = 0;
    moment_mode = 3;
    adc_begin(pulse_count);
    reg_write(STATUS, 32'h3);
    reg_read(DWELLS, counts_then);

    completions = 0;
    drops = 0;
    accepted_seen = 0;
    dropped_seen = 0;
    for (int k = 1; k <= pulse_count; k++) begin
      done = frame_done[k] > frame_done[k - 1];
      if (!done && frame_dropped[k] == frame_dropped[k - 1])
        continue;
      // one sample apart around the sync's arrival and around the last gate's write
      if (!done)
        offset = -27 + drops;
      else if (completions < 8)
        offset = -21 + completions;
      else if (completions < 12)
        offset = -8 + 4 * (completions - 8);
      else
        offset = -2 + completions;
      if (offset < 0)
        wait_adc(k - 1, pl_interval[k - 1] + offset);
      else
        wait_adc(k, offset);
      packet = host_posted;
      reg_write(CTRL, 32'h1);
      reg_write(CTRL, 32'h0);
      poll_status(32'h04, 32'h04, 20000.0, status, ok);
      check(ok && !adc_reached(k + 1, 0), $sformatf("RX_ACTIVE not back before sync %0d", k + 1));
      wait_adc(k, 1);
      where = host_first_taken[packet % 4096] - adc_sync_time[k];

      reg_read(DWELLS, counts_now);
      reg_read(STATUS, status);
      accepted = counts_now[15:0] - counts_then[15:0];
      dropped = counts_now[31:16] - counts_then[31:16];
      counts_then = counts_now;
      if (done) begin
        check(accepted + dropped == 1,
              $sformatf("RX_RESET at %0.0f ns from the sync ending pulse 15: %0d accepted, %0d dropped", where,
                        accepted, dropped));
        accepted_seen += accepted;
        dropped_seen += dropped;
        completions++;
      end else begin
        check(accepted == 0 && dropped == 1,
              $sformatf("RX_RESET at %0.0f ns from a bad interval's sync: %0d accepted, %0d dropped", where, accepted,
                        dropped));
        drops++;
      end
      check(status[DWELL_DROPPED] == (dropped > 0) && status[DWELL_OVERRUN] == 1'b0,
            $sformatf("STATUS 0x%08h after %0d dropped", status, dropped));
      note($sformatf("RX_RESET WRITE from %0.0f ns against sync %0d %s: %0d accepted, %0d dropped", where, k,
                     done ? "ending pulse 15" : "ending a bad interval", accepted, dropped));
      if (status[DWELL_DROPPED])
        reg_write(STATUS, 32'h1);
    end
    check(completions == 20 && drops == 20, "the rx_offsets case needs 20 dwells and 20 bad intervals");
    check(accepted_seen > 0 && dropped_seen > 0, "the offsets around the syncs ending pulse 15 gave one outcome only");

    wait_adc(pulse_count, 200);
    adc_end();
    #(processing_ns());
    reg_read(DWELLS, counts_now);
    check(counts_now == counts_then, $sformatf("DWELLS 0x%08h moved to 0x%08h after the last rx reset", counts_then,
                                               counts_now));
    check(count_whole == accepted_seen,
          $sformatf("%0d dwells accepted, %0d arrived whole", accepted_seen, count_whole));
    moment_mode = 0;
  endtask

  // PROC_RESET around dwell completions. A completion under the clear is an overrun and sends nothing,
  // one before it is accepted and abandoned, and one after the release is accepted, numbered 0 and whole.
  task automatic run_proc_offsets();
    bit [31:0] counts_then;
    bit [31:0] counts_now;
    bit [31:0] status;
    int trial;
    int offset;
    int accepted;
    int dropped;
    int outcome [3];
    int short_outcome [3];
    int packet;
    bit short_clear;
    realtime opened;
    real where;
    string what;
    load_case("proc_offsets");
    configure();
    reg_write(CTRL, 32'h2);
    reg_write(CTRL, 32'h0);
    predict_framing(pulse_count);
    check(gates_effective == 1 && expected_end == frame_done[pulse_count],
          "the proc_offsets case needs one gate a dwell and every dwell in the file");
    trial_line = 0;
    trial_moments = 0;
    moment_mode = 4;
    adc_begin(pulse_count);
    reg_write(STATUS, 32'h3);
    reg_read(DWELLS, counts_then);

    trial = 0;
    outcome = '{0, 0, 0};
    short_outcome = '{0, 0, 0};
    for (int k = 1; k <= pulse_count; k++) begin
      if (frame_done[k] == frame_done[k - 1])
        continue;
      trial_line = frame_done[k - 1];
      trial_moments = 0;
      short_clear = trial >= 12;
      if (short_clear) begin
        // three passes over the cycle in which the completion meets the clear, each at another core_clk phase
        offset = -7 + (trial - 12) % 8;
        wait_after_sync(k - 16, 1700);
        queue_short_ctrl(32'h2, shut_reads - 2);
      end else begin
        // whole dwells to overruns, then overruns to abandoned dwells, one sample a dwell
        offset = (trial < 6) ? -40 + trial : -26 + trial;
      end
      if (offset < 0)
        wait_adc(k - 1, pl_interval[k - 1] + offset);
      else
        wait_adc(k, offset);
      if (short_clear) begin
        opened = $realtime;
        tx_hold_low = 1'b0;
        collect_queued_reads();
      end else begin
        packet = host_posted;
        reg_write(CTRL, 32'h2);
        reg_write(CTRL, 32'h0);
      end
      wait_after_sync(k, 1300);
      where = (short_clear ? opened : host_first_taken[packet % 4096]) - adc_sync_time[k];

      reg_read(DWELLS, counts_now);
      reg_read(STATUS, status);
      accepted = counts_now[15:0] - counts_then[15:0];
      dropped = counts_now[31:16] - counts_then[31:16];
      counts_then = counts_now;
      check(accepted + dropped == 1 && status[DWELL_OVERRUN] == (dropped == 1) && status[DWELL_DROPPED] == 1'b0 &&
            status[PROC_ACTIVE] == 1'b1,
            $sformatf("PROC_RESET at %0.0f ns from a completion: %0d accepted, %0d dropped, STATUS 0x%08h", where,
                      accepted, dropped, status));
      if (dropped == 1) begin
        what = "overrun";
        outcome[0]++;
        short_outcome[0] += short_clear;
        check(trial_moments == 0, "MOMENT of a dwell dropped as an overrun");
      end else if (trial_moments == 0) begin
        what = "accepted and abandoned";
        outcome[1]++;
        short_outcome[1] += short_clear;
      end else begin
        what = "accepted whole";
        outcome[2]++;
        short_outcome[2] += short_clear;
        check(trial_moments == gates_effective, $sformatf("%0d MOMENT packets of a dwell of %0d gates", trial_moments,
                                                          gates_effective));
      end
      note($sformatf("%s from %0.0f ns against the completion at sync %0d: %s",
                     short_clear ? "one-cycle PROC_RESET, link open" : "PROC_RESET WRITE", where, k, what));
      if (status[DWELL_OVERRUN])
        reg_write(STATUS, 32'h2);
      trial++;
    end
    check(trial == 36, "the proc_offsets case needs 36 dwells");
    check(outcome[0] - short_outcome[0] > 0 && outcome[1] - short_outcome[1] > 0 && outcome[2] - short_outcome[2] > 0,
          $sformatf("the held PROC_RESETs gave %0d overruns, %0d abandoned and %0d whole dwells, not all three",
                    outcome[0] - short_outcome[0], outcome[1] - short_outcome[1], outcome[2] - short_outcome[2]));
    // a clear of one cycle still makes an overrun of the dwell that completes in that cycle
    check(short_outcome[0] > 0 && short_outcome[1] > 0 && short_outcome[2] > 0,
          $sformatf("the one-cycle PROC_RESETs gave %0d overruns, %0d abandoned and %0d whole dwells, not all three",
                    short_outcome[0], short_outcome[1], short_outcome[2]));
    adc_end();
    moment_mode = 0;
  endtask

  // -------------------------------------------------------------------------
  // Main

  // BIST by the pin around the syncs that complete a dwell with its last gate still due. The dwell is
  // accepted or dropped and counted once, and the dwell after the last BIST is numbered 0 and whole.
  real bist_offsets_ns [$] = '{200.0, 450.0};

  task automatic run_bist_offsets();
    bit [31:0] counts_then;
    bit [31:0] counts_now;
    bit [31:0] status;
    bit ok;
    int trial;
    int accepted;
    int dropped;
    int accepted_seen;
    int dropped_seen;
    int moments_then;
    realtime sync_due;
    realtime started;
    watchdog_ns = 1.0e6 + 500000.0 * bist_offsets_ns.size();
    read_timeout_ns = 400000.0;
    start_chip(100.0);
    load_case("bist_offsets");
    configure();
    check(gates_effective == 1, "the bist_offsets case needs one gate a dwell");
    count_dwell = -1;
    count_gate = 0;
    count_whole = 0;
    moment_mode = 3;
    adc_begin(pulse_count);
    reg_write(STATUS, 32'h3);

    trial = 0;
    accepted_seen = 0;
    dropped_seen = 0;
    for (int k = 1; k < pulse_count; k++) begin
      if (!(pl_flags[k] & FLAG_BIST))
        continue;
      wait_adc(k - 8, 4);
      reg_read(DWELLS, counts_then);
      moments_then = moments_done;

      // the sync of line k is sent 30 samples after this edge
      wait_adc(k - 1, pl_interval[k - 1] - 30);
      sync_due = $realtime + adc_skew_ns + 300.0;
      #(sync_due + bist_offsets_ns[trial] - $realtime);
      bist_start = 1'b1;
      started = $realtime;
      repeat (6) @(posedge core_clk);
      #1.1;
      bist_start = 1'b0;

      poll_status(32'h20, 32'h20, 600000.0, status, ok);
      check(adc_sync_time[k] == sync_due,
            $sformatf("sync %0d sent at %0.1f ns, expected %0.1f ns", k, adc_sync_time[k], sync_due));
      check(ok && status[BIST_PASS] && status[11:8] == 4'hF, $sformatf("STATUS 0x%08h after BIST", status));
      await_rx_active(k, 1'b1);
      reg_read(DWELLS, counts_now);
      reg_read(STATUS, status);
      accepted = counts_now[15:0] - counts_then[15:0];
      dropped = counts_now[31:16] - counts_then[31:16];
      check(accepted + dropped == 1,
            $sformatf("BIST at %0.0f ns from the sync ending pulse 15: %0d accepted, %0d dropped", started - sync_due,
                      accepted, dropped));
      check(status[DWELL_DROPPED] == (dropped > 0) && status[DWELL_OVERRUN] == 1'b0,
            $sformatf("STATUS 0x%08h after %0d dropped", status, dropped));
      // an accepted dwell is abandoned by BIST and may send its gate or not, a dropped one sends nothing
      check(moments_done - moments_then <= accepted,
            $sformatf("%0d MOMENT packets of a dwell %s at BIST", moments_done - moments_then,
                      accepted ? "accepted" : "dropped"));
      note($sformatf("BIST at %0.0f ns from sync %0d ending pulse 15: %0d accepted, %0d dropped, %0d MOMENT",
                     started - sync_due, k, accepted, dropped, moments_done - moments_then));
      accepted_seen += accepted;
      dropped_seen += dropped;
      if (status[DWELL_DROPPED])
        reg_write(STATUS, 32'h1);
      count_dwell = -1;
      trial++;
    end
    check(trial == bist_offsets_ns.size(), $sformatf("the bist_offsets case has %0d BIST lines, the run %0d offsets",
                                                     trial, bist_offsets_ns.size()));
    check(accepted_seen > 0 && dropped_seen > 0, "the BIST offsets around the syncs ending pulse 15 gave one outcome only");

    // the dwell after the last BIST
    reg_read(DWELLS, counts_then);
    moments_then = moments_done;
    wait_adc(pulse_count, 200);
    adc_end();
    #(processing_ns());
    reg_read(DWELLS, counts_now);
    reg_read(STATUS, status);
    check(counts_now[15:0] - counts_then[15:0] == 1 && counts_now[31:16] == counts_then[31:16],
          $sformatf("DWELLS 0x%08h after the dwell that follows BIST (was 0x%08h)", counts_now, counts_then));
    check(status[1:0] == 2'b00, $sformatf("STATUS 0x%08h after the dwell that follows BIST", status));
    check(moments_done - moments_then == 1 && last_moment == expected[expected_end - 1],
          $sformatf("after BIST: %0d MOMENT, last %s", moments_done - moments_then, moment_text(last_moment)));
    if (last_moment != expected[expected_end - 1] && !finished)
      $display("               expected %s", moment_text(expected[expected_end - 1]));
    moment_mode = 0;
  endtask

  int run_number = 0;
  bit run_ended = 1'b0;


  initial begin
    wait (run_number == 1);
    run_workload();
    run_ended = 1'b1;
  end

  initial begin
    wait (run_number == 2);
    run_full_gates();
    run_ended = 1'b1;
  end

  initial begin
    wait (run_number == 3);
    run_clutter();
    run_ended = 1'b1;
  end

  initial begin
    wait (run_number == 4);
    run_framing();
    run_ended = 1'b1;
  end

  initial begin
    wait (run_number == 5);
    run_resets();
    run_ended = 1'b1;
  end

  initial begin
    wait (run_number == 6);
    run_bist();
    run_ended = 1'b1;
  end

  initial begin
    wait (run_number == 7);
    run_host_errors();
    run_ended = 1'b1;
  end

  initial begin
    wait (run_number == 8);
    run_overrun();
    run_ended = 1'b1;
  end

  initial begin
    wait (run_number == 9);
    run_backpressure();
    run_ended = 1'b1;
  end

  initial begin
    wait (run_number == 10);
    run_registers();
    run_ended = 1'b1;
  end

  initial begin
    wait (run_number == 11);
    run_reset_timing();
    run_ended = 1'b1;
  end

  initial begin
    wait (run_number == 12);
    run_bist_offsets();
    run_ended = 1'b1;
  end

  initial begin
    int seed;
    bytes_t text;
    bit [7:0] crc;

    if ($value$plusargs("seed=%d", seed))
      rng = rng ^ seed;
    void'($value$plusargs("test=%s", test_name));

    // the link's reference values
    text = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    crc = 0;
    foreach (text[i])
      crc = crc8(crc, text[i]);
    check(crc == 8'hF4, "bench CRC-8 of \"123456789\"");
    text = read_packet(ID);
    check(text.size() == 5 && text[4] == 8'hC3, "bench READ of ID");

    note($sformatf("test %s, core_clk %0.3f ns", test_name, core_period));
    case (test_name)
      "workload":     run_number = 1;
      "full_gates":   run_number = 2;
      "clutter":      run_number = 3;
      "framing":      run_number = 4;
      "resets":       run_number = 5;
      "bist":         run_number = 6;
      "host_errors":  run_number = 7;
      "overrun":      run_number = 8;
      "backpressure": run_number = 9;
      "registers":    run_number = 10;
      "reset_timing": run_number = 11;
      "bist_offsets": run_number = 12;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        run_ended = 1'b1;
      end
    endcase
    wait (run_ended);

    // nothing stray afterwards
    #(5000);
    check(rd_ticket_queue.size() == 0, "READs left unanswered");
    finish_run();
  end

endmodule
