// Filter delay-line store, a 256x64 single-port SRAM.

module delay_ram (
    input         clk,
    input         test_en,
    input         ce,
    input         we,
    input  [7:0]  addr,
    input  [63:0] wdata,
    output [63:0] rdata
);

    // gated like the sequence buffers; ce is the registered chip enable
    wire macro_clk;

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (ce),
        .test_en   (test_en),
        .gated_clk (macro_clk)
    );

    fakeram_256x64 u_macro (
        .clk     (macro_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
