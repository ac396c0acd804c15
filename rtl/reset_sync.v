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

    // Test bypass built from kit cells, so that synthesis keeps the two terms
    // apart. A merged gate kept a path from the pin into the logic with
    // scan_mode held at 0, which the reset crossing does not allow.
    wire pin_reset;
    wire func_mode;
    wire test_term_n;
    wire func_term_n;

    INVx1_ASAP7_75t_L u_pin_inv (
        .A (rst_n),
        .Y (pin_reset)
    );

    INVx1_ASAP7_75t_L u_mode_inv (
        .A (scan_mode),
        .Y (func_mode)
    );

    NAND2x1_ASAP7_75t_L u_test_term (
        .A (scan_mode),
        .B (pin_reset),
        .Y (test_term_n)
    );

    NAND2x1_ASAP7_75t_L u_func_term (
        .A (func_mode),
        .B (held),
        .Y (func_term_n)
    );

    NAND2x1_ASAP7_75t_L u_reset_or (
        .A (test_term_n),
        .B (func_term_n),
        .Y (reset)
    );

endmodule
