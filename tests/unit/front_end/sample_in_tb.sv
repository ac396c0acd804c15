// Unit testbench of sample_in: delays, and dropping in reset
`timescale 1ns/1ps

module sample_in_tb;

    localparam CYCLES = 4000;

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

    sample_in dut (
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

    // what the pins held in each cycle
    logic        was_reset [CYCLES];
    logic        was_valid [CYCLES];
    logic        was_strobe [CYCLES];
    logic [2:0]  was_ant [CYCLES];
    logic [31:0] was_data [CYCLES];
    int          cycle = 0;
    int          samples_out = 0;
    int          strobes_out = 0;

    always @(posedge clk) begin
        was_reset[cycle] = reset;
        was_valid[cycle] = s_axis_tvalid;
        was_strobe[cycle] = sf_strobe;
        was_ant[cycle] = s_axis_tuser;
        was_data[cycle] = s_axis_tdata;
        if (cycle >= 3) begin
            automatic int t = cycle - 3;
            automatic bit kept = was_valid[t] && !was_reset[t] && !was_reset[t + 1] && !was_reset[t + 2];
            check(strobe == (was_strobe[cycle - 1] && !was_reset[cycle - 1]),
                  $sformatf("cycle %0d: strobe %0d", cycle, strobe));
            check(smp_valid == kept, $sformatf("cycle %0d: valid %0d", cycle, smp_valid));
            if (kept) begin
                check(smp_ant == was_ant[t] && {smp_q, smp_i} == was_data[t],
                      $sformatf("cycle %0d: sample %0d %04x %04x", cycle, smp_ant, smp_i, smp_q));
                samples_out++;
            end
            if (strobe)
                strobes_out++;
        end
        cycle++;
    end

    int seed;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        repeat (CYCLES - 2) begin
            @(negedge clk);
            if (cycle > 8 && $urandom_range(0, 199) == 0)
                reset = 1'b1;
            else if (reset && $urandom_range(0, 2) == 0)
                reset = 1'b0;
            s_axis_tvalid = $urandom_range(0, 99) < 87;
            s_axis_tuser = 3'($urandom_range(0, 7));
            s_axis_tdata = $urandom;
            sf_strobe = $urandom_range(0, 9) == 0;
        end
        @(negedge clk);
        check(samples_out > CYCLES / 2, $sformatf("only %0d samples out", samples_out));
        check(strobes_out > CYCLES / 20, $sformatf("only %0d strobes out", strobes_out));
        $display("%0d samples and %0d strobes out", samples_out, strobes_out);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "sample_in mismatches");
        $finish;
    end

endmodule
