// Transform engine for a contiguous group of antenna buffers. Completed
// occasions wait in a queue of four, and the engine takes their antennas one
// at a time: the in-place passes over the antenna's region with block
// floating point, then a read of the selected bins in order of k. Every pass
// streams each word of the region through the single buffer port once for a
// read and once for a write. The capture unit has priority on the ports, and
// a capture access only delays the engine's own access to that pair.

module xform_engine #(
    parameter FIRST_ANT = 0,
    parameter NUM_ANT = 4
) (
    input                    clk,
    input                    reset,
    input                    test_en,

    // bits of the other engines' antennas and bit 38 of the words are unused
    input                    job_valid,
    input  [1:0]             job_region,
    input                    job_halved,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [7:0]             job_mask,
    input  [39:0]            job_bitlen,
    /* verilator lint_on UNUSEDSIGNAL */
    output                   job_full,

    /* verilator lint_off UNUSEDSIGNAL */
    input  [7:0]             cap_req,
    /* verilator lint_on UNUSEDSIGNAL */
    input                    cap_we,
    input  [10:0]            cap_addr,
    input  [38:0]            cap_wdata,

    output [NUM_ANT-1:0]     buf_ce,
    output [NUM_ANT-1:0]     buf_we,
    output [NUM_ANT*11-1:0]  buf_addr,
    output [NUM_ANT*39-1:0]  buf_wdata,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [NUM_ANT*39-1:0]  buf_rdata,
    /* verilator lint_on UNUSEDSIGNAL */

    output                   bin_pending,
    input                    bin_grant,
    output                   bin_issue,
    output                   bin_issue_last,
    output reg               bin_valid,
    output [18:0]            bin_i,
    output [18:0]            bin_q,
    output reg [2:0]         bin_ant,
    output reg [9:0]         bin_index,
    output reg [3:0]         bin_exp,
    output reg               bin_last,
    output reg [1:0]         bin_region
);

    localparam NUM_PAIRS = (NUM_ANT + 1) / 2;
    localparam [2:0] FIRST = FIRST_ANT[2:0];
    localparam WRITE_DEPTH_BITS = 4;

    localparam [2:0] STATE_IDLE = 3'd0;
    localparam [2:0] STATE_START = 3'd1;
    localparam [2:0] STATE_RUN = 3'd2;
    localparam [2:0] STATE_TURN = 3'd3;
    localparam [2:0] STATE_BINS = 3'd4;
    localparam [2:0] STATE_DONE = 3'd5;

    wire gated_clk;
    wire gate_enable;

    // occasion queue
    // Each antenna's first shift is kept rather than bits(M0):
    // s = max(0, bits + 3 - 18), and bits(M0) is at most 19.
    reg  [3*NUM_ANT-1:0]   job_shift;
    integer                job_antenna;

    always @(*) begin
        for (job_antenna = 0; job_antenna < NUM_ANT; job_antenna = job_antenna + 1) begin
            if (job_bitlen[5*(FIRST_ANT+job_antenna)+4])
                job_shift[3*job_antenna +: 3] = job_bitlen[5*(FIRST_ANT+job_antenna) +: 3] + 3'd1;
            else
                job_shift[3*job_antenna +: 3] = 3'd0;
        end
    end

    wire                   job_accept;
    wire                   queue_empty;
    wire [1:0]             head_region;
    wire                   head_halved;
    wire [NUM_ANT-1:0]     head_mask;
    wire [3*NUM_ANT-1:0]   head_shift;
    wire                   queue_pop;

    xform_job_queue #(
        .NUM_ANT (NUM_ANT)
    ) u_queue (
        .clk         (gated_clk),
        .reset       (reset),
        .job_valid   (job_valid),
        .job_region  (job_region),
        .job_halved  (job_halved),
        .job_mask    (job_mask[FIRST_ANT +: NUM_ANT]),
        .job_shift   (job_shift),
        .pop         (queue_pop),
        .accept      (job_accept),
        .full        (job_full),
        .empty       (queue_empty),
        .head_region (head_region),
        .head_halved (head_halved),
        .head_mask   (head_mask),
        .head_shift  (head_shift)
    );

    // clock gate
    reg bin_flight_1;
    reg bin_flight_2;
    reg bin_flight_3;

    assign gate_enable = reset | job_accept | ~queue_empty | bin_flight_1 | bin_flight_2 | bin_flight_3 | bin_valid;

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (gate_enable),
        .test_en   (test_en),
        .gated_clk (gated_clk)
    );

    // next antenna of the head occasion
    reg [NUM_ANT-1:0] done_mask;
    wire [NUM_ANT-1:0] remaining = head_mask & ~done_mask;
    wire [NUM_ANT-1:0] first_onehot = remaining & (~remaining + 1'b1);

    reg [2:0]         first_local;
    reg [NUM_ANT-1:0] first_pair_mask;
    integer           search;
    integer           member;

    always @(*) begin
        first_local = 3'd0;
        for (search = NUM_ANT - 1; search >= 0; search = search - 1) begin
            if (remaining[search])
                first_local = search[2:0];
        end
    end

    always @(*) begin
        for (member = 0; member < NUM_ANT; member = member + 1) begin
            if ((member ^ 1) < NUM_ANT)
                first_pair_mask[member] = first_onehot[member] | first_onehot[member ^ 1];
            else
                first_pair_mask[member] = first_onehot[member];
        end
    end

    // engine state
    reg [2:0]         state;
    reg [2:0]         cur_local;
    reg [NUM_ANT-1:0] cur_onehot;
    reg [NUM_ANT-1:0] cur_pair_mask;
    reg               long_seq;
    reg               halved;
    reg [2:0]         pass;
    reg [2:0]         shift;
    reg               reads_left;
    reg [WRITE_DEPTH_BITS:0] outstanding;
    reg [3:0]         peak;

    wire [1:0] cur_pair = cur_local[2:1];
    wire       rotate_valid;
    wire [18:0] rotate_i;
    wire [18:0] rotate_q;
    wire [3:0] rotate_peak;
    wire       last_pass = long_seq ? pass == 3'd5 : pass == 3'd3;

    // pass parameters
    reg [1:0] radix_last;
    reg [9:0] group_last;
    reg [8:0] span_last;
    reg [7:0] twiddle_step;

    always @(*) begin
        case ({long_seq, pass})
            4'b1000: begin radix_last = 2'd2; group_last = 10'd511; span_last = 9'd511; twiddle_step = 8'd1; end
            4'b1001: begin radix_last = 2'd3; group_last = 10'd383; span_last = 9'd127; twiddle_step = 8'd3; end
            4'b1010: begin radix_last = 2'd3; group_last = 10'd383; span_last = 9'd31; twiddle_step = 8'd12; end
            4'b1011: begin radix_last = 2'd3; group_last = 10'd383; span_last = 9'd7; twiddle_step = 8'd48; end
            4'b1100: begin radix_last = 2'd3; group_last = 10'd383; span_last = 9'd1; twiddle_step = 8'd192; end
            4'b1101: begin radix_last = 2'd1; group_last = 10'd767; span_last = 9'd0; twiddle_step = 8'd0; end
            4'b0000: begin radix_last = 2'd3; group_last = 10'd63; span_last = 9'd63; twiddle_step = 8'd6; end
            4'b0001: begin radix_last = 2'd3; group_last = 10'd63; span_last = 9'd15; twiddle_step = 8'd24; end
            4'b0010: begin radix_last = 2'd3; group_last = 10'd63; span_last = 9'd3; twiddle_step = 8'd96; end
            default: begin radix_last = 2'd3; group_last = 10'd63; span_last = 9'd0; twiddle_step = 8'd0; end
        endcase
    end

    // first shift of the antenna
    reg [2:0] first_shift;
    integer   shift_antenna;

    always @(*) begin
        first_shift = head_shift[2:0];
        for (shift_antenna = 1; shift_antenna < NUM_ANT; shift_antenna = shift_antenna + 1) begin
            if (cur_local == shift_antenna[2:0])
                first_shift = head_shift[3*shift_antenna +: 3];
        end
    end

    // next shift from the largest value written
    // Bit i of peak is set once a pass writes a magnitude of 2^(15+i) or more.
    // Only long pass 5 has radix 2.
    wire       next_radix2 = long_seq & (pass == 3'd4);
    reg [2:0]  next_shift;

    always @(*) begin
        if (peak[3])
            next_shift = next_radix2 ? 3'd3 : 3'd4;
        else if (peak[2])
            next_shift = next_radix2 ? 3'd2 : 3'd3;
        else if (peak[1])
            next_shift = next_radix2 ? 3'd1 : 3'd2;
        else if (peak[0])
            next_shift = next_radix2 ? 3'd0 : 3'd1;
        else
            next_shift = 3'd0;
    end

    wire [4:0] exp_sum = {1'b0, bin_exp} + {2'd0, next_shift};

    // port schedule
    // Writes go first whenever the write-back queue holds one, and a read
    // goes only while the queue has room for every word in flight.
    wire        port_free = ~|(cap_req[FIRST_ANT +: NUM_ANT] & cur_pair_mask);
    wire        write_ready;
    wire [37:0] write_data;
    wire        read_ready = reads_left & ~outstanding[WRITE_DEPTH_BITS];
    wire        running = state == STATE_RUN;
    wire        read_issue = running & port_free & ~write_ready & read_ready;
    wire        write_issue = running & port_free & write_ready;
    wire [10:0] read_addr;
    wire [10:0] write_addr;
    wire        read_last;
    wire        write_last;
    wire        turn = state == STATE_TURN;
    wire        pass_start = (state == STATE_START) | (turn & ~last_pass);

    xform_address u_read_address (
        .clk        (gated_clk),
        .reset      (reset),
        .start      (pass_start),
        .advance    (read_issue),
        .long_seq   (long_seq),
        .pass       (pass),
        .half       (bin_region[1]),
        .radix_last (radix_last),
        .group_last (group_last),
        .addr       (read_addr),
        .last       (read_last)
    );

    xform_address u_write_address (
        .clk        (gated_clk),
        .reset      (reset),
        .start      (pass_start),
        .advance    (write_issue),
        .long_seq   (long_seq),
        .pass       (pass),
        .half       (bin_region[1]),
        .radix_last (radix_last),
        .group_last (group_last),
        .addr       (write_addr),
        .last       (write_last)
    );

    // bin readout
    // f = (k - (K-1)/2) mod N is kept as a digit d0 (radix 3 or 4) and the
    // binary count of the higher digits; the address is these digits reversed.
    reg  [1:0] bin_digit;
    reg  [8:0] bin_group;
    reg  [9:0] bin_count;
    wire       bin_state = state == STATE_BINS;
    wire       bin_at_last = bin_count == (long_seq ? 10'd838 : 10'd138);
    wire       bin_digit_last = bin_digit == (long_seq ? 2'd2 : 2'd3);
    wire [10:0] bin_addr = long_seq ?
                           {bin_digit, bin_group[1:0], bin_group[3:2], bin_group[5:4], bin_group[7:6], bin_group[8]} :
                           {2'b11, bin_region[1], bin_digit, bin_group[1:0], bin_group[3:2], bin_group[5:4]};

    assign bin_pending = bin_state;
    assign bin_issue = bin_state & bin_grant & port_free;
    assign bin_issue_last = bin_issue & bin_at_last;

    wire antenna_done = state == STATE_DONE;
    wire antenna_start = (state == STATE_IDLE) & ~queue_empty & ~(bin_flight_1 | bin_flight_2 | bin_flight_3);
    wire occasion_done = antenna_done & ((remaining & ~cur_onehot) == {NUM_ANT{1'b0}});

    assign queue_pop = occasion_done;

    // state machine
    // The last write of a pass and the last bin read only move the state on,
    // and the next cycle does the work, to keep cap_req off the long paths.
    always @(posedge gated_clk) begin
        if (reset) begin
            state <= STATE_IDLE;
            done_mask <= {NUM_ANT{1'b0}};
            pass <= 3'd0;
            reads_left <= 1'b0;
            outstanding <= {(WRITE_DEPTH_BITS+1){1'b0}};
            peak <= 4'd0;
        end
        else begin
            case (state)
                STATE_IDLE: begin
                    if (antenna_start)
                        state <= STATE_START;
                end
                STATE_START: begin
                    state <= STATE_RUN;
                    pass <= 3'd0;
                    reads_left <= 1'b1;
                    outstanding <= {(WRITE_DEPTH_BITS+1){1'b0}};
                    peak <= 4'd0;
                end
                STATE_RUN: begin
                    if (read_issue & read_last)
                        reads_left <= 1'b0;
                    if (read_issue)
                        outstanding <= outstanding + 1'b1;
                    else if (write_issue)
                        outstanding <= outstanding - 1'b1;
                    if (write_issue & write_last)
                        state <= STATE_TURN;
                    if (rotate_valid)
                        peak <= peak | rotate_peak;
                end
                STATE_TURN: begin
                    peak <= 4'd0;
                    if (last_pass) begin
                        state <= STATE_BINS;
                    end
                    else begin
                        state <= STATE_RUN;
                        pass <= pass + 3'd1;
                        reads_left <= 1'b1;
                    end
                end
                STATE_BINS: begin
                    if (bin_issue_last)
                        state <= STATE_DONE;
                end
                default: begin
                    state <= STATE_IDLE;
                    done_mask <= occasion_done ? {NUM_ANT{1'b0}} : done_mask | cur_onehot;
                end
            endcase
        end
    end

    // antenna set-up
    // The next antenna waits until the last bins are out, since the read data
    // select and the bin fields follow the current antenna.
    always @(posedge gated_clk) begin
        if (antenna_start) begin
            cur_local <= first_local;
            cur_onehot <= first_onehot;
            cur_pair_mask <= first_pair_mask;
            bin_ant <= FIRST + first_local;
            bin_region <= head_region;
            long_seq <= head_region == 2'd0;
            halved <= head_halved;
        end
    end

    always @(posedge gated_clk) begin
        if (state == STATE_START) begin
            shift <= first_shift;
            bin_exp <= {3'd0, halved} + {1'b0, first_shift};
        end
        else if (turn & ~last_pass) begin
            shift <= next_shift;
            bin_exp <= exp_sum[4] ? 4'd15 : exp_sum[3:0];
        end
    end

    always @(posedge gated_clk) begin
        if (reset) begin
            bin_digit <= 2'd0;
            bin_group <= 9'd0;
            bin_count <= 10'd0;
        end
        else if (state == STATE_START) begin
            bin_digit <= long_seq ? 2'd1 : 2'd3;
            bin_group <= long_seq ? 9'd372 : 9'd46;
            bin_count <= 10'd0;
        end
        else if (bin_issue) begin
            bin_digit <= bin_digit_last ? 2'd0 : bin_digit + 2'd1;
            bin_group <= bin_group + {8'd0, bin_digit_last};
            bin_count <= bin_count + 10'd1;
        end
    end

    // buffer port requests
    wire               engine_issue = read_issue | write_issue | bin_issue;
    wire               engine_we = write_issue;
    wire [10:0]        engine_addr = bin_state ? bin_addr : (write_ready ? write_addr : read_addr);
    wire [NUM_ANT-1:0] engine_select = engine_issue ? cur_onehot : {NUM_ANT{1'b0}};
    wire [NUM_ANT-1:0] cap_local = cap_req[FIRST_ANT +: NUM_ANT];
    wire               cur_odd = cur_local[0];
    wire [NUM_PAIRS*38-1:0] pair_rdata;

    // Pair registers sit at the macro pins and run on the free clock, so the
    // capture unit reaches the buffers while this engine is idle. Each pair
    // has its own registers, named by pair for the layout.
    genvar b;
    generate
        if (NUM_PAIRS > 0) begin : g_pair_0
            localparam LOW = 0;
            localparam SIZE = (NUM_ANT - LOW > 1) ? 2 : 1;
            reg [10:0]       pair_addr_q_0;
            reg [38:0]       pair_wdata_q_0;
            reg [2*SIZE-1:0] pair_ctrl_q_0;
            reg [37:0]       pair_rdata_q_0;
            reg [2*SIZE-1:0] ctrl_next;
            wire             capture = |cap_local[LOW +: SIZE];
            integer          c;

            always @(*) begin
                for (c = 0; c < SIZE; c = c + 1) begin
                    ctrl_next[2*c] = capture ? cap_local[LOW+c] : engine_select[LOW+c];
                    ctrl_next[2*c+1] = capture ? cap_we & cap_local[LOW+c] : engine_we & engine_select[LOW+c];
                end
            end

            always @(posedge clk) begin
                if (reset)
                    pair_ctrl_q_0 <= {2*SIZE{1'b0}};
                else
                    pair_ctrl_q_0 <= ctrl_next;
            end

            always @(posedge clk) begin
                pair_addr_q_0 <= capture ? cap_addr : engine_addr;
                pair_wdata_q_0 <= capture ? cap_wdata : {1'b0, write_data};
            end

            always @(posedge gated_clk) begin
                pair_rdata_q_0 <= (SIZE == 2 && cur_odd) ? buf_rdata[(LOW+SIZE-1)*39 +: 38] : buf_rdata[LOW*39 +: 38];
            end

            assign pair_rdata[0*38 +: 38] = pair_rdata_q_0;

            for (b = 0; b < SIZE; b = b + 1) begin : g_buffer
                assign buf_ce[LOW+b] = pair_ctrl_q_0[2*b];
                assign buf_we[LOW+b] = pair_ctrl_q_0[2*b+1];
                assign buf_addr[(LOW+b)*11 +: 11] = pair_addr_q_0;
                assign buf_wdata[(LOW+b)*39 +: 39] = pair_wdata_q_0;
            end
        end

        if (NUM_PAIRS > 1) begin : g_pair_1
            localparam LOW = 2;
            localparam SIZE = (NUM_ANT - LOW > 1) ? 2 : 1;
            reg [10:0]       pair_addr_q_1;
            reg [38:0]       pair_wdata_q_1;
            reg [2*SIZE-1:0] pair_ctrl_q_1;
            reg [37:0]       pair_rdata_q_1;
            reg [2*SIZE-1:0] ctrl_next;
            wire             capture = |cap_local[LOW +: SIZE];
            integer          c;

            always @(*) begin
                for (c = 0; c < SIZE; c = c + 1) begin
                    ctrl_next[2*c] = capture ? cap_local[LOW+c] : engine_select[LOW+c];
                    ctrl_next[2*c+1] = capture ? cap_we & cap_local[LOW+c] : engine_we & engine_select[LOW+c];
                end
            end

            always @(posedge clk) begin
                if (reset)
                    pair_ctrl_q_1 <= {2*SIZE{1'b0}};
                else
                    pair_ctrl_q_1 <= ctrl_next;
            end

            always @(posedge clk) begin
                pair_addr_q_1 <= capture ? cap_addr : engine_addr;
                pair_wdata_q_1 <= capture ? cap_wdata : {1'b0, write_data};
            end

            always @(posedge gated_clk) begin
                pair_rdata_q_1 <= (SIZE == 2 && cur_odd) ? buf_rdata[(LOW+SIZE-1)*39 +: 38] : buf_rdata[LOW*39 +: 38];
            end

            assign pair_rdata[1*38 +: 38] = pair_rdata_q_1;

            for (b = 0; b < SIZE; b = b + 1) begin : g_buffer
                assign buf_ce[LOW+b] = pair_ctrl_q_1[2*b];
                assign buf_we[LOW+b] = pair_ctrl_q_1[2*b+1];
                assign buf_addr[(LOW+b)*11 +: 11] = pair_addr_q_1;
                assign buf_wdata[(LOW+b)*39 +: 39] = pair_wdata_q_1;
            end
        end

        if (NUM_PAIRS > 2) begin : g_pair_2
            localparam LOW = 4;
            localparam SIZE = (NUM_ANT - LOW > 1) ? 2 : 1;
            reg [10:0]       pair_addr_q_2;
            reg [38:0]       pair_wdata_q_2;
            reg [2*SIZE-1:0] pair_ctrl_q_2;
            reg [37:0]       pair_rdata_q_2;
            reg [2*SIZE-1:0] ctrl_next;
            wire             capture = |cap_local[LOW +: SIZE];
            integer          c;

            always @(*) begin
                for (c = 0; c < SIZE; c = c + 1) begin
                    ctrl_next[2*c] = capture ? cap_local[LOW+c] : engine_select[LOW+c];
                    ctrl_next[2*c+1] = capture ? cap_we & cap_local[LOW+c] : engine_we & engine_select[LOW+c];
                end
            end

            always @(posedge clk) begin
                if (reset)
                    pair_ctrl_q_2 <= {2*SIZE{1'b0}};
                else
                    pair_ctrl_q_2 <= ctrl_next;
            end

            always @(posedge clk) begin
                pair_addr_q_2 <= capture ? cap_addr : engine_addr;
                pair_wdata_q_2 <= capture ? cap_wdata : {1'b0, write_data};
            end

            always @(posedge gated_clk) begin
                pair_rdata_q_2 <= (SIZE == 2 && cur_odd) ? buf_rdata[(LOW+SIZE-1)*39 +: 38] : buf_rdata[LOW*39 +: 38];
            end

            assign pair_rdata[2*38 +: 38] = pair_rdata_q_2;

            for (b = 0; b < SIZE; b = b + 1) begin : g_buffer
                assign buf_ce[LOW+b] = pair_ctrl_q_2[2*b];
                assign buf_we[LOW+b] = pair_ctrl_q_2[2*b+1];
                assign buf_addr[(LOW+b)*11 +: 11] = pair_addr_q_2;
                assign buf_wdata[(LOW+b)*39 +: 39] = pair_wdata_q_2;
            end
        end

        if (NUM_PAIRS > 3) begin : g_pair_3
            localparam LOW = 6;
            localparam SIZE = (NUM_ANT - LOW > 1) ? 2 : 1;
            reg [10:0]       pair_addr_q_3;
            reg [38:0]       pair_wdata_q_3;
            reg [2*SIZE-1:0] pair_ctrl_q_3;
            reg [37:0]       pair_rdata_q_3;
            reg [2*SIZE-1:0] ctrl_next;
            wire             capture = |cap_local[LOW +: SIZE];
            integer          c;

            always @(*) begin
                for (c = 0; c < SIZE; c = c + 1) begin
                    ctrl_next[2*c] = capture ? cap_local[LOW+c] : engine_select[LOW+c];
                    ctrl_next[2*c+1] = capture ? cap_we & cap_local[LOW+c] : engine_we & engine_select[LOW+c];
                end
            end

            always @(posedge clk) begin
                if (reset)
                    pair_ctrl_q_3 <= {2*SIZE{1'b0}};
                else
                    pair_ctrl_q_3 <= ctrl_next;
            end

            always @(posedge clk) begin
                pair_addr_q_3 <= capture ? cap_addr : engine_addr;
                pair_wdata_q_3 <= capture ? cap_wdata : {1'b0, write_data};
            end

            always @(posedge gated_clk) begin
                pair_rdata_q_3 <= (SIZE == 2 && cur_odd) ? buf_rdata[(LOW+SIZE-1)*39 +: 38] : buf_rdata[LOW*39 +: 38];
            end

            assign pair_rdata[3*38 +: 38] = pair_rdata_q_3;

            for (b = 0; b < SIZE; b = b + 1) begin : g_buffer
                assign buf_ce[LOW+b] = pair_ctrl_q_3[2*b];
                assign buf_we[LOW+b] = pair_ctrl_q_3[2*b+1];
                assign buf_addr[(LOW+b)*11 +: 11] = pair_addr_q_3;
                assign buf_wdata[(LOW+b)*39 +: 39] = pair_wdata_q_3;
            end
        end
    endgenerate

    // read data
    reg [37:0] pair_word;
    reg [37:0] read_word;
    integer    pair;

    always @(*) begin
        pair_word = pair_rdata[37:0];
        for (pair = 1; pair < NUM_PAIRS; pair = pair + 1) begin
            if (cur_pair == pair[1:0])
                pair_word = pair_rdata[38*pair +: 38];
        end
    end

    always @(posedge gated_clk) begin
        read_word <= pair_word;
    end

    assign bin_i = read_word[18:0];
    assign bin_q = read_word[37:19];

    // reads in flight: at the pins, out of the macro, in the pair register,
    // in read_word
    reg read_flight_1;
    reg read_flight_2;
    reg read_flight_3;
    reg read_flight_4;
    reg last_flight_1;
    reg last_flight_2;
    reg last_flight_3;

    always @(posedge gated_clk) begin
        if (reset) begin
            read_flight_1 <= 1'b0;
            read_flight_2 <= 1'b0;
            read_flight_3 <= 1'b0;
            read_flight_4 <= 1'b0;
            bin_flight_1 <= 1'b0;
            bin_flight_2 <= 1'b0;
            bin_flight_3 <= 1'b0;
            bin_valid <= 1'b0;
            last_flight_1 <= 1'b0;
            last_flight_2 <= 1'b0;
            last_flight_3 <= 1'b0;
            bin_last <= 1'b0;
        end
        else begin
            read_flight_1 <= read_issue;
            read_flight_2 <= read_flight_1;
            read_flight_3 <= read_flight_2;
            read_flight_4 <= read_flight_3;
            bin_flight_1 <= bin_issue;
            bin_flight_2 <= bin_flight_1;
            bin_flight_3 <= bin_flight_2;
            bin_valid <= bin_flight_3;
            last_flight_1 <= bin_issue_last;
            last_flight_2 <= last_flight_1;
            last_flight_3 <= last_flight_2;
            bin_last <= last_flight_3;
        end
    end

    // bin_index starts at all ones, so the first bin of an antenna shows 0
    always @(posedge gated_clk) begin
        if (reset)
            bin_index <= 10'd0;
        else if (state == STATE_START)
            bin_index <= 10'h3FF;
        else if (bin_flight_3)
            bin_index <= bin_index + 10'd1;
    end

    // butterfly, twiddle and write-back
    wire        butterfly_valid;
    wire [18:0] butterfly_i;
    wire [18:0] butterfly_q;

    xform_butterfly u_butterfly (
        .clk        (gated_clk),
        .reset      (reset),
        .radix_last (radix_last),
        .shift      (shift),
        .in_valid   (read_flight_4),
        .in_word    (read_word),
        .out_valid  (butterfly_valid),
        .out_i      (butterfly_i),
        .out_q      (butterfly_q)
    );

    xform_rotate u_rotate (
        .clk          (gated_clk),
        .reset        (reset),
        .radix_last   (radix_last),
        .span_last    (span_last),
        .twiddle_step (twiddle_step),
        .in_valid     (butterfly_valid),
        .in_i         (butterfly_i),
        .in_q         (butterfly_q),
        .out_valid    (rotate_valid),
        .out_i        (rotate_i),
        .out_q        (rotate_q)
    );

    // magnitude classes of the written values
    wire signed [18:0] signed_i = rotate_i;
    wire signed [18:0] signed_q = rotate_q;

    assign rotate_peak[0] = (signed_i >= 19'sd32768) | (signed_i <= -19'sd32768) |
                             (signed_q >= 19'sd32768) | (signed_q <= -19'sd32768);
    assign rotate_peak[1] = (signed_i >= 19'sd65536) | (signed_i <= -19'sd65536) |
                             (signed_q >= 19'sd65536) | (signed_q <= -19'sd65536);
    assign rotate_peak[2] = (signed_i >= 19'sd131072) | (signed_i <= -19'sd131072) |
                             (signed_q >= 19'sd131072) | (signed_q <= -19'sd131072);
    assign rotate_peak[3] = (signed_i == -19'sd262144) | (signed_q == -19'sd262144);

    xform_fifo #(
        .WIDTH      (38),
        .DEPTH_BITS (WRITE_DEPTH_BITS)
    ) u_write_queue (
        .clk       (gated_clk),
        .reset     (reset),
        .push      (rotate_valid),
        .push_data ({rotate_q, rotate_i}),
        .pop       (write_issue),
        .not_empty (write_ready),
        .head      (write_data)
    );

endmodule
