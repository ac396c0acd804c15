// Radix-4 Booth digits of a signed multiplier of even width.

module fe_booth_digits #(
    parameter WIDTH = 16
) (
    input  [WIDTH-1:0]   multiplier,
    output [WIDTH/2-1:0] neg,
    output [WIDTH/2-1:0] one,
    output [WIDTH/2-1:0] two
);

    wire [WIDTH:0] bits = {multiplier, 1'b0};

    genvar d;
    generate
        for (d = 0; d < WIDTH / 2; d = d + 1) begin : g_digit
            wire [2:0] group = bits[2*d+2:2*d];
            assign neg[d] = group[2];
            assign one[d] = group[1] ^ group[0];
            assign two[d] = (group[2] & ~group[1] & ~group[0]) | (~group[2] & group[1] & group[0]);
        end
    endgenerate

endmodule
