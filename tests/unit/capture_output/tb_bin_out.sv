// bin_out against two fake engines and a random TREADY.

module tb_bin_out;

    localparam NUM = 2;
    localparam MAX_BINS = 1024;

    reg clk = 1'b0;
    always #1 clk = ~clk;

    reg reset = 1'b1;
    reg test_en = 1'b0;

    // engine side
    wire [NUM-1:0]    bin_pending;
    wire [NUM-1:0]    bin_grant;
    wire [NUM-1:0]    bin_issue;
    wire [NUM-1:0]    bin_issue_last;
    wire [NUM-1:0]    bin_valid;
    wire [NUM*19-1:0] bin_i;
    wire [NUM*19-1:0] bin_q;
    wire [NUM*3-1:0]  bin_ant;
    wire [NUM*10-1:0] bin_index;
    wire [NUM*4-1:0]  bin_exp;
    wire [NUM-1:0]    bin_last;
    wire [NUM*2-1:0]  bin_region;

    wire [31:0] m_axis_tdata;
    wire [16:0] m_axis_tuser;
    wire        m_axis_tvalid;
    wire        m_axis_tlast;
    reg         m_axis_tready = 1'b0;

    wire        release_valid;
    wire [2:0]  release_ant;
    wire [1:0]  release_region;
    wire [15:0] sat_count;

    bin_out #(
        .NUM_ENGINES (NUM)
    ) dut (
        .clk            (clk),
        .reset          (reset),
        .test_en        (test_en),
        .bin_pending    (bin_pending),
        .bin_grant      (bin_grant),
        .bin_issue      (bin_issue),
        .bin_issue_last (bin_issue_last),
        .bin_valid      (bin_valid),
        .bin_i          (bin_i),
        .bin_q          (bin_q),
        .bin_ant        (bin_ant),
        .bin_index      (bin_index),
        .bin_exp        (bin_exp),
        .bin_last       (bin_last),
        .bin_region     (bin_region),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tuser   (m_axis_tuser),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tready  (m_axis_tready),
        .release_valid  (release_valid),
        .release_ant    (release_ant),
        .release_region (release_region),
        .sat_count      (sat_count)
    );

    // vectors: seven fields a bin, three an expected beat
    reg [31:0] bins_0 [0:7*MAX_BINS-1];
    reg [31:0] bins_1 [0:7*MAX_BINS-1];
    reg [31:0] expect_0 [0:3*MAX_BINS-1];
    reg [31:0] expect_1 [0:3*MAX_BINS-1];
    reg [31:0] count_0 [0:1];
    reg [31:0] count_1 [0:1];

    function automatic [31:0] bin_field(input integer engine, input integer bin, input integer field);
        bin_field = (engine == 0) ? bins_0[7*bin + field] : bins_1[7*bin + field];
    endfunction

    function automatic [31:0] expect_field(input integer engine, input integer beat, input integer field);
        expect_field = (engine == 0) ? expect_0[3*beat + field] : expect_1[3*beat + field];
    endfunction

    integer total [0:NUM-1];
    integer saturated_total;

    integer passed = 0;
    integer failed = 0;

    task automatic check(input bit ok, input string what);
        if (ok)
            passed = passed + 1;
        else begin
            failed = failed + 1;
            if (failed <= 20)
                $display("FAIL %0t: %s", $time, what);
        end
    endtask

    // per-cycle rules, reported once at the end
    integer violations = 0;

    task automatic watch(input bit ok, input string what);
        if (!ok) begin
            violations = violations + 1;
            if (violations <= 10)
                $display("VIOLATION %0t: %s", $time, what);
        end
    endtask

    // FIFO clock gate
    // The gated clock must rise exactly at the edges where arrive or test_en
    // is high. Edges are counted on the rising clock and checked on the
    // falling one. The gate's latch holds a random state until the clock
    // first falls, so the first cycle goes unchecked.
    integer gate_edges = 0;
    integer gate_edges_seen = 0;
    reg     gate_checking = 1'b0;
    reg     sampled_arrive = 1'b0;
    reg     sampled_test = 1'b0;
    integer write_cycles = 0;
    integer write_missed = 0;
    integer idle_cycles = 0;
    integer idle_passed = 0;
    integer test_cycles = 0;
    integer test_writes = 0;
    integer test_missed = 0;
    integer gate_faults = 0;

    always @(posedge dut.u_fifo_gate.gated_clk)
        gate_edges = gate_edges + 1;

    always @(posedge clk) begin
        sampled_arrive <= dut.arrive;
        sampled_test <= test_en;
    end

    task automatic gate_fault(input bit fault, input string what);
        if (fault) begin
            gate_faults = gate_faults + 1;
            if (gate_faults <= 10)
                $display("GATE %0t: %s", $time, what);
        end
    endtask

    always @(negedge clk) begin
        integer edges;
        edges = gate_edges - gate_edges_seen;
        gate_edges_seen = gate_edges;
        if (gate_checking) begin
            if (sampled_test) begin
                test_cycles = test_cycles + 1;
                if (sampled_arrive)
                    test_writes = test_writes + 1;
                if (edges != 1)
                    test_missed = test_missed + 1;
                gate_fault(edges != 1, $sformatf("%0d FIFO clock edges with test_en high", edges));
            end
            else if (sampled_arrive) begin
                write_cycles = write_cycles + 1;
                if (edges != 1)
                    write_missed = write_missed + 1;
                gate_fault(edges != 1, $sformatf("%0d FIFO clock edges in a cycle where a bin arrives", edges));
            end
            else begin
                idle_cycles = idle_cycles + 1;
                if (edges != 0)
                    idle_passed = idle_passed + 1;
                gate_fault(edges != 0, $sformatf("%0d FIFO clock edges in a cycle without a bin", edges));
            end
        end
        gate_checking = 1'b1;
    end

    // fake engines: issue when granted unless held, data four cycles later
    integer issue_ptr [0:NUM-1];
    integer gap [0:NUM-1];
    reg     hold [0:NUM-1];
    reg     gaps_on = 1'b0;
    reg     holds_on = 1'b1;
    integer pipe_ptr [0:NUM-1][1:4];
    reg     pipe_valid [0:NUM-1][1:4];

    genvar ge;
    generate
        for (ge = 0; ge < NUM; ge = ge + 1) begin : g_engine
            assign bin_pending[ge] = !reset && issue_ptr[ge] < total[ge] && gap[ge] == 0;
            assign bin_issue[ge] = bin_grant[ge] && bin_pending[ge] && !hold[ge];
            assign bin_issue_last[ge] = bin_issue[ge] && bin_field(ge, issue_ptr[ge], 5) != 0;
            assign bin_valid[ge] = pipe_valid[ge][4];
            assign bin_i[19*ge +: 19] = bin_field(ge, pipe_ptr[ge][4], 0);
            assign bin_q[19*ge +: 19] = bin_field(ge, pipe_ptr[ge][4], 1);
            assign bin_ant[3*ge +: 3] = bin_field(ge, pipe_ptr[ge][4], 2);
            assign bin_index[10*ge +: 10] = bin_field(ge, pipe_ptr[ge][4], 3);
            assign bin_exp[4*ge +: 4] = bin_field(ge, pipe_ptr[ge][4], 4);
            assign bin_last[ge] = bin_field(ge, pipe_ptr[ge][4], 5) != 0;
            assign bin_region[2*ge +: 2] = bin_field(ge, pipe_ptr[ge][4], 6);
        end
    endgenerate

    always @(posedge clk) begin
        for (int e = 0; e < NUM; e++) begin
            if (reset) begin
                issue_ptr[e] <= 0;
                gap[e] <= 0;
                hold[e] <= 1'b0;
                for (int s = 1; s <= 4; s++)
                    pipe_valid[e][s] <= 1'b0;
            end
            else begin
                hold[e] <= holds_on && ($urandom % 8) == 0;
                if (bin_issue[e]) begin
                    issue_ptr[e] <= issue_ptr[e] + 1;
                    if (bin_issue_last[e] && gaps_on)
                        gap[e] <= $urandom % 12;
                end
                else if (gap[e] > 0)
                    gap[e] <= gap[e] - 1;
                pipe_valid[e][1] <= bin_issue[e];
                pipe_ptr[e][1] <= issue_ptr[e];
                for (int s = 2; s <= 4; s++) begin
                    pipe_valid[e][s] <= pipe_valid[e][s-1];
                    pipe_ptr[e][s] <= pipe_ptr[e][s-1];
                end
            end
        end
    end

    // output checks
    integer cycle = 0;
    integer first_start;
    integer first_end;
    integer out_ptr [0:NUM-1];
    integer current;
    integer packets;
    integer order [0:63];
    integer outstanding;
    reg     expect_release;
    reg [2:0] expect_release_ant;
    reg [1:0] expect_release_region;
    reg     held_valid;
    reg [31:0] held_data;
    reg [16:0] held_user;
    reg     held_last;
    integer owner;
    reg     last_issue_seen [0:NUM-1];

    always @(posedge clk) begin
        if (reset) begin
            for (int e = 0; e < NUM; e++) begin
                last_issue_seen[e] <= 1'b0;
            end
            held_valid <= 1'b0;
            expect_release <= 1'b0;
            outstanding <= 0;
            owner = -1;
        end
        else begin
            // AXI4-Stream: held while valid and not ready
            if (held_valid)
                watch(m_axis_tvalid && m_axis_tdata == held_data && m_axis_tuser == held_user
                      && m_axis_tlast == held_last, "output changed while stalled");
            held_valid <= m_axis_tvalid && !m_axis_tready;
            held_data <= m_axis_tdata;
            held_user <= m_axis_tuser;
            held_last <= m_axis_tlast;

            // grants: one engine, none in the cycle after its last issue
            watch($countones(bin_grant) <= 1, "grant to more than one engine");
            for (int e = 0; e < NUM; e++) begin
                if (last_issue_seen[e])
                    watch(!bin_grant[e], "grant after the last issue");
                last_issue_seen[e] <= bin_issue_last[e];
                if (bin_issue[e]) begin
                    if (owner == -1)
                        owner = e;
                    watch(owner == e, "issue by an engine while another holds a packet");
                    if (bin_issue_last[e])
                        owner = -1;
                end
            end

            // FIFO room: eight entries and the output flops
            outstanding <= outstanding + ($countones(bin_issue) != 0)
                           - (m_axis_tvalid && m_axis_tready);
            watch(outstanding <= 9, "more bins in flight than the FIFO holds");

            // releases come the cycle after the last beat
            if (expect_release)
                watch(release_valid && release_ant == expect_release_ant
                      && release_region == expect_release_region, "release after last beat");
            else
                watch(!release_valid, "release without a last beat");
            expect_release <= 1'b0;

            cycle <= cycle + 1;
            if (m_axis_tvalid && m_axis_tready) begin
                int e;
                e = m_axis_tuser[2] ? 1 : 0;
                if (current == -1) begin
                    current = e;
                    order[packets] = e;
                    packets = packets + 1;
                    if (packets == 1)
                        first_start = cycle;
                end
                if (packets == 1 && m_axis_tlast)
                    first_end = cycle;
                watch(current == e, "packets interleaved");
                if (out_ptr[e] < total[e]) begin
                    check(m_axis_tdata == expect_field(e, out_ptr[e], 0)
                          && m_axis_tuser == expect_field(e, out_ptr[e], 1)
                          && m_axis_tlast == expect_field(e, out_ptr[e], 2),
                          $sformatf("engine %0d beat %0d: got %08x %05x %0d, expected %08x %05x %0d",
                                    e, out_ptr[e], m_axis_tdata, m_axis_tuser, m_axis_tlast,
                                    expect_field(e, out_ptr[e], 0), expect_field(e, out_ptr[e], 1),
                                    expect_field(e, out_ptr[e], 2)));
                    if (m_axis_tlast) begin
                        expect_release <= 1'b1;
                        expect_release_ant <= m_axis_tuser[2:0];
                        expect_release_region <= bin_field(e, out_ptr[e], 6);
                    end
                end
                else
                    check(1'b0, "beat beyond the last bin");
                out_ptr[e] = out_ptr[e] + 1;
                if (m_axis_tlast)
                    current = -1;
            end
        end
    end

    // TREADY: mostly random, with a few long stalls
    integer stall = 0;
    always @(negedge clk) begin
        if (stall > 0) begin
            stall = stall - 1;
            m_axis_tready <= 1'b0;
        end
        else if (($urandom % 500) == 0) begin
            stall = 50 + $urandom % 150;
            m_axis_tready <= 1'b0;
        end
        else
            m_axis_tready <= ($urandom % 10) < 7;
    end

    task automatic start_phase();
        for (int e = 0; e < NUM; e++)
            out_ptr[e] = 0;
        current = -1;
        packets = 0;
    endtask

    task automatic finish_phase(input string name, input bit alternate);
        int guard;
        guard = 0;
        while ((out_ptr[0] < total[0] || out_ptr[1] < total[1]) && guard < 200000) begin
            @(posedge clk);
            guard = guard + 1;
        end
        repeat (20) @(posedge clk);
        check(out_ptr[0] == total[0] && out_ptr[1] == total[1],
              $sformatf("%s: delivered %0d and %0d of %0d and %0d bins", name,
                        out_ptr[0], out_ptr[1], total[0], total[1]));
        check(m_axis_tvalid == 1'b0, {name, ": output idle at the end"});
        check(sat_count == saturated_total,
              $sformatf("%s: sat_count %0d, expected %0d", name, sat_count, saturated_total));
        check(packets > 0 && order[0] == 0, {name, ": first packet from engine 0"});
        if (alternate) begin
            // both engines stay pending, so packets alternate while both have some
            for (int p = 1; p < 2 * 9; p++)
                check(order[p] != order[p-1], $sformatf("%s: packet %0d not in turn", name, p));
        end
    endtask

    string vectors;

    initial begin
        if (!$value$plusargs("vectors=%s", vectors))
            vectors = ".";
        $readmemh({vectors, "/bins_0.hex"}, bins_0);
        $readmemh({vectors, "/bins_1.hex"}, bins_1);
        $readmemh({vectors, "/bins_expect_0.hex"}, expect_0);
        $readmemh({vectors, "/bins_expect_1.hex"}, expect_1);
        $readmemh({vectors, "/bins_count_0.hex"}, count_0);
        $readmemh({vectors, "/bins_count_1.hex"}, count_1);
        total[0] = count_0[0];
        total[1] = count_1[0];
        saturated_total = count_0[1] + count_1[1];
        check(saturated_total > 0, "vectors hold saturating values");

        // both engines always pending
        start_phase();
        repeat (4) @(posedge clk);
        reset <= 1'b0;
        finish_phase("steady", 1'b1);

        // reset with bins in the FIFO and the output stalled
        force m_axis_tready = 1'b0;
        repeat (100) @(posedge clk);
        check(m_axis_tvalid == 1'b0, "idle before refill");
        reset <= 1'b1;
        @(posedge clk);
        reset <= 1'b0;
        start_phase();
        repeat (60) @(posedge clk);
        check(m_axis_tvalid == 1'b1, "stalled output holds a bin");
        reset <= 1'b1;
        repeat (2) @(posedge clk);
        check(m_axis_tvalid == 1'b0, "reset clears the output");
        check(release_valid == 1'b0, "reset clears the release");
        check(sat_count == 16'd0, "reset clears sat_count");
        check(bin_grant == 2'b00, "reset clears the grant");

        // engines pause between packets
        gaps_on = 1'b1;
        release m_axis_tready;
        start_phase();
        reset <= 1'b0;
        repeat (3) @(posedge clk);
        check(m_axis_tvalid == 1'b0, "no stale bin after reset");
        finish_phase("gaps", 1'b0);

        check(violations == 0, $sformatf("%0d per-cycle violations", violations));

        // test_en pulses of one to five cycles with no bin in flight
        // test_en is driven on the falling edge. Set by a nonblocking write on
        // the rising edge, Verilator showed its new value to the sampling block
        // above at that same edge, a cycle before the gate's latch saw it.
        for (int length = 1; length <= 5; length++) begin
            repeat (3) @(negedge clk);
            test_en = 1'b1;
            repeat (length) @(negedge clk);
            test_en = 1'b0;
        end

        // both engines always pending, with the FIFO gate held open by test_en
        repeat (3) @(negedge clk);
        test_en = 1'b1;
        @(posedge clk);
        reset <= 1'b1;
        gaps_on = 1'b0;
        repeat (2) @(posedge clk);
        start_phase();
        reset <= 1'b0;
        finish_phase("test_en high", 1'b1);
        @(negedge clk);
        test_en = 1'b0;

        // one bin a cycle with TREADY high and no holds
        reset <= 1'b1;
        force m_axis_tready = 1'b1;
        holds_on = 1'b0;
        gaps_on = 1'b0;
        repeat (2) @(posedge clk);
        start_phase();
        reset <= 1'b0;
        finish_phase("full rate", 1'b1);
        check(first_end - first_start == 138,
              $sformatf("full rate: first packet of 139 bins took %0d cycles", first_end - first_start + 1));
        release m_axis_tready;

        $display("FIFO gate: %0d arrive cycles, %0d with no single edge", write_cycles, write_missed);
        $display("FIFO gate: %0d idle cycles, %0d with an edge", idle_cycles, idle_passed);
        $display("FIFO gate: %0d cycles with test_en high, %0d of them with a bin arriving, %0d with no single edge",
                 test_cycles, test_writes, test_missed);
        check(write_missed == 0, "FIFO clock missed in a cycle where a bin arrives");
        check(idle_passed == 0, "FIFO clock passed in a cycle without a bin");
        check(test_missed == 0, "FIFO clock missed with test_en high");
        check(write_cycles > 0 && idle_cycles > 0 && test_writes > 0 && test_cycles > test_writes,
              "a class of FIFO gate cycles went unchecked");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "bin_out bench failed");
        $finish;
    end

endmodule
