// Unit testbench of fir_array against the reference model's last filter output
`timescale 1ns/1ps

module fir_array_tb;

    localparam INPUTS = 3072;
    localparam CASES = 4;
    localparam SEGMENTS = 5;
    localparam FIFO_DEPTH = 32;

    // segment order: f0 cut short by the next opening, then f3, a1, f0 and
    // the ties and full-scale values of the edge case
    int segment_case [SEGMENTS] = '{0, 1, 2, 0, 3};
    int segment_cut [SEGMENTS] = '{INPUTS / 2, INPUTS, INPUTS, INPUTS, INPUTS};
    string case_name [CASES] = '{"f0", "f3", "a1", "edge"};
    string pattern_name [3] = '{"random", "in turn", "runs of nine"};

    logic [31:0] stimulus [CASES*8*INPUTS];
    logic [31:0] expected [CASES*8*INPUTS];
    int          case_rate [CASES];
    int          case_outputs [CASES];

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
    logic [1:0]  rate = 2'd0;
    logic        in_open = 1'b0;
    logic        in_valid = 1'b0;
    logic [2:0]  in_ant = 3'd0;
    logic [15:0] in_i = 16'd0;
    logic [15:0] in_q = 16'd0;
    logic        out_open;
    logic        out_valid;
    logic [2:0]  out_ant;
    logic [15:0] out_i;
    logic [15:0] out_q;

    logic        dl0_ce;
    logic        dl0_we;
    logic [7:0]  dl0_addr;
    logic [63:0] dl0_wdata;
    logic [63:0] dl0_rdata;
    logic        dl1_ce;
    logic        dl1_we;
    logic [7:0]  dl1_addr;
    logic [63:0] dl1_wdata;
    logic [63:0] dl1_rdata;

    fir_array dut (
        .clk       (clk),
        .reset     (reset),
        .test_en   (1'b0),
        .rate      (rate),
        .in_open   (in_open),
        .in_valid  (in_valid),
        .in_ant    (in_ant),
        .in_i      (in_i),
        .in_q      (in_q),
        .out_open  (out_open),
        .out_valid (out_valid),
        .out_ant   (out_ant),
        .out_i     (out_i),
        .out_q     (out_q),
        .dl0_ce    (dl0_ce),
        .dl0_we    (dl0_we),
        .dl0_addr  (dl0_addr),
        .dl0_wdata (dl0_wdata),
        .dl0_rdata (dl0_rdata),
        .dl1_ce    (dl1_ce),
        .dl1_we    (dl1_we),
        .dl1_addr  (dl1_addr),
        .dl1_wdata (dl1_wdata),
        .dl1_rdata (dl1_rdata)
    );

    delay_ram u_dline_0 (
        .clk     (clk),
        .test_en (1'b0),
        .ce      (dl0_ce),
        .we      (dl0_we),
        .addr    (dl0_addr),
        .wdata   (dl0_wdata),
        .rdata   (dl0_rdata)
    );

    delay_ram u_dline_1 (
        .clk     (clk),
        .test_en (1'b0),
        .ce      (dl1_ce),
        .we      (dl1_we),
        .addr    (dl1_addr),
        .wdata   (dl1_wdata),
        .rdata   (dl1_rdata)
    );

    // inputs fed per segment and antenna, outputs seen in the current one
    int fed [SEGMENTS][8];
    int seen [8];
    int out_segment = -1;
    int fifo_peak = 0;

    function automatic void close_segment(input int segment);
        automatic int c = segment_case[segment];
        for (int a = 0; a < 8; a++) begin
            if (segment_cut[segment] == INPUTS)
                check(seen[a] == case_outputs[c],
                      $sformatf("segment %0d antenna %0d: %0d outputs, expected %0d",
                                segment, a, seen[a], case_outputs[c]));
            else
                check(seen[a] > 0, $sformatf("cut segment %0d antenna %0d: no output", segment, a));
        end
    endfunction

    always @(posedge clk) begin
        automatic int depth = int'(6'(dut.u_input_fifo.write_pointer - dut.u_input_fifo.read_pointer));
        if (depth > fifo_peak)
            fifo_peak = depth;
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
                automatic int index = c * 8 * INPUTS + out_ant * case_outputs[c] + seen[out_ant];
                check(seen[out_ant] < case_outputs[c] && {out_q, out_i} == expected[index],
                      $sformatf("%s antenna %0d output %0d: got %04x %04x, expected %04x %04x",
                                case_name[c], out_ant, seen[out_ant], out_i, out_q,
                                expected[index][15:0], expected[index][31:16]));
                seen[out_ant]++;
            end
        end
    end

    function automatic bit segment_fed(input int segment);
        for (int a = 0; a < 8; a++)
            if (fed[segment][a] < segment_cut[segment])
                return 1'b0;
        return 1'b1;
    endfunction

    function automatic bit segment_out(input int segment);
        for (int a = 0; a < 8; a++)
            if (seen[a] < case_outputs[segment_case[segment]])
                return 1'b0;
        return 1'b1;
    endfunction

    task automatic drive_input(input int segment, input int a);
        automatic int c = segment_case[segment];
        automatic logic [31:0] word = stimulus[c * 8 * INPUTS + a * INPUTS + fed[segment][a]];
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
            automatic int freq;
            automatic int cic_count;
            automatic int samples;
            file = $fopen({folder, "/", case_name[c], ".txt"}, "r");
            if (file == 0)
                $fatal(1, "no case file for %s", case_name[c]);
            void'($fscanf(file, "%d %h %d %d %d", case_rate[c], freq, cic_count, case_outputs[c], samples));
            $fclose(file);
            if (cic_count != INPUTS)
                $fatal(1, "%s has %0d CIC outputs, not %0d", case_name[c], cic_count, INPUTS);
            $readmemh({folder, "/", case_name[c], "_cic_long.hex"}, stimulus, c * 8 * INPUTS, (c + 1) * 8 * INPUTS - 1);
            $readmemh({folder, "/", case_name[c], "_filter.hex"}, expected, c * 8 * INPUTS, c * 8 * INPUTS + 8 * case_outputs[c] - 1);
        end

        repeat (4) @(negedge clk);
        reset = 1'b0;
        repeat (4) @(negedge clk);

        for (int s = 0; s < SEGMENTS; s++) begin
            automatic int pattern = (s + seed) % 3;
            automatic int samples [8] = '{default: 0};
            automatic int last = 0;
            automatic int turn = 0;
            automatic int wait_cycles = 0;

            // opening, with the rate of the new occasion; on even seeds rate 2
            // comes as 3, which must act the same
            @(negedge clk);
            in_open = 1'b1;
            rate = 2'(case_rate[segment_case[s]]);
            if (rate == 2'd2 && seed % 2 == 0)
                rate = 2'd3;
            $display("segment %0d: %s at rate %0d, samples %s", s, case_name[segment_case[s]],
                     rate, pattern_name[pattern]);
            idle();

            // CIC outputs come on every eighth sample of an antenna, from
            // random antennas at 87% load, all antennas in turn at a sample
            // a cycle (the heaviest load on the input FIFO), or runs of nine
            // samples of one antenna.
            while (!segment_fed(s)) begin
                automatic bit sample = 1'b1;
                automatic int a;
                @(negedge clk);
                in_open = 1'b0;
                idle();
                case (pattern)
                    0: begin
                        sample = $urandom_range(0, 99) < 87;
                        a = ($urandom_range(0, 99) < 35) ? last : $urandom_range(0, 7);
                    end
                    1: begin
                        a = turn % 8;
                        turn++;
                    end
                    default: begin
                        a = (turn / 9) % 8;
                        turn++;
                    end
                endcase
                if (sample && fed[s][a] < segment_cut[s]) begin
                    last = a;
                    samples[a]++;
                    if (samples[a] % 8 == 0)
                        drive_input(s, a);
                end
            end

            // A cut segment meets the next opening straight away, a full one
            // lets its last outputs leave first.
            if (segment_cut[s] == INPUTS) begin
                while (!segment_out(s) && wait_cycles < 4000) begin
                    @(negedge clk);
                    in_open = 1'b0;
                    idle();
                    wait_cycles++;
                end
                repeat ($urandom_range(1, 6)) @(negedge clk);
            end
        end

        @(negedge clk);
        in_open = 1'b0;
        idle();
        repeat (20) @(negedge clk);

        close_segment(SEGMENTS - 1);
        check(out_segment == SEGMENTS - 1, $sformatf("%0d openings seen", out_segment + 1));
        check(fifo_peak <= FIFO_DEPTH, $sformatf("input FIFO held %0d entries", fifo_peak));
        $display("input FIFO peak %0d of %0d entries", fifo_peak, FIFO_DEPTH);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "fir_array mismatches");
        $finish;
    end

endmodule
