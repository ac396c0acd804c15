// bin_out against two fake engines, copies of itself and several TREADY patterns.

module tb_bin_out;

    localparam NUM = 2;
    localparam MAX_BINS = 2048;
    localparam COPIES = 7;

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

    // Copies on the same inputs start from other random flop values, so a
    // control output that depends on a flop without reset differs between
    // them where a four-state simulator would show X.
    wire [COPIES-1:0]     copy_tvalid;
    wire [COPIES-1:0]     copy_tlast;
    wire [COPIES-1:0]     copy_release;
    wire [NUM*COPIES-1:0] copy_grant;

    genvar gc;
    generate
        for (gc = 0; gc < COPIES; gc = gc + 1) begin : g_copy
            wire [31:0] tdata;
            wire [16:0] tuser;
            wire [2:0]  release_ant;
            wire [1:0]  release_region;
            wire [15:0] sat_count;

            bin_out #(
                .NUM_ENGINES (NUM)
            ) copy (
                .clk            (clk),
                .reset          (reset),
                .test_en        (test_en),
                .bin_pending    (bin_pending),
                .bin_grant      (copy_grant[NUM*gc +: NUM]),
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
                .m_axis_tdata   (tdata),
                .m_axis_tuser   (tuser),
                .m_axis_tvalid  (copy_tvalid[gc]),
                .m_axis_tlast   (copy_tlast[gc]),
                .m_axis_tready  (m_axis_tready),
                .release_valid  (copy_release[gc]),
                .release_ant    (release_ant),
                .release_region (release_region),
                .sat_count      (sat_count)
            );
        end
    endgenerate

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
    integer owner;
    reg     last_issue_seen [0:NUM-1];

    // AXI4-Stream rules, counted over every phase
    reg        stalled = 1'b0;
    reg [31:0] held_data;
    reg [16:0] held_user;
    reg        held_last;
    integer    stalled_cycles = 0;
    integer    valid_dropped = 0;
    integer    held_changed = 0;
    integer    beats = 0;
    integer    beats_wrong = 0;

    // releases in the order of the last bins' handshakes, each in a later cycle
    reg [4:0]  release_queue [$];
    integer    releases = 0;
    integer    releases_wrong = 0;
    integer    releases_left = 0;

    // cycles without a beat between a packet's first and last beat while the
    // output runs at full rate
    reg        full_rate = 1'b0;
    integer    full_rate_beats = 0;
    integer    bubbles = 0;
    integer    packet_gaps = 0;
    integer    longest_gap = 0;
    integer    beatless = 0;

    // TLAST and the other control outputs against the copies from reset on
    reg        reset_seen = 1'b0;
    integer    control_cycles = 0;
    integer    tlast_unknown = 0;
    integer    copies_differ = 0;

    always @(posedge clk) begin
        if (reset_seen) begin
            control_cycles = control_cycles + 1;
            if ($isunknown(m_axis_tlast) || copy_tlast != {COPIES{m_axis_tlast}})
                tlast_unknown = tlast_unknown + 1;
            if (copy_tvalid != {COPIES{m_axis_tvalid}} || copy_release != {COPIES{release_valid}}
                || copy_grant != {COPIES{bin_grant}})
                copies_differ = copies_differ + 1;
        end
        if (reset)
            reset_seen <= 1'b1;
    end

    always @(posedge clk) begin
        if (reset) begin
            for (int e = 0; e < NUM; e++) begin
                last_issue_seen[e] <= 1'b0;
            end
            stalled <= 1'b0;
            outstanding <= 0;
            owner = -1;
            release_queue.delete();
            beatless = 0;
        end
        else begin
            // TVALID stays up and the beat unchanged until the handshake
            if (stalled) begin
                stalled_cycles = stalled_cycles + 1;
                if (!m_axis_tvalid) begin
                    valid_dropped = valid_dropped + 1;
                    watch(1'b0, "TVALID fell without a handshake");
                end
                else if (m_axis_tdata != held_data || m_axis_tuser != held_user
                         || m_axis_tlast != held_last) begin
                    held_changed = held_changed + 1;
                    watch(1'b0, $sformatf("beat changed while stalled: %08x %05x %0d after %08x %05x %0d",
                                          m_axis_tdata, m_axis_tuser, m_axis_tlast,
                                          held_data, held_user, held_last));
                end
            end
            stalled <= m_axis_tvalid && !m_axis_tready;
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

            // a release answers a last beat of an earlier cycle
            if (release_valid) begin
                releases = releases + 1;
                if (release_queue.size() == 0) begin
                    releases_wrong = releases_wrong + 1;
                    watch(1'b0, "release before the handshake of a last bin");
                end
                else begin
                    reg [4:0] due;
                    due = release_queue.pop_front();
                    if ({release_ant, release_region} != due) begin
                        releases_wrong = releases_wrong + 1;
                        watch(1'b0, $sformatf("release of antenna %0d region %0d, expected %0d and %0d",
                                              release_ant, release_region, due[4:2], due[1:0]));
                    end
                end
            end

            // bubbles at full rate
            if (full_rate && m_axis_tvalid && m_axis_tready) begin
                full_rate_beats = full_rate_beats + 1;
                if (beatless > 0 && current != -1)
                    bubbles = bubbles + beatless;
                else if (beatless > 0) begin
                    packet_gaps = packet_gaps + 1;
                    if (beatless > longest_gap)
                        longest_gap = beatless;
                end
                beatless = 0;
            end
            else if (full_rate && full_rate_beats > 0)
                beatless = beatless + 1;

            cycle <= cycle + 1;
            if (m_axis_tvalid && m_axis_tready) begin
                int e;
                bit ok;
                e = m_axis_tuser[2] ? 1 : 0;
                beats = beats + 1;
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
                    ok = m_axis_tdata == expect_field(e, out_ptr[e], 0)
                         && m_axis_tuser == expect_field(e, out_ptr[e], 1)
                         && m_axis_tlast == expect_field(e, out_ptr[e], 2);
                    if (!ok)
                        beats_wrong = beats_wrong + 1;
                    check(ok, $sformatf("engine %0d beat %0d: got %08x %05x %0d, expected %08x %05x %0d",
                                        e, out_ptr[e], m_axis_tdata, m_axis_tuser, m_axis_tlast,
                                        expect_field(e, out_ptr[e], 0), expect_field(e, out_ptr[e], 1),
                                        expect_field(e, out_ptr[e], 2)));
                    if (m_axis_tlast) begin
                        reg [31:0] region;
                        region = bin_field(e, out_ptr[e], 6);
                        release_queue.push_back({m_axis_tuser[2:0], region[1:0]});
                    end
                end
                else begin
                    beats_wrong = beats_wrong + 1;
                    check(1'b0, "beat beyond the last bin");
                end
                out_ptr[e] = out_ptr[e] + 1;
                if (m_axis_tlast)
                    current = -1;
            end
        end
    end

    // TREADY patterns
    typedef enum int {MOSTLY, SHORT_STALLS, LONG_STALLS, TOGGLE, ON_NEW_BIN, HIGH} ready_t;
    ready_t ready_mode = MOSTLY;
    integer stall = 0;
    reg     was_valid = 1'b0;
    reg     was_taken = 1'b0;
    integer stalls_on_new_bin = 0;
    integer toggles = 0;

    always @(posedge clk) begin
        was_valid <= m_axis_tvalid;
        was_taken <= m_axis_tvalid && m_axis_tready;
    end

    // The pattern reacts at the falling edge, so a stall can start in the
    // very cycle in which a new bin appears on the output.
    always @(negedge clk) begin
        case (ready_mode)
            MOSTLY:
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
            SHORT_STALLS:
                if (stall > 0) begin
                    stall = stall - 1;
                    m_axis_tready <= 1'b0;
                end
                else if (($urandom % 4) == 0) begin
                    stall = $urandom % 3;
                    m_axis_tready <= 1'b0;
                end
                else
                    m_axis_tready <= 1'b1;
            LONG_STALLS:
                if (stall > 0) begin
                    stall = stall - 1;
                    m_axis_tready <= 1'b0;
                end
                else if (($urandom % 40) == 0) begin
                    stall = 20 + $urandom % 300;
                    m_axis_tready <= 1'b0;
                end
                else
                    m_axis_tready <= 1'b1;
            TOGGLE: begin
                if (m_axis_tready != (cycle % 2 == 0))
                    toggles = toggles + 1;
                m_axis_tready <= cycle % 2 == 0;
            end
            ON_NEW_BIN:
                if (stall > 0) begin
                    stall = stall - 1;
                    m_axis_tready <= 1'b0;
                end
                else if (m_axis_tvalid && (!was_valid || was_taken) && ($urandom % 3) != 0) begin
                    stall = $urandom % 4;
                    stalls_on_new_bin = stalls_on_new_bin + 1;
                    m_axis_tready <= 1'b0;
                end
                else
                    m_axis_tready <= 1'b1;
            default:
                m_axis_tready <= 1'b1;
        endcase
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
        releases_left = releases_left + release_queue.size();
        check(release_queue.size() == 0,
              $sformatf("%s: %0d regions not released 20 cycles after the end", name, release_queue.size()));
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

        // TREADY with short and long stalls, toggling, and stalls that begin
        // with a new bin, engines pausing between packets in every other run
        for (int mode = SHORT_STALLS; mode <= ON_NEW_BIN; mode++) begin
            reset <= 1'b1;
            repeat (2) @(posedge clk);
            ready_mode = ready_t'(mode);
            stall = 0;
            gaps_on = mode % 2 == 0;
            start_phase();
            reset <= 1'b0;
            finish_phase(ready_mode.name(), !gaps_on);
        end
        ready_mode = MOSTLY;
        gaps_on = 1'b0;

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

        // one bin a cycle with TREADY high and no holds, 139 and 839 bin packets among them
        reset <= 1'b1;
        ready_mode = HIGH;
        force m_axis_tready = 1'b1;
        holds_on = 1'b0;
        gaps_on = 1'b0;
        repeat (2) @(posedge clk);
        start_phase();
        full_rate = 1'b1;
        reset <= 1'b0;
        finish_phase("full rate", 1'b1);
        full_rate = 1'b0;
        check(first_end - first_start == 138,
              $sformatf("full rate: first packet of 139 bins took %0d cycles", first_end - first_start + 1));
        release m_axis_tready;

        $display("handshake: %0d stalled cycles, %0d with TVALID dropped, %0d with the beat changed",
                 stalled_cycles, valid_dropped, held_changed);
        $display("bins: %0d beats, %0d wrong, repeated or out of order", beats, beats_wrong);
        $display("full rate: %0d beats, %0d bubbles inside packets, %0d gaps between packets, longest %0d",
                 full_rate_beats, bubbles, packet_gaps, longest_gap);
        $display("release: %0d releases, %0d early or wrong, %0d never given", releases, releases_wrong,
                 releases_left);
        $display("TLAST: %0d cycles from reset, %0d with TLAST unknown, %0d with another control output unknown",
                 control_cycles, tlast_unknown, copies_differ);
        $display("TREADY: %0d stalls begun with a new bin, %0d toggles", stalls_on_new_bin, toggles);
        check(valid_dropped == 0, "TVALID fell without a handshake");
        check(held_changed == 0, "TDATA, TUSER or TLAST changed while stalled");
        check(beats_wrong == 0, "bins wrong, repeated or out of order");
        check(bubbles == 0, "bubbles inside packets at full rate");
        check(full_rate_beats == total[0] + total[1], "full rate: not every bin counted");
        check(releases_wrong == 0 && releases_left == 0, "releases early, wrong or missing");
        check(tlast_unknown == 0, "TLAST unknown after reset");
        check(copies_differ == 0, "control outputs unknown after reset");
        check(stalled_cycles > 1000 && stalls_on_new_bin > 100 && toggles > 1000,
              "TREADY patterns went unexercised");
        check(violations == 0, $sformatf("%0d per-cycle violations", violations));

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
