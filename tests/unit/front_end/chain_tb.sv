// Testbench of the front end from the sample pins to the last filter
`timescale 1ns/1ps

module chain_tb;

    localparam SAMPLES = 24576;
    localparam CASES = 3;
    localparam SEGMENTS = 4;

    // segment order: f0 cut short by the next strobe, then a1, f3 and f0
    int segment_case [SEGMENTS] = '{0, 2, 1, 0};
    int segment_cut [SEGMENTS] = '{SAMPLES / 2, SAMPLES, SAMPLES, SAMPLES};
    string case_name [CASES] = '{"f0", "f3", "a1"};

    logic [31:0] stimulus [CASES*8*SAMPLES];
    logic [31:0] expected [CASES*8*SAMPLES/16];
    int          case_rate [CASES];
    logic [31:0] case_freq [CASES];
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
    logic [31:0] s_axis_tdata = 32'd0;
    logic [2:0]  s_axis_tuser = 3'd0;
    logic        s_axis_tvalid = 1'b0;
    logic        sf_strobe = 1'b0;

    logic        smp_valid;
    logic [2:0]  smp_ant;
    logic [15:0] smp_i;
    logic [15:0] smp_q;
    logic        strobe;

    sample_in u_sample_in (
        .clk           (clk),
        .reset         (reset),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tvalid (s_axis_tvalid),
        .sf_strobe     (sf_strobe),
        .smp_valid     (smp_valid),
        .smp_ant       (smp_ant),
        .smp_i         (smp_i),
        .smp_q         (smp_q),
        .strobe        (strobe)
    );

    // Occasions open as seq_capture opens them, three cycles after a strobe
    // at the pins.
    logic        strobe_d = 1'b0;
    logic        occ_open = 1'b0;
    logic        occ_run = 1'b0;
    logic [31:0] occ_freq = 32'd0;
    logic [1:0]  occ_rate = 2'd0;
    logic [31:0] next_freq;
    logic [1:0]  next_rate;

    always @(posedge clk) begin
        strobe_d <= strobe;
        occ_open <= strobe_d;
        if (strobe_d) begin
            occ_run <= 1'b1;
            occ_freq <= next_freq;
            occ_rate <= next_rate;
        end
    end

    logic        mix_open;
    logic        mix_valid;
    logic [2:0]  mix_ant;
    logic [17:0] mix_i;
    logic [17:0] mix_q;

    nco_mixer u_nco_mixer (
        .clk       (clk),
        .reset     (reset),
        .test_en   (1'b0),
        .occ_open  (occ_open),
        .occ_run   (occ_run),
        .freq      (occ_freq),
        .in_valid  (smp_valid),
        .in_ant    (smp_ant),
        .in_i      (smp_i),
        .in_q      (smp_q),
        .out_open  (mix_open),
        .out_valid (mix_valid),
        .out_ant   (mix_ant),
        .out_i     (mix_i),
        .out_q     (mix_q)
    );

    logic        cic_open;
    logic        cic_valid;
    logic [2:0]  cic_ant;
    logic [15:0] cic_i;
    logic [15:0] cic_q;

    cic_decim u_cic_decim (
        .clk       (clk),
        .reset     (reset),
        .test_en   (1'b0),
        .in_open   (mix_open),
        .in_valid  (mix_valid),
        .in_ant    (mix_ant),
        .in_i      (mix_i),
        .in_q      (mix_q),
        .out_open  (cic_open),
        .out_valid (cic_valid),
        .out_ant   (cic_ant),
        .out_i     (cic_i),
        .out_q     (cic_q)
    );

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

    fir_array u_fir_array (
        .clk       (clk),
        .reset     (reset),
        .test_en   (1'b0),
        .rate      (occ_rate),
        .in_open   (cic_open),
        .in_valid  (cic_valid),
        .in_ant    (cic_ant),
        .in_i      (cic_i),
        .in_q      (cic_q),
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

    // samples fed per segment and antenna, outputs seen in the current one
    int fed [SEGMENTS][8];
    int seen [8];
    int out_segment = -1;

    function automatic void close_segment(input int segment);
        automatic int c = segment_case[segment];
        for (int a = 0; a < 8; a++) begin
            if (segment_cut[segment] == SAMPLES)
                check(seen[a] == case_outputs[c],
                      $sformatf("segment %0d antenna %0d: %0d outputs, expected %0d",
                                segment, a, seen[a], case_outputs[c]));
            else
                check(seen[a] > 0, $sformatf("cut segment %0d antenna %0d: no output", segment, a));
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
                automatic int index = c * 8 * SAMPLES / 16 + out_ant * case_outputs[c] + seen[out_ant];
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

    // next antenna: often the same one again, else any with samples left
    function automatic int pick(input int segment, input int last);
        int choice;
        if (fed[segment][last] < segment_cut[segment] && $urandom_range(0, 99) < 35)
            return last;
        do
            choice = $urandom_range(0, 7);
        while (fed[segment][choice] >= segment_cut[segment]);
        return choice;
    endfunction

    task automatic drive_sample(input int segment, input int a);
        automatic int c = segment_case[segment];
        s_axis_tvalid = 1'b1;
        s_axis_tuser = a[2:0];
        s_axis_tdata = stimulus[c * 8 * SAMPLES + a * SAMPLES + fed[segment][a]];
        fed[segment][a]++;
    endtask

    task automatic idle();
        s_axis_tvalid = 1'b0;
        s_axis_tdata = 32'hxxxxxxxx;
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
            automatic int cic_count;
            automatic int samples;
            file = $fopen({folder, "/", case_name[c], ".txt"}, "r");
            if (file == 0)
                $fatal(1, "no case file for %s", case_name[c]);
            void'($fscanf(file, "%d %h %d %d %d", case_rate[c], case_freq[c], cic_count, case_outputs[c], samples));
            $fclose(file);
            if (samples != SAMPLES)
                $fatal(1, "%s has %0d samples, not %0d", case_name[c], samples, SAMPLES);
            $readmemh({folder, "/", case_name[c], "_input_long.hex"}, stimulus, c * 8 * SAMPLES, (c + 1) * 8 * SAMPLES - 1);
            $readmemh({folder, "/", case_name[c], "_filter.hex"}, expected, c * 8 * SAMPLES / 16,
                      c * 8 * SAMPLES / 16 + 8 * case_outputs[c] - 1);
        end

        repeat (4) @(negedge clk);
        reset = 1'b0;
        repeat (4) @(negedge clk);

        for (int s = 0; s < SEGMENTS; s++) begin
            automatic int last = $urandom_range(0, 7);
            automatic int wait_cycles = 0;

            // strobe, with or without the segment's first sample
            @(negedge clk);
            sf_strobe = 1'b1;
            next_freq = case_freq[segment_case[s]];
            next_rate = 2'(case_rate[segment_case[s]]);
            if ($urandom_range(0, 1) == 1)
                drive_sample(s, last);
            else
                idle();

            while (!segment_fed(s)) begin
                @(negedge clk);
                sf_strobe = 1'b0;
                if ($urandom_range(0, 99) < 87) begin
                    last = pick(s, last);
                    drive_sample(s, last);
                end
                else begin
                    idle();
                end
            end

            // A cut segment meets the next strobe straight away, a full one
            // lets its last outputs leave first.
            if (segment_cut[s] == SAMPLES) begin
                while (!segment_out(s) && wait_cycles < 4000) begin
                    @(negedge clk);
                    sf_strobe = 1'b0;
                    idle();
                    wait_cycles++;
                end
                repeat ($urandom_range(1, 6)) @(negedge clk);
            end
        end

        @(negedge clk);
        sf_strobe = 1'b0;
        idle();
        repeat (20) @(negedge clk);

        close_segment(SEGMENTS - 1);
        check(out_segment == SEGMENTS - 1, $sformatf("%0d openings seen", out_segment + 1));
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "front-end chain mismatches");
        $finish;
    end

endmodule
