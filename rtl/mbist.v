// Memory BIST. It runs March C- through the BIST port of every SRAM port in
// turn (buffer SRAMs 0 to 7, then port A and port B of each lane) with one
// operation a cycle, and compares each read at the wrapper's DOUT register two
// cycles after it is issued. A port's enable is raised and dropped only while
// the shared bus has been idle for a few cycles, so the wrappers' guard
// cycles never meet an access. The first failing port is kept in fail_id.

module mbist #(
    parameter LANES = 2
) (
    input  wire                  clk,
    input  wire                  rst_n,

    input  wire                  start,
    output reg                   busy,
    output reg                   done,
    output reg                   pass,
    output reg  [3:0]            fail_id,

    output reg                   bist_men,
    output reg                   bist_wen,
    output reg                   bist_ren,
    output reg  [8:0]            bist_addr,
    output wire [63:0]           bist_din,
    output reg  [7:0]            rgb_bist_en,
    output reg  [LANES-1:0]      lane_bist_en_a,
    output reg  [LANES-1:0]      lane_bist_en_b,
    input  wire [63:0]           rgb_bist_dout,
    input  wire [32*LANES-1:0]   lane_bist_dout
);

    localparam integer LAST_PORT_NUMBER = 7 + 2 * LANES;
    localparam [3:0] LAST_PORT = LAST_PORT_NUMBER[3:0];
    localparam [3:0] NO_FAIL = 4'd15;

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] OPEN = 3'd1;
    localparam [2:0] RUN = 3'd2;
    localparam [2:0] CLOSE = 3'd3;
    localparam [2:0] SHUT = 3'd4;
    localparam [2:0] WAIT = 3'd5;

    // cycles of idle bus around each enable change
    localparam [2:0] SETTLE = 3'd3;

    // The rx and proc clears take effect two edges after busy rises, and a
    // functional access can reach a macro at that edge, so the first port
    // opens two cycles later than the bus settling alone would need.
    localparam [2:0] CLEAR_WAIT = 3'd1;

    reg [2:0] phase;
    reg [2:0] settle;
    reg [3:0] port;
    reg [2:0] element;
    reg       step;
    reg [8:0] addr;
    reg       failed;

    // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
    wire lane_port = port[3];
    wire [8:0] top = lane_port ? 9'd255 : 9'd511;
    wire two_step = (element != 3'd0) & (element != 3'd5);
    wire down = (element == 3'd3) | (element == 3'd4);
    wire next_down = (element == 3'd2) | (element == 3'd3);
    wire op_write = (element == 3'd0) | step;
    wire op_read = ~op_write;
    wire op_value = op_write ? element[0] : ~element[0];
    wire at_end = down ? (addr == 9'd0) : (addr == top);
    wire last_op = (element == 3'd5) & at_end;

    wire launch = start & ~busy;
    wire settled = (settle == 3'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
            pass <= 1'b0;
            phase <= IDLE;
            settle <= 3'd0;
            port <= 4'd0;
            element <= 3'd0;
            step <= 1'b0;
            addr <= 9'd0;
        end else if (launch) begin
            busy <= 1'b1;
            done <= 1'b0;
            pass <= 1'b0;
            phase <= WAIT;
            settle <= CLEAR_WAIT;
            port <= 4'd0;
            element <= 3'd0;
            step <= 1'b0;
            addr <= 9'd0;
        end else begin
            case (phase)
                WAIT: begin
                    settle <= settle - 3'd1;
                    if (settled) begin
                        phase <= OPEN;
                        settle <= SETTLE;
                    end
                end
                OPEN: begin
                    settle <= settle - 3'd1;
                    if (settled)
                        phase <= RUN;
                end
                RUN: begin
                    if (two_step && !step) begin
                        step <= 1'b1;
                    end else begin
                        step <= 1'b0;
                        if (last_op) begin
                            phase <= CLOSE;
                            settle <= SETTLE;
                            element <= 3'd0;
                            addr <= 9'd0;
                        end else if (at_end) begin
                            element <= element + 3'd1;
                            addr <= next_down ? top : 9'd0;
                        end else begin
                            addr <= down ? addr - 9'd1 : addr + 9'd1;
                        end
                    end
                end
                CLOSE: begin
                    settle <= settle - 3'd1;
                    if (settled) begin
                        phase <= SHUT;
                        settle <= SETTLE;
                    end
                end
                SHUT: begin
                    settle <= settle - 3'd1;
                    if (settled) begin
                        settle <= SETTLE;
                        if (port == LAST_PORT) begin
                            phase <= IDLE;
                            busy <= 1'b0;
                            done <= 1'b1;
                            pass <= ~failed;
                        end else begin
                            phase <= OPEN;
                            port <= port + 4'd1;
                        end
                    end
                end
                default: ;
            endcase
        end
    end

    // port enables
    wire port_open = (phase == OPEN) | (phase == RUN) | (phase == CLOSE);
    wire [7:0] rgb_select;
    wire [LANES-1:0] lane_select_a;
    wire [LANES-1:0] lane_select_b;

    genvar macro;
    generate
        for (macro = 0; macro < 8; macro = macro + 1) begin : rgb_port
            assign rgb_select[macro] = port_open & ~lane_port & (port[2:0] == macro);
        end
        for (macro = 0; macro < LANES; macro = macro + 1) begin : lane_port_select
            assign lane_select_a[macro] = port_open & lane_port & (port[2:1] == macro) & ~port[0];
            assign lane_select_b[macro] = port_open & lane_port & (port[2:1] == macro) & port[0];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rgb_bist_en <= 8'd0;
            lane_bist_en_a <= {LANES{1'b0}};
            lane_bist_en_b <= {LANES{1'b0}};
        end else begin
            rgb_bist_en <= rgb_select;
            lane_bist_en_a <= lane_select_a;
            lane_bist_en_b <= lane_select_b;
        end
    end

    // bus
    // On a read the data bit carries the expected value, since the macro
    // ignores DIN then and the compare pipeline starts from it.
    reg data_bit;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_men <= 1'b0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
            bist_addr <= 9'd0;
            data_bit <= 1'b0;
        end else begin
            bist_men <= (phase == RUN);
            bist_wen <= (phase == RUN) & op_write;
            bist_ren <= (phase == RUN) & op_read;
            bist_addr <= addr;
            data_bit <= op_value;
        end
    end

    assign bist_din = {64{data_bit}};

    // compare at the DOUT register, two cycles after the read
    reg [1:0] check;
    reg [1:0] expect_one;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check <= 2'b00;
            expect_one <= 2'b00;
        end else begin
            check <= {check[0], bist_ren};
            expect_one <= {expect_one[0], data_bit};
        end
    end

    reg [31:0] lane_word;
    integer lane;

    always @(*) begin
        lane_word = 32'd0;
        for (lane = 0; lane < LANES; lane = lane + 1)
            if ({30'd0, port[2:1]} == lane)
                lane_word = lane_bist_dout[32*lane +: 32];
    end

    wire rgb_wrong = expect_one[1] ? ~&rgb_bist_dout : |rgb_bist_dout;
    wire lane_wrong = expect_one[1] ? ~&lane_word : |lane_word;
    reg  mismatch;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            mismatch <= 1'b0;
        else
            mismatch <= check[1] & (lane_port ? lane_wrong : rgb_wrong);
    end

    // first failure
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            failed <= 1'b0;
            fail_id <= 4'd0;
        end else if (launch) begin
            failed <= 1'b0;
            fail_id <= NO_FAIL;
        end else if (mismatch && !failed) begin
            failed <= 1'b1;
            fail_id <= port;
        end
    end

endmodule
