// Sample bus and subframe strobe, registered at the west pins.

module sample_in (
    input             clk,
    input             reset,

    input      [31:0] s_axis_tdata,
    input      [2:0]  s_axis_tuser,
    input             s_axis_tvalid,
    input             sf_strobe,

    output reg        smp_valid,
    output reg [2:0]  smp_ant,
    output reg [15:0] smp_i,
    output reg [15:0] smp_q,
    output reg        strobe
);

    // pin registers
    reg        pin_valid;
    reg [2:0]  pin_ant;
    reg [31:0] pin_data;

    // second stage, on the way into the front end
    reg        mid_valid;
    reg [2:0]  mid_ant;
    reg [31:0] mid_data;

    // The strobe and valid flops carry the synchronous reset itself, because
    // the strobe must leave one cycle after the pins and a sample at the pins
    // in a reset cycle must be dropped.
    always @(posedge clk) begin
        if (reset) begin
            pin_valid <= 1'b0;
            strobe <= 1'b0;
            mid_valid <= 1'b0;
            smp_valid <= 1'b0;
        end
        else begin
            pin_valid <= s_axis_tvalid;
            strobe <= sf_strobe;
            mid_valid <= pin_valid;
            smp_valid <= mid_valid;
        end
    end

    always @(posedge clk) begin
        pin_ant <= s_axis_tuser;
        pin_data <= s_axis_tdata;
        mid_ant <= pin_ant;
        mid_data <= pin_data;
        smp_ant <= mid_ant;
        smp_i <= mid_data[15:0];
        smp_q <= mid_data[31:16];
    end

endmodule
