// One level of three-to-two carry-save compression, modulo 2**WIDTH.

module fe_csa_level #(
    parameter ROWS = 9,
    parameter WIDTH = 34
) (
    input  [ROWS*WIDTH-1:0]                   rows_in,
    output [(2*(ROWS/3)+ROWS%3)*WIDTH-1:0]    rows_out
);

    localparam GROUPS = ROWS / 3;
    localparam LEFT = ROWS % 3;

    genvar g;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : g_group
            wire [WIDTH-1:0] a = rows_in[(3*g)*WIDTH +: WIDTH];
            wire [WIDTH-1:0] b = rows_in[(3*g+1)*WIDTH +: WIDTH];
            wire [WIDTH-1:0] c = rows_in[(3*g+2)*WIDTH +: WIDTH];
            wire [WIDTH-2:0] majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0])
                                      | (b[WIDTH-2:0] & c[WIDTH-2:0]);

            assign rows_out[(2*g)*WIDTH +: WIDTH] = a ^ b ^ c;
            assign rows_out[(2*g+1)*WIDTH +: WIDTH] = {majority, 1'b0};
        end

        if (LEFT > 0) begin : g_left
            assign rows_out[2*GROUPS*WIDTH +: LEFT*WIDTH] = rows_in[3*GROUPS*WIDTH +: LEFT*WIDTH];
        end
    endgenerate

endmodule
