// Simulation model of the kit's two-input NAND gate, for our own runs.

module NAND2x1_ASAP7_75t_L (
    input  A,
    input  B,
    output Y
);

    assign Y = ~(A & B);

endmodule
