// Host transmit path. The core side turns a read response or a moment into a
// packet of unescaped bytes and writes it into the core-to-host FIFO only when
// the whole packet fits, so no reset short of rst_n can leave half a packet on
// the link. The host side adds START in front of each packet, escapes 0x7E and
// 0x7D, and drives the pins from registers.

module host_tx (
    input  wire        test_mode,
    input  wire        test_rst_n,

    input  wire        core_clk,
    input  wire        core_rst_n,

    input  wire        rsp_valid,
    output wire        rsp_ready,
    input  wire [7:0]  rsp_addr,
    input  wire [31:0] rsp_data,

    input  wire        mom_valid,
    output wire        mom_ready,
    input  wire [7:0]  mom_dwell,
    input  wire [7:0]  mom_gate,
    input  wire [15:0] mom_power,
    input  wire [15:0] mom_clutter,
    input  wire [15:0] mom_width,
    input  wire [15:0] mom_velocity,

    input  wire        host_clk,
    input  wire        host_rst_n,
    output wire [7:0]  host_tx_data,
    output wire        host_tx_valid,
    input  wire        host_tx_ready
);

    localparam [7:0] START = 8'h7E;
    localparam [7:0] ESCAPE = 8'h7D;

    localparam [7:0] TYPE_READ_DATA = 8'h81;
    localparam [7:0] TYPE_MOMENT = 8'h82;

    // TYPE, LEN, payload and CHECK, before escaping
    localparam [5:0] READ_DATA_BYTES = 6'd8;
    localparam [5:0] MOMENT_BYTES = 6'd13;

    // packet builder
    reg        sending;
    reg        is_moment;
    reg [3:0]  index;
    reg [79:0] payload;
    reg [7:0]  crc;

    wire        fifo_ready;
    wire [5:0]  fifo_free;

    // Room is registered to keep the FIFO's pointer arithmetic out of the
    // load path. The flags lag by one cycle, in which the builder may write
    // one byte, so each needs one entry more than its packet.
    reg room_read_data;
    reg room_moment;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            room_read_data <= 1'b0;
            room_moment <= 1'b0;
        end else begin
            room_read_data <= (fifo_free > READ_DATA_BYTES);
            room_moment <= (fifo_free > MOMENT_BYTES);
        end
    end

    // a waiting READ_DATA goes first
    assign rsp_ready = ~sending & room_read_data;
    assign mom_ready = ~sending & ~rsp_valid & room_moment;

    wire take_rsp = rsp_valid & rsp_ready;
    wire take_mom = mom_valid & mom_ready;

    wire [3:0] last_index = is_moment ? 4'd12 : 4'd7;
    wire at_last = (index == last_index);

    reg [7:0] out_byte;

    always @(*) begin
        if (index == 4'd0)
            out_byte = is_moment ? TYPE_MOMENT : TYPE_READ_DATA;
        else if (index == 4'd1)
            out_byte = is_moment ? 8'd10 : 8'd5;
        else if (at_last)
            out_byte = crc;
        else
            out_byte = payload[79:72];
    end

    // CRC-8, polynomial 0x07, MSB first
    reg [7:0] crc_next;
    integer bit_index;

    always @(*) begin
        crc_next = crc ^ out_byte;
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
            crc_next = crc_next[7] ? ((crc_next << 1) ^ 8'h07) : (crc_next << 1);
    end

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            sending <= 1'b0;
            is_moment <= 1'b0;
            index <= 4'd0;
            payload <= 80'd0;
            crc <= 8'd0;
        end else if (take_rsp) begin
            sending <= 1'b1;
            is_moment <= 1'b0;
            index <= 4'd0;
            payload <= {rsp_addr, rsp_data, 40'd0};
            crc <= 8'd0;
        end else if (take_mom) begin
            sending <= 1'b1;
            is_moment <= 1'b1;
            index <= 4'd0;
            payload <= {mom_dwell, mom_gate, mom_power, mom_clutter, mom_width, mom_velocity};
            crc <= 8'd0;
        end else if (sending) begin
            index <= index + 4'd1;
            crc <= crc_next;
            if (index >= 4'd2)
                payload <= {payload[71:0], 8'd0};
            if (at_last)
                sending <= 1'b0;
        end
    end

    // core-to-host FIFO, a start-of-packet flag with each byte
    wire       head_valid;
    wire [8:0] head;
    wire       head_take;

    async_fifo #(
        .WIDTH(9),
        .ADDR_BITS(5)
    ) packet_fifo (
        .test_mode(test_mode),
        .test_rst_n(test_rst_n),
        .wr_clk(core_clk),
        .wr_rst_n(core_rst_n),
        .wr_valid(sending),
        .wr_data({index == 4'd0, out_byte}),
        .wr_ready(fifo_ready),
        .wr_free(fifo_free),
        .rd_clk(host_clk),
        .rd_rst_n(host_rst_n),
        .rd_valid(head_valid),
        .rd_data(head),
        .rd_ready(head_take)
    );

    always @(posedge core_clk) begin
        if (core_rst_n)
            assert (!sending || fifo_ready);
    end

    // byte sender
    reg [7:0] tx_data;
    reg       tx_valid;
    reg       start_sent;
    reg       escape_sent;

    wire head_start = head[8];
    wire [7:0] head_byte = head[7:0];
    wire head_special = (head_byte == START) | (head_byte == ESCAPE);
    wire send_start = head_start & ~start_sent;
    wire send_escape = ~send_start & head_special & ~escape_sent;

    reg [7:0] next_data;

    always @(*) begin
        if (send_start)
            next_data = START;
        else if (send_escape)
            next_data = ESCAPE;
        else if (escape_sent)
            next_data = head_byte ^ 8'h20;
        else
            next_data = head_byte;
    end

    // host_tx_ready only enables these registers and the FIFO pop, because
    // it arrives 10 ns into the cycle
    wire advance = ~tx_valid | host_tx_ready;
    wire load = advance & head_valid;

    assign head_take = load & ~send_start & ~send_escape;

    always @(posedge host_clk or negedge host_rst_n) begin
        if (!host_rst_n) begin
            tx_data <= 8'd0;
            tx_valid <= 1'b0;
            start_sent <= 1'b0;
            escape_sent <= 1'b0;
        end else if (advance) begin
            tx_valid <= head_valid;
            if (head_valid) begin
                tx_data <= next_data;
                start_sent <= ~head_take & (start_sent | send_start);
                escape_sent <= ~head_take & (escape_sent | send_escape);
            end
        end
    end

    assign host_tx_data = tx_data;
    assign host_tx_valid = tx_valid;

endmodule
