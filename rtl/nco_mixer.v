// Mixes each antenna's samples to DC with its own phase accumulator. A
// sample reads its antenna's phase, uses it as it was and writes back the
// phase advanced by the step, all in one cycle, so an antenna may come in
// consecutive cycles. The phase indexes the quarter-wave table, and the four
// products of the complex multiply are Booth-coded on the sample, compressed
// two to an output and rounded in one final add.

module nco_mixer (
    input             clk,
    input             reset,
    input             test_en,

    input             occ_open,
    input             occ_run,
    input      [31:0] freq,

    input             in_valid,
    input      [2:0]  in_ant,
    input      [15:0] in_i,
    input      [15:0] in_q,

    output reg        out_open,
    output reg        out_valid,
    output reg [2:0]  out_ant,
    output reg [17:0] out_i,
    output reg [17:0] out_q
);

    // phase accumulators
    wire       take = in_valid & occ_run;
    wire [7:0] hit = take ? (8'd1 << in_ant) : 8'd0;

    // An opening marks every phase as zero instead of writing them all, so
    // each antenna's registers are clocked only by its own samples.
    reg [7:0] cleared;

    always @(posedge clk) begin
        if (reset)
            cleared <= 8'hFF;
        else if (occ_open)
            cleared <= ~hit;
        else
            cleared <= cleared & ~hit;
    end

    // one-hot read select, empty for a cleared phase
    wire [7:0]      read_select = (8'd1 << in_ant) & ~cleared & {8{~occ_open}};
    wire [8*32-1:0] phase_all;
    reg [31:0]      phase_now;
    integer         index;

    always @* begin
        phase_now = 32'd0;
        for (index = 0; index < 8; index = index + 1)
            phase_now = phase_now | (phase_all[index*32 +: 32] & {32{read_select[index]}});
    end

    wire [31:0] phase_next = phase_now + freq;

    genvar a;
    generate
        for (a = 0; a < 8; a = a + 1) begin : g_phase
            wire       phase_clk;
            reg [31:0] phase;

            clock_gate u_gate (
                .clk       (clk),
                .enable    (hit[a]),
                .test_en   (test_en),
                .gated_clk (phase_clk)
            );

            always @(posedge phase_clk)
                phase <= phase_next;

            assign phase_all[a*32 +: 32] = phase;
        end
    endgenerate

    // stage 1: table lookup
    reg        valid_1;
    reg        open_1;
    reg [2:0]  ant_1;
    reg [15:0] x_i_1;
    reg [15:0] x_q_1;
    reg [9:0]  index_1;

    always @(posedge clk) begin
        if (reset) begin
            valid_1 <= 1'b0;
            open_1 <= 1'b0;
        end
        else begin
            valid_1 <= take;
            open_1 <= occ_open;
        end
    end

    always @(posedge clk) begin
        ant_1 <= in_ant;
        x_i_1 <= in_i;
        x_q_1 <= in_q;
        index_1 <= phase_now[31:22];
    end

    wire [16:0] direct;
    wire [16:0] mirror;

    nco_rom u_direct (
        .step  (index_1[7:0]),
        .value (direct)
    );

    nco_rom u_mirror (
        .step  (~index_1[7:0]),
        .value (mirror)
    );

    wire [1:0] quadrant = index_1[9:8];

    wire [7:0] i_neg;
    wire [7:0] i_one;
    wire [7:0] i_two;
    wire [7:0] q_neg;
    wire [7:0] q_one;
    wire [7:0] q_two;

    fe_booth_digits #(.WIDTH(16)) u_digits_i (
        .multiplier (x_i_1),
        .neg        (i_neg),
        .one        (i_one),
        .two        (i_two)
    );

    fe_booth_digits #(.WIDTH(16)) u_digits_q (
        .multiplier (x_q_1),
        .neg        (q_neg),
        .one        (q_one),
        .two        (q_two)
    );

    // stage 2: partial products and compression
    reg        valid_2;
    reg        open_2;
    reg [2:0]  ant_2;
    reg [16:0] cos_2;
    reg [16:0] sin_2;
    reg        cos_neg_2;
    reg        sin_neg_2;
    reg [7:0]  i_neg_2;
    reg [7:0]  i_one_2;
    reg [7:0]  i_two_2;
    reg [7:0]  q_neg_2;
    reg [7:0]  q_one_2;
    reg [7:0]  q_two_2;

    always @(posedge clk) begin
        if (reset) begin
            valid_2 <= 1'b0;
            open_2 <= 1'b0;
        end
        else begin
            valid_2 <= valid_1;
            open_2 <= open_1;
        end
    end

    // magnitudes and signs of the cosine and sine by quadrant
    always @(posedge clk) begin
        ant_2 <= ant_1;
        cos_2 <= quadrant[0] ? direct : mirror;
        sin_2 <= quadrant[0] ? mirror : direct;
        cos_neg_2 <= quadrant[1] ^ quadrant[0];
        sin_neg_2 <= quadrant[1];
        i_neg_2 <= i_neg;
        i_one_2 <= i_one;
        i_two_2 <= i_two;
        q_neg_2 <= q_neg;
        q_one_2 <= q_one;
        q_two_2 <= q_two;
    end

    // A negative table value flips the digits' signs, which leaves a zero
    // digit at zero.
    wire [9*34-1:0] i_cos_rows;
    wire [9*34-1:0] q_sin_rows;
    wire [9*34-1:0] q_cos_rows;
    wire [9*34-1:0] i_sin_rows;

    fe_booth_rows #(.MCAND(18), .DIGITS(8), .WIDTH(34)) u_i_cos (
        .multiplicand ({1'b0, cos_2}),
        .neg          (i_neg_2 ^ {8{cos_neg_2}}),
        .one          (i_one_2),
        .two          (i_two_2),
        .rows         (i_cos_rows)
    );

    fe_booth_rows #(.MCAND(18), .DIGITS(8), .WIDTH(34)) u_q_sin (
        .multiplicand ({1'b0, sin_2}),
        .neg          (q_neg_2 ^ {8{sin_neg_2}}),
        .one          (q_one_2),
        .two          (q_two_2),
        .rows         (q_sin_rows)
    );

    fe_booth_rows #(.MCAND(18), .DIGITS(8), .WIDTH(34)) u_q_cos (
        .multiplicand ({1'b0, cos_2}),
        .neg          (q_neg_2 ^ {8{cos_neg_2}}),
        .one          (q_one_2),
        .two          (q_two_2),
        .rows         (q_cos_rows)
    );

    fe_booth_rows #(.MCAND(18), .DIGITS(8), .WIDTH(34)) u_i_sin (
        .multiplicand ({1'b0, sin_2}),
        .neg          (i_neg_2 ^ {8{~sin_neg_2}}),
        .one          (i_one_2),
        .two          (i_two_2),
        .rows         (i_sin_rows)
    );

    // Half an output step goes into a free bit of one constant row, so the
    // final add also rounds.
    localparam [9*34-1:0] HALF = {34'h8000, {8{34'h0}}};

    wire [33:0] i_sum;
    wire [33:0] i_carry;
    wire [33:0] q_sum;
    wire [33:0] q_carry;

    fe_csa_tree #(.ROWS(18), .WIDTH(34)) u_tree_i (
        .rows  ({q_sin_rows, i_cos_rows | HALF}),
        .sum   (i_sum),
        .carry (i_carry)
    );

    fe_csa_tree #(.ROWS(18), .WIDTH(34)) u_tree_q (
        .rows  ({i_sin_rows, q_cos_rows | HALF}),
        .sum   (q_sum),
        .carry (q_carry)
    );

    // stage 3: final add and rounding, ties to even
    reg        valid_3;
    reg        open_3;
    reg [2:0]  ant_3;
    reg [33:0] i_sum_3;
    reg [33:0] i_carry_3;
    reg [33:0] q_sum_3;
    reg [33:0] q_carry_3;

    always @(posedge clk) begin
        if (reset) begin
            valid_3 <= 1'b0;
            open_3 <= 1'b0;
        end
        else begin
            valid_3 <= valid_2;
            open_3 <= open_2;
        end
    end

    always @(posedge clk) begin
        ant_3 <= ant_2;
        i_sum_3 <= i_sum;
        i_carry_3 <= i_carry;
        q_sum_3 <= q_sum;
        q_carry_3 <= q_carry;
    end

    wire [33:0] i_total = i_sum_3 + i_carry_3;
    wire [33:0] q_total = q_sum_3 + q_carry_3;

    always @(posedge clk) begin
        if (reset) begin
            out_valid <= 1'b0;
            out_open <= 1'b0;
        end
        else begin
            out_valid <= valid_3;
            out_open <= open_3;
        end
    end

    always @(posedge clk) begin
        out_ant <= ant_3;
        out_i <= {i_total[33:17], i_total[16] & (|i_total[15:0])};
        out_q <= {q_total[33:17], q_total[16] & (|q_total[15:0])};
    end

endmodule
