// Occasion timing, region bookkeeping and capture into the sequence buffers.
// An occasion opens on the strobe counter and copies its settings. Each
// antenna then skips SKIP samples and claims its region with its first write,
// or is dropped if the region is still busy then. A captured antenna sums R
// repetitions of N samples into its region, one read-add-write per sample
// through the engines' buffer ports. When every antenna has filled its region
// or been dropped, the occasion goes to the engines as a job, and a region
// stays busy until bin_out releases it.

module seq_capture #(
    parameter NUM_ENGINES = 2
) (
    input                        clk,
    input                        reset,
    input                        test_en,

    input                        strobe_d,
    input                        settings_load,
    input      [62:0]            settings,

    output reg                   occ_open,
    output reg                   occ_run,
    output reg [31:0]            occ_freq,
    output reg [1:0]             occ_rate,

    input                        in_open,
    input                        in_valid,
    input      [2:0]             in_ant,
    input      [15:0]            in_i,
    input      [15:0]            in_q,

    output reg [7:0]             cap_req,
    output reg                   cap_we,
    output reg [10:0]            cap_addr,
    output     [38:0]            cap_wdata,
    input      [311:0]           buf_rdata,

    input                        release_valid,
    input      [2:0]             release_ant,
    input      [1:0]             release_region,

    output reg                   job_valid,
    output     [1:0]             job_region,
    output                       job_halved,
    output reg [7:0]             job_mask,
    output     [39:0]            job_bitlen,
    input      [NUM_ENGINES-1:0] job_full,

    output reg [7:0]             drop_count
);

    integer a;
    integer side;
    integer place;
    integer slot;
    integer source;

    // settings fields
    wire [7:0]  set_period = settings[7:0];
    wire [1:0]  set_rate = settings[9:8];
    wire        set_short = settings[10];
    wire [3:0]  set_reps = settings[14:11];
    wire [15:0] set_skip = settings[30:15];
    wire [31:0] set_freq = settings[62:31];

    // occasion state
    reg        occ_short;
    reg [3:0]  occ_last_rep;
    reg        occ_halved;
    reg [15:0] occ_skip;
    reg [1:0]  occ_region;
    reg [7:0]  occ_mask;
    reg        turn;
    reg        started;
    reg [7:0]  strobes_left;

    reg [7:0]  busy_long;
    reg [7:0]  busy_first;
    reg [7:0]  busy_second;

    reg        blocked_drops;
    reg        busy_drop;
    reg [7:0]  job_drops;

    wire       complete;

    // antennas of engines whose queue is full
    wire [7:0] full_ant;

    genvar engine;
    generate
        for (engine = 0; engine < NUM_ENGINES; engine = engine + 1) begin : g_full
            localparam FIRST = (engine * 8 + NUM_ENGINES - 1) / NUM_ENGINES;
            localparam LAST = ((engine + 1) * 8 + NUM_ENGINES - 1) / NUM_ENGINES;
            assign full_ant[LAST-1:FIRST] = {(LAST - FIRST){job_full[engine]}};
        end
    endgenerate

    // strobe count modulo PERIOD
    wire period_hit = settings_load | (strobes_left == 8'd0);
    wire open_try = strobe_d & period_hit & (set_period != 8'd0);
    wire opening = open_try & ~occ_run;
    wire blocked = open_try & occ_run;

    always @(posedge clk) begin
        if (reset)
            strobes_left <= 8'd0;
        else if (strobe_d) begin
            if (period_hit)
                strobes_left <= set_period - 8'd1;
            else
                strobes_left <= strobes_left - 8'd1;
        end
    end

    // region bookkeeping
    wire [7:0] release_hit = release_valid ? (8'd1 << release_ant) : 8'd0;
    wire [7:0] full_drop = {8{complete}} & occ_mask & full_ant;

    wire [7:0] kept_long = busy_long
                           & ~(release_hit & {8{release_region == 2'd0}})
                           & ~(full_drop & {8{occ_region == 2'd0}});
    wire [7:0] kept_first = busy_first
                            & ~(release_hit & {8{release_region == 2'd1}})
                            & ~(full_drop & {8{occ_region == 2'd1}});
    wire [7:0] kept_second = busy_second
                             & ~(release_hit & {8{release_region == 2'd2}})
                             & ~(full_drop & {8{occ_region == 2'd2}});

    wire [1:0] open_region = set_short ? (turn ? 2'd2 : 2'd1) : 2'd0;

    // A claim comes with an antenna's first write, further down.
    wire [7:0] claim;

    always @(posedge clk) begin
        if (reset) begin
            busy_long <= 8'd0;
            busy_first <= 8'd0;
            busy_second <= 8'd0;
        end
        else begin
            busy_long <= kept_long | (claim & {8{occ_region == 2'd0}});
            busy_first <= kept_first | (claim & {8{occ_region == 2'd1}});
            busy_second <= kept_second | (claim & {8{occ_region == 2'd2}});
        end
    end

    // occasion opening
    always @(posedge clk) begin
        if (reset) begin
            occ_open <= 1'b0;
            occ_run <= 1'b0;
            occ_rate <= 2'd0;
            turn <= 1'b0;
        end
        else begin
            occ_open <= opening;
            if (opening)
                occ_rate <= {set_rate[1], set_rate[0] & ~set_rate[1]};
            if (opening & set_short)
                turn <= ~turn;
            if (opening)
                occ_run <= 1'b1;
            else if (complete)
                occ_run <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (opening) begin
            occ_freq <= set_freq;
            occ_short <= set_short;
            occ_last_rep <= (set_reps == 4'd0) ? 4'd0 : set_reps - 4'd1;
            occ_halved <= set_reps > 4'd8;
            occ_skip <= set_skip;
            occ_region <= open_region;
        end
    end

    // input register
    reg        smp_open;
    reg        smp_valid;
    reg [2:0]  smp_ant;
    reg [15:0] smp_i;
    reg [15:0] smp_q;

    always @(posedge clk) begin
        if (reset) begin
            smp_open <= 1'b0;
            smp_valid <= 1'b0;
        end
        else begin
            smp_open <= in_open;
            smp_valid <= in_valid;
        end
    end

    always @(posedge clk) begin
        smp_ant <= in_ant;
        smp_i <= in_i;
        smp_q <= in_q;
    end

    // sample position of each antenna
    reg [7:0]  active;
    reg [7:0]  skipping;
    reg [15:0] count [0:7];
    reg [3:0]  rep [0:7];

    wire        sel_active = smp_open ? (occ_run & occ_mask[smp_ant]) : active[smp_ant];
    wire        sel_skipping = smp_open | skipping[smp_ant];
    wire [15:0] sel_count = smp_open ? occ_skip : count[smp_ant];
    wire [3:0]  sel_rep = smp_open ? 4'd0 : rep[smp_ant];

    wire        take = smp_valid & sel_active;
    wire        skip_more = sel_skipping & (sel_count != 16'd0);
    wire        due = take & ~skip_more;

    // Region check at the first write. No antenna can complete while one is
    // still writing, so the queue-full drop never meets this check and is
    // left out of it.
    wire [7:0] region_busy = (occ_region == 2'd0) ? busy_long :
                             (occ_region == 2'd1) ? busy_first : busy_second;
    wire       released_now = release_valid & (release_ant == smp_ant) & (release_region == occ_region);
    wire       refused = due & sel_skipping & region_busy[smp_ant] & ~released_now;
    wire       push = due & ~refused;

    assign claim = {8{push & sel_skipping}} & (8'd1 << smp_ant);

    always @(posedge clk) begin
        if (opening)
            occ_mask <= 8'hFF;
        else if (refused)
            occ_mask[smp_ant] <= 1'b0;
    end
    wire [10:0] position = sel_skipping ? 11'd0 : sel_count[10:0];
    wire        rep_end = position == (occ_short ? 11'd255 : 11'd1535);
    wire        last_rep = sel_rep == occ_last_rep;
    wire [10:0] next_position = rep_end ? 11'd0 : position + 11'd1;
    wire [7:0]  take_sel = {8{take}} & (8'd1 << smp_ant);
    wire [15:0] next_count = skip_more ? sel_count - 16'd1 : {5'd0, next_position};
    wire [3:0]  next_rep = sel_rep + {3'd0, push & rep_end};

    always @(posedge clk) begin
        if (reset)
            active <= 8'd0;
        else begin
            for (a = 0; a < 8; a = a + 1) begin
                if (take_sel[a])
                    active[a] <= ~((push & rep_end & last_rep) | refused);
                else if (smp_open)
                    active[a] <= occ_run & occ_mask[a];
            end
        end
    end

    always @(posedge clk) begin
        for (a = 0; a < 8; a = a + 1) begin
            if (take_sel[a]) begin
                skipping[a] <= skip_more;
                count[a] <= next_count;
                rep[a] <= next_rep;
            end
            else if (smp_open) begin
                skipping[a] <= 1'b1;
                count[a] <= occ_skip;
                rep[a] <= 4'd0;
            end
        end
    end

    // halving above eight repetitions
    wire [15:0] half_i = {smp_i[15], smp_i[15:1]} + {15'd0, smp_i[1] & smp_i[0]};
    wire [15:0] half_q = {smp_q[15], smp_q[15:1]} + {15'd0, smp_q[1] & smp_q[0]};
    wire [15:0] add_i = occ_halved ? half_i : smp_i;
    wire [15:0] add_q = occ_halved ? half_q : smp_q;
    wire [10:0] push_addr = occ_short ? {2'b11, occ_region[1], position[7:0]} : position;

    // Sample FIFO. A sample holds its entry from arrival until its write,
    // and the port serves one sample every two cycles (read, then write four
    // cycles later). A burst of eight samples in eight cycles peaks at five
    // entries, so eight leave room for a second burst arriving early.
    localparam ENTRY_ANT = 45;
    localparam ENTRY_FIRST = 44;
    localparam ENTRY_LAST = 43;
    localparam ENTRY_ADDR = 32;

    reg [47:0] fifo [0:7];
    reg [2:0]  write_ptr;
    reg [2:0]  issue_ptr;
    reg [2:0]  retire_ptr;

    // The entries take a clock edge only in a cycle that pushes a sample.
    wire fifo_clk;

    clock_gate u_fifo_gate (
        .clk       (clk),
        .enable    (push),
        .test_en   (test_en),
        .gated_clk (fifo_clk)
    );

    always @(posedge fifo_clk) begin
        if (push)
            fifo[write_ptr] <= {smp_ant, sel_rep == 4'd0, last_rep, push_addr, add_q, add_i};
    end

    // buffer access, write due four cycles after each issue
    reg  [3:0]  issued;
    reg  [7:0]  read_sel_1;
    reg  [7:0]  read_sel_2;
    reg  [37:0] read_low;
    reg  [37:0] read_high;
    reg  [18:0] write_i;
    reg  [18:0] write_q;
    reg         write_last;

    wire [47:0] issue_entry = fifo[issue_ptr];
    wire [47:0] retire_entry = fifo[retire_ptr];
    wire        write_due = issued[3];
    wire        issue = ~write_due & (issue_ptr != write_ptr);

    // read data is zero for a first repetition, which issues no read
    wire [37:0] old_word = read_low | read_high;
    wire [18:0] sum_i = old_word[18:0] + {{3{retire_entry[15]}}, retire_entry[15:0]};
    wire [18:0] sum_q = old_word[37:19] + {{3{retire_entry[31]}}, retire_entry[31:16]};

    always @(posedge clk) begin
        if (reset) begin
            write_ptr <= 3'd0;
            issue_ptr <= 3'd0;
            retire_ptr <= 3'd0;
            issued <= 4'd0;
            cap_req <= 8'd0;
            write_last <= 1'b0;
        end
        else begin
            write_ptr <= write_ptr + {2'd0, push};
            issued <= {issued[2:0], issue};
            write_last <= write_due & retire_entry[ENTRY_LAST];
            if (write_due) begin
                cap_req <= 8'd1 << retire_entry[ENTRY_ANT +: 3];
                retire_ptr <= retire_ptr + 3'd1;
            end
            else if (issue) begin
                cap_req <= issue_entry[ENTRY_FIRST] ? 8'd0 : 8'd1 << issue_entry[ENTRY_ANT +: 3];
                issue_ptr <= issue_ptr + 3'd1;
            end
            else
                cap_req <= 8'd0;
        end
    end

    always @(posedge clk) begin
        cap_we <= write_due;
        cap_addr <= write_due ? retire_entry[ENTRY_ADDR +: 11] : issue_entry[ENTRY_ADDR +: 11];
        write_i <= sum_i;
        write_q <= sum_q;
    end

    assign cap_wdata = {1'b0, write_q, write_i};

    // read data capture, one 4:1 select per half of the buffer row
    always @(posedge clk) begin
        if (reset) begin
            read_sel_1 <= 8'd0;
            read_sel_2 <= 8'd0;
        end
        else begin
            read_sel_1 <= cap_req & {8{~cap_we}};
            read_sel_2 <= read_sel_1;
        end
    end

    reg [37:0] low_select;
    reg [37:0] high_select;

    always @* begin
        low_select = 38'd0;
        high_select = 38'd0;
        for (side = 0; side < 4; side = side + 1) begin
            low_select = low_select | (buf_rdata[39*side +: 38] & {38{read_sel_2[side]}});
            high_select = high_select | (buf_rdata[39*(side+4) +: 38] & {38{read_sel_2[side+4]}});
        end
    end

    always @(posedge clk) begin
        read_low <= low_select;
        read_high <= high_select;
    end

    // largest magnitude of the last repetition, as a bit count
    reg  [18:0] magnitude;
    reg  [7:0]  magnitude_sel;
    reg  [4:0]  bitlen [0:7];
    reg  [4:0]  magnitude_bits;
    reg  [4:0]  held_bits;

    wire [18:0] magnitude_i = write_i[18] ? -write_i : write_i;
    wire [18:0] magnitude_q = write_q[18] ? -write_q : write_q;

    always @(posedge clk) begin
        if (reset)
            magnitude_sel <= 8'd0;
        else
            magnitude_sel <= cap_req & {8{write_last}};
    end

    always @(posedge clk) begin
        magnitude <= magnitude_i | magnitude_q;
    end

    always @* begin
        magnitude_bits = 5'd0;
        for (place = 0; place < 19; place = place + 1) begin
            if (magnitude[place])
                magnitude_bits = place[4:0] + 5'd1;
        end
        held_bits = 5'd0;
        for (slot = 0; slot < 8; slot = slot + 1) begin
            held_bits = held_bits | (bitlen[slot] & {5{magnitude_sel[slot]}});
        end
    end

    always @(posedge clk) begin
        for (a = 0; a < 8; a = a + 1) begin
            if (smp_open)
                bitlen[a] <= 5'd0;
            else if (magnitude_sel[a] && magnitude_bits > held_bits)
                bitlen[a] <= magnitude_bits;
        end
    end

    genvar antenna;
    generate
        for (antenna = 0; antenna < 8; antenna = antenna + 1) begin : g_bitlen
            assign job_bitlen[5*antenna +: 5] = bitlen[antenna];
        end
    endgenerate

    // completion and job
    wire pipe_idle = (retire_ptr == write_ptr) & ~write_last & (magnitude_sel == 8'd0);

    assign complete = occ_run & started & (active == 8'd0) & pipe_idle;

    always @(posedge clk) begin
        if (reset) begin
            started <= 1'b0;
            job_valid <= 1'b0;
        end
        else begin
            if (complete)
                started <= 1'b0;
            else if (smp_open & occ_run)
                started <= 1'b1;
            job_valid <= complete;
        end
    end

    always @(posedge clk) begin
        if (complete)
            job_mask <= occ_mask & ~full_ant;
    end

    assign job_region = occ_region;
    assign job_halved = occ_halved;

    // drops, saturating at 255
    reg [4:0] drop_add;
    reg [8:0] drop_sum;

    always @* begin
        drop_add = 5'd0;
        for (source = 0; source < 8; source = source + 1) begin
            drop_add = drop_add + {4'd0, job_drops[source]};
        end
        drop_add = drop_add + {1'b0, blocked_drops, 3'd0} + {4'd0, busy_drop};
        drop_sum = {1'b0, drop_count} + {4'd0, drop_add};
    end

    always @(posedge clk) begin
        if (reset) begin
            blocked_drops <= 1'b0;
            busy_drop <= 1'b0;
            job_drops <= 8'd0;
            drop_count <= 8'd0;
        end
        else begin
            blocked_drops <= blocked;
            busy_drop <= refused;
            job_drops <= full_drop;
            drop_count <= drop_sum[8] ? 8'hFF : drop_sum[7:0];
        end
    end

endmodule
