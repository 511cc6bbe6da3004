// Sequencer of the clutter-filter lane
//
// A gate runs as the window step, then PASSES passes of F1, F2, notch, I1 and
// I2, then the read-out of its 16 results. Every cycle we issue at most one
// read on port B and tag it with what the pipeline does with the word: a term
// of a sum for cf_cmac, a notch neighbour for cf_notch, or a result for the
// result port. The stage orders are chosen so that no read has to wait for a
// write: the window writes the measured samples in the order the first F1
// reads them, I1 starts on bins the notch leaves alone, and I2 ends on the
// measured slots, which the next F1 takes from MEAS instead of GRID.

module cf_seq (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,

    // gate start from the input regions
    input  wire        start,
    input  wire        start_region,
    input  wire [1:0]  start_last_pass,
    input  wire        start_notch,
    output wire        idle,
    output wire        gate_begin,

    // port B read
    output reg         rd_en,
    output reg  [7:0]  rd_addr,
    input  wire [31:0] rd_data,

    // cf_cmac and the compute write
    output reg  [31:0] coef,
    output wire        acc_first,
    output wire [1:0]  round_mode,
    output wire        cw_valid,
    output wire [7:0]  cw_addr,

    // cf_notch
    output wire        notch_width,
    output wire        notch_left,
    output wire        notch_right,
    output wire [5:0]  notch_centre,

    // result port
    output reg         out_valid,
    output reg  [3:0]  out_pulse,
    output reg  [31:0] out_data,
    output wire        out_last,
    input  wire        out_ready,
    output wire        gate_end
);

    // phases
    localparam [2:0] IDLE  = 3'd0;
    localparam [2:0] WIN   = 3'd1;
    localparam [2:0] F1    = 3'd2;
    localparam [2:0] F2    = 3'd3;
    localparam [2:0] NOTCH = 3'd4;
    localparam [2:0] I1    = 3'd5;
    localparam [2:0] I2    = 3'd6;
    localparam [2:0] OUT   = 3'd7;

    // round modes of cf_cmac
    localparam [1:0] ROUND_16 = 2'd0;
    localparam [1:0] ROUND_15 = 2'd1;
    localparam [1:0] ROUND_14 = 2'd2;

    // twiddle sets
    localparam [1:0] W5_FORWARD = 2'd0;
    localparam [1:0] W5_INVERSE = 2'd1;
    localparam [1:0] W8_FORWARD = 2'd2;
    localparam [1:0] W8_INVERSE = 2'd3;

    // index maps of the 40-point transform
    function [5:0] grid_slot;
        input [2:0] n1;
        input [2:0] n2;
        reg   [6:0] sum;
        begin
            sum = {1'b0, n1, 3'b000} + {2'b00, n2, 2'b00} + {4'b0000, n2};
            grid_slot = (sum >= 7'd40) ? sum[5:0] - 6'd40 : sum[5:0];
        end
    endfunction

    function [5:0] spec_bin;
        input [2:0] k1;
        input [2:0] k2;
        reg   [5:0] part1;
        reg   [5:0] part2;
        reg   [6:0] sum;
        begin
            case (k1)
                3'd1:    part1 = 6'd16;
                3'd2:    part1 = 6'd32;
                3'd3:    part1 = 6'd8;
                3'd4:    part1 = 6'd24;
                default: part1 = 6'd0;
            endcase
            case (k2)
                3'd1:    part2 = 6'd25;
                3'd2:    part2 = 6'd10;
                3'd3:    part2 = 6'd35;
                3'd4:    part2 = 6'd20;
                3'd5:    part2 = 6'd5;
                3'd6:    part2 = 6'd30;
                3'd7:    part2 = 6'd15;
                default: part2 = 6'd0;
            endcase
            sum = {1'b0, part1} + {1'b0, part2};
            spec_bin = (sum >= 7'd40) ? sum[5:0] - 6'd40 : sum[5:0];
        end
    endfunction

    function [2:0] mod5_product;
        input [2:0] x;
        input [2:0] y;
        reg   [4:0] product;
        begin
            product = x * y;
            case (product)
                5'd1, 5'd6, 5'd16:  mod5_product = 3'd1;
                5'd2, 5'd12:        mod5_product = 3'd2;
                5'd3, 5'd8:         mod5_product = 3'd3;
                5'd4, 5'd9:         mod5_product = 3'd4;
                default:            mod5_product = 3'd0;
            endcase
        end
    endfunction

    // The window goes in the order the first F1 reads MEAS: pulses 2 n2 and
    // 2 ((n2 + 6) mod 8) + 1 for DFT n2.
    function [3:0] window_pulse;
        input [3:0] step;
        begin
            if (step[0])
                window_pulse = {step[3:1] + 3'd6, 1'b1};
            else
                window_pulse = step;
        end
    endfunction

    function [5:0] pulse_slot;
        input [3:0] pulse;
        begin
            pulse_slot = {1'b0, pulse[3:1], 2'b00} + {3'b000, pulse[3:1]} + {3'b000, pulse[0], 1'b0};
        end
    endfunction

    // twiddle and window ROM, words {c, d}
    function [31:0] twiddle;
        input [6:0] code;
        begin
            case (code)
                // W5 forward, (C, -S)
                7'h00: twiddle = {16'd16384, 16'd0};
                7'h01: twiddle = {16'd5063, -16'd15582};
                7'h02: twiddle = {-16'd13255, -16'd9630};
                7'h03: twiddle = {-16'd13255, 16'd9630};
                7'h04: twiddle = {16'd5063, 16'd15582};
                // W5 inverse, (C, S)
                7'h10: twiddle = {16'd16384, 16'd0};
                7'h11: twiddle = {16'd5063, 16'd15582};
                7'h12: twiddle = {-16'd13255, 16'd9630};
                7'h13: twiddle = {-16'd13255, -16'd9630};
                7'h14: twiddle = {16'd5063, -16'd15582};
                // W8 forward
                7'h20: twiddle = {16'd16384, 16'd0};
                7'h21: twiddle = {16'd11585, -16'd11585};
                7'h22: twiddle = {16'd0, -16'd16384};
                7'h23: twiddle = {-16'd11585, -16'd11585};
                7'h24: twiddle = {-16'd16384, 16'd0};
                7'h25: twiddle = {-16'd11585, 16'd11585};
                7'h26: twiddle = {16'd0, 16'd16384};
                7'h27: twiddle = {16'd11585, 16'd11585};
                // W8x inverse, A = 0.8
                7'h30: twiddle = {16'd13107, 16'd0};
                7'h31: twiddle = {16'd9268, 16'd9268};
                7'h32: twiddle = {16'd0, 16'd13107};
                7'h33: twiddle = {-16'd9268, 16'd9268};
                7'h34: twiddle = {-16'd13107, 16'd0};
                7'h35: twiddle = {-16'd9268, -16'd9268};
                7'h36: twiddle = {16'd0, -16'd13107};
                7'h37: twiddle = {16'd9268, -16'd9268};
                // window weights, (w, 0)
                7'h40: twiddle = {16'd2668, 16'd0};
                7'h41: twiddle = {16'd3769, 16'd0};
                7'h42: twiddle = {16'd7905, 16'd0};
                7'h43: twiddle = {16'd11926, 16'd0};
                7'h44: twiddle = {16'd18877, 16'd0};
                7'h45: twiddle = {16'd23462, 16'd0};
                7'h46: twiddle = {16'd29156, 16'd0};
                7'h47: twiddle = {16'd31620, 16'd0};
                7'h48: twiddle = {16'd32721, 16'd0};
                7'h49: twiddle = {16'd31620, 16'd0};
                7'h4A: twiddle = {16'd27483, 16'd0};
                7'h4B: twiddle = {16'd23462, 16'd0};
                7'h4C: twiddle = {16'd16512, 16'd0};
                7'h4D: twiddle = {16'd11926, 16'd0};
                7'h4E: twiddle = {16'd6233, 16'd0};
                7'h4F: twiddle = {16'd3769, 16'd0};
                default: twiddle = 32'd0;
            endcase
        end
    endfunction

    // gate state
    reg  [2:0] phase;
    reg  [1:0] pass;
    reg  [1:0] last_pass;
    reg        notch_q;
    reg        region;
    reg  [2:0] count_dft;
    reg  [2:0] count_out;
    reg  [3:0] count_term;
    reg        out_done;

    assign idle = (phase == IDLE);
    assign notch_width = notch_q;

    // result port state
    // A result that arrives while the result register is still full is
    // dropped, and the read-out goes back to that pulse.
    wire result_arrives;
    wire [3:0] result_tag;
    wire out_free = !out_valid | out_ready;
    wire rewind = result_arrives & !out_free;

    assign out_last = (out_pulse == 4'd15);
    assign gate_end = out_valid & out_ready & out_last;

    // issue decode
    reg        issue;
    reg  [7:0] addr;
    reg  [6:0] code;
    reg        term;
    reg        first;
    reg        last;
    reg  [1:0] mode;
    reg  [7:0] write_addr;
    reg        take_left;
    reg        take_right;
    reg        take_result;
    reg  [5:0] tag;
    reg  [3:0] term_next;
    reg        term_end;
    reg        out_end;
    reg        dft_end;

    wire [2:0] i1_k2 = count_dft + 3'd2;
    wire [5:0] notch_k0 = (count_dft == 3'd5) ? 6'd0 : {count_dft, 3'b000};
    wire [3:0] win_pulse = window_pulse(count_term);
    wire [2:0] f1_late = count_dft + 3'd6;

    always @(*) begin
        issue = 1'b0;
        addr = 8'd0;
        code = 7'd0;
        term = 1'b0;
        first = 1'b0;
        last = 1'b0;
        mode = ROUND_16;
        write_addr = 8'd0;
        take_left = 1'b0;
        take_right = 1'b0;
        take_result = 1'b0;
        tag = 6'd0;
        term_next = count_term + 4'd1;
        term_end = 1'b0;
        out_end = 1'b1;
        dft_end = 1'b1;

        case (phase)
            WIN: begin
                issue = 1'b1;
                term = 1'b1;
                first = 1'b1;
                last = 1'b1;
                mode = ROUND_16;
                addr = {3'b111, region, win_pulse};
                code = {3'b100, win_pulse};
                write_addr = {4'b1100, win_pulse};
                term_end = (count_term == 4'd15);
            end

            // n2 = count_dft, k1 = count_out, n1 = count_term
            F1: begin
                issue = 1'b1;
                term = 1'b1;
                first = (count_term == 4'd0);
                last = (count_term == 4'd4);
                mode = ROUND_15;
                if (count_term == 4'd0)
                    addr = {4'b1100, count_dft, 1'b0};
                else if (count_term == 4'd4)
                    addr = {4'b1100, f1_late, 1'b1};
                else
                    addr = {2'b00, grid_slot(count_term[2:0], count_dft)};
                code = {1'b0, W5_FORWARD, 1'b0, mod5_product(count_term[2:0], count_out)};
                write_addr = {2'b01, count_out, count_dft};
                // pass 1 has zeros between the measured slots, so those terms are skipped
                if (pass == 2'd0)
                    term_next = 4'd4;
                term_end = (count_term == 4'd4);
                out_end = (count_out == 3'd4);
                dft_end = (count_dft == 3'd7);
            end

            // k1 = count_dft, k2 = count_out, n2 = count_term
            F2: begin
                issue = 1'b1;
                term = 1'b1;
                first = (count_term == 4'd0);
                last = (count_term == 4'd7);
                mode = ROUND_16;
                addr = {2'b01, count_dft, count_term[2:0]};
                code = {1'b0, W8_FORWARD, 1'b0, count_term[2:0] * count_out};
                write_addr = {2'b10, spec_bin(count_dft, count_out)};
                term_end = (count_term == 4'd7);
                out_end = (count_out == 3'd7);
                dft_end = (count_dft == 3'd4);
            end

            // Group count_dft, step count_term: left, right, then a gap with
            // three bins. Group 0 only waits, so that the first notch writes
            // come after the last F2 write.
            NOTCH: begin
                issue = (count_dft != 3'd0) & (count_term != 4'd2);
                take_left = (count_term == 4'd0);
                take_right = (count_term == 4'd1);
                tag = notch_k0;
                if (count_term == 4'd0)
                    addr = {2'b10, (notch_k0 == 6'd0) ? (notch_q ? 6'd38 : 6'd39) : notch_k0 - (notch_q ? 6'd2 : 6'd1)};
                else
                    addr = {2'b10, notch_k0 + (notch_q ? 6'd2 : 6'd1)};
                term_end = (count_term == (notch_q ? 4'd2 : 4'd1));
                dft_end = (count_dft == 3'd5);
            end

            // k2 = count_dft + 2, n1 = count_out, k1 = count_term
            I1: begin
                issue = 1'b1;
                term = 1'b1;
                first = (count_term == 4'd0);
                last = (count_term == 4'd4);
                mode = ROUND_16;
                addr = {2'b10, spec_bin(count_term[2:0], i1_k2)};
                code = {1'b0, W5_INVERSE, 1'b0, mod5_product(count_out, count_term[2:0])};
                write_addr = {2'b01, count_out, i1_k2};
                term_end = (count_term == 4'd4);
                out_end = (count_out == 3'd4);
                dft_end = (count_dft == 3'd7);
            end

            // n1 = count_dft, n2 = count_out, k2 = count_term
            I2: begin
                issue = 1'b1;
                term = 1'b1;
                first = (count_term == 4'd0);
                last = (count_term == 4'd7);
                mode = ROUND_14;
                addr = {2'b01, count_dft, count_term[2:0]};
                code = {1'b0, W8_INVERSE, 1'b0, count_term[2:0] * count_out};
                write_addr = {2'b00, grid_slot(count_dft, count_out)};
                term_end = (count_term == 4'd7);
                out_end = (count_out == 3'd7);
                dft_end = (count_dft == 3'd4);
            end

            OUT: begin
                issue = !out_done & out_free;
                take_result = issue;
                addr = {2'b00, pulse_slot(count_term)};
                tag = {2'b00, count_term};
            end

            default: begin
            end
        endcase
    end

    wire advance = (phase != IDLE) & (phase != OUT);
    wire phase_end = advance & term_end & out_end & dft_end;
    wire issue_term = issue & term;

    assign gate_begin = (phase == WIN) & (count_term == 4'd0);

    // counters and phases
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_pass <= 2'd0;
            notch_q <= 1'b0;
            region <= 1'b0;
        end else if ((phase == IDLE) & start) begin
            last_pass <= start_last_pass;
            notch_q <= start_notch;
            region <= start_region;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= IDLE;
            pass <= 2'd0;
            count_dft <= 3'd0;
            count_out <= 3'd0;
            count_term <= 4'd0;
            out_done <= 1'b0;
        end else if (clear) begin
            phase <= IDLE;
            pass <= 2'd0;
            count_dft <= 3'd0;
            count_out <= 3'd0;
            count_term <= 4'd0;
            out_done <= 1'b0;
        end else if (phase == IDLE) begin
            if (start) begin
                phase <= WIN;
                pass <= 2'd0;
            end
            count_dft <= 3'd0;
            count_out <= 3'd0;
            count_term <= 4'd0;
            out_done <= 1'b0;
        end else if (phase == OUT) begin
            if (gate_end) begin
                phase <= IDLE;
                count_term <= 4'd0;
            end else if (rewind) begin
                count_term <= result_tag;
                out_done <= 1'b0;
            end else if (issue) begin
                if (count_term == 4'd15)
                    out_done <= 1'b1;
                else
                    count_term <= count_term + 4'd1;
            end
        end else if (!term_end) begin
            count_term <= term_next;
        end else begin
            count_term <= 4'd0;
            if (!out_end) begin
                count_out <= count_out + 3'd1;
            end else begin
                count_out <= 3'd0;
                if (!dft_end) begin
                    count_dft <= count_dft + 3'd1;
                end else begin
                    count_dft <= 3'd0;
                    case (phase)
                        WIN:   phase <= F1;
                        F1:    phase <= F2;
                        F2:    phase <= NOTCH;
                        NOTCH: phase <= I1;
                        I1:    phase <= I2;
                        default: begin
                            if (pass == last_pass) begin
                                phase <= OUT;
                            end else begin
                                phase <= F1;
                                pass <= pass + 2'd1;
                            end
                        end
                    endcase
                end
            end
        end
    end

    // pipeline: p1 read, p2 twiddle, p3 DOUT and multiplier 1, p4 multiplier 2,
    // p5 accumulate, p6 round and saturate
    reg  [6:0] p1_code;
    reg  [6:0] p2_code;
    reg  [4:0] first_pipe;
    reg  [6:1] write_pipe;
    reg  [1:0] mode_pipe [1:6];
    reg  [7:0] addr_pipe [1:6];
    reg  [3:1] left_pipe;
    reg  [3:1] right_pipe;
    reg  [3:1] result_pipe;
    reg  [5:0] tag_pipe [1:3];

    integer k;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_en <= 1'b0;
            write_pipe <= 6'd0;
            left_pipe <= 3'd0;
            right_pipe <= 3'd0;
            result_pipe <= 3'd0;
        end else if (clear) begin
            rd_en <= 1'b0;
            write_pipe <= 6'd0;
            left_pipe <= 3'd0;
            right_pipe <= 3'd0;
            result_pipe <= 3'd0;
        end else begin
            rd_en <= issue;
            write_pipe <= {write_pipe[5:1], issue_term & last};
            left_pipe <= {left_pipe[2:1], issue & take_left};
            right_pipe <= {right_pipe[2:1], issue & take_right};

            // a rewind drops the results still in flight
            result_pipe <= {result_pipe[2:1] & {2{!rewind}}, issue & take_result & !rewind};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_addr <= 8'd0;
            p1_code <= 7'd0;
            p2_code <= 7'd0;
            coef <= 32'd0;
            first_pipe <= 5'd0;
            for (k = 1; k <= 6; k = k + 1) begin
                mode_pipe[k] <= 2'd0;
                addr_pipe[k] <= 8'd0;
            end
            for (k = 1; k <= 3; k = k + 1)
                tag_pipe[k] <= 6'd0;
        end else begin
            rd_addr <= addr;
            p1_code <= code;
            p2_code <= p1_code;
            coef <= twiddle(p2_code);

            first_pipe <= {first_pipe[3:0], issue_term & first};
            mode_pipe[1] <= mode;
            addr_pipe[1] <= write_addr;
            for (k = 2; k <= 6; k = k + 1) begin
                mode_pipe[k] <= mode_pipe[k-1];
                addr_pipe[k] <= addr_pipe[k-1];
            end

            tag_pipe[1] <= tag;
            tag_pipe[2] <= tag_pipe[1];
            tag_pipe[3] <= tag_pipe[2];
        end
    end

    assign acc_first = first_pipe[4];
    assign round_mode = mode_pipe[6];
    assign cw_valid = write_pipe[6];
    assign cw_addr = addr_pipe[6];

    assign notch_left = left_pipe[3];
    assign notch_right = right_pipe[3];
    assign notch_centre = tag_pipe[3];

    assign result_arrives = result_pipe[3];
    assign result_tag = tag_pipe[3][3:0];

    // result register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else if (clear)
            out_valid <= 1'b0;
        else if (result_arrives & out_free)
            out_valid <= 1'b1;
        else if (out_ready)
            out_valid <= 1'b0;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_pulse <= 4'd0;
            out_data <= 32'd0;
        end else if (result_arrives & out_free) begin
            out_pulse <= result_tag;
            out_data <= rd_data;
        end
    end

    // Pass turnaround: from the issue of the last I2 read to the issue of
    // the next F1's first read, at most 8 cycles.
    reg       turn_open;
    reg [3:0] turn_cycles;
    wire i2_last_read = (phase == I2) & phase_end & (pass != last_pass);
    wire f1_first_read = (phase == F1) & (pass != 2'd0) & (count_dft == 3'd0) & (count_out == 3'd0) & (count_term == 4'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            turn_open <= 1'b0;
            turn_cycles <= 4'd0;
        end else if (clear) begin
            turn_open <= 1'b0;
            turn_cycles <= 4'd0;
        end else if (i2_last_read) begin
            turn_open <= 1'b1;
            turn_cycles <= 4'd1;
        end else if (f1_first_read) begin
            turn_open <= 1'b0;
        end else if (turn_open && turn_cycles != 4'd15) begin
            turn_cycles <= turn_cycles + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (rst_n && f1_first_read)
            assert (turn_open && turn_cycles <= 4'd8);
    end

endmodule
