// Memory BIST of photinia-compact
//
// March C- runs first on the two buffer SRAMs together and then on port A
// and port B of each lane, as in release 1.0. A buffer SRAM may be accessed
// only every other edge, so the march takes one step every other cycle on
// bank 0's SRAM and the same step one cycle later on bank 1's, from a copy of
// the bus delayed by a register, which keeps both macros busy at one
// operation a cycle between them. Each read is compared at its wrapper's DOUT
// register, and the first failing macro port is kept in fail_id.

module mbist_compact #(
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
    output reg  [10:0]           bist_addr,
    output wire [63:0]           bist_din,
    output reg                   bist_late_men,
    output reg                   bist_late_wen,
    output reg                   bist_late_ren,
    output reg  [10:0]           bist_late_addr,
    output wire [63:0]           bist_late_din,
    output reg  [1:0]            rgb_bist_en,
    output reg  [LANES-1:0]      lane_bist_en_a,
    output reg  [LANES-1:0]      lane_bist_en_b,
    input  wire [127:0]          rgb_bist_dout,
    input  wire [32*LANES-1:0]   lane_bist_dout
);

    // port 0 is the buffer pair, 8 + 2L and 9 + 2L the ports of lane L
    localparam integer LAST_PORT_NUMBER = 7 + 2 * LANES;
    localparam [3:0] LAST_PORT = LAST_PORT_NUMBER[3:0];
    localparam [3:0] FIRST_LANE_PORT = 4'd8;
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

    reg  [2:0]  phase;
    reg  [2:0]  settle;
    reg  [3:0]  port;
    reg  [2:0]  element;
    reg         step;
    reg  [10:0] addr;
    reg         pace;
    reg         failed;

    // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
    wire lane_port = port[3];
    wire [10:0] top = lane_port ? 11'd255 : 11'd2047;
    wire two_step = (element != 3'd0) & (element != 3'd5);
    wire down = (element == 3'd3) | (element == 3'd4);
    wire next_down = (element == 3'd2) | (element == 3'd3);
    wire op_write = (element == 3'd0) | step;
    wire op_read = ~op_write;
    wire op_value = op_write ? element[0] : ~element[0];
    wire at_end = down ? (addr == 11'd0) : (addr == top);
    wire last_op = (element == 3'd5) & at_end;

    // On the buffer pair an operation goes out every other cycle.
    wire issue = (phase == RUN) & (lane_port | ~pace);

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
            addr <= 11'd0;
            pace <= 1'b0;
        end else if (launch) begin
            busy <= 1'b1;
            done <= 1'b0;
            pass <= 1'b0;
            phase <= WAIT;
            settle <= CLEAR_WAIT;
            port <= 4'd0;
            element <= 3'd0;
            step <= 1'b0;
            addr <= 11'd0;
            pace <= 1'b0;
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
                    pace <= ~lane_port & ~pace;
                    if (issue) begin
                        if (two_step && !step) begin
                            step <= 1'b1;
                        end else begin
                            step <= 1'b0;
                            if (last_op) begin
                                phase <= CLOSE;
                                settle <= SETTLE;
                                element <= 3'd0;
                                addr <= 11'd0;
                                pace <= 1'b0;
                            end else if (at_end) begin
                                element <= element + 3'd1;
                                addr <= next_down ? top : 11'd0;
                            end else begin
                                addr <= down ? addr - 11'd1 : addr + 11'd1;
                            end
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
                            port <= lane_port ? port + 4'd1 : FIRST_LANE_PORT;
                        end
                    end
                end
                default: ;
            endcase
        end
    end

    // port enables
    wire port_open = (phase == OPEN) | (phase == RUN) | (phase == CLOSE);
    wire [LANES-1:0] lane_select_a;
    wire [LANES-1:0] lane_select_b;

    genvar macro;
    generate
        for (macro = 0; macro < LANES; macro = macro + 1) begin : lane_port_select
            assign lane_select_a[macro] = port_open & lane_port & (port[2:1] == macro) & ~port[0];
            assign lane_select_b[macro] = port_open & lane_port & (port[2:1] == macro) & port[0];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rgb_bist_en <= 2'b00;
            lane_bist_en_a <= {LANES{1'b0}};
            lane_bist_en_b <= {LANES{1'b0}};
        end else begin
            rgb_bist_en <= {2{port_open & ~lane_port}};
            lane_bist_en_a <= lane_select_a;
            lane_bist_en_b <= lane_select_b;
        end
    end

    // bus
    // The enables, address and data change only when an operation goes out,
    // so they hold through the edge after each access. On a read the data
    // bit carries the expected value, since the macro ignores DIN then and
    // the compare pipeline starts from it.
    reg data_bit;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_men <= 1'b0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
            bist_addr <= 11'd0;
            data_bit <= 1'b0;
        end else begin
            bist_men <= issue;
            if (issue) begin
                bist_wen <= op_write;
                bist_ren <= op_read;
                bist_addr <= addr;
                data_bit <= op_value;
            end
        end
    end

    assign bist_din = {64{data_bit}};

    // bank 1's copy, one cycle behind
    reg late_data_bit;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_late_men <= 1'b0;
            bist_late_wen <= 1'b0;
            bist_late_ren <= 1'b0;
            bist_late_addr <= 11'd0;
            late_data_bit <= 1'b0;
        end else begin
            bist_late_men <= bist_men & ~lane_port;
            bist_late_wen <= bist_wen;
            bist_late_ren <= bist_ren;
            bist_late_addr <= bist_addr;
            late_data_bit <= data_bit;
        end
    end

    assign bist_late_din = {64{late_data_bit}};

    // compare pipelines
    // A buffer read reaches its DOUT register two edges after the access
    // and is compared in the cycle after that. A lane read is compared in
    // the cycle after its DOUT register, as in release 1.0.
    reg [2:0] bank0_check;
    reg [2:0] bank0_expect;
    reg [2:0] bank1_check;
    reg [2:0] bank1_expect;
    reg [1:0] lane_check;
    reg [1:0] lane_expect;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank0_check <= 3'b000;
            bank0_expect <= 3'b000;
            bank1_check <= 3'b000;
            bank1_expect <= 3'b000;
            lane_check <= 2'b00;
            lane_expect <= 2'b00;
        end else begin
            bank0_check <= {bank0_check[1:0], bist_men & bist_ren & ~lane_port};
            bank0_expect <= {bank0_expect[1:0], data_bit};
            bank1_check <= {bank1_check[1:0], bist_late_men & bist_late_ren};
            bank1_expect <= {bank1_expect[1:0], late_data_bit};
            lane_check <= {lane_check[0], bist_men & bist_ren & lane_port};
            lane_expect <= {lane_expect[0], data_bit};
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

    wire [63:0] bank0_word = rgb_bist_dout[63:0];
    wire [63:0] bank1_word = rgb_bist_dout[127:64];
    wire bank0_wrong = bank0_expect[2] ? ~&bank0_word : |bank0_word;
    wire bank1_wrong = bank1_expect[2] ? ~&bank1_word : |bank1_word;
    wire lane_wrong = lane_expect[1] ? ~&lane_word : |lane_word;
    reg  bank0_mismatch;
    reg  bank1_mismatch;
    reg  lane_mismatch;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank0_mismatch <= 1'b0;
            bank1_mismatch <= 1'b0;
            lane_mismatch <= 1'b0;
        end else begin
            bank0_mismatch <= bank0_check[2] & bank0_wrong;
            bank1_mismatch <= bank1_check[2] & bank1_wrong;
            lane_mismatch <= lane_check[1] & lane_wrong;
        end
    end

    // first failure
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            failed <= 1'b0;
            fail_id <= 4'd0;
        end else if (launch) begin
            failed <= 1'b0;
            fail_id <= NO_FAIL;
        end else if (!failed) begin
            if (lane_mismatch) begin
                failed <= 1'b1;
                fail_id <= port;
            end else if (bank0_mismatch) begin
                failed <= 1'b1;
                fail_id <= 4'd0;
            end else if (bank1_mismatch) begin
                failed <= 1'b1;
                fail_id <= 4'd1;
            end
        end
    end

endmodule
