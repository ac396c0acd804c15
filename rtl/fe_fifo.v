// Register FIFO. Clear empties it and keeps a push of the same cycle. The
// writer never pushes into a full FIFO, though it may push in the cycle that
// pops the last free place.

module fe_fifo #(
    parameter WIDTH = 35,
    parameter DEPTH_BITS = 5
) (
    input              clk,
    input              reset,
    input              clear,
    input              push,
    input  [WIDTH-1:0] push_data,
    input              pop,
    output             empty,
    output [WIDTH-1:0] head
);

    reg [WIDTH-1:0]      entry [0:(1<<DEPTH_BITS)-1];
    reg [DEPTH_BITS:0]   write_pointer;
    reg [DEPTH_BITS:0]   read_pointer;

    wire [DEPTH_BITS-1:0] write_index = clear ? {DEPTH_BITS{1'b0}} : write_pointer[DEPTH_BITS-1:0];

    assign empty = write_pointer == read_pointer;
    assign head = entry[read_pointer[DEPTH_BITS-1:0]];

    always @(posedge clk) begin
        if (push)
            entry[write_index] <= push_data;
    end

    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= {(DEPTH_BITS+1){1'b0}};
            read_pointer <= {(DEPTH_BITS+1){1'b0}};
        end
        else if (clear) begin
            write_pointer <= {{DEPTH_BITS{1'b0}}, push};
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
