// Host receive path. It deframes host packets on host_clk and passes each one
// to the core as a single command through the host-to-core FIFO, either a
// WRITE or READ with its address and data or a drop for a packet that broke the
// framing rules, so the register file counts every error in one place. After
// an error or reset, bytes are ignored until the next START.

module host_rx (
    input  wire        test_mode,
    input  wire        test_rst_n,

    input  wire        host_clk,
    input  wire        host_rst_n,
    input  wire [7:0]  host_rx_data,
    input  wire        host_rx_valid,
    output wire        host_rx_ready,

    input  wire        core_clk,
    input  wire        core_rst_n,
    output wire        cmd_valid,
    output wire [1:0]  cmd_kind,
    output wire [7:0]  cmd_addr,
    output wire [31:0] cmd_data,
    input  wire        cmd_ready
);

    localparam [7:0] START = 8'h7E;
    localparam [7:0] ESCAPE = 8'h7D;

    localparam [1:0] KIND_WRITE = 2'd0;
    localparam [1:0] KIND_READ = 2'd1;
    localparam [1:0] KIND_DROP = 2'd2;

    localparam [2:0] HUNT = 3'd0;
    localparam [2:0] TYPE = 3'd1;
    localparam [2:0] LENGTH = 3'd2;
    localparam [2:0] PAYLOAD = 3'd3;
    localparam [2:0] CHECK = 3'd4;

    // pin registers
    // Only the ready AND sits in front of these, because the host inputs
    // arrive 10 ns into the 20 ns cycle.
    reg [7:0] in_byte;
    reg       in_valid;
    reg       ready;

    always @(posedge host_clk or negedge host_rst_n) begin
        if (!host_rst_n) begin
            in_byte <= 8'd0;
            in_valid <= 1'b0;
        end else begin
            in_byte <= host_rx_data;
            in_valid <= host_rx_valid & ready;
        end
    end

    assign host_rx_ready = ready;

    // deframer state
    reg [2:0]  state;
    reg        escaped;
    reg        is_write;
    reg [2:0]  index;
    reg [7:0]  crc;
    reg [7:0]  addr;
    reg [31:0] data;

    // unescape
    wire is_start = (in_byte == START);
    wire is_escape = (in_byte == ESCAPE);
    wire escape_ok = (in_byte == 8'h5E) | (in_byte == 8'h5D);
    wire [7:0] value = escaped ? (in_byte ^ 8'h20) : in_byte;

    wire in_packet = (state != HUNT);
    wire take_start = in_valid & is_start;
    wire inner = in_valid & ~is_start & in_packet;
    wire take_escape = inner & ~escaped & is_escape;
    wire bad_escape = inner & escaped & ~escape_ok;
    wire take_value = inner & (escaped ? escape_ok : ~is_escape);

    // CRC-8, polynomial 0x07, MSB first
    reg [7:0] crc_next;
    integer bit_index;

    always @(*) begin
        crc_next = crc ^ value;
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
            crc_next = crc_next[7] ? ((crc_next << 1) ^ 8'h07) : (crc_next << 1);
    end

    // field checks
    wire type_write = (value == 8'h01);
    wire type_read = (value == 8'h02);
    wire length_ok = is_write ? (value == 8'd5) : (value == 8'd1);
    wire last_payload = is_write ? (index == 3'd4) : 1'b1;
    wire check_ok = (value == crc);

    wire bad_type = take_value & (state == TYPE) & ~type_write & ~type_read;
    wire bad_length = take_value & (state == LENGTH) & ~length_ok;
    wire at_check = take_value & (state == CHECK);
    wire truncated = take_start & in_packet;

    // at most one FIFO entry per byte
    wire push = truncated | bad_escape | bad_type | bad_length | at_check;
    wire push_good = at_check & check_ok;
    wire [1:0] push_kind = push_good ? (is_write ? KIND_WRITE : KIND_READ) : KIND_DROP;

    always @(posedge host_clk or negedge host_rst_n) begin
        if (!host_rst_n) begin
            state <= HUNT;
            escaped <= 1'b0;
            is_write <= 1'b0;
            index <= 3'd0;
            crc <= 8'd0;
            addr <= 8'd0;
            data <= 32'd0;
        end else if (take_start) begin
            state <= TYPE;
            escaped <= 1'b0;
            index <= 3'd0;
            crc <= 8'd0;
        end else if (take_escape) begin
            escaped <= 1'b1;
        end else if (bad_escape) begin
            state <= HUNT;
            escaped <= 1'b0;
        end else if (take_value) begin
            escaped <= 1'b0;
            crc <= crc_next;
            case (state)
                TYPE: begin
                    is_write <= type_write;
                    state <= (type_write | type_read) ? LENGTH : HUNT;
                end
                LENGTH: begin
                    state <= length_ok ? PAYLOAD : HUNT;
                end
                PAYLOAD: begin
                    if (index == 3'd0)
                        addr <= value;
                    else
                        data <= {data[23:0], value};
                    index <= index + 3'd1;
                    if (last_payload)
                        state <= CHECK;
                end
                default: begin
                    state <= HUNT;
                end
            endcase
        end
    end

    // host-to-core FIFO
    wire        fifo_ready;
    wire [2:0]  fifo_free;
    wire [41:0] fifo_out;

    async_fifo #(
        .WIDTH(42),
        .ADDR_BITS(2)
    ) command_fifo (
        .test_mode(test_mode),
        .test_rst_n(test_rst_n),
        .wr_clk(host_clk),
        .wr_rst_n(host_rst_n),
        .wr_valid(push),
        .wr_data({push_kind, addr, data}),
        .wr_ready(fifo_ready),
        .wr_free(fifo_free),
        .rd_clk(core_clk),
        .rd_rst_n(core_rst_n),
        .rd_valid(cmd_valid),
        .rd_data(fifo_out),
        .rd_ready(cmd_ready)
    );

    assign cmd_kind = fifo_out[41:40];
    assign cmd_addr = fifo_out[39:32];
    assign cmd_data = fifo_out[31:0];

    // Ready is a register, so it must cover the bytes already in flight: one
    // in the pin register and one taken at the next edge, each of which can
    // push. Three free entries leave room for both and the byte it admits.
    always @(posedge host_clk or negedge host_rst_n) begin
        if (!host_rst_n)
            ready <= 1'b0;
        else
            ready <= (fifo_free >= 3'd3);
    end

    always @(posedge host_clk) begin
        if (host_rst_n)
            assert (!push || fifo_ready);
    end

endmodule
