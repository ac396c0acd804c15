// Twiddle multiplication of the butterfly outputs. The table index of each
// output follows from its place in the pass (t = j * k * 1536 / L). The table
// holds a quarter wave of magnitudes, so the signs of WR and WI are applied to
// the operands, and each product is taken in three six-bit parts of the
// magnitude before the parts are added and rounded.

module xform_rotate (
    input             clk,
    input             reset,
    input      [1:0]  radix_last,
    input      [8:0]  span_last,
    input      [7:0]  twiddle_step,
    input             in_valid,
    input      [18:0] in_i,
    input      [18:0] in_q,
    output reg        out_valid,
    output reg [18:0] out_i,
    output reg [18:0] out_q
);

    // table index
    // Every pass ends on the last k of the last j, so the counts are back at
    // zero for the next pass without a restart.
    reg [1:0]  next_k;
    reg [8:0]  next_j;
    reg [8:0]  step;
    reg [10:0] angle;

    wire [10:0] angle_next = (next_k == 2'd0) ? 11'd0 : angle + {2'd0, step};

    always @(posedge clk) begin
        if (reset) begin
            next_k <= 2'd0;
            next_j <= 9'd0;
            step <= 9'd0;
            angle <= 11'd0;
        end
        else if (in_valid) begin
            angle <= angle_next;
            if (next_k == radix_last) begin
                next_k <= 2'd0;
                if (next_j == span_last) begin
                    next_j <= 9'd0;
                    step <= 9'd0;
                end
                else begin
                    next_j <= next_j + 9'd1;
                    step <= step + {1'b0, twiddle_step};
                end
            end
            else begin
                next_k <= next_k + 2'd1;
            end
        end
    end

    // quarter-wave addresses, taken modulo 512
    wire past_half = angle_next > 11'd768;
    wire past_quarter = angle_next > 11'd384;
    wire [8:0] angle_low = angle_next[8:0];

    reg        twiddle_valid;
    reg [18:0] twiddle_i;
    reg [18:0] twiddle_q;
    reg [8:0]  cos_index;
    reg [8:0]  sin_index;
    reg        cos_negative;
    reg        sin_negative;

    always @(posedge clk) begin
        if (reset)
            twiddle_valid <= 1'b0;
        else
            twiddle_valid <= in_valid;
    end

    always @(posedge clk) begin
        twiddle_i <= in_i;
        twiddle_q <= in_q;
        cos_negative <= past_quarter;
        sin_negative <= ~past_half;
        if (past_half) begin
            cos_index <= angle_low - 9'd256;
            sin_index <= 9'd128 - angle_low;
        end
        else if (past_quarter) begin
            cos_index <= 9'd256 - angle_low;
            sin_index <= angle_low - 9'd384;
        end
        else begin
            cos_index <= angle_low;
            sin_index <= 9'd384 - angle_low;
        end
    end

    // table and signed operands
    wire [17:0] cos_value;
    wire [17:0] sin_value;

    twiddle_rom u_cos_rom (
        .index (cos_index),
        .value (cos_value)
    );

    twiddle_rom u_sin_rom (
        .index (sin_index),
        .value (sin_value)
    );

    wire [18:0] minus_i = 19'd0 - twiddle_i;
    wire [18:0] minus_q = 19'd0 - twiddle_q;

    reg               operand_valid;
    reg        [17:0] cos_magnitude;
    reg        [17:0] sin_magnitude;
    reg signed [18:0] i_by_cos;
    reg signed [18:0] q_by_cos;
    reg signed [18:0] i_by_sin;
    reg signed [18:0] q_by_sin;

    always @(posedge clk) begin
        if (reset)
            operand_valid <= 1'b0;
        else
            operand_valid <= twiddle_valid;
    end

    // zI = yI*WR - yQ*WI and zQ = yI*WI + yQ*WR with WI = -sin
    always @(posedge clk) begin
        cos_magnitude <= cos_value;
        sin_magnitude <= sin_value;
        i_by_cos <= cos_negative ? minus_i : twiddle_i;
        q_by_cos <= cos_negative ? minus_q : twiddle_q;
        i_by_sin <= sin_negative ? minus_i : twiddle_i;
        q_by_sin <= sin_negative ? twiddle_q : minus_q;
    end

    // partial products, six bits of the magnitude at a time
    wire signed [6:0] cos_low = {1'b0, cos_magnitude[5:0]};
    wire signed [6:0] cos_middle = {1'b0, cos_magnitude[11:6]};
    wire signed [6:0] cos_high = {1'b0, cos_magnitude[17:12]};
    wire signed [6:0] sin_low = {1'b0, sin_magnitude[5:0]};
    wire signed [6:0] sin_middle = {1'b0, sin_magnitude[11:6]};
    wire signed [6:0] sin_high = {1'b0, sin_magnitude[17:12]};

    wire signed [24:0] low_i_next = i_by_cos * cos_low + q_by_sin * sin_low;
    wire signed [24:0] middle_i_next = i_by_cos * cos_middle + q_by_sin * sin_middle;
    wire signed [23:0] high_i_next = i_by_cos * cos_high + q_by_sin * sin_high;
    wire signed [24:0] low_q_next = i_by_sin * sin_low + q_by_cos * cos_low;
    wire signed [24:0] middle_q_next = i_by_sin * sin_middle + q_by_cos * cos_middle;
    wire signed [23:0] high_q_next = i_by_sin * sin_high + q_by_cos * cos_high;

    reg        partial_valid;
    reg [24:0] low_i;
    reg [24:0] middle_i;
    reg [23:0] high_i;
    reg [24:0] low_q;
    reg [24:0] middle_q;
    reg [23:0] high_q;

    always @(posedge clk) begin
        if (reset)
            partial_valid <= 1'b0;
        else
            partial_valid <= operand_valid;
    end

    always @(posedge clk) begin
        low_i <= low_i_next;
        middle_i <= middle_i_next;
        high_i <= high_i_next;
        low_q <= low_q_next;
        middle_q <= middle_q_next;
        high_q <= high_q_next;
    end

    // full products
    reg        sum_valid;
    reg [35:0] sum_i;
    reg [35:0] sum_q;

    always @(posedge clk) begin
        if (reset)
            sum_valid <= 1'b0;
        else
            sum_valid <= partial_valid;
    end

    always @(posedge clk) begin
        sum_i <= {high_i, 12'd0} + {{5{middle_i[24]}}, middle_i, 6'd0} + {{11{low_i[24]}}, low_i};
        sum_q <= {high_q, 12'd0} + {{5{middle_q[24]}}, middle_q, 6'd0} + {{11{low_q[24]}}, low_q};
    end

    // rhe(., 17)
    wire round_up_i = sum_i[16] & (sum_i[17] | (|sum_i[15:0]));
    wire round_up_q = sum_q[16] & (sum_q[17] | (|sum_q[15:0]));

    always @(posedge clk) begin
        if (reset)
            out_valid <= 1'b0;
        else
            out_valid <= sum_valid;
    end

    always @(posedge clk) begin
        out_i <= sum_i[35:17] + {18'd0, round_up_i};
        out_q <= sum_q[35:17] + {18'd0, round_up_q};
    end

endmodule
