// Compensation FIR of 24 symmetric taps, decimating by 4. Every CIC output
// shifts into a 24-word delay line, and at each fourth one for which a gate is
// due, one multiply-accumulate sums the 12 folded pairs of I and then of Q on
// consecutive cycles, which ends before the next CIC output can arrive. Words
// older than the pulse's first CIC output are masked by the fill depth. The
// line is clocked only when a word arrives, and the rest only while a gate is
// being formed.

module rx_cfir (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        scan_en,

    // decimated sample c(m) {I, Q}, first marks m = 0, from rx_cic
    input  wire        in_valid,
    input  wire        in_first,
    input  wire [31:0] in_data,

    // a gate is due, from rx_pulse
    input  wire        form,

    // gate sample {y_I, y_Q}, to rx_pulse
    output reg         out_valid,
    output reg  [31:0] out_data
);

    // clock gates
    wire start;
    wire busy;
    wire line_clk;
    wire work_clk;

    clock_gate line_gate (
        .clk(clk),
        .enable(in_valid | clear),
        .test_enable(scan_en),
        .gated_clk(line_clk)
    );

    clock_gate work_gate (
        .clk(clk),
        .enable(start | busy | clear),
        .test_enable(scan_en),
        .gated_clk(work_clk)
    );

    // delay line, newest word first
    reg [31:0] line [0:23];
    integer entry;

    always @(posedge line_clk) begin
        line[0] <= in_data;
        for (entry = 1; entry < 24; entry = entry + 1)
            line[entry] <= line[entry - 1];
    end

    // fill depth and m mod 4 of the next word
    reg [4:0] depth;
    reg [1:0] position;

    assign start = in_valid & ~in_first & (position == 2'd3) & form;

    always @(posedge line_clk or negedge rst_n) begin
        if (!rst_n) begin
            depth <= 5'd0;
            position <= 2'd0;
        end else if (clear) begin
            depth <= 5'd0;
            position <= 2'd0;
        end else begin
            if (in_first) begin
                depth <= 5'd1;
                position <= 2'd1;
            end else begin
                if (depth != 5'd24)
                    depth <= depth + 5'd1;
                position <= position + 2'd1;
            end
        end
    end

    // read sequence, taps 0 to 11 of I then of Q
    reg       reading;
    reg       read_channel;
    reg [3:0] tap;

    always @(posedge work_clk or negedge rst_n) begin
        if (!rst_n) begin
            reading <= 1'b0;
            read_channel <= 1'b0;
            tap <= 4'd0;
        end else if (clear) begin
            reading <= 1'b0;
            read_channel <= 1'b0;
            tap <= 4'd0;
        end else if (start) begin
            reading <= 1'b1;
            read_channel <= 1'b0;
            tap <= 4'd0;
        end else if (reading) begin
            if (tap == 4'd11) begin
                tap <= 4'd0;
                read_channel <= 1'b1;
                if (read_channel)
                    reading <= 1'b0;
            end else begin
                tap <= tap + 4'd1;
            end
        end
    end

    // Reads must be over before the line shifts again.
    always @(posedge work_clk) begin
        if (in_valid)
            assert (!reading);
    end

    // folded pair, words tap and 23 - tap
    reg [31:0] near_word;
    reg [31:0] far_word;

    always @(*) begin
        case (tap)
            4'd0: near_word = line[0];
            4'd1: near_word = line[1];
            4'd2: near_word = line[2];
            4'd3: near_word = line[3];
            4'd4: near_word = line[4];
            4'd5: near_word = line[5];
            4'd6: near_word = line[6];
            4'd7: near_word = line[7];
            4'd8: near_word = line[8];
            4'd9: near_word = line[9];
            4'd10: near_word = line[10];
            default: near_word = line[11];
        endcase
    end

    always @(*) begin
        case (tap)
            4'd0: far_word = line[23];
            4'd1: far_word = line[22];
            4'd2: far_word = line[21];
            4'd3: far_word = line[20];
            4'd4: far_word = line[19];
            4'd5: far_word = line[18];
            4'd6: far_word = line[17];
            4'd7: far_word = line[16];
            4'd8: far_word = line[15];
            4'd9: far_word = line[14];
            4'd10: far_word = line[13];
            default: far_word = line[12];
        endcase
    end

    wire        near_used = ({1'b0, tap} < depth);
    wire        far_used = ((5'd23 - {1'b0, tap}) < depth);
    wire [15:0] near_part = read_channel ? near_word[15:0] : near_word[31:16];
    wire [15:0] far_part = read_channel ? far_word[15:0] : far_word[31:16];

    // taps 0 to 11, Q15
    reg  [3:0]  fetch_tap;
    reg  [13:0] coefficient;

    always @(*) begin
        case (fetch_tap)
            4'd0: coefficient = 14'sd180;
            4'd1: coefficient = 14'sd237;
            4'd2: coefficient = 14'sd77;
            4'd3: coefficient = -14'sd369;
            4'd4: coefficient = -14'sd987;
            4'd5: coefficient = -14'sd1451;
            4'd6: coefficient = -14'sd1330;
            4'd7: coefficient = -14'sd293;
            4'd8: coefficient = 14'sd1677;
            4'd9: coefficient = 14'sd4185;
            4'd10: coefficient = 14'sd6523;
            default: coefficient = 14'sd7935;
        endcase
    end

    // term pipeline: fetch, pair, partial products, accumulate
    // The pair is multiplied by the upper and the lower seven bits of the
    // tap apart, and the accumulator adds both. The first term of each sum
    // carries the rounding constant of rnd(., 15), so the accumulator only
    // loads or adds.
    reg        fetch_valid;
    reg        fetch_channel;
    reg [15:0] fetch_near;
    reg [15:0] fetch_far;

    reg        term_valid;
    reg        term_first;
    reg        term_last;
    reg        term_channel;
    reg [16:0] term_pair;
    reg [13:0] term_coefficient;

    reg        product_valid;
    reg        product_first;
    reg        product_last;
    reg        product_channel;
    reg [23:0] product_upper;
    reg [23:0] product_lower;

    reg        sum_done;
    reg        sum_channel;
    reg [31:0] sum;

    always @(posedge work_clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_valid <= 1'b0;
            term_valid <= 1'b0;
            product_valid <= 1'b0;
            sum_done <= 1'b0;
        end else if (clear) begin
            fetch_valid <= 1'b0;
            term_valid <= 1'b0;
            product_valid <= 1'b0;
            sum_done <= 1'b0;
        end else begin
            fetch_valid <= reading;
            term_valid <= fetch_valid;
            product_valid <= term_valid;
            sum_done <= product_valid & product_last;
        end
    end

    always @(posedge work_clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_channel <= 1'b0;
            fetch_tap <= 4'd0;
            fetch_near <= 16'd0;
            fetch_far <= 16'd0;
            term_first <= 1'b0;
            term_last <= 1'b0;
            term_channel <= 1'b0;
            term_pair <= 17'd0;
            term_coefficient <= 14'd0;
            product_first <= 1'b0;
            product_last <= 1'b0;
            product_channel <= 1'b0;
            product_upper <= 24'd0;
            product_lower <= 24'd0;
            sum_channel <= 1'b0;
            sum <= 32'd0;
        end else begin
            if (reading) begin
                fetch_channel <= read_channel;
                fetch_tap <= tap;
                fetch_near <= near_used ? near_part : 16'd0;
                fetch_far <= far_used ? far_part : 16'd0;
            end

            if (fetch_valid) begin
                term_first <= (fetch_tap == 4'd0);
                term_last <= (fetch_tap == 4'd11);
                term_channel <= fetch_channel;
                term_pair <= {fetch_near[15], fetch_near} + {fetch_far[15], fetch_far};
                term_coefficient <= coefficient;
            end

            if (term_valid) begin
                product_first <= term_first;
                product_last <= term_last;
                product_channel <= term_channel;
                product_upper <= $signed(term_pair) * $signed(term_coefficient[13:7]);
                product_lower <= $signed(term_pair) * $signed({1'b0, term_coefficient[6:0]}) + (term_first ? 24'sd16384 : 24'sd0);
            end

            if (product_valid) begin
                sum_channel <= product_channel;
                sum <= (product_first ? 32'd0 : sum) + {product_upper[23], product_upper, 7'd0} + {{8{product_lower[23]}}, product_lower};
            end
        end
    end

    // round, saturate and pair I with Q
    wire [16:0] rounded = sum[31:15];
    wire [15:0] limited = (rounded[16] == rounded[15]) ? rounded[15:0] : {rounded[16], {15{~rounded[16]}}};
    reg  [15:0] result_i;

    always @(posedge work_clk or negedge rst_n) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else
            out_valid <= sum_done & sum_channel & ~clear;
    end

    always @(posedge work_clk or negedge rst_n) begin
        if (!rst_n) begin
            result_i <= 16'd0;
            out_data <= 32'd0;
        end else begin
            if (sum_done & ~sum_channel)
                result_i <= limited;
            if (sum_done & sum_channel)
                out_data <= {result_i, limited};
        end
    end

    assign busy = reading | fetch_valid | term_valid | product_valid | sum_done | out_valid;

endmodule
