// Halfband decimators and droop filter for eight antennas on one MAC array.
// Every stage input is a job: CIC outputs wait in the input FIFO, halfband
// outputs in a short queue for the next stage, and a job reads its taps from
// the two delay-line macros, one symmetric pair a cycle, while the array
// pre-adds and multiplies them. The stages in use follow the occasion's rate.
//
// Delay lines. Each antenna and stage owns a ring of 16 words, word k holding
// inputs 2k (low half) and 2k+1, with even words in macro 0 and odd words in
// macro 1 at address {antenna, stage, k[3:1]}. The two taps of a halfband
// pair are an odd number of words apart, so they always sit in different
// macros. Where a droop pair falls in one macro, one tap waits in a hold
// register. An even input writes its word with itself in both halves. The odd
// input reads that word back, in the first cycle of its job, to write the
// completed word three cycles later. A per-stage input counter gives each job
// its word and marks the taps from before the opening, which read as zero.
//
// Lanes. Two lanes, one multiplier for I and one for Q, take one tap pair a
// cycle. A halfband output needs nine words for its ten stored taps plus the
// read-back and write of its own word, which keeps one macro busy in all six
// cycles of its job, so more lanes would wait on the macros. At rate 0 the
// eight CIC outputs of an antenna cost 54 cycles of array time with all their
// follow-on jobs (0.73 multiplies a cycle), so at a sample every cycle on the
// input, one CIC output in eight cycles, the array is busy 84% of the time.
//
// Input FIFO depth. A job takes 1 cycle (halfband, even input), 6 (halfband,
// odd input) or 5 (droop). At rate 0 the eight CIC outputs of an antenna cost
// 1, 7, 1, 13, 1, 7, 1 and 23 cycles with their follow-on jobs, so k outputs
// in a row cost at most 6.75k + 16.25. Take any stretch in which the FIFO is
// not empty, so the array never idles, and let P entries leave it. The time
// spent is at most their cost, 6.75P + 16.25 min(P, 8), plus the follow-on
// work left at the start: at most four chains (two in the queue, two in the
// pipeline) of at most 17 cycles and one running job of 6, 74 in all. An
// antenna's CIC outputs are eight samples apart except its first in the
// stretch, so at most (T + 56) / 8 + 1 entries arrive in T cycles. The FIFO
// then never holds more than (6.75P + 16.25 min(P, 8) + 130) / 8 + 1 - P,
// which peaks at 32.25 for P = 8, so 32 entries are enough. Rates 1 and 2 cost
// less per output.
//
// The follow-on queue takes at most one entry per halfband job of six cycles,
// and every job boundary, at most six cycles apart, takes one out first, so it
// never holds more than two.

module fir_array (
    input             clk,
    input             reset,
    input             test_en,
    input      [1:0]  rate,

    input             in_open,
    input             in_valid,
    input      [2:0]  in_ant,
    input      [15:0] in_i,
    input      [15:0] in_q,

    output reg        out_open,
    output reg        out_valid,
    output reg [2:0]  out_ant,
    output reg [15:0] out_i,
    output reg [15:0] out_q,

    output            dl0_ce,
    output            dl0_we,
    output     [7:0]  dl0_addr,
    output     [63:0] dl0_wdata,
    input      [63:0] dl0_rdata,
    output            dl1_ce,
    output            dl1_we,
    output     [7:0]  dl1_addr,
    output     [63:0] dl1_wdata,
    input      [63:0] dl1_rdata
);

    localparam DROOP = 2'd3;

    // job types, {droop, odd input}
    localparam HALF_EVEN = 2'd0;
    localparam HALF_ODD = 2'd1;
    localparam DROOP_EVEN = 2'd2;
    localparam DROOP_ODD = 2'd3;

    // operand sources as the job table names them, P for the macro of the
    // job's own word and Q for the other
    localparam NONE = 3'd0;
    localparam CUR = 3'd1;
    localparam P_LO = 3'd2;
    localparam P_HI = 3'd3;
    localparam Q_LO = 3'd4;
    localparam Q_HI = 3'd5;
    localparam HOLD = 3'd6;

    // CIC outputs
    wire        fifo_empty;
    wire [34:0] fifo_head;
    wire        fifo_pop;

    fe_fifo #(.WIDTH(35), .DEPTH_BITS(5)) u_input_fifo (
        .clk       (clk),
        .reset     (reset),
        .test_en   (test_en),
        .clear     (in_open),
        .push      (in_valid),
        .push_data ({in_ant, in_q, in_i}),
        .pop       (fifo_pop),
        .empty     (fifo_empty),
        .head      (fifo_head)
    );

    // halfband outputs for the next stage
    wire        queue_empty;
    wire [36:0] queue_head;
    wire        queue_pop;
    wire        queue_push;
    wire [36:0] queue_data;

    fe_fifo #(.WIDTH(37), .DEPTH_BITS(1)) u_next_queue (
        .clk       (clk),
        .reset     (reset),
        .test_en   (test_en),
        .clear     (in_open),
        .push      (queue_push),
        .push_data (queue_data),
        .pop       (queue_pop),
        .empty     (queue_empty),
        .head      (queue_head)
    );

    // job selection, follow-on work first
    reg        job_valid;
    reg [2:0]  job_step;
    reg [1:0]  job_type;
    reg [2:0]  job_ant;
    reg [1:0]  job_stage;
    reg [4:0]  job_position;
    reg        job_warm;
    reg [31:0] job_cur;

    wire [2:0] job_last = (job_type == HALF_EVEN) ? 3'd0 : (job_type == HALF_ODD) ? 3'd5 : 3'd4;
    wire       job_done = ~job_valid | (job_step == job_last);

    wire        use_queue = ~queue_empty;
    wire [2:0]  source_ant = use_queue ? queue_head[36:34] : fifo_head[34:32];
    wire [1:0]  source_stage = use_queue ? queue_head[33:32] : 2'd0;
    wire [31:0] source_data = use_queue ? queue_head[31:0] : fifo_head[31:0];
    wire        start = job_done & (use_queue | ~fifo_empty) & ~in_open;

    assign queue_pop = start & use_queue;
    assign fifo_pop = start & ~use_queue;

    // input counters of every antenna and stage; warm once past 31
    wire [4:0]     source_slot = {source_ant, source_stage};
    wire [32*5-1:0] position_all;
    wire [31:0]    warm_all;

    // Each slot has its own counter with a decoded enable. A variable
    // part-select on the left of an assignment read differently in another
    // Verilog front end, so it is avoided.
    genvar slot;
    generate
        for (slot = 0; slot < 32; slot = slot + 1) begin : g_slot
            reg [4:0] position;
            reg       warm;

            always @(posedge clk) begin
                if (reset | in_open) begin
                    position <= 5'd0;
                    warm <= 1'b0;
                end
                else if (start & (source_slot == slot)) begin
                    position <= position + 5'd1;
                    if (position == 5'd31)
                        warm <= 1'b1;
                end
            end

            assign position_all[slot*5 +: 5] = position;
            assign warm_all[slot] = warm;
        end
    endgenerate

    wire [4:0] source_position = position_all[source_slot*5 +: 5];
    wire       source_warm = warm_all[source_slot];

    always @(posedge clk) begin
        if (reset | in_open) begin
            job_valid <= 1'b0;
            job_step <= 3'd0;
        end
        else if (start) begin
            job_valid <= 1'b1;
            job_step <= 3'd0;
        end
        else if (job_done) begin
            job_valid <= 1'b0;
        end
        else begin
            job_step <= job_step + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            job_type <= {source_stage == DROOP, source_position[0]};
            job_ant <= source_ant;
            job_stage <= source_stage;
            job_position <= source_position;
            job_warm <= source_warm;
            job_cur <= source_data;
        end
    end

    // Job table: the macro accesses and the multiply that runs three cycles
    // later on the data they return. The P access reads word j - 2 * p_back
    // and the Q access word j - 2 * q_back - 1, for the job's word j.
    reg       p_read;
    reg       p_write;
    reg [2:0] p_back;
    reg       q_read;
    reg [2:0] q_back;
    reg       op_valid;
    reg       op_first;
    reg       op_last;
    reg [2:0] op_a;
    reg [4:0] op_a_age;
    reg [2:0] op_b;
    reg [4:0] op_b_age;
    reg [2:0] op_coef;
    reg       op_hold;
    reg [2:0] op_hold_source;

    always @* begin
        p_read = 1'b0;
        p_write = 1'b0;
        p_back = 3'd0;
        q_read = 1'b0;
        q_back = 3'd0;
        op_valid = 1'b0;
        op_first = 1'b0;
        op_last = 1'b0;
        op_a = NONE;
        op_a_age = 5'd0;
        op_b = NONE;
        op_b_age = 5'd0;
        op_coef = 3'd0;
        op_hold = 1'b0;
        op_hold_source = NONE;

        case ({job_type, job_step})
            // halfband, even input m = 2j: store it
            {HALF_EVEN, 3'd0}: begin
                p_write = 1'b1;
            end

            // halfband, odd input m = 2j+1: pairs (m, m-18), (m-8, m-10),
            // (m-2, m-16), centre m-9, (m-4, m-14), (m-6, m-12)
            {HALF_ODD, 3'd0}: begin
                p_read = 1'b1;
                q_read = 1'b1;
                q_back = 3'd4;
                op_valid = 1'b1;
                op_first = 1'b1;
                op_a = CUR;
                op_b = Q_HI;
                op_b_age = 5'd18;
                op_coef = 3'd0;
            end
            {HALF_ODD, 3'd1}: begin
                p_read = 1'b1;
                p_back = 3'd2;
                q_read = 1'b1;
                q_back = 3'd2;
                op_valid = 1'b1;
                op_a = P_HI;
                op_a_age = 5'd8;
                op_b = Q_HI;
                op_b_age = 5'd10;
                op_coef = 3'd4;
                op_hold = 1'b1;
                op_hold_source = P_LO;
            end
            {HALF_ODD, 3'd2}: begin
                p_read = 1'b1;
                p_back = 3'd4;
                q_read = 1'b1;
                q_back = 3'd0;
                op_valid = 1'b1;
                op_a = Q_HI;
                op_a_age = 5'd2;
                op_b = P_HI;
                op_b_age = 5'd16;
                op_coef = 3'd1;
            end
            {HALF_ODD, 3'd3}: begin
                p_write = 1'b1;
                op_valid = 1'b1;
                op_a = HOLD;
                op_a_age = 5'd9;
                op_coef = 3'd5;
            end
            {HALF_ODD, 3'd4}: begin
                p_read = 1'b1;
                p_back = 3'd1;
                q_read = 1'b1;
                q_back = 3'd3;
                op_valid = 1'b1;
                op_a = P_HI;
                op_a_age = 5'd4;
                op_b = Q_HI;
                op_b_age = 5'd14;
                op_coef = 3'd2;
            end
            {HALF_ODD, 3'd5}: begin
                p_read = 1'b1;
                p_back = 3'd3;
                q_read = 1'b1;
                q_back = 3'd1;
                op_valid = 1'b1;
                op_last = 1'b1;
                op_a = Q_HI;
                op_a_age = 5'd6;
                op_b = P_HI;
                op_b_age = 5'd12;
                op_coef = 3'd3;
            end

            // droop, even input m = 2j: pairs (m, m-8), (m-2, m-6),
            // (m-3, m-5), (m-1, m-7), centre m-4
            {DROOP_EVEN, 3'd0}: begin
                p_read = 1'b1;
                p_back = 3'd2;
                q_read = 1'b1;
                q_back = 3'd0;
                op_valid = 1'b1;
                op_first = 1'b1;
                op_a = CUR;
                op_b = P_LO;
                op_b_age = 5'd8;
                op_coef = 3'd0;
                op_hold = 1'b1;
                op_hold_source = Q_LO;
            end
            {DROOP_EVEN, 3'd1}: begin
                p_write = 1'b1;
                q_read = 1'b1;
                q_back = 3'd1;
                op_valid = 1'b1;
                op_a = HOLD;
                op_a_age = 5'd2;
                op_b = Q_LO;
                op_b_age = 5'd6;
                op_coef = 3'd2;
            end
            {DROOP_EVEN, 3'd2}: begin
                p_read = 1'b1;
                p_back = 3'd1;
                q_read = 1'b1;
                q_back = 3'd1;
                op_valid = 1'b1;
                op_a = P_HI;
                op_a_age = 5'd3;
                op_b = Q_HI;
                op_b_age = 5'd5;
                op_coef = 3'd3;
            end
            {DROOP_EVEN, 3'd3}: begin
                p_read = 1'b1;
                p_back = 3'd2;
                q_read = 1'b1;
                q_back = 3'd0;
                op_valid = 1'b1;
                op_a = Q_HI;
                op_a_age = 5'd1;
                op_b = P_HI;
                op_b_age = 5'd7;
                op_coef = 3'd1;
            end
            {DROOP_EVEN, 3'd4}: begin
                p_read = 1'b1;
                p_back = 3'd1;
                op_valid = 1'b1;
                op_last = 1'b1;
                op_a = P_LO;
                op_a_age = 5'd4;
                op_coef = 3'd4;
            end

            // droop, odd input m = 2j+1: pairs (m-1, m-7), (m, m-8),
            // (m-3, m-5), (m-2, m-6), centre m-4
            {DROOP_ODD, 3'd0}: begin
                p_read = 1'b1;
                q_read = 1'b1;
                q_back = 3'd1;
                op_valid = 1'b1;
                op_first = 1'b1;
                op_a = P_LO;
                op_a_age = 5'd1;
                op_b = Q_LO;
                op_b_age = 5'd7;
                op_coef = 3'd1;
                op_hold = 1'b1;
                op_hold_source = Q_HI;
            end
            {DROOP_ODD, 3'd1}: begin
                p_read = 1'b1;
                p_back = 3'd2;
                op_valid = 1'b1;
                op_a = CUR;
                op_b = P_HI;
                op_b_age = 5'd8;
                op_coef = 3'd0;
            end
            {DROOP_ODD, 3'd2}: begin
                p_read = 1'b1;
                p_back = 3'd1;
                q_read = 1'b1;
                q_back = 3'd0;
                op_valid = 1'b1;
                op_a = Q_LO;
                op_a_age = 5'd3;
                op_b = P_LO;
                op_b_age = 5'd5;
                op_coef = 3'd3;
            end
            {DROOP_ODD, 3'd3}: begin
                p_write = 1'b1;
                q_read = 1'b1;
                q_back = 3'd0;
                op_valid = 1'b1;
                op_a = Q_HI;
                op_a_age = 5'd2;
                op_b = HOLD;
                op_b_age = 5'd6;
                op_coef = 3'd2;
            end
            {DROOP_ODD, 3'd4}: begin
                p_read = 1'b1;
                p_back = 3'd1;
                op_valid = 1'b1;
                op_last = 1'b1;
                op_a = P_HI;
                op_a_age = 5'd4;
                op_coef = 3'd4;
            end

            default: begin
            end
        endcase
    end

    // delay-line accesses
    wire       issue = job_valid & ~in_open;
    wire [3:0] job_word = job_position[4:1];
    wire       p_macro = job_word[0];
    wire [2:0] p_slot = job_word[3:1] - p_back;
    wire [2:0] q_slot = job_word[3:1] - q_back - {2'b00, ~job_word[0]};
    wire [7:0] p_addr = {job_ant, job_stage, p_slot};
    wire [7:0] q_addr = {job_ant, job_stage, q_slot};

    reg [7:0]  dline_addr_q_0;
    reg [63:0] dline_wdata_q_0;
    reg [1:0]  dline_ctrl_q_0;
    reg [63:0] dline_rdata_q_0;
    reg [7:0]  dline_addr_q_1;
    reg [63:0] dline_wdata_q_1;
    reg [1:0]  dline_ctrl_q_1;
    reg [63:0] dline_rdata_q_1;

    // An odd input completes its word with the even half read back three
    // cycles before the write; an even input fills both halves with itself.
    wire [31:0] low_0 = job_type[0] ? dline_rdata_q_0[31:0] : job_cur;
    wire [31:0] low_1 = job_type[0] ? dline_rdata_q_1[31:0] : job_cur;

    always @(posedge clk) begin
        if (reset) begin
            dline_ctrl_q_0 <= 2'b00;
            dline_ctrl_q_1 <= 2'b00;
        end
        else if (p_macro) begin
            dline_ctrl_q_0 <= {issue & q_read, 1'b0};
            dline_ctrl_q_1 <= {issue & (p_read | p_write), issue & p_write};
        end
        else begin
            dline_ctrl_q_0 <= {issue & (p_read | p_write), issue & p_write};
            dline_ctrl_q_1 <= {issue & q_read, 1'b0};
        end
    end

    always @(posedge clk) begin
        dline_addr_q_0 <= p_macro ? q_addr : p_addr;
        dline_addr_q_1 <= p_macro ? p_addr : q_addr;
        dline_wdata_q_0 <= {job_cur, low_0};
        dline_wdata_q_1 <= {job_cur, low_1};
        dline_rdata_q_0 <= dl0_rdata;
        dline_rdata_q_1 <= dl1_rdata;
    end

    assign dl0_ce = dline_ctrl_q_0[1];
    assign dl0_we = dline_ctrl_q_0[0];
    assign dl0_addr = dline_addr_q_0;
    assign dl0_wdata = dline_wdata_q_0;
    assign dl1_ce = dline_ctrl_q_1[1];
    assign dl1_we = dline_ctrl_q_1[0];
    assign dl1_addr = dline_addr_q_1;
    assign dl1_wdata = dline_wdata_q_1;

    // Operands are named by macro from here on, and a tap from before the
    // opening becomes NONE.
    wire [2:0] macro_swap = p_macro ? 3'b110 : 3'b000;
    wire       a_early = ~job_warm & (job_position < op_a_age);
    wire       b_early = ~job_warm & (job_position < op_b_age);
    wire       a_stored = (op_a >= P_LO) & (op_a <= Q_HI);
    wire       b_stored = (op_b >= P_LO) & (op_b <= Q_HI);
    wire       hold_stored = (op_hold_source >= P_LO) & (op_hold_source <= Q_HI);
    wire [2:0] issue_a = a_early ? NONE : a_stored ? op_a ^ macro_swap : op_a;
    wire [2:0] issue_b = b_early ? NONE : b_stored ? op_b ^ macro_swap : op_b;
    wire [2:0] issue_hold = hold_stored ? op_hold_source ^ macro_swap : op_hold_source;

    // operation control, three cycles to the data
    reg [2:0] op_valid_d;
    reg [2:0] op_first_d;
    reg [2:0] op_last_d;
    reg [2:0] op_hold_d;
    reg [8:0] op_a_d;
    reg [8:0] op_b_d;
    reg [8:0] op_hold_source_d;
    reg [8:0] op_coef_d;
    reg [2:0] op_droop_d;
    reg [8:0] op_ant_d;
    reg [5:0] op_stage_d;

    always @(posedge clk) begin
        if (reset | in_open)
            op_valid_d <= 3'd0;
        else
            op_valid_d <= {op_valid_d[1:0], issue & op_valid};
    end

    always @(posedge clk) begin
        op_first_d <= {op_first_d[1:0], op_first};
        op_last_d <= {op_last_d[1:0], op_last};
        op_hold_d <= {op_hold_d[1:0], issue & op_hold};
        op_a_d <= {op_a_d[5:0], issue_a};
        op_b_d <= {op_b_d[5:0], issue_b};
        op_hold_source_d <= {op_hold_source_d[5:0], issue_hold};
        op_coef_d <= {op_coef_d[5:0], op_coef};
        op_droop_d <= {op_droop_d[1:0], job_stage == DROOP};
        op_ant_d <= {op_ant_d[5:0], job_ant};
        op_stage_d <= {op_stage_d[3:0], job_stage};
    end

    wire       exec_valid = op_valid_d[2];
    wire       exec_hold = op_hold_d[2];
    wire [2:0] exec_a = op_a_d[8:6];
    wire [2:0] exec_b = op_b_d[8:6];
    wire [2:0] exec_hold_source = op_hold_source_d[8:6];
    wire [2:0] exec_coef = op_coef_d[8:6];
    wire       exec_droop = op_droop_d[2];

    // MAC datapath, clocked only while an operation is in it
    reg        mult_valid;
    reg        mult_first;
    reg        mult_last;
    reg [2:0]  mult_ant;
    reg [1:0]  mult_stage;
    reg        sum_valid;
    reg        sum_first;
    reg        sum_last;
    reg [2:0]  sum_ant;
    reg [1:0]  sum_stage;

    wire mac_clk;

    clock_gate u_mac_gate (
        .clk       (clk),
        .enable    (exec_valid | mult_valid | sum_valid),
        .test_en   (test_en),
        .gated_clk (mac_clk)
    );

    // pre-add stage: operand select from the capture registers
    reg [31:0] hold;
    reg [31:0] operand_a;
    reg [31:0] operand_b;
    reg [31:0] hold_next;

    always @* begin
        case (exec_a)
            CUR: operand_a = job_cur;
            3'd2: operand_a = dline_rdata_q_0[31:0];
            3'd3: operand_a = dline_rdata_q_0[63:32];
            3'd4: operand_a = dline_rdata_q_1[31:0];
            3'd5: operand_a = dline_rdata_q_1[63:32];
            HOLD: operand_a = hold;
            default: operand_a = 32'd0;
        endcase

        case (exec_b)
            CUR: operand_b = job_cur;
            3'd2: operand_b = dline_rdata_q_0[31:0];
            3'd3: operand_b = dline_rdata_q_0[63:32];
            3'd4: operand_b = dline_rdata_q_1[31:0];
            3'd5: operand_b = dline_rdata_q_1[63:32];
            HOLD: operand_b = hold;
            default: operand_b = 32'd0;
        endcase

        case (exec_hold_source)
            3'd2: hold_next = dline_rdata_q_0[31:0];
            3'd4: hold_next = dline_rdata_q_1[31:0];
            3'd5: hold_next = dline_rdata_q_1[63:32];
            default: hold_next = dline_rdata_q_0[63:32];
        endcase
    end

    // coefficients: halfband h0, h2, h4, h6, h8, h9, droop d0 to d4
    reg [17:0] coefficient;

    always @* begin
        case ({exec_droop, exec_coef})
            4'b0_000: coefficient = 18'sd69;
            4'b0_001: coefficient = -18'sd823;
            4'b0_010: coefficient = 18'sd3348;
            4'b0_011: coefficient = -18'sd10182;
            4'b0_100: coefficient = 18'sd40345;
            4'b0_101: coefficient = 18'sd65536;
            4'b1_000: coefficient = (rate == 2'd0) ? 18'sd2 : (rate == 2'd1) ? 18'sd9 : 18'sd46;
            4'b1_001: coefficient = (rate == 2'd0) ? -18'sd16 : (rate == 2'd1) ? -18'sd68 : -18'sd354;
            4'b1_010: coefficient = (rate == 2'd0) ? 18'sd82 : (rate == 2'd1) ? 18'sd350 : 18'sd1774;
            4'b1_011: coefficient = (rate == 2'd0) ? -18'sd513 : (rate == 2'd1) ? -18'sd2104 : -18'sd9336;
            4'b1_100: coefficient = (rate == 2'd0) ? 18'sd115576 : (rate == 2'd1) ? 18'sd118314 : 18'sd130428;
            default: coefficient = 18'sd0;
        endcase
    end

    wire [8:0] coef_neg;
    wire [8:0] coef_one;
    wire [8:0] coef_two;

    fe_booth_digits #(.WIDTH(18)) u_coef_digits (
        .multiplier (coefficient),
        .neg        (coef_neg),
        .one        (coef_one),
        .two        (coef_two)
    );

    reg [16:0] pre_i;
    reg [16:0] pre_q;
    reg [8:0]  mult_neg;
    reg [8:0]  mult_one;
    reg [8:0]  mult_two;

    always @(posedge mac_clk) begin
        if (exec_hold)
            hold <= hold_next;
        pre_i <= {operand_a[15], operand_a[15:0]} + {operand_b[15], operand_b[15:0]};
        pre_q <= {operand_a[31], operand_a[31:16]} + {operand_b[31], operand_b[31:16]};
        mult_neg <= coef_neg;
        mult_one <= coef_one;
        mult_two <= coef_two;
    end

    // multiply stage: partial products and compression
    wire [10*34-1:0] rows_i;
    wire [10*34-1:0] rows_q;
    wire [33:0]      tree_sum_i;
    wire [33:0]      tree_carry_i;
    wire [33:0]      tree_sum_q;
    wire [33:0]      tree_carry_q;

    fe_booth_rows #(.MCAND(17), .DIGITS(9), .WIDTH(34)) u_rows_i (
        .multiplicand (pre_i),
        .neg          (mult_neg),
        .one          (mult_one),
        .two          (mult_two),
        .rows         (rows_i)
    );

    fe_booth_rows #(.MCAND(17), .DIGITS(9), .WIDTH(34)) u_rows_q (
        .multiplicand (pre_q),
        .neg          (mult_neg),
        .one          (mult_one),
        .two          (mult_two),
        .rows         (rows_q)
    );

    fe_csa_tree #(.ROWS(10), .WIDTH(34)) u_tree_i (
        .rows  (rows_i),
        .sum   (tree_sum_i),
        .carry (tree_carry_i)
    );

    fe_csa_tree #(.ROWS(10), .WIDTH(34)) u_tree_q (
        .rows  (rows_q),
        .sum   (tree_sum_q),
        .carry (tree_carry_q)
    );

    reg [33:0] sum_i;
    reg [33:0] carry_i;
    reg [33:0] sum_q;
    reg [33:0] carry_q;

    always @(posedge mac_clk) begin
        sum_i <= tree_sum_i;
        carry_i <= tree_carry_i;
        sum_q <= tree_sum_q;
        carry_q <= tree_carry_q;
    end

    // Accumulate stage. The first product of a job starts from half an
    // output step, so the accumulator is rounded when it is read. A job's
    // operations follow each other without a gap, so the accumulator needs
    // no hold between them.
    reg [33:0] acc_i;
    reg [33:0] acc_q;

    wire [33:0] base_i = sum_first ? 34'h10000 : acc_i;
    wire [33:0] base_q = sum_first ? 34'h10000 : acc_q;
    wire [33:0] total_i = base_i + sum_i + carry_i;
    wire [33:0] total_q = base_q + sum_q + carry_q;

    always @(posedge mac_clk) begin
        acc_i <= total_i;
        acc_q <= total_q;
    end

    // stage control
    always @(posedge clk) begin
        if (reset | in_open) begin
            mult_valid <= 1'b0;
            sum_valid <= 1'b0;
        end
        else begin
            mult_valid <= exec_valid;
            sum_valid <= mult_valid;
        end
    end

    always @(posedge clk) begin
        mult_first <= op_first_d[2];
        mult_last <= op_last_d[2];
        mult_ant <= op_ant_d[8:6];
        mult_stage <= op_stage_d[5:4];
        sum_first <= mult_first;
        sum_last <= mult_last;
        sum_ant <= mult_ant;
        sum_stage <= mult_stage;
    end

    // results, rounded half to even
    wire [15:0] result_i = {total_i[32:18], total_i[17] & (|total_i[16:0])};
    wire [15:0] result_q = {total_q[32:18], total_q[17] & (|total_q[16:0])};
    wire        result = sum_valid & sum_last & ~in_open;
    wire [1:0]  last_half = (rate == 2'd0) ? 2'd2 : (rate == 2'd1) ? 2'd1 : 2'd0;
    wire [1:0]  next_stage = (sum_stage == last_half) ? DROOP : sum_stage + 2'd1;

    assign queue_push = result & (sum_stage != DROOP);
    assign queue_data = {sum_ant, next_stage, result_q, result_i};

    always @(posedge clk) begin
        if (reset) begin
            out_valid <= 1'b0;
            out_open <= 1'b0;
        end
        else begin
            out_valid <= result & (sum_stage == DROOP);
            out_open <= in_open;
        end
    end

    always @(posedge clk) begin
        if (result & (sum_stage == DROOP)) begin
            out_ant <= sum_ant;
            out_i <= result_i;
            out_q <= result_q;
        end
    end

endmodule
