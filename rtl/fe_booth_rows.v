// Radix-4 Booth partial products of a signed multiplicand, one row per digit.

module fe_booth_rows #(
    parameter MCAND = 17,
    parameter DIGITS = 9,
    parameter WIDTH = 34
) (
    input  [MCAND-1:0]              multiplicand,
    input  [DIGITS-1:0]             neg,
    input  [DIGITS-1:0]             one,
    input  [DIGITS-1:0]             two,
    output [(DIGITS+1)*WIDTH-1:0]   rows
);

    localparam PART = MCAND + 1;

    // Each row's sign bit is inverted, so no row needs sign extension. The
    // last row adds this constant to take the inversions back out, and each
    // digit's negation carry sits in the row after it.
    localparam [WIDTH-1:0] ONES = {{(WIDTH-2*DIGITS){1'b0}}, {DIGITS{2'b01}}};
    localparam [WIDTH-1:0] BIAS = ~(ONES << (PART - 1)) + 1'b1;

    wire [PART-1:0] single = {multiplicand[MCAND-1], multiplicand};
    wire [PART-1:0] double = {multiplicand, 1'b0};

    genvar d;
    generate
        for (d = 0; d < DIGITS; d = d + 1) begin : g_digit
            wire [PART-1:0]  pick = ({PART{one[d]}} & single) | ({PART{two[d]}} & double);
            wire [PART-1:0]  part = pick ^ {PART{neg[d]}};
            wire [WIDTH-1:0] biased = {{(WIDTH-PART){1'b0}}, ~part[PART-1], part[PART-2:0]};
            wire [WIDTH-1:0] carry;

            if (d == 0) begin : g_first
                assign carry = {WIDTH{1'b0}};
            end
            else begin : g_next
                assign carry = {{(WIDTH-1){1'b0}}, neg[d-1]} << (2 * d - 2);
            end

            assign rows[d*WIDTH +: WIDTH] = (biased << (2 * d)) | carry;
        end
    endgenerate

    assign rows[DIGITS*WIDTH +: WIDTH] = BIAS | ({{(WIDTH-1){1'b0}}, neg[DIGITS-1]} << (2 * DIGITS - 2));

endmodule
