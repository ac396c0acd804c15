// Buffer address of each read or write of a transform pass. Words go in
// butterfly groups, m fastest, and the address is the group count with m
// inserted at the position of the pass's span.

module xform_address (
    input             clk,
    input             reset,
    input             start,
    input             advance,
    input             long_seq,
    input      [2:0]  pass,
    input             half,
    input      [1:0]  radix_last,
    input      [9:0]  group_last,
    output reg [10:0] addr,
    output            last
);

    reg [9:0] group;
    reg [1:0] member;

    wire member_last = member == radix_last;

    assign last = member_last & (group == group_last);

    always @(posedge clk) begin
        if (reset | start) begin
            group <= 10'd0;
            member <= 2'd0;
        end
        else if (advance) begin
            if (member_last) begin
                member <= 2'd0;
                group <= group + 10'd1;
            end
            else begin
                member <= member + 2'd1;
            end
        end
    end

    // m at bit log2(S) of the region offset
    always @(*) begin
        case ({long_seq, pass})
            4'b1000: addr = {member, group[8:0]};
            4'b1001: addr = {group[8:7], member, group[6:0]};
            4'b1010: addr = {group[8:5], member, group[4:0]};
            4'b1011: addr = {group[8:3], member, group[2:0]};
            4'b1100: addr = {group[8:1], member, group[0]};
            4'b1101: addr = {group[9:0], member[0]};
            4'b0000: addr = {2'b11, half, member, group[5:0]};
            4'b0001: addr = {2'b11, half, group[5:4], member, group[3:0]};
            4'b0010: addr = {2'b11, half, group[5:2], member, group[1:0]};
            default: addr = {2'b11, half, group[5:0], member};
        endcase
    end

endmodule
