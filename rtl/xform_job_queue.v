// Queue of completed occasions for one transform engine, four entries deep.

module xform_job_queue #(
    parameter NUM_ANT = 4
) (
    input                    clk,
    input                    reset,

    input                    job_valid,
    input  [1:0]             job_region,
    input                    job_halved,
    input  [NUM_ANT-1:0]     job_mask,
    input  [3*NUM_ANT-1:0]   job_shift,
    input                    pop,

    output                   accept,
    output                   full,
    output                   empty,
    output [1:0]             head_region,
    output                   head_halved,
    output [NUM_ANT-1:0]     head_mask,
    output [3*NUM_ANT-1:0]   head_shift
);

    localparam ENTRY_WIDTH = 3 + 4 * NUM_ANT;

    reg [ENTRY_WIDTH-1:0] entry [0:3];
    reg [1:0]             head;
    reg [2:0]             count;

    wire [1:0] tail = head + count[1:0];

    assign accept = job_valid & (|job_mask) & ~count[2];
    assign full = count[2];
    assign empty = count == 3'd0;

    always @(posedge clk) begin
        if (accept)
            entry[tail] <= {job_region, job_halved, job_mask, job_shift};
    end

    always @(posedge clk) begin
        if (reset) begin
            head <= 2'd0;
            count <= 3'd0;
        end
        else begin
            if (pop)
                head <= head + 2'd1;
            if (accept & ~pop)
                count <= count + 3'd1;
            else if (pop & ~accept)
                count <= count - 3'd1;
        end
    end

    assign {head_region, head_halved, head_mask, head_shift} = entry[head];

endmodule
