// One antenna's sequence buffer, a 2048x39 single-port SRAM.

module seq_buffer (
    input         clk,
    input         test_en,
    input         ce,
    input         we,
    input  [10:0] addr,
    input  [38:0] wdata,
    output [38:0] rdata
);

    // The macro draws its clock energy on every edge, so it sees only the
    // edges where it samples ce high. ce is the registered chip enable.
    wire macro_clk;

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (ce),
        .test_en   (test_en),
        .gated_clk (macro_clk)
    );

    fakeram7_2048x39 u_macro (
        .clk     (macro_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
