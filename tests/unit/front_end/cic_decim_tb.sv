// Unit testbench of cic_decim against the reference model's CIC output
`timescale 1ns/1ps

module cic_decim_tb;

    localparam SAMPLES = 8192;
    localparam OUTPUTS = SAMPLES / 8;
    localparam CASES = 4;
    localparam SEGMENTS = 11;

    // An output must leave within this many cycles of its eighth sample, or
    // an opening after that is allowed to drop it. It only bounds the wait
    // before a segment is closed; the decimator's latency is not checked.
    localparam DRAIN = 32;

    // antenna orders
    typedef enum int {RANDOM, RUNS, PAIRS, REPEATS, BURSTS} order_t;
    string order_name [5] = '{"random", "runs of one antenna", "pairs alternating",
                              "random with repeats", "bursts between others"};

    // The first five segments are f0 cut short by the next opening, then f3,
    // a1, f0 and the ties and full-scale values of the edge case, in random
    // order. The others keep to one order each, stop after a number of
    // cycles whatever each antenna's count, and meet the next opening in the
    // following cycle, mostly with a sample. The last one drains.
    int     segment_case [SEGMENTS] = '{0, 1, 2, 0, 3, 1, 0, 2, 3, 0, 1};
    int     segment_cut [SEGMENTS] = '{SAMPLES / 2, SAMPLES, SAMPLES, SAMPLES, SAMPLES,
                                       SAMPLES, SAMPLES, SAMPLES, SAMPLES, SAMPLES, SAMPLES};
    order_t segment_order [SEGMENTS] = '{RANDOM, RANDOM, RANDOM, RANDOM, RANDOM,
                                         RUNS, RUNS, PAIRS, REPEATS, BURSTS, PAIRS};
    int     segment_cycles [SEGMENTS] = '{0, 0, 0, 0, 0, 9000, 9000, 7000, 7000, 7000, 6000};
    int     segment_idle [SEGMENTS] = '{13, 13, 13, 13, 13, 0, 40, 0, 20, 10, 25};
    bit     segment_drains [SEGMENTS] = '{0, 1, 1, 1, 1, 0, 0, 0, 0, 0, 1};
    // a sample in the opening cycle: never, always or at random
    int     segment_open_sample [SEGMENTS] = '{2, 2, 2, 2, 2, 1, 1, 1, 0, 1, 2};
    string  case_name [CASES] = '{"f0", "f3", "a1", "edge"};

    logic [35:0] stimulus [CASES*8*SAMPLES];
    logic [31:0] expected [CASES*8*OUTPUTS];

    int passed = 0;
    int failed = 0;

    function automatic void check(input bit ok, input string what);
        if (ok) begin
            passed++;
        end
        else begin
            failed++;
            if (failed <= 10)
                $display("FAIL at %0t: %s", $time, what);
        end
    endfunction

    logic clk = 1'b0;
    always #0.5 clk = ~clk;

    logic        reset = 1'b1;
    logic        in_open = 1'b0;
    logic        in_valid = 1'b0;
    logic [2:0]  in_ant = 3'd0;
    logic [17:0] in_i = 18'd0;
    logic [17:0] in_q = 18'd0;
    logic        out_open;
    logic        out_valid;
    logic [2:0]  out_ant;
    logic [15:0] out_i;
    logic [15:0] out_q;

    cic_decim dut (
        .clk       (clk),
        .reset     (reset),
        .test_en   (1'b0),
        .in_open   (in_open),
        .in_valid  (in_valid),
        .in_ant    (in_ant),
        .in_i      (in_i),
        .in_q      (in_q),
        .out_open  (out_open),
        .out_valid (out_valid),
        .out_ant   (out_ant),
        .out_i     (out_i),
        .out_q     (out_q)
    );

    // samples fed per segment and antenna, outputs seen in the current one
    int fed [SEGMENTS][8];
    int required [SEGMENTS][8];
    int seen [8];
    int out_segment = -1;
    int repeats = 0;
    int cycle = 0;

    // per segment: mismatches, samples that follow one of the same antenna in
    // the cycle before, the longest run of one antenna with only idle cycles
    // between, and antennas opened part way through a decimation period
    int mismatches [SEGMENTS];
    int segment_repeats [SEGMENTS];
    int longest_run [SEGMENTS];
    int partial_opens [SEGMENTS];
    int run_length = 0;
    int run_antenna = -1;

    // cycle of each antenna's decimating samples in the segment being driven
    int decimated_at [8][OUTPUTS];

    always @(posedge clk)
        cycle <= cycle + 1;

    // Outputs of the segment that an opening cut short may be dropped if
    // they were not due DRAIN cycles before it.
    function automatic void close_segment(input int segment);
        for (int a = 0; a < 8; a++)
            check(seen[a] >= required[segment][a] && seen[a] <= fed[segment][a] / 8,
                  $sformatf("segment %0d antenna %0d: %0d outputs for %0d samples, %0d of them due",
                            segment, a, seen[a], fed[segment][a], required[segment][a]));
    endfunction

    // outputs of every antenna in order, whatever the latency
    always @(posedge clk) begin
        if (out_open) begin
            if (out_segment >= 0)
                close_segment(out_segment);
            out_segment++;
            for (int a = 0; a < 8; a++)
                seen[a] = 0;
        end
        if (out_valid) begin
            if (out_segment < 0 || out_segment >= SEGMENTS) begin
                check(1'b0, "output outside an occasion");
            end
            else begin
                automatic int c = segment_case[out_segment];
                automatic int index = c * 8 * OUTPUTS + out_ant * OUTPUTS + seen[out_ant];
                automatic bit ok = seen[out_ant] < OUTPUTS && {out_q, out_i} == expected[index];
                if (!ok)
                    mismatches[out_segment]++;
                check(ok, $sformatf("segment %0d %s antenna %0d output %0d: got %04x %04x, expected %04x %04x",
                                    out_segment, case_name[c], out_ant, seen[out_ant], out_i, out_q,
                                    expected[index][15:0], expected[index][31:16]));
                seen[out_ant]++;
            end
        end
    end

    // next antenna: often the same one again, else any with samples left
    function automatic int pick(input int segment, input int last);
        int choice;
        if (last >= 0 && fed[segment][last] < segment_cut[segment] && $urandom_range(0, 99) < 35)
            return last;
        do
            choice = $urandom_range(0, 7);
        while (fed[segment][choice] >= segment_cut[segment]);
        return choice;
    endfunction

    function automatic bit segment_fed(input int segment);
        for (int a = 0; a < 8; a++)
            if (fed[segment][a] < segment_cut[segment])
                return 1'b0;
        return 1'b1;
    endfunction

    // state of the ordered segments
    int antenna = -1;
    int run_left = 0;
    int partner = 0;
    int burst_left = 0;

    function automatic int other(input int a);
        return (a + $urandom_range(1, 7)) % 8;
    endfunction

    // next antenna of an ordered segment
    function automatic int next_antenna(input int segment, input int last);
        int choice;
        if (last < 0)
            last = $urandom_range(0, 7);
        case (segment_order[segment])
            RUNS: begin
                // many decimation periods of one antenna, off the period's edge
                if (run_left == 0) begin
                    last = other(last);
                    run_left = 8 * $urandom_range(4, 40) + $urandom_range(0, 7);
                end
                run_left--;
                choice = last;
            end
            PAIRS: begin
                // two antennas in turn, a new pair now and then
                if (run_left == 0) begin
                    partner = other(last);
                    run_left = $urandom_range(16, 200);
                end
                run_left--;
                choice = partner;
                partner = last;
            end
            REPEATS:
                choice = $urandom_range(0, 99) < 50 ? last : $urandom_range(0, 7);
            default: begin
                // antennas in turn, with bursts of one antenna between them
                if (burst_left > 0) begin
                    burst_left--;
                    choice = last;
                end
                else begin
                    choice = (last + 1) % 8;
                    if ($urandom_range(0, 99) < 15)
                        burst_left = $urandom_range(1, 23);
                end
            end
        endcase
        if (fed[segment][choice] >= segment_cut[segment])
            choice = pick(segment, -1);
        return choice;
    endfunction

    task automatic drive_sample(input int segment, input int a);
        automatic int c = segment_case[segment];
        automatic int count = fed[segment][a];
        automatic logic [35:0] word = stimulus[c * 8 * SAMPLES + a * SAMPLES + count];
        if (in_valid && int'(in_ant) == a && count > 0)
            segment_repeats[segment]++;
        run_length = (a == run_antenna && count > 0) ? run_length + 1 : 1;
        run_antenna = a;
        if (run_length > longest_run[segment])
            longest_run[segment] = run_length;
        if (count % 8 == 7)
            decimated_at[a][count / 8] = cycle;
        in_valid = 1'b1;
        in_ant = a[2:0];
        in_i = word[17:0];
        in_q = word[35:18];
        fed[segment][a]++;
    endtask

    task automatic idle();
        in_valid = 1'b0;
        in_i = 18'hxxxxx;
        in_q = 18'hxxxxx;
    endtask

    // outputs due by now: their eighth sample went in DRAIN cycles ago
    task automatic settle(input int segment);
        for (int a = 0; a < 8; a++) begin
            automatic int due = fed[segment][a] / 8;
            while (due > 0 && decimated_at[a][due - 1] > cycle - DRAIN)
                due--;
            required[segment][a] = due;
            if (fed[segment][a] % 8 != 0)
                partial_opens[segment]++;
        end
    endtask

    string folder;
    int    seed;

    initial begin
        if (!$value$plusargs("vectors=%s", folder))
            $fatal(1, "no +vectors=");
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        for (int c = 0; c < CASES; c++) begin
            $readmemh({folder, "/", case_name[c], "_mixer_long.hex"}, stimulus, c * 8 * SAMPLES, (c + 1) * 8 * SAMPLES - 1);
            $readmemh({folder, "/", case_name[c], "_cic.hex"}, expected, c * 8 * OUTPUTS, (c + 1) * 8 * OUTPUTS - 1);
        end

        repeat (4) @(negedge clk);
        reset = 1'b0;
        repeat (4) @(negedge clk);

        for (int s = 0; s < SEGMENTS; s++) begin
            automatic int cycles = 0;
            automatic bit ordered = segment_order[s] != RANDOM;
            automatic bit with_sample = segment_open_sample[s] == 2 ? $urandom_range(0, 1) == 1
                                                                  : segment_open_sample[s] == 1;

            // Opening, with or without the segment's first sample. An ordered
            // stream goes on through it in the same order.
            @(negedge clk);
            if (s > 0)
                settle(s - 1);
            in_open = 1'b1;
            if (!ordered)
                antenna = -1;
            else if (segment_order[s] != segment_order[s - 1]) begin
                run_left = 0;
                burst_left = 0;
            end
            if (with_sample) begin
                antenna = ordered ? next_antenna(s, antenna) : $urandom_range(0, 7);
                drive_sample(s, antenna);
            end
            else begin
                idle();
            end

            while (ordered ? cycles < segment_cycles[s] : !segment_fed(s)) begin
                @(negedge clk);
                in_open = 1'b0;
                cycles++;
                if (ordered && $urandom_range(0, 999) < 3) begin
                    // now and then a long pause
                    idle();
                    repeat ($urandom_range(5, 40)) @(negedge clk);
                end
                if ($urandom_range(0, 99) < segment_idle[s]) begin
                    idle();
                end
                else begin
                    antenna = ordered ? next_antenna(s, antenna) : pick(s, antenna);
                    if (!ordered && fed[s][antenna] > 0 && antenna == int'(in_ant) && in_valid)
                        repeats++;
                    drive_sample(s, antenna);
                end
            end

            // A cut segment meets the next opening straight away, a full one
            // lets its last outputs leave first.
            if (segment_drains[s]) begin
                @(negedge clk);
                idle();
                in_open = 1'b0;
                repeat (DRAIN + $urandom_range(0, 7)) @(negedge clk);
            end
        end

        @(negedge clk);
        idle();
        in_open = 1'b0;
        repeat (DRAIN) @(negedge clk);
        settle(SEGMENTS - 1);
        @(negedge clk);

        close_segment(SEGMENTS - 1);
        check(out_segment == SEGMENTS - 1, $sformatf("%0d openings seen", out_segment + 1));
        check(repeats > 100, $sformatf("only %0d samples followed one of the same antenna", repeats));
        $display("%0d samples of the same antenna in consecutive cycles", repeats);

        // the orders that each segment was meant to cover
        for (int s = 0; s < SEGMENTS; s++) begin
            automatic int outputs = 0;
            for (int a = 0; a < 8; a++)
                outputs += fed[s][a] / 8;
            $display("segment %0d (%s, %s): %0d outputs, %0d mismatched, %0d repeats, longest run %0d, %0d antennas opened mid-period",
                     s, order_name[segment_order[s]], case_name[segment_case[s]], outputs,
                     mismatches[s], segment_repeats[s], longest_run[s], partial_opens[s]);
        end
        check(longest_run[5] >= 8 * 20 && longest_run[6] >= 8 * 20,
              "runs of one antenna shorter than twenty decimation periods");
        for (int s = 5; s < SEGMENTS - 1; s++)
            check(partial_opens[s] > 0, $sformatf("segment %0d ended on every antenna's period edge", s));

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "cic_decim mismatches");
        $finish;
    end

endmodule
