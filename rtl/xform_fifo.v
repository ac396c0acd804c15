// Write-back queue between the twiddle multiplier and the buffer port. The
// engine issues a read only while the queue has room for every word in
// flight, so it never overflows.

module xform_fifo #(
    parameter WIDTH = 38,
    parameter DEPTH_BITS = 4
) (
    input              clk,
    input              reset,
    input              push,
    input  [WIDTH-1:0] push_data,
    input              pop,
    output             not_empty,
    output [WIDTH-1:0] head
);

    reg [WIDTH-1:0]    entry [0:(1<<DEPTH_BITS)-1];
    reg [DEPTH_BITS:0] write_pointer;
    reg [DEPTH_BITS:0] read_pointer;

    assign not_empty = write_pointer != read_pointer;
    assign head = entry[read_pointer[DEPTH_BITS-1:0]];

    always @(posedge clk) begin
        if (push)
            entry[write_pointer[DEPTH_BITS-1:0]] <= push_data;
    end

    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= {(DEPTH_BITS+1){1'b0}};
            read_pointer <= {(DEPTH_BITS+1){1'b0}};
        end
        else begin
            if (push)
                write_pointer <= write_pointer + 1'b1;
            if (pop)
                read_pointer <= read_pointer + 1'b1;
        end
    end

endmodule
