// Unit testbench of nco_mixer against the reference model's mixer output
`timescale 1ns/1ps

module nco_mixer_tb;

    localparam SAMPLES = 1536;
    localparam CASES = 4;
    localparam SEGMENTS = 5;

    // segment order: f0 cut short by the next opening, then f3, a1, f0 and
    // the ties and full-scale values of the edge case
    int segment_case [SEGMENTS] = '{0, 1, 2, 0, 3};
    int segment_cut [SEGMENTS] = '{SAMPLES / 2, SAMPLES, SAMPLES, SAMPLES, SAMPLES};
    string case_name [CASES] = '{"f0", "f3", "a1", "edge"};

    logic [31:0] stimulus [CASES*8*SAMPLES];
    logic [35:0] expected [CASES*8*SAMPLES];
    logic [31:0] case_freq [CASES];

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
    logic        occ_open = 1'b0;
    logic        occ_run = 1'b0;
    logic [31:0] freq = 32'd0;
    logic        in_valid = 1'b0;
    logic [2:0]  in_ant = 3'd0;
    logic [15:0] in_i = 16'd0;
    logic [15:0] in_q = 16'd0;
    logic        out_open;
    logic        out_valid;
    logic [2:0]  out_ant;
    logic [17:0] out_i;
    logic [17:0] out_q;

    nco_mixer dut (
        .clk       (clk),
        .reset     (reset),
        .test_en   (1'b0),
        .occ_open  (occ_open),
        .occ_run   (occ_run),
        .freq      (freq),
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
    int seen [8];
    int out_segment = -1;
    int repeats = 0;

    function automatic void close_segment(input int segment);
        for (int a = 0; a < 8; a++) begin
            if (segment_cut[segment] == SAMPLES)
                check(seen[a] == fed[segment][a],
                      $sformatf("segment %0d antenna %0d: %0d outputs for %0d samples",
                                segment, a, seen[a], fed[segment][a]));
            else
                check(seen[a] > 0 && seen[a] <= fed[segment][a],
                      $sformatf("cut segment %0d antenna %0d: %0d outputs", segment, a, seen[a]));
        end
    endfunction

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
                automatic int index = c * 8 * SAMPLES + out_ant * SAMPLES + seen[out_ant];
                check(seen[out_ant] < SAMPLES && {out_q, out_i} == expected[index],
                      $sformatf("%s antenna %0d sample %0d: got %05x %05x, expected %05x %05x",
                                case_name[c], out_ant, seen[out_ant], out_i, out_q,
                                expected[index][17:0], expected[index][35:18]));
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

    task automatic drive_sample(input int segment, input int a);
        automatic int c = segment_case[segment];
        automatic logic [31:0] word = stimulus[c * 8 * SAMPLES + a * SAMPLES + fed[segment][a]];
        in_valid = 1'b1;
        in_ant = a[2:0];
        in_i = word[15:0];
        in_q = word[31:16];
        fed[segment][a]++;
    endtask

    task automatic idle();
        in_valid = 1'b0;
        in_i = 16'hxxxx;
        in_q = 16'hxxxx;
    endtask

    string folder;
    int    seed;
    int    file;

    initial begin
        if (!$value$plusargs("vectors=%s", folder))
            $fatal(1, "no +vectors=");
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        for (int c = 0; c < CASES; c++) begin
            automatic int rate;
            $readmemh({folder, "/", case_name[c], "_input.hex"}, stimulus, c * 8 * SAMPLES, (c + 1) * 8 * SAMPLES - 1);
            $readmemh({folder, "/", case_name[c], "_mixer.hex"}, expected, c * 8 * SAMPLES, (c + 1) * 8 * SAMPLES - 1);
            file = $fopen({folder, "/", case_name[c], ".txt"}, "r");
            if (file == 0)
                $fatal(1, "no case file for %s", case_name[c]);
            void'($fscanf(file, "%d %h", rate, case_freq[c]));
            $fclose(file);
        end

        repeat (4) @(negedge clk);
        reset = 1'b0;

        // samples before any occasion are dropped
        repeat (40) begin
            @(negedge clk);
            in_valid = 1'($urandom_range(0, 1));
            in_ant = 3'($urandom_range(0, 7));
            in_i = 16'($urandom);
            in_q = 16'($urandom);
        end

        for (int s = 0; s < SEGMENTS; s++) begin
            automatic int last = -1;

            // opening, with or without the segment's first sample
            @(negedge clk);
            occ_open = 1'b1;
            occ_run = 1'b1;
            freq = case_freq[segment_case[s]];
            if ($urandom_range(0, 1) == 1) begin
                last = $urandom_range(0, 7);
                drive_sample(s, last);
            end
            else begin
                idle();
            end

            while (!segment_fed(s)) begin
                @(negedge clk);
                occ_open = 1'b0;
                if ($urandom_range(0, 99) < 87) begin
                    last = pick(s, last);
                    if (fed[s][last] > 0 && last == int'(in_ant) && in_valid)
                        repeats++;
                    drive_sample(s, last);
                end
                else begin
                    idle();
                end
            end

            // a cut segment meets the next opening straight away
            if (segment_cut[s] == SAMPLES) begin
                @(negedge clk);
                idle();
                occ_open = 1'b0;
                repeat ($urandom_range(0, 5)) @(negedge clk);
            end
        end

        @(negedge clk);
        idle();
        occ_open = 1'b0;
        repeat (20) @(negedge clk);

        // samples after the occasion has ended are dropped
        occ_run = 1'b0;
        repeat (20) begin
            @(negedge clk);
            in_valid = 1'b1;
            in_ant = 3'($urandom_range(0, 7));
        end
        idle();
        repeat (10) @(negedge clk);

        close_segment(SEGMENTS - 1);
        check(out_segment == SEGMENTS - 1, $sformatf("%0d openings seen", out_segment + 1));
        check(repeats > 100, $sformatf("only %0d samples followed one of the same antenna", repeats));
        $display("%0d samples of the same antenna in consecutive cycles", repeats);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "nco_mixer mismatches");
        $finish;
    end

endmodule
