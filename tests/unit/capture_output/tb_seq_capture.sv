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

    // one access a cycle, and jobs as they come
    int jobs = 0;
    reg [1:0] last_job_region;
    reg       last_job_halved;
    reg [7:0] last_job_mask;
    reg [39:0] last_job_bitlen;

    always @(posedge clk) begin
        if (!reset) begin
            watch($countones(cap_req) <= 1, "more than one buffer access");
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
    int        drops = 0;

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
        check(wrong == 0, $sformatf("%s: %0d buffer words differ", when, wrong));
    endtask

    // strobe, and occ_open in the cycle after strobe_d
    bit release_with_strobe = 1'b0;

    task automatic strobe(input bit load, input [62:0] word, input bit expect_open,
                          input int expect_drops);
        @(negedge clk);
        strobe_d = 1'b1;
        settings_load = load;
        settings = word;
        if (release_with_strobe) begin
            release_valid = 1'b1;
            release_ant = 3'd4;
            release_region = 2'd1;
        end
        @(negedge clk);
        strobe_d = 1'b0;
        settings_load = 1'b0;
        release_valid = 1'b0;
        check(occ_open == expect_open, $sformatf("occ_open %0d, expected %0d", occ_open, expect_open));
        if (expect_open)
            check(occ_freq == word[62:31] && occ_rate == ((word[9:8] == 2'd3) ? 2'd2 : word[9:8]),
                  "occ_freq and occ_rate of the occasion");
        @(negedge clk);
        check(occ_open == 1'b0, "occ_open for one cycle");
        drops = drops + expect_drops;
        repeat (2) @(negedge clk);
        check(drop_count == 8'(drops), $sformatf("drop_count %0d, expected %0d", drop_count, drops));
    endtask

    // the filter's output stream: stale samples, open, then rounds of
    // eight antennas in random order with random gaps
    bit abort_feed = 1'b0;

    task automatic feed(input int lead, input int rounds);
        bit with_sample;
        int order [8];
        for (int c = 0; c < lead; c++) begin
            @(negedge clk);
            in_valid = ($urandom % 3) == 0;
            in_ant = 3'($urandom);
            in_i = 16'($urandom);
            in_q = 16'($urandom);
        end
        @(negedge clk);
        with_sample = 1'($urandom);
        in_open = 1'b1;
        in_valid = 1'b0;
        for (int n = 0; n < rounds && !abort_feed; n++) begin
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
            for (int k = 0; k < 8 && !abort_feed; k++) begin
                if (!(n == 0 && k == 0 && with_sample)) begin
                    @(negedge clk);
                    in_open = 1'b0;
                    in_valid = 1'b0;
                    if (($urandom % 8) == 0) begin
                        @(negedge clk);
                    end
                end
                in_valid = 1'b1;
                in_ant = 3'(order[k]);
                in_i = droop[order[k]][2*n];
                in_q = droop[order[k]][2*n+1];
            end
            @(negedge clk);
            in_open = 1'b0;
            in_valid = 1'b0;
            repeat (9 + $urandom % 22) @(negedge clk);
        end
        in_open = 1'b0;
        in_valid = 1'b0;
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

    // the stream and the side strobes run beside the checks
    bit feed_go = 1'b0;
    bit side_go = 1'b0;
    int feed_lead;
    int feed_rounds;

    initial forever begin
        wait (feed_go);
        feed(feed_lead, feed_rounds);
        feed_go = 1'b0;
    end

    initial forever begin
        wait (side_go);
        side();
        side_go = 1'b0;
    end

    // one occasion of a case, strobe to final check
    task automatic occasion(input string name, input bit load, input int period,
                            input [7:0] captured, input int region, input [7:0] expect_job,
                            input int open_drops, input int job_drops);
        int jobs_before;
        load_case(name);
        jobs_before = jobs;
        strobe(load, settings_word(period), 1'b1, open_drops);
        check(occ_run == (captured != 8'd0), {name, ": occ_run after the opening"});
        feed_lead = 5 + $urandom % 30;
        feed_rounds = case_samples;
        feed_go = 1'b1;
        side_go = 1'b1;
        wait_job(jobs_before, name);
        drops = drops + job_drops;
        check(last_job_region == 2'(region),
              $sformatf("%s: job_region %0d, expected %0d", name, last_job_region, region));
        check(last_job_halved == (case_reps > 8), {name, ": job_halved"});
        check(last_job_mask == expect_job,
              $sformatf("%s: job_mask %02x, expected %02x", name, last_job_mask, expect_job));
        for (int a = 0; a < 8; a++) begin
            if (captured[a])
                check(last_job_bitlen[5*a +: 5] == expected_bitlen(a),
                      $sformatf("%s: antenna %0d bits(M0) %0d, expected %0d", name, a,
                                last_job_bitlen[5*a +: 5], expected_bitlen(a)));
        end
        enter_words(captured, region);
        compare_buffers({name, " at the job"});
        wait (!feed_go && !side_go);
        repeat (20) @(negedge clk);
        compare_buffers({name, " after the stream"});
        check(jobs == jobs_before + 1, {name, ": one job"});
        check(drop_count == 8'(drops), $sformatf("%s: drop_count %0d, expected %0d", name, drop_count,
                                             drops));
    endtask

    // an opening that finds every region busy
    task automatic busy_occasion(input string name, input int period);
        int jobs_before;
        load_case(name);
        jobs_before = jobs;
        strobe(1'b1, settings_word(period), 1'b1, 8);
        check(!occ_run, {name, ": no occ_run without a captured antenna"});
        feed(10, 3);
        repeat (200) @(negedge clk);
        check(jobs == jobs_before, {name, ": no job without a captured antenna"});
        compare_buffers({name, " untouched"});
    endtask

    task automatic free(input [7:0] mask, input int region);
        for (int a = 0; a < 8; a++) begin
            if (mask[a]) begin
                @(negedge clk);
                release_valid = 1'b1;
                release_ant = 3'(a);
                release_region = 2'(region);
            end
        end
        @(negedge clk);
        release_valid = 1'b0;
    endtask

    task automatic do_reset();
        @(negedge clk);
        reset = 1'b1;
        in_open = 1'b0;
        in_valid = 1'b0;
        repeat (3) @(negedge clk);
        reset = 1'b0;
        drops = 0;
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", vectors))
            vectors = ".";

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
        occasion("a1", 1'b1, 1, 8'hFF, 1, 8'hFF, 0, 0);
        side_mode = 0;

        // c2x, second half, with the FIFO gate held open by test_en
        test_en = 1'b1;
        occasion("c2x", 1'b1, 1, 8'hFF, 2, 8'hFF, 0, 0);
        test_en = 1'b0;

        // B4 on noise, back to the first half: antennas 0 to 3 released earlier,
        // antenna 4 released in the strobe cycle, 5 to 7 still busy
        free(8'h0F, 1);
        free(8'h03, 2);
        release_with_strobe = 1'b1;
        occasion("b4n", 1'b1, 1, 8'h1F, 1, 8'h1F, 3, 0);
        release_with_strobe = 1'b0;

        // b4dc in the second half: only antennas 0 and 1 were released there
        occasion("b4dc", 1'b1, 1, 8'h03, 2, 8'h03, 6, 0);

        // f3 long with PERIOD 2 and engine 1 full: strobe 1 opens nothing
        // and counts nothing, strobe 2 finds the capture running
        job_full = 2'b10;
        side_mode = 2;
        occasion("f3", 1'b1, 2, 8'hFF, 0, 8'h0F, 0, 4);
        side_mode = 0;
        job_full = 2'b00;

        // f0 long: 0 to 3 still busy, 4 to 7 freed by the full engine
        occasion("f0", 1'b1, 1, 8'hF0, 0, 8'hF0, 4, 0);

        // turn moves on at an opening with every region busy
        free(8'hFF, 1);
        occasion("a1", 1'b1, 1, 8'hFF, 1, 8'hFF, 0, 0);
        busy_occasion("a1", 1);
        free(8'hFF, 2);
        busy_occasion("a1", 1);
        check(drop_count == 8'(drops), "drops of the busy openings");

        // reset during a capture frees every region and restarts the turn
        free(8'hFF, 1);
        load_case("a1");
        strobe(1'b1, settings_word(1), 1'b1, 0);
        check(occ_run, "capture running before the reset");
        feed_lead = 10;
        feed_rounds = case_samples;
        feed_go = 1'b1;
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
        occasion("c2x", 1'b1, 1, 8'hFF, 1, 8'hFF, 0, 0);
        occasion("a1", 1'b1, 1, 8'hFF, 2, 8'hFF, 0, 0);
        occasion("f0", 1'b1, 1, 8'hFF, 0, 8'hFF, 0, 0);

        check(violations == 0, $sformatf("%0d per-cycle violations", violations));
        check_gate();
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "seq_capture bench failed");
        $finish;
    end

endmodule
