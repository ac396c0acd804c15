// Right shift of a buffer word by 0 to 4, rounded half to even.

module xform_scale (
    input  [2:0]  shift,
    input  [18:0] value,
    output [16:0] result
);

    reg [16:0] shifted;
    reg        round_up;

    always @(*) begin
        case (shift)
            3'd0: begin
                shifted = value[16:0];
                round_up = 1'b0;
            end
            3'd1: begin
                shifted = value[17:1];
                round_up = value[0] & value[1];
            end
            3'd2: begin
                shifted = value[18:2];
                round_up = value[1] & (value[2] | value[0]);
            end
            3'd3: begin
                shifted = {value[18], value[18:3]};
                round_up = value[2] & (value[3] | (|value[1:0]));
            end
            default: begin
                shifted = {{2{value[18]}}, value[18:4]};
                round_up = value[3] & (value[4] | (|value[2:0]));
            end
        endcase
    end

    assign result = shifted + {16'd0, round_up};

endmodule
