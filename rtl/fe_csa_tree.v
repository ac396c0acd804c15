// Carry-save tree taking 2 to 34 rows down to a sum and a carry row.

module fe_csa_tree #(
    parameter ROWS = 18,
    parameter WIDTH = 34
) (
    input  [ROWS*WIDTH-1:0] rows,
    output [WIDTH-1:0]      sum,
    output [WIDTH-1:0]      carry
);

    // rows left after each level
    localparam R0 = ROWS;
    localparam R1 = (R0 > 2) ? 2 * (R0 / 3) + R0 % 3 : R0;
    localparam R2 = (R1 > 2) ? 2 * (R1 / 3) + R1 % 3 : R1;
    localparam R3 = (R2 > 2) ? 2 * (R2 / 3) + R2 % 3 : R2;
    localparam R4 = (R3 > 2) ? 2 * (R3 / 3) + R3 % 3 : R3;
    localparam R5 = (R4 > 2) ? 2 * (R4 / 3) + R4 % 3 : R4;
    localparam R6 = (R5 > 2) ? 2 * (R5 / 3) + R5 % 3 : R5;
    localparam R7 = (R6 > 2) ? 2 * (R6 / 3) + R6 % 3 : R6;

    wire [R1*WIDTH-1:0] level1;
    wire [R2*WIDTH-1:0] level2;
    wire [R3*WIDTH-1:0] level3;
    wire [R4*WIDTH-1:0] level4;
    wire [R5*WIDTH-1:0] level5;
    wire [R6*WIDTH-1:0] level6;
    wire [R7*WIDTH-1:0] level7;

    generate
        if (R0 > 2) begin : g_level1
            fe_csa_level #(.ROWS(R0), .WIDTH(WIDTH)) u_level (.rows_in(rows), .rows_out(level1));
        end
        else begin : g_pass1
            assign level1 = rows;
        end

        if (R1 > 2) begin : g_level2
            fe_csa_level #(.ROWS(R1), .WIDTH(WIDTH)) u_level (.rows_in(level1), .rows_out(level2));
        end
        else begin : g_pass2
            assign level2 = level1;
        end

        if (R2 > 2) begin : g_level3
            fe_csa_level #(.ROWS(R2), .WIDTH(WIDTH)) u_level (.rows_in(level2), .rows_out(level3));
        end
        else begin : g_pass3
            assign level3 = level2;
        end

        if (R3 > 2) begin : g_level4
            fe_csa_level #(.ROWS(R3), .WIDTH(WIDTH)) u_level (.rows_in(level3), .rows_out(level4));
        end
        else begin : g_pass4
            assign level4 = level3;
        end

        if (R4 > 2) begin : g_level5
            fe_csa_level #(.ROWS(R4), .WIDTH(WIDTH)) u_level (.rows_in(level4), .rows_out(level5));
        end
        else begin : g_pass5
            assign level5 = level4;
        end

        if (R5 > 2) begin : g_level6
            fe_csa_level #(.ROWS(R5), .WIDTH(WIDTH)) u_level (.rows_in(level5), .rows_out(level6));
        end
        else begin : g_pass6
            assign level6 = level5;
        end

        if (R6 > 2) begin : g_level7
            fe_csa_level #(.ROWS(R6), .WIDTH(WIDTH)) u_level (.rows_in(level6), .rows_out(level7));
        end
        else begin : g_pass7
            assign level7 = level6;
        end
    endgenerate

    assign sum = level7[0 +: WIDTH];
    assign carry = level7[WIDTH +: WIDTH];

endmodule
