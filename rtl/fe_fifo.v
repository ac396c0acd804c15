// Register FIFO with a clock gate on every entry.

module fe_fifo #(
    parameter WIDTH = 35,
    parameter DEPTH_BITS = 5
) (
    input              clk,
    input              reset,
    input              test_en,
    input              clear,
    input              push,
    input  [WIDTH-1:0] push_data,
    input              pop,
    output             empty,
    output [WIDTH-1:0] head
);

    localparam DEPTH = 1 << DEPTH_BITS;

    reg [DEPTH_BITS:0] write_pointer;
    reg [DEPTH_BITS:0] read_pointer;

    // Clear empties the FIFO but keeps a push of the same cycle. The writer
    // never overfills it, though it may push into a full FIFO in a cycle that
    // also pops.
    wire [DEPTH_BITS-1:0] write_index = clear ? {DEPTH_BITS{1'b0}} : write_pointer[DEPTH_BITS-1:0];
    wire [DEPTH-1:0]      write_entry = push ? ({{(DEPTH-1){1'b0}}, 1'b1} << write_index) : {DEPTH{1'b0}};

    // entries
    wire [DEPTH*WIDTH-1:0] entry_all;

    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
            wire             entry_clk;
            reg [WIDTH-1:0]  entry;

            clock_gate u_gate (
                .clk       (clk),
                .enable    (write_entry[e]),
                .test_en   (test_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk)
                entry <= push_data;

            assign entry_all[e*WIDTH +: WIDTH] = entry;
        end
    endgenerate

    assign empty = write_pointer == read_pointer;
    assign head = entry_all[read_pointer[DEPTH_BITS-1:0]*WIDTH +: WIDTH];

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
