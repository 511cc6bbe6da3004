// Register file. It executes the host commands from host_rx in order, one at
// a time, holds the configuration and the counters, and hands READ answers to
// host_tx. Unknown addresses, writes to read-only registers and packets that
// host_rx dropped are counted in RX_ERRORS and get no answer.

module cfg_regs #(
    parameter LANES = 2,
    parameter [31:0] CHIP_ID = 32'h52535001,
    parameter REVISION_FROM_PINS = 0
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire [3:0]            id_revision,

    input  wire                  cmd_valid,
    input  wire [1:0]            cmd_kind,
    input  wire [7:0]            cmd_addr,
    input  wire [31:0]           cmd_data,
    output wire                  cmd_ready,

    output reg                   rsp_valid,
    output reg  [7:0]            rsp_addr,
    output reg  [31:0]           rsp_data,
    input  wire                  rsp_ready,

    input  wire                  dwell_dropped,
    input  wire                  dwell_accepted,
    input  wire                  dwell_overrun,
    input  wire                  rx_active,
    input  wire                  proc_active,
    input  wire [LANES-1:0]      lane_busy,
    input  wire [LANES-1:0]      lane_gate_done,
    input  wire [16*LANES-1:0]   lane_gate_cycles,

    input  wire                  bist_start_pin,
    input  wire                  bist_busy,
    input  wire                  bist_done,
    input  wire                  bist_pass,
    input  wire [3:0]            bist_fail_id,
    output reg                   bist_start,

    output wire                  rx_reset_request,
    output wire                  proc_reset_request,

    output reg  [8:0]            cfg_gates,
    output reg  [16:0]           cfg_t1,
    output reg  [16:0]           cfg_t2,
    output reg  [9:0]            cfg_tolerance,
    output reg  [31:0]           cfg_nco_freq,
    output reg                   cfg_nco_restart,
    output reg  [2:0]            cfg_passes,
    output reg                   cfg_notch
);

    localparam [7:0] ADDR_ID = 8'h00;
    localparam [7:0] ADDR_CTRL = 8'h01;
    localparam [7:0] ADDR_STATUS = 8'h02;
    localparam [7:0] ADDR_GATES = 8'h03;
    localparam [7:0] ADDR_T1_COUNT = 8'h04;
    localparam [7:0] ADDR_T2_COUNT = 8'h05;
    localparam [7:0] ADDR_TOLERANCE = 8'h06;
    localparam [7:0] ADDR_NCO_FREQ = 8'h07;
    localparam [7:0] ADDR_PASSES = 8'h08;
    localparam [7:0] ADDR_NOTCH_WIDTH = 8'h09;
    localparam [7:0] ADDR_DWELLS = 8'h0A;
    localparam [7:0] ADDR_RX_ERRORS = 8'h0B;
    localparam [7:0] ADDR_CYCLES = 8'h0C;
    localparam [7:0] ADDR_CONFIG = 8'h0D;
    localparam [7:0] ADDR_NCO_MODE = 8'h0E;

    // command decode
    wire execute = cmd_valid & cmd_ready;
    wire kind_write = (cmd_kind == 2'd0);
    wire kind_read = (cmd_kind == 2'd1);

    // lane rows 0x10 to 0x12 and 0x14 to 0x16
    wire lane_row = (cmd_addr[7:3] == 5'b00010) & (cmd_addr[1:0] != 2'b11);
    wire lane_busy_row = lane_row & ~cmd_addr[2];

    wire in_map = (cmd_addr <= ADDR_NCO_MODE) | lane_row;
    wire read_only = (cmd_addr == ADDR_ID) | (cmd_addr == ADDR_DWELLS) | (cmd_addr == ADDR_CYCLES) | (cmd_addr == ADDR_CONFIG) | lane_busy_row;
    wire writable = in_map & ~read_only;

    wire do_write = execute & kind_write & writable;
    wire do_read = execute & kind_read & in_map;
    wire command_error = execute & ~(kind_write & writable) & ~(kind_read & in_map);

    wire write_ctrl = do_write & (cmd_addr == ADDR_CTRL);
    wire write_status = do_write & (cmd_addr == ADDR_STATUS);
    wire write_errors = do_write & (cmd_addr == ADDR_RX_ERRORS);

    // one command in flight, the READ answer waits in rsp
    assign cmd_ready = ~rsp_valid;

    // configuration
    reg ctrl_rx_reset, ctrl_proc_reset;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl_rx_reset <= 1'b0;
            ctrl_proc_reset <= 1'b0;
            cfg_gates <= 9'd256;
            cfg_t1 <= 17'd60000;
            cfg_t2 <= 17'd90000;
            cfg_tolerance <= 10'd32;
            cfg_nco_freq <= 32'h40000000;
            cfg_nco_restart <= 1'b0;
            cfg_passes <= 3'd4;
            cfg_notch <= 1'b1;
        end else if (do_write) begin
            case (cmd_addr)
                ADDR_CTRL: begin
                    ctrl_rx_reset <= cmd_data[0];
                    ctrl_proc_reset <= cmd_data[1];
                end
                ADDR_GATES: cfg_gates <= cmd_data[8:0];
                ADDR_T1_COUNT: cfg_t1 <= cmd_data[16:0];
                ADDR_T2_COUNT: cfg_t2 <= cmd_data[16:0];
                ADDR_TOLERANCE: cfg_tolerance <= cmd_data[9:0];
                ADDR_NCO_FREQ: cfg_nco_freq <= cmd_data;
                ADDR_NCO_MODE: cfg_nco_restart <= cmd_data[0];
                ADDR_PASSES: cfg_passes <= cmd_data[2:0];
                ADDR_NOTCH_WIDTH: cfg_notch <= cmd_data[0];
                default: ;
            endcase
        end
    end

    assign rx_reset_request = ctrl_rx_reset;
    assign proc_reset_request = ctrl_proc_reset;

    // bist_start pin edge
    // The synchronizer resets to 0, so the edge detector stays disarmed
    // until the synchronizer holds a real sample. A pin held high through
    // reset then starts nothing.
    wire       pin_sync;
    reg  [1:0] pin_settle;
    reg        pin_last;

    sync_cell bist_pin_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(bist_start_pin),
        .q(pin_sync)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_settle <= 2'b00;
            pin_last <= 1'b1;
        end else begin
            pin_settle <= {pin_settle[0], 1'b1};
            pin_last <= pin_settle[1] ? pin_sync : 1'b1;
        end
    end

    wire pin_rise = pin_settle[1] & pin_sync & ~pin_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            bist_start <= 1'b0;
        else
            bist_start <= pin_rise | (write_ctrl & cmd_data[2]);
    end

    // STATUS sticky bits, a new event wins over the clear
    reg status_dropped;
    reg status_overrun;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_dropped <= 1'b0;
            status_overrun <= 1'b0;
        end else begin
            status_dropped <= dwell_dropped | (status_dropped & ~(write_status & cmd_data[0]));
            status_overrun <= dwell_overrun | (status_overrun & ~(write_status & cmd_data[1]));
        end
    end

    wire [31:0] status = {20'd0, bist_fail_id, 1'b0, bist_pass, bist_done, bist_busy,
                          proc_active, rx_active, status_overrun, status_dropped};

    // dwell counters, an overrun is a dropped dwell too
    reg [15:0] dwells_accepted;
    reg [15:0] dwells_dropped;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dwells_accepted <= 16'd0;
            dwells_dropped <= 16'd0;
        end else begin
            dwells_accepted <= dwells_accepted + {15'd0, dwell_accepted};
            dwells_dropped <= dwells_dropped + {15'd0, dwell_dropped} + {15'd0, dwell_overrun};
        end
    end

    // host errors, saturating
    reg [15:0] rx_errors;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            rx_errors <= 16'd0;
        else if (write_errors)
            rx_errors <= 16'd0;
        else if (command_error && rx_errors != 16'hFFFF)
            rx_errors <= rx_errors + 16'd1;
    end

    // core cycles
    reg [31:0] cycles;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cycles <= 32'd0;
        else
            cycles <= cycles + 32'd1;
    end

    // lane statistics
    wire [31:0] lane_busy_count [0:2];
    wire [15:0] lane_gate_max [0:2];

    genvar lane;
    generate
        for (lane = 0; lane < 3; lane = lane + 1) begin : lane_stats
            if (lane < LANES) begin : present
                reg [31:0] busy_count;
                reg [15:0] gate_max;
                wire [15:0] gate_cycles = lane_gate_cycles[16*lane +: 16];
                wire clear_max = do_write & (cmd_addr == 8'h14 + lane);

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n)
                        busy_count <= 32'd0;
                    else if (lane_busy[lane])
                        busy_count <= busy_count + 32'd1;
                end

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n)
                        gate_max <= 16'd0;
                    else if (clear_max)
                        gate_max <= 16'd0;
                    else if (lane_gate_done[lane] && gate_cycles > gate_max)
                        gate_max <= gate_cycles;
                end

                assign lane_busy_count[lane] = busy_count;
                assign lane_gate_max[lane] = gate_max;
            end else begin : absent
                assign lane_busy_count[lane] = 32'd0;
                assign lane_gate_max[lane] = 16'd0;
            end
        end
    endgenerate

    // read multiplexer
    reg [31:0] read_value;

    always @(*) begin
        case (cmd_addr)
            ADDR_ID: read_value = REVISION_FROM_PINS ? {CHIP_ID[31:4], id_revision} : CHIP_ID;
            ADDR_CTRL: read_value = {30'd0, ctrl_proc_reset, ctrl_rx_reset};
            ADDR_STATUS: read_value = status;
            ADDR_GATES: read_value = {23'd0, cfg_gates};
            ADDR_T1_COUNT: read_value = {15'd0, cfg_t1};
            ADDR_T2_COUNT: read_value = {15'd0, cfg_t2};
            ADDR_TOLERANCE: read_value = {22'd0, cfg_tolerance};
            ADDR_NCO_FREQ: read_value = cfg_nco_freq;
            ADDR_PASSES: read_value = {29'd0, cfg_passes};
            ADDR_NOTCH_WIDTH: read_value = {31'd0, cfg_notch};
            ADDR_DWELLS: read_value = {dwells_dropped, dwells_accepted};
            ADDR_RX_ERRORS: read_value = {16'd0, rx_errors};
            ADDR_CYCLES: read_value = cycles;
            ADDR_CONFIG: read_value = LANES;
            ADDR_NCO_MODE: read_value = {31'd0, cfg_nco_restart};
            8'h10: read_value = lane_busy_count[0];
            8'h11: read_value = lane_busy_count[1];
            8'h12: read_value = lane_busy_count[2];
            8'h14: read_value = {16'd0, lane_gate_max[0]};
            8'h15: read_value = {16'd0, lane_gate_max[1]};
            8'h16: read_value = {16'd0, lane_gate_max[2]};
            default: read_value = 32'd0;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rsp_valid <= 1'b0;
            rsp_addr <= 8'd0;
            rsp_data <= 32'd0;
        end else if (do_read) begin
            rsp_valid <= 1'b1;
            rsp_addr <= cmd_addr;
            rsp_data <= read_value;
        end else if (rsp_ready) begin
            rsp_valid <= 1'b0;
        end
    end

endmodule
