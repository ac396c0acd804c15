// Butterflies of the in-place transform. Scaled words of a group are
// collected, reduced to two sums and two differences, and the group's outputs
// then leave one a cycle in order of k from a single adder. Radix-3 outputs
// go on through a multiplication by sqrt(3)/2 and a rounding, two stages more,
// which is why a radix-3 pass has a longer pipeline than the others.

module xform_butterfly (
    input         clk,
    input         reset,
    input  [1:0]  radix_last,
    input  [2:0]  shift,
    input         in_valid,
    input  [37:0] in_word,
    output        out_valid,
    output [18:0] out_i,
    output [18:0] out_q
);

    wire radix2 = radix_last == 2'd1;
    wire radix3 = radix_last == 2'd2;
    wire radix4 = radix_last == 2'd3;

    // scale on read
    wire [16:0] scaled_i;
    wire [16:0] scaled_q;

    xform_scale u_scale_i (
        .shift  (shift),
        .value  (in_word[18:0]),
        .result (scaled_i)
    );

    xform_scale u_scale_q (
        .shift  (shift),
        .value  (in_word[37:19]),
        .result (scaled_q)
    );

    // collect a group
    reg [16:0] word_i [0:3];
    reg [16:0] word_q [0:3];
    reg [1:0]  collect_count;
    reg        group_ready;

    always @(posedge clk) begin
        if (in_valid) begin
            word_i[collect_count] <= scaled_i;
            word_q[collect_count] <= scaled_q;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            collect_count <= 2'd0;
            group_ready <= 1'b0;
        end
        else begin
            group_ready <= in_valid & (collect_count == radix_last);
            if (in_valid)
                collect_count <= (collect_count == radix_last) ? 2'd0 : collect_count + 2'd1;
        end
    end

    // sums and differences
    // Radix 4 pairs x0 with x2 and x1 with x3, radix 2 pairs x0 with x1, and
    // radix 3 keeps x0 alone beside the sum and difference of x1 and x2.
    wire [16:0] pair_i = radix2 ? word_i[1] : (radix4 ? word_i[2] : 17'd0);
    wire [16:0] pair_q = radix2 ? word_q[1] : (radix4 ? word_q[2] : 17'd0);
    wire [16:0] near_i = radix2 ? 17'd0 : word_i[1];
    wire [16:0] near_q = radix2 ? 17'd0 : word_q[1];
    wire [16:0] far_i = radix4 ? word_i[3] : (radix3 ? word_i[2] : 17'd0);
    wire [16:0] far_q = radix4 ? word_q[3] : (radix3 ? word_q[2] : 17'd0);

    reg [17:0] even_sum_i;
    reg [17:0] even_sum_q;
    reg [17:0] even_diff_i;
    reg [17:0] even_diff_q;
    reg [17:0] odd_sum_i;
    reg [17:0] odd_sum_q;
    reg [17:0] odd_diff_i;
    reg [17:0] odd_diff_q;

    always @(posedge clk) begin
        if (group_ready) begin
            even_sum_i <= {word_i[0][16], word_i[0]} + {pair_i[16], pair_i};
            even_sum_q <= {word_q[0][16], word_q[0]} + {pair_q[16], pair_q};
            even_diff_i <= {word_i[0][16], word_i[0]} - {pair_i[16], pair_i};
            even_diff_q <= {word_q[0][16], word_q[0]} - {pair_q[16], pair_q};
            odd_sum_i <= {near_i[16], near_i} + {far_i[16], far_i};
            odd_sum_q <= {near_q[16], near_q} + {far_q[16], far_q};
            odd_diff_i <= {near_i[16], near_i} - {far_i[16], far_i};
            odd_diff_q <= {near_q[16], near_q} - {far_q[16], far_q};
        end
    end

    // one output a cycle
    reg [1:0] out_k;
    reg       serial_busy;

    always @(posedge clk) begin
        if (reset) begin
            serial_busy <= 1'b0;
            out_k <= 2'd0;
        end
        else if (group_ready) begin
            serial_busy <= 1'b1;
            out_k <= 2'd0;
        end
        else if (serial_busy) begin
            serial_busy <= out_k != radix_last;
            out_k <= out_k + 2'd1;
        end
    end

    // Radix 4 and 2 take y[k] as a sum or difference with the odd part turned
    // by -j*k. Radix 3 takes y0 = x0 + s and 2*x0 - s for k = 1 and 2.
    wire k_zero = out_k == 2'd0;
    wire use_diff = ~radix3 & out_k[0];
    wire use_double = radix3 & ~k_zero;
    wire subtract_i = radix3 ? ~k_zero : out_k[1];
    wire subtract_q = radix3 ? ~k_zero : out_k[1] ^ out_k[0];

    wire [18:0] first_i = use_diff ? {even_diff_i[17], even_diff_i} :
                          (use_double ? {even_sum_i, 1'b0} : {even_sum_i[17], even_sum_i});
    wire [18:0] first_q = use_diff ? {even_diff_q[17], even_diff_q} :
                          (use_double ? {even_sum_q, 1'b0} : {even_sum_q[17], even_sum_q});
    wire [17:0] second_i = use_diff ? odd_diff_q : odd_sum_i;
    wire [17:0] second_q = use_diff ? odd_diff_i : odd_sum_q;

    wire [18:0] fast_i = subtract_i ? first_i - {second_i[17], second_i} : first_i + {second_i[17], second_i};
    wire [18:0] fast_q = subtract_q ? first_q - {second_q[17], second_q} : first_q + {second_q[17], second_q};

    // radix 3: 2^16 * u + c * e, then rhe(., 17)
    // For k = 0 the stage carries u = 2 * y0 and e = 0, so y0 comes out exact
    // and in order with the other two outputs of its group.
    reg        slow_valid;
    reg [18:0] slow_u_i;
    reg [18:0] slow_u_q;
    reg [17:0] slow_e_i;
    reg [17:0] slow_e_q;

    always @(posedge clk) begin
        if (reset)
            slow_valid <= 1'b0;
        else
            slow_valid <= serial_busy & radix3;
    end

    always @(posedge clk) begin
        slow_u_i <= k_zero ? {fast_i[17:0], 1'b0} : fast_i;
        slow_u_q <= k_zero ? {fast_q[17:0], 1'b0} : fast_q;
        slow_e_i <= k_zero ? 18'd0 : (out_k[1] ? 18'd0 - odd_diff_q : odd_diff_q);
        slow_e_q <= k_zero ? 18'd0 : (out_k[1] ? odd_diff_i : 18'd0 - odd_diff_i);
    end

    // c = 113512 = 2^17 - 2^14 - 2^10 - 2^7 - 2^5 + 2^3
    wire [35:0] radix3_sum_i = {slow_u_i[18], slow_u_i, 16'd0}
                       + {{1{slow_e_i[17]}}, slow_e_i, 17'd0}
                       - {{4{slow_e_i[17]}}, slow_e_i, 14'd0}
                       - {{8{slow_e_i[17]}}, slow_e_i, 10'd0}
                       - {{11{slow_e_i[17]}}, slow_e_i, 7'd0}
                       - {{13{slow_e_i[17]}}, slow_e_i, 5'd0}
                       + {{15{slow_e_i[17]}}, slow_e_i, 3'd0};
    wire [35:0] radix3_sum_q = {slow_u_q[18], slow_u_q, 16'd0}
                       + {{1{slow_e_q[17]}}, slow_e_q, 17'd0}
                       - {{4{slow_e_q[17]}}, slow_e_q, 14'd0}
                       - {{8{slow_e_q[17]}}, slow_e_q, 10'd0}
                       - {{11{slow_e_q[17]}}, slow_e_q, 7'd0}
                       - {{13{slow_e_q[17]}}, slow_e_q, 5'd0}
                       + {{15{slow_e_q[17]}}, slow_e_q, 3'd0};

    reg        round_valid;
    reg [35:0] round_i;
    reg [35:0] round_q;

    always @(posedge clk) begin
        if (reset)
            round_valid <= 1'b0;
        else
            round_valid <= slow_valid;
    end

    always @(posedge clk) begin
        round_i <= radix3_sum_i;
        round_q <= radix3_sum_q;
    end

    wire round_up_i = round_i[16] & (round_i[17] | (|round_i[15:0]));
    wire round_up_q = round_q[16] & (round_q[17] | (|round_q[15:0]));

    assign out_valid = radix3 ? round_valid : serial_busy;
    assign out_i = radix3 ? round_i[35:17] + {18'd0, round_up_i} : fast_i;
    assign out_q = radix3 ? round_q[35:17] + {18'd0, round_up_q} : fast_q;

endmodule
