// Two-stage synchronizer for a level that changes slowly against clk.

module sync_2ff (
    input      clk,
    input      d,
    output reg q
);

    reg meta;

    always @(posedge clk) begin
        meta <= d;
        q <= meta;
    end

endmodule
