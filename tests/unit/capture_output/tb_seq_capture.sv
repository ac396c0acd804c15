// seq_capture with eight buffers behind pair registers, fed with the model's
// filter output and checked word by word against the model's capture.

module tb_seq_capture;

    localparam NUM = 2;
    localparam MAX_SAMPLES = 8192;

    reg clk = 1'b0;
    always #1 clk = ~clk;

    reg reset = 1'b1;
    reg test_en = 1'b0;

    reg         strobe_d = 1'b0;
    reg         settings_load = 1'b0;
    reg  [62:0] settings = 63'd0;

    wire        occ_open;
    wire        occ_run;
    wire [31:0] occ_freq;
    wire [1:0]  occ_rate;

    reg         in_open = 1'b0;
    reg         in_valid = 1'b0;
    reg  [2:0]  in_ant = 3'd0;
    reg  [15:0] in_i = 16'd0;
    reg  [15:0] in_q = 16'd0;

    wire [7:0]   cap_req;
    wire         cap_we;
    wire [10:0]  cap_addr;
    wire [38:0]  cap_wdata;
    wire [311:0] buf_rdata;

    reg         release_valid = 1'b0;
    reg  [2:0]  release_ant = 3'd0;
    reg  [1:0]  release_region = 2'd0;

    wire           job_valid;
    wire [1:0]     job_region;
    wire           job_halved;
    wire [7:0]     job_mask;
    wire [39:0]    job_bitlen;
    reg  [NUM-1:0] job_full = {NUM{1'b0}};

    wire [7:0] drop_count;

    seq_capture #(
        .NUM_ENGINES (NUM)
    ) dut (
        .clk            (clk),
        .reset          (reset),
        .test_en        (test_en),
        .strobe_d       (strobe_d),
        .settings_load  (settings_load),
        .settings       (settings),
        .occ_open       (occ_open),
        .occ_run        (occ_run),
        .occ_freq       (occ_freq),
        .occ_rate       (occ_rate),
        .in_open        (in_open),
        .in_valid       (in_valid),
        .in_ant         (in_ant),
        .in_i           (in_i),
        .in_q           (in_q),
        .cap_req        (cap_req),
        .cap_we         (cap_we),
        .cap_addr       (cap_addr),
        .cap_wdata      (cap_wdata),
        .buf_rdata      (buf_rdata),
        .release_valid  (release_valid),
        .release_ant    (release_ant),
        .release_region (release_region),
        .job_valid      (job_valid),
        .job_region     (job_region),
        .job_halved     (job_halved),
        .job_mask       (job_mask),
        .job_bitlen     (job_bitlen),
        .job_full       (job_full),
        .drop_count     (drop_count)
    );

    // engine pair registers and buffers; fill mode writes a pattern
    reg        fill = 1'b0;
    reg [10:0] fill_addr = 11'd0;
    reg [7:0]  pair_ce;
    reg        pair_we;
    reg [10:0] pair_addr;
    reg [38:0] pair_wdata;

    function automatic [38:0] pattern(input int antenna, input int addr);
        pattern = {8'hA5, 20'h5A5A5 ^ 20'(addr), 3'(antenna), 8'(addr)};
    endfunction

    always @(posedge clk) begin
        pair_ce <= fill ? 8'hFF : cap_req;
        pair_we <= fill ? 1'b1 : cap_we;
        pair_addr <= fill ? fill_addr : cap_addr;
        pair_wdata <= fill ? pattern(0, fill_addr) : cap_wdata;
    end

    genvar ga;
    generate
        for (ga = 0; ga < 8; ga = ga + 1) begin : g_buf
            seq_buffer u_buf (
                .clk     (clk),
                .test_en (1'b0),
                .ce      (pair_ce[ga]),
                .we      (pair_we),
                .addr    (pair_addr),
                .wdata   (pair_wdata),
                .rdata   (buf_rdata[39*ga +: 39])
            );
        end
    endgenerate

    function automatic [38:0] peek(input int antenna, input int addr);
        case (antenna)
            0: peek = g_buf[0].u_buf.u_macro.mem[addr];
            1: peek = g_buf[1].u_buf.u_macro.mem[addr];
            2: peek = g_buf[2].u_buf.u_macro.mem[addr];
            3: peek = g_buf[3].u_buf.u_macro.mem[addr];
            4: peek = g_buf[4].u_buf.u_macro.mem[addr];
            5: peek = g_buf[5].u_buf.u_macro.mem[addr];
            6: peek = g_buf[6].u_buf.u_macro.mem[addr];
            default: peek = g_buf[7].u_buf.u_macro.mem[addr];
        endcase
    endfunction

    // results
    int passed = 0;
    int failed = 0;

    function automatic void check(input bit ok, input string what);
        if (ok)
            passed++;
        else begin
            failed++;
            if (failed <= 30)
                $display("FAIL %0t: %s", $time, what);
        end
    endfunction

    // per-cycle rules, reported once at the end
    int violations = 0;

    function automatic void watch(input bit ok, input string what);
        if (!ok) begin
            violations++;
            if (violations <= 10)
                $display("VIOLATION %0t: %s", $time, what);
        end
    endfunction

    // FIFO clock gate
    // The gated clock must rise exactly at the edges where push or test_en is
    // high. Edges are counted on the rising clock and checked on the falling
    // one. The gate's latch holds a random state until the clock first falls,
    // so the first cycle goes unchecked.
    int  gate_edges = 0;
    int  gate_edges_seen = 0;
    bit  gate_checking = 1'b0;
    bit  sampled_push = 1'b0;
    bit  sampled_test = 1'b0;
    int  write_cycles = 0;
    int  write_missed = 0;
    int  idle_cycles = 0;
    int  idle_passed = 0;
    int  test_cycles = 0;
    int  test_writes = 0;
    int  test_missed = 0;
    int  gate_faults = 0;

    always @(posedge dut.u_fifo_gate.gated_clk)
        gate_edges++;

    always @(posedge clk) begin
        sampled_push <= dut.push;
        sampled_test <= test_en;
    end

    function automatic void gate_fault(input bit fault, input string what);
        if (fault) begin
            gate_faults++;
            if (gate_faults <= 10)
                $display("GATE %0t: %s", $time, what);
        end
    endfunction

    always @(negedge clk) begin
        int edges;
        edges = gate_edges - gate_edges_seen;
        gate_edges_seen = gate_edges;
        if (gate_checking) begin
            if (sampled_test) begin
                test_cycles++;
                if (sampled_push)
                    test_writes++;
                if (edges != 1)
                    test_missed++;
                gate_fault(edges != 1, $sformatf("%0d FIFO clock edges with test_en high", edges));
            end
            else if (sampled_push) begin
                write_cycles++;
                if (edges != 1)
                    write_missed++;
                gate_fault(edges != 1, $sformatf("%0d FIFO clock edges in a push cycle", edges));
            end
            else begin
                idle_cycles++;
                if (edges != 0)
                    idle_passed++;
                gate_fault(edges != 0, $sformatf("%0d FIFO clock edges in a cycle without a push", edges));
            end
        end
        gate_checking = 1'b1;
    end

    task automatic check_gate();
        $display("FIFO gate: %0d push cycles, %0d with no single edge", write_cycles, write_missed);
        $display("FIFO gate: %0d idle cycles, %0d with an edge", idle_cycles, idle_passed);
        $display("FIFO gate: %0d cycles with test_en high, %0d of them pushing, %0d with no single edge",
                 test_cycles, test_writes, test_missed);
        check(write_missed == 0, "FIFO clock missed in a push cycle");
        check(idle_passed == 0, "FIFO clock passed in a cycle without a push");
        check(test_missed == 0, "FIFO clock missed with test_en high");
        check(write_cycles > 0 && idle_cycles > 0 && test_writes > 0 && test_cycles > test_writes,
              "a class of FIFO gate cycles went unchecked");
    endtask

    // cycle count, read at the falling edge
    int cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    // region bookkeeping as the rule gives it: a region is held from an
    // antenna's first write until its release or a queue-full drop
    bit busy_model [3][8];
    bit turn_model = 1'b0;

    function automatic void model_reset();
        for (int r = 0; r < 3; r++)
            for (int a = 0; a < 8; a++)
                busy_model[r][a] = 1'b0;
        turn_model = 1'b0;
    endfunction

    function automatic [7:0] full_antennas();
        full_antennas = 8'd0;
        for (int a = 0; a < 8; a++)
            full_antennas[a] = job_full[a * NUM / 8];
    endfunction

    // releases by cycle, one a cycle, driven at the falling edge before it
    typedef struct {
        int antenna;
        int region;
    } release_t;

    release_t release_plan [int];

    function automatic void release_at(input int at, input int antenna, input int region);
        if (at <= cycle || release_plan.exists(at))
            check(1'b0, $sformatf("bench: no room for the release of antenna %0d in cycle %0d", antenna, at));
        else
            release_plan[at] = '{antenna, region};
    endfunction

    always @(negedge clk) begin
        int       at;
        release_t entry;
        release_valid = 1'b0;
        while (release_plan.first(at) != 0 && at <= cycle) begin
            entry = release_plan[at];
            release_plan.delete(at);
            if (at < cycle)
                check(1'b0, $sformatf("bench: release planned for cycle %0d missed", at));
            else begin
                release_valid = 1'b1;
                release_ant = 3'(entry.antenna);
                release_region = 2'(entry.region);
                busy_model[entry.region][entry.antenna] = 1'b0;
            end
        end
    end

    task automatic free(input [7:0] mask, input int region);
        int at;
        @(negedge clk);
        at = cycle;
        for (int a = 0; a < 8; a++) begin
            if (mask[a]) begin
                at++;
                release_at(at, a, region);
            end
        end
        while (cycle <= at)
            @(negedge clk);
    endtask

    // one access a cycle, writes only where the occasion may write, and jobs as they come
    int       jobs = 0;
    reg [1:0] last_job_region;
    reg       last_job_halved;
    reg [7:0] last_job_mask;
    reg [39:0] last_job_bitlen;

    bit [7:0] write_allowed = 8'd0;
    int       write_region = 0;
    int       check_at [8];
    int       buffer_writes = 0;
    int       stray_writes = 0;

    function automatic bit in_region(input int region, input int addr);
        case (region)
            0: in_region = addr < 1536;
            1: in_region = addr >= 1536 && addr < 1792;
            default: in_region = addr >= 1792;
        endcase
    endfunction

    always @(posedge clk) begin
        if (!reset) begin
            watch($countones(cap_req) <= 1, "more than one buffer access");
            if (cap_we) begin
                for (int a = 0; a < 8; a++) begin
                    if (cap_req[a]) begin
                        buffer_writes++;
                        if (!write_allowed[a] || !in_region(write_region, int'(cap_addr)) || cycle <= check_at[a]) begin
                            stray_writes++;
                            watch(1'b0, $sformatf("antenna %0d writes word %0d, allowed %0d, region %0d",
                                                  a, cap_addr, write_allowed[a], write_region));
                        end
                    end
                end
            end
            if (job_valid) begin
                jobs <= jobs + 1;
                last_job_region <= job_region;
                last_job_halved <= job_halved;
                last_job_mask <= job_mask;
                last_job_bitlen <= job_bitlen;
                watch(!occ_run, "occ_run high with the job");
            end
        end
    end

    // model vectors of the current case
    string vectors;
    reg [31:0] params [0:6];
    reg [15:0] droop [0:7][0:2*MAX_SAMPLES-1];
    reg [18:0] words [0:7][0:2*1536-1];
    reg [15:0] droop_file [0:2*MAX_SAMPLES-1];
    reg [18:0] words_file [0:2*1536-1];
    int  case_rate;
    int  case_short;
    int  case_reps;
    int  case_skip;
    int  case_freq;
    int  case_samples;
    int  case_size;

    task automatic load_case(input string name);
        $readmemh({vectors, "/", name, "_params.hex"}, params);
        case_rate = params[0];
        case_short = params[1];
        case_reps = params[2];
        case_skip = params[3];
        case_freq = params[4];
        case_samples = params[5];
        case_size = params[6];
        for (int a = 0; a < 8; a++) begin
            $readmemh($sformatf("%s/%s_droop_%0d.hex", vectors, name, a), droop_file);
            $readmemh($sformatf("%s/%s_capture_%0d.hex", vectors, name, a), words_file);
            for (int n = 0; n < 2 * case_samples; n++)
                droop[a][n] = droop_file[n];
            for (int t = 0; t < 2 * case_size; t++)
                words[a][t] = words_file[t];
        end
    endtask

    function automatic [62:0] settings_word(input int period);
        settings_word = {32'(case_freq), 16'(case_skip), 4'(case_reps), 1'(case_short),
                         2'(case_rate), 8'(period)};
    endfunction

    // bits of the largest magnitude in an antenna's words
    function automatic [4:0] expected_bitlen(input int antenna);
        int largest;
        int value;
        largest = 0;
        for (int n = 0; n < 2 * case_size; n++) begin
            value = {{13{words[antenna][n][18]}}, words[antenna][n]};
            if (value < 0)
                value = -value;
            if (value > largest)
                largest = value;
        end
        expected_bitlen = 0;
        while (largest != 0) begin
            expected_bitlen++;
            largest = largest >> 1;
        end
    endfunction

    // shadow of every buffer word
    reg [38:0] shadow [0:7][0:2047];
    int        compares = 0;
    int        compares_wrong = 0;

    function automatic int region_base(input int region);
        region_base = (region == 0) ? 0 : (region == 1) ? 1536 : 1792;
    endfunction

    task automatic enter_words(input [7:0] mask, input int region);
        for (int a = 0; a < 8; a++) begin
            if (mask[a]) begin
                for (int t = 0; t < case_size; t++)
                    shadow[a][region_base(region) + t] = {1'b0, words[a][2*t+1], words[a][2*t]};
            end
        end
    endtask

    task automatic compare_buffers(input string when);
        int wrong;
        wrong = 0;
        for (int a = 0; a < 8; a++) begin
            for (int w = 0; w < 2048; w++) begin
                if (peek(a, w) !== shadow[a][w]) begin
                    if (wrong < 5)
                        $display("  antenna %0d word %0d: %010x, expected %010x", a, w, peek(a, w),
                                 shadow[a][w]);
                    wrong++;
                end
            end
        end
        compares++;
        if (wrong != 0)
            compares_wrong++;
        check(wrong == 0, $sformatf("%s: %0d buffer words differ", when, wrong));
    endtask

    // drops expected so far
    int drops = 0;
    int drop_checks = 0;
    int drops_wrong = 0;

    function automatic void check_drops(input string when);
        drop_checks++;
        if (drop_count != 8'(drops))
            drops_wrong++;
        check(drop_count == 8'(drops), $sformatf("%s: drop_count %0d, expected %0d", when, drop_count, drops));
    endfunction

    // strobe, and occ_open in the cycle after strobe_d
    int strobe_release = -1;
    int strobe_release_region = 0;
    int open_region = 0;

    task automatic strobe(input bit load, input [62:0] word, input bit expect_open,
                          input int expect_drops);
        @(negedge clk);
        if (strobe_release >= 0) begin
            release_at(cycle + 1, strobe_release, strobe_release_region);
            strobe_release = -1;
        end
        @(negedge clk);
        strobe_d = 1'b1;
        settings_load = load;
        settings = word;
        if (expect_open) begin
            open_region = !word[10] ? 0 : turn_model ? 2 : 1;
            turn_model = turn_model ^ word[10];
        end
        @(negedge clk);
        strobe_d = 1'b0;
        settings_load = 1'b0;
        check(occ_open == expect_open, $sformatf("occ_open %0d, expected %0d", occ_open, expect_open));
        if (expect_open)
            check(occ_freq == word[62:31] && occ_rate == ((word[9:8] == 2'd3) ? 2'd2 : word[9:8]),
                  "occ_freq and occ_rate of the occasion");
        @(negedge clk);
        check(occ_open == 1'b0, "occ_open for one cycle");
        drops = drops + expect_drops;
        repeat (2) @(negedge clk);
        check_drops("after the strobe");
    endtask

    // The filter's output stream is planned before it starts: stale samples,
    // open, then rounds of eight antennas in random order with random gaps.
    // An antenna's region is checked in the cycle after its sample SKIP is on
    // the inputs, because the capture registers its inputs first.
    typedef struct {
        bit        open;
        bit        valid;
        bit [2:0]  antenna;
        bit [15:0] i;
        bit [15:0] q;
    } feed_cycle_t;

    feed_cycle_t plan [$];
    int          plan_check [8];

    function automatic void make_plan(input int lead, input int rounds);
        bit          with_sample;
        int          order [8];
        feed_cycle_t entry;
        feed_cycle_t empty;

        empty = '{1'b0, 1'b0, 3'd0, 16'd0, 16'd0};
        plan.delete();
        for (int a = 0; a < 8; a++)
            plan_check[a] = -1;
        for (int c = 0; c < lead; c++) begin
            entry.open = 1'b0;
            entry.valid = ($urandom % 3) == 0;
            entry.antenna = 3'($urandom);
            entry.i = 16'($urandom);
            entry.q = 16'($urandom);
            plan.push_back(entry);
        end

        with_sample = 1'($urandom);
        if (!with_sample)
            plan.push_back('{1'b1, 1'b0, 3'd0, 16'd0, 16'd0});
        for (int n = 0; n < rounds; n++) begin
            for (int a = 0; a < 8; a++)
                order[a] = a;
            for (int a = 7; a > 0; a--) begin
                int other;
                int swap;
                other = $urandom % (a + 1);
                swap = order[a];
                order[a] = order[other];
                order[other] = swap;
            end
            for (int k = 0; k < 8; k++) begin
                bit opening;
                opening = n == 0 && k == 0 && with_sample;
                if (!opening && ($urandom % 8) == 0)
                    plan.push_back(empty);
                entry.open = opening;
                entry.valid = 1'b1;
                entry.antenna = 3'(order[k]);
                entry.i = droop[order[k]][2*n];
                entry.q = droop[order[k]][2*n+1];
                if (n == case_skip)
                    plan_check[order[k]] = plan.size() + 1;
                plan.push_back(entry);
            end
            repeat (10 + $urandom % 22)
                plan.push_back(empty);
        end
    endfunction

    // Releases planned against the stream: anchor -1 counts the offset from
    // the stream's first cycle, an antenna number from that antenna's check.
    typedef struct {
        int antenna;
        int region;
        int anchor;
        int offset;
    } timed_release_t;

    timed_release_t timed [$];
    int             timed_at [$];
    bit [7:0]       expect_capture;

    function automatic void release_early(input [7:0] mask, input int region);
        int early;
        early = 0;
        foreach (timed[t])
            if (timed[t].anchor < 0)
                early++;
        for (int a = 0; a < 8; a++) begin
            if (mask[a]) begin
                early++;
                timed.push_back('{a, region, -1, early});
            end
        end
    endfunction

    function automatic void release_near(input int antenna, input int region, input int anchor,
                                         input int offset);
        timed.push_back('{antenna, region, anchor, offset});
    endfunction

    // A plan whose releases fall in distinct cycles, and the outcome of every
    // antenna's check from the bookkeeping and those releases
    function automatic void plan_occasion(input int region);
        bit fits;
        int tries;
        tries = 0;
        do begin
            make_plan(5 + $urandom % 30, case_samples);
            fits = 1'b1;
            timed_at.delete();
            foreach (timed[t]) begin
                int at;
                at = timed[t].offset + ((timed[t].anchor < 0) ? 0 : plan_check[timed[t].anchor]);
                if (at < 1)
                    fits = 1'b0;
                foreach (timed_at[u])
                    if (timed_at[u] == at)
                        fits = 1'b0;
                timed_at.push_back(at);
            end
            tries++;
        end while (!fits && tries < 100);
        if (!fits)
            check(1'b0, "bench: no stream order fits the planned releases");

        for (int a = 0; a < 8; a++) begin
            expect_capture[a] = !busy_model[region][a];
            foreach (timed[t])
                if (timed[t].antenna == a && timed[t].region == region && timed_at[t] <= plan_check[a])
                    expect_capture[a] = 1'b1;
        end
        foreach (timed[t])
            if (timed[t].region == region && expect_capture[timed[t].antenna]
                && timed_at[t] > plan_check[timed[t].antenna])
                check(1'b0, $sformatf("bench: antenna %0d released after its claim", timed[t].antenna));
    endfunction

    // the stream and the side strobes run beside the checks
    bit abort_feed = 1'b0;
    bit feed_go = 1'b0;
    bit feed_started = 1'b0;
    bit side_go = 1'b0;

    initial forever begin
        wait (feed_go);
        for (int k = 0; k < plan.size() && !abort_feed; k++) begin
            @(negedge clk);
            if (k == 0) begin
                for (int a = 0; a < 8; a++)
                    check_at[a] = cycle + plan_check[a];
                foreach (timed[t])
                    release_at(cycle + timed_at[t], timed[t].antenna, timed[t].region);
                feed_started = 1'b1;
            end
            in_open = plan[k].open;
            in_valid = plan[k].valid;
            in_ant = plan[k].antenna;
            in_i = plan[k].i;
            in_q = plan[k].q;
        end
        @(negedge clk);
        in_open = 1'b0;
        in_valid = 1'b0;
        feed_go = 1'b0;
    end

    task automatic start_feed(input int region);
        write_region = region;
        write_allowed = expect_capture;
        feed_started = 1'b0;
        feed_go = 1'b1;
        wait (feed_started);
    endtask

    task automatic wait_job(input int jobs_before, input string what);
        int guard;
        guard = 0;
        while (jobs == jobs_before && guard < 400000) begin
            @(negedge clk);
            guard++;
        end
        check(jobs == jobs_before + 1, {what, ": job raised"});
    endtask

    // strobes that arrive during a capture
    int side_mode = 0;

    task automatic side();
        case (side_mode)
            1: begin
                repeat (3000) @(negedge clk);
                check(occ_run, "capture still running at the second strobe");
                strobe(1'b0, settings_word(1), 1'b0, 8);
            end
            2: begin
                repeat (2000) @(negedge clk);
                strobe(1'b0, settings_word(2), 1'b0, 0);
                repeat (2000) @(negedge clk);
                strobe(1'b0, settings_word(2), 1'b0, 8);
            end
            default: ;
        endcase
    endtask

    initial forever begin
        wait (side_go);
        side();
        side_go = 1'b0;
    end

    // antennas at their first write
    int antennas_checked = 0;
    int antennas_dropped = 0;
    int mask_wrong = 0;

    // One occasion of a case, strobe to final check. The captured mask is
    // also worked out from the bookkeeping and the planned releases, and -1
    // leaves it to that alone.
    task automatic occasion(input string name, input bit load, input int period, input int region,
                            input int captured);
        int       jobs_before;
        int       first_check;
        bit [7:0] full;
        bit [7:0] expect_job;
        int       refused;
        int       failed_before;

        failed_before = failed;
        load_case(name);
        jobs_before = jobs;
        strobe(load, settings_word(period), 1'b1, 0);
        check(occ_run, {name, ": occ_run after the opening"});
        check(open_region == region, $sformatf("bench: %s opens region %0d, the case list says %0d",
                                               name, open_region, region));
        plan_occasion(region);
        if (captured >= 0)
            check(expect_capture == 8'(captured),
                  $sformatf("bench: %s captures %02x by the rule, %02x by the case list", name,
                            expect_capture, 8'(captured)));
        full = full_antennas();
        expect_job = expect_capture & ~full;
        refused = 8 - $countones(expect_capture);
        side_go = 1'b1;
        start_feed(region);

        // nothing is dropped before the first write
        first_check = check_at[0];
        for (int a = 1; a < 8; a++)
            if (check_at[a] < first_check)
                first_check = check_at[a];
        while (cycle < first_check)
            @(negedge clk);
        check_drops({name, " before the first write"});

        wait_job(jobs_before, name);
        drops = drops + refused + $countones(expect_capture & full);
        antennas_checked += 8;
        antennas_dropped += refused;
        if (jobs != jobs_before + 1)
            mask_wrong += 8;
        else
            mask_wrong += $countones(last_job_mask ^ expect_job);
        check(last_job_region == 2'(region),
              $sformatf("%s: job_region %0d, expected %0d", name, last_job_region, region));
        check(last_job_halved == (case_reps > 8), {name, ": job_halved"});
        check(last_job_mask == expect_job,
              $sformatf("%s: job_mask %02x, expected %02x", name, last_job_mask, expect_job));
        for (int a = 0; a < 8; a++) begin
            if (expect_capture[a])
                check(last_job_bitlen[5*a +: 5] == expected_bitlen(a),
                      $sformatf("%s: antenna %0d bits(M0) %0d, expected %0d", name, a,
                                last_job_bitlen[5*a +: 5], expected_bitlen(a)));
        end
        repeat (4) @(negedge clk);
        check_drops({name, " after the job"});

        // claims, less the antennas of a full engine
        for (int a = 0; a < 8; a++)
            if (expect_capture[a])
                busy_model[region][a] = !full[a];
        timed.delete();

        enter_words(expect_capture, region);
        compare_buffers({name, " at the job"});
        wait (!feed_go && !side_go);
        repeat (20) @(negedge clk);
        compare_buffers({name, " after the stream"});
        check(jobs == jobs_before + 1, {name, ": one job"});
        check_drops({name, " after the stream"});
        $display("%s in region %0d, %02x captured, %0d dropped: %0d failed", name, region, expect_capture,
                 refused, failed - failed_before);
    endtask

    task automatic do_reset();
        @(negedge clk);
        reset = 1'b1;
        in_open = 1'b0;
        in_valid = 1'b0;
        repeat (3) @(negedge clk);
        reset = 1'b0;
        drops = 0;
        model_reset();
        write_allowed = 8'd0;
        check(release_plan.num() == 0, "bench: releases left over at the reset");
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", vectors))
            vectors = ".";
        model_reset();

        // fill every buffer with a pattern
        repeat (3) @(negedge clk);
        fill = 1'b1;
        for (int w = 0; w < 2048; w++) begin
            fill_addr = 11'(w);
            @(negedge clk);
        end
        fill = 1'b0;
        repeat (3) @(negedge clk);
        for (int a = 0; a < 8; a++)
            for (int w = 0; w < 2048; w++)
                shadow[a][w] = pattern(0, w);
        reset = 1'b0;
        @(negedge clk);
        check(drop_count == 8'd0 && !occ_run && !occ_open, "idle after reset");

        // test_en pulses of one to five cycles with nothing to push
        for (int length = 1; length <= 5; length++) begin
            repeat (3) @(negedge clk);
            test_en = 1'b1;
            repeat (length) @(negedge clk);
            test_en = 1'b0;
        end

        // PERIOD 0 opens nothing
        strobe(1'b1, 63'h800, 1'b0, 0);

        // a1, first half; a strobe during the capture opens nothing
        side_mode = 1;
        occasion("a1", 1'b1, 1, 1, 'hFF);
        side_mode = 0;

        // c2x, second half, with the FIFO gate held open by test_en
        test_en = 1'b1;
        occasion("c2x", 1'b1, 1, 2, 'hFF);
        test_en = 1'b0;

        // B4 on noise, back to the first half: antennas 0 to 3 released earlier,
        // antenna 4 in the strobe cycle, 5 to 7 still busy at their first writes
        free(8'h0F, 1);
        free(8'h03, 2);
        strobe_release = 4;
        strobe_release_region = 1;
        occasion("b4n", 1'b1, 1, 1, 'h1F);

        // b4dc in the second half: only antennas 0 and 1 were released there
        occasion("b4dc", 1'b1, 1, 2, 'h03);

        // f3 long with PERIOD 2 and engine 1 full: strobe 1 opens nothing
        // and counts nothing, strobe 2 finds the capture running
        job_full = 2'b10;
        side_mode = 2;
        occasion("f3", 1'b1, 2, 0, 'hFF);
        side_mode = 0;
        job_full = 2'b00;

        // f0 long: 0 to 3 still busy, 4 to 7 freed by the full engine
        occasion("f0", 1'b1, 1, 0, 'hF0);

        // f0 again at the next strobe. The last occasion's regions are released
        // after that strobe but well before the first writes, and f3's around
        // the checks: antenna 0 one cycle before, 1 in the check cycle, 2 one
        // cycle after. Antenna 3 stays with f3.
        release_early(8'hF0, 0);
        release_near(0, 0, 0, -1);
        release_near(1, 0, 1, 0);
        release_near(2, 0, 2, 1);
        occasion("f0", 1'b0, 1, 0, 'hF3);

        // once more with engine 0 full: antenna 2 was freed after its drop and
        // is captured, 3 is dropped again, and the full engine drops 0 to 2
        release_early(8'hF3, 0);
        job_full = 2'b01;
        occasion("f0", 1'b0, 1, 0, 'hF7);
        job_full = 2'b00;

        // Short occasions in turn, both halves busy since b4dc. In the first
        // half, 0 to 2 are released early, 3 one cycle before its check, 4 in
        // it, 5 and 6 after it, and 7 is released in the second half in its
        // check cycle.
        release_early(8'h07, 1);
        release_near(3, 1, 3, -1);
        release_near(4, 1, 4, 0);
        release_near(5, 1, 5, 1);
        release_near(6, 1, 6, 2);
        release_near(7, 2, 7, 0);
        occasion("a1", 1'b1, 1, 1, 'h1F);

        // second half: antenna 7 alone was freed there
        occasion("a1", 1'b0, 1, 2, 'h80);

        // first half: 5 and 6 freed after their drops, 0 to 4 released after
        // the strobe, 7 still a1's
        release_early(8'h1F, 1);
        occasion("a1", 1'b0, 1, 1, 'h7F);

        // With every region busy the occasion still runs, drops all eight at
        // their first writes and raises a job with an empty mask, and the turn
        // moves on.
        occasion("a1", 1'b0, 1, 2, 'h00);
        free(8'hFF, 2);
        occasion("a1", 1'b0, 1, 1, 'h00);

        // reset during a capture frees every region and restarts the turn
        load_case("a1");
        strobe(1'b1, settings_word(1), 1'b1, 0);
        check(occ_run, "capture running before the reset");
        plan_occasion(open_region);
        start_feed(open_region);
        repeat (1500) @(negedge clk);
        abort_feed = 1'b1;
        wait (!feed_go);
        abort_feed = 1'b0;
        do_reset();

        // the cut capture left part of its region written
        for (int a = 0; a < 8; a++)
            for (int w = 0; w < 2048; w++)
                shadow[a][w] = peek(a, w);
        check(drop_count == 8'd0 && !occ_run, "reset clears drops and the capture");
        occasion("c2x", 1'b1, 1, 1, 'hFF);
        occasion("a1", 1'b1, 1, 2, 'hFF);
        occasion("f0", 1'b1, 1, 0, 'hFF);

        // A release of antenna 7 in antenna 6's check cycle leaves 6 busy.
        // Whether 7 goes ahead depends on which of the two comes first.
        release_early(8'h3F, 1);
        release_near(7, 1, 6, 0);
        occasion("a1", 1'b1, 1, 1, -1);
        check(!last_job_mask[6], "antenna 6 dropped beside another antenna's release");

        check(violations == 0, $sformatf("%0d per-cycle violations", violations));
        check_gate();
        $display("region check: %0d antennas at their first write, %0d of them dropped, %0d with the wrong job mask bit",
                 antennas_checked, antennas_dropped, mask_wrong);
        $display("drop count: %0d checks, %0d wrong", drop_checks, drops_wrong);
        $display("buffers: %0d compares, %0d with words wrong", compares, compares_wrong);
        $display("writes: %0d, %0d by a dropped antenna, outside the region or before the check",
                 buffer_writes, stray_writes);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "seq_capture bench failed");
        $finish;
    end

endmodule
