// Reset synchronizer. The reset pin is sampled by two flops and applied
// synchronously, because the scan flops have no asynchronous reset. In test
// mode the pin drives the reset directly, so scan can control it.

module reset_sync (
    input  clk,
    input  rst_n,
    input  scan_mode,
    output reset
);

    reg meta;
    reg held;

    always @(posedge clk) begin
        meta <= ~rst_n;
        held <= meta;
    end

    assign reset = scan_mode ? ~rst_n : held;

endmodule
