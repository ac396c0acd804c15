// Bin arbitration, output rounding and the AXI4-Stream master. The engines
// take turns for whole packets, and a grant is given only while the FIFO has
// room for every read in flight. Each bin is rounded and saturated to 16 bits
// as it arrives, waits in the FIFO, and leaves from the output flops. The
// last bin of a packet accepted on the output frees its region.

module bin_out #(
    parameter NUM_ENGINES = 2
) (
    input                           clk,
    input                           reset,
    input                           test_en,

    input      [NUM_ENGINES-1:0]    bin_pending,
    output reg [NUM_ENGINES-1:0]    bin_grant,
    input      [NUM_ENGINES-1:0]    bin_issue,
    input      [NUM_ENGINES-1:0]    bin_issue_last,
    input      [NUM_ENGINES-1:0]    bin_valid,
    input      [NUM_ENGINES*19-1:0] bin_i,
    input      [NUM_ENGINES*19-1:0] bin_q,
    input      [NUM_ENGINES*3-1:0]  bin_ant,
    input      [NUM_ENGINES*10-1:0] bin_index,
    input      [NUM_ENGINES*4-1:0]  bin_exp,
    input      [NUM_ENGINES-1:0]    bin_last,
    input      [NUM_ENGINES*2-1:0]  bin_region,

    output reg [31:0]               m_axis_tdata,
    output reg [16:0]               m_axis_tuser,
    output reg                      m_axis_tvalid,
    output reg                      m_axis_tlast,
    input                           m_axis_tready,

    output reg                      release_valid,
    output reg [2:0]                release_ant,
    output reg [1:0]                release_region,

    output reg [15:0]               sat_count
);

    // Eight entries. A read holds a place from the cycle its grant is
    // decided until its bin leaves the FIFO, eight cycles at the earliest
    // (grant, issue, four of read latency, the input register, one in the
    // FIFO), so eight places keep one bin a cycle flowing.
    localparam DEPTH = 8;

    integer engine;
    integer offset;

    // arbitration
    reg                   holding;
    reg [NUM_ENGINES-1:0] owner;
    reg [NUM_ENGINES-1:0] turn;
    reg [NUM_ENGINES-1:0] pick;
    reg [NUM_ENGINES-1:0] next_turn;
    reg                   issue_seen;
    reg [3:0]             reserved;

    wire packet_end = holding & (bin_issue_last != {NUM_ENGINES{1'b0}});
    wire next_holding = holding ? ~packet_end : (bin_pending != {NUM_ENGINES{1'b0}});
    wire [NUM_ENGINES-1:0] next_owner = holding ? owner : pick;
    wire granted = bin_grant != {NUM_ENGINES{1'b0}};
    wire [4:0] committed = {1'b0, reserved} + {4'd0, issue_seen} + {4'd0, granted};
    wire room = committed < DEPTH;

    // first engine with bins ready, counting from the turn
    always @* begin
        pick = {NUM_ENGINES{1'b0}};
        for (engine = NUM_ENGINES - 1; engine >= 0; engine = engine - 1) begin
            for (offset = NUM_ENGINES - 1; offset >= 0; offset = offset - 1) begin
                if (turn[engine] && bin_pending[(engine + offset) % NUM_ENGINES]) begin
                    pick = {NUM_ENGINES{1'b0}};
                    pick[(engine + offset) % NUM_ENGINES] = 1'b1;
                end
            end
        end
        for (engine = 0; engine < NUM_ENGINES; engine = engine + 1) begin
            next_turn[(engine + 1) % NUM_ENGINES] = owner[engine];
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            holding <= 1'b0;
            owner <= {NUM_ENGINES{1'b0}};
            turn <= {{(NUM_ENGINES-1){1'b0}}, 1'b1};
            bin_grant <= {NUM_ENGINES{1'b0}};
            issue_seen <= 1'b0;
        end
        else begin
            holding <= next_holding;
            owner <= next_owner;
            if (packet_end)
                turn <= next_turn;
            bin_grant <= next_owner & {NUM_ENGINES{next_holding & room}};
            issue_seen <= bin_issue != {NUM_ENGINES{1'b0}};
        end
    end

    // Bins come from the engines' channels across the buffer row, so the
    // returning engine's bin is registered before it is rounded.
    reg [18:0] select_i;
    reg [18:0] select_q;
    reg [2:0]  select_ant;
    reg [9:0]  select_index;
    reg [3:0]  select_exp;
    reg        select_last;
    reg [1:0]  select_region;

    always @* begin
        select_i = 19'd0;
        select_q = 19'd0;
        select_ant = 3'd0;
        select_index = 10'd0;
        select_exp = 4'd0;
        select_last = 1'b0;
        select_region = 2'd0;
        for (engine = 0; engine < NUM_ENGINES; engine = engine + 1) begin
            select_i = select_i | (bin_i[19*engine +: 19] & {19{bin_valid[engine]}});
            select_q = select_q | (bin_q[19*engine +: 19] & {19{bin_valid[engine]}});
            select_ant = select_ant | (bin_ant[3*engine +: 3] & {3{bin_valid[engine]}});
            select_index = select_index | (bin_index[10*engine +: 10] & {10{bin_valid[engine]}});
            select_exp = select_exp | (bin_exp[4*engine +: 4] & {4{bin_valid[engine]}});
            select_last = select_last | (bin_last[engine] & bin_valid[engine]);
            select_region = select_region | (bin_region[2*engine +: 2] & {2{bin_valid[engine]}});
        end
    end

    reg        arrive;
    reg [18:0] in_i;
    reg [18:0] in_q;
    reg [2:0]  in_ant;
    reg [9:0]  in_index;
    reg [3:0]  in_exp;
    reg        in_last;
    reg [1:0]  in_region;

    always @(posedge clk) begin
        if (reset)
            arrive <= 1'b0;
        else
            arrive <= bin_valid != {NUM_ENGINES{1'b0}};
    end

    always @(posedge clk) begin
        in_i <= select_i;
        in_q <= select_q;
        in_ant <= select_ant;
        in_index <= select_index;
        in_exp <= select_exp;
        in_last <= select_last;
        in_region <= select_region;
    end

    // round half to even by two bits, then clamp to 16 bits
    wire        up_i = in_i[1] & (in_i[0] | in_i[2]);
    wire        up_q = in_q[1] & (in_q[0] | in_q[2]);
    wire [17:0] round_i = {in_i[18], in_i[18:2]} + {17'd0, up_i};
    wire [17:0] round_q = {in_q[18], in_q[18:2]} + {17'd0, up_q};
    wire        clip_i = (round_i[17:15] != 3'b000) & (round_i[17:15] != 3'b111);
    wire        clip_q = (round_q[17:15] != 3'b000) & (round_q[17:15] != 3'b111);
    wire [15:0] out_i = clip_i ? {round_i[17], {15{~round_i[17]}}} : round_i[15:0];
    wire [15:0] out_q = clip_q ? {round_q[17], {15{~round_q[17]}}} : round_q[15:0];

    // FIFO
    reg [51:0] fifo [0:DEPTH-1];
    reg [3:0]  write_ptr;
    reg [3:0]  read_ptr;

    wire [51:0] head = fifo[read_ptr[2:0]];
    wire        pop = (read_ptr != write_ptr) & (~m_axis_tvalid | m_axis_tready);

    // The entries take a clock edge only in a cycle where a bin arrives.
    wire fifo_clk;

    clock_gate u_fifo_gate (
        .clk       (clk),
        .enable    (arrive),
        .test_en   (test_en),
        .gated_clk (fifo_clk)
    );

    always @(posedge fifo_clk) begin
        if (arrive)
            fifo[write_ptr[2:0]] <= {in_region, in_last, in_exp, in_index, in_ant, out_q, out_i};
    end

    always @(posedge clk) begin
        if (reset) begin
            write_ptr <= 4'd0;
            read_ptr <= 4'd0;
            reserved <= 4'd0;
        end
        else begin
            write_ptr <= write_ptr + {3'd0, arrive};
            read_ptr <= read_ptr + {3'd0, pop};
            reserved <= reserved + {3'd0, issue_seen} - {3'd0, pop};
        end
    end

    // output flops
    reg [1:0] out_region;

    always @(posedge clk) begin
        if (reset)
            m_axis_tvalid <= 1'b0;
        else if (pop)
            m_axis_tvalid <= 1'b1;
        else if (m_axis_tready)
            m_axis_tvalid <= 1'b0;
    end

    always @(posedge clk) begin
        if (pop) begin
            m_axis_tdata <= head[31:0];
            m_axis_tuser <= head[48:32];
            out_region <= head[51:50];
        end
    end

    // TLAST is a control output, so it is known from reset on
    always @(posedge clk) begin
        if (reset)
            m_axis_tlast <= 1'b0;
        else if (pop)
            m_axis_tlast <= head[49];
    end

    // region release after the last bin
    always @(posedge clk) begin
        if (reset)
            release_valid <= 1'b0;
        else
            release_valid <= m_axis_tvalid & m_axis_tready & m_axis_tlast;
    end

    always @(posedge clk) begin
        release_ant <= m_axis_tuser[2:0];
        release_region <= out_region;
    end

    // saturated values, counted on arrival
    reg [1:0]  sat_add;
    wire [16:0] sat_sum = {1'b0, sat_count} + {15'd0, sat_add};

    always @(posedge clk) begin
        if (reset) begin
            sat_add <= 2'd0;
            sat_count <= 16'd0;
        end
        else begin
            sat_add <= {1'b0, arrive & clip_i} + {1'b0, arrive & clip_q};
            sat_count <= sat_sum[16] ? 16'hFFFF : sat_sum[15:0];
        end
    end

endmodule
