// Transform engine testbench. The buffers are filled through the capture
// port, the jobs of a vector set and one foreign job are queued, and every
// bin, exponent and packet field is compared with the reference model. The
// engine's gated clock must stay still in every idle cycle. With +stress=1
// the capture unit hits the buffers at random and bin_grant toggles at
// random.

module xform_engine_tb;

    parameter FIRST_ANT = 4;
    parameter NUM_ANT = 4;
    parameter MAX_CYCLES = 400000;

    localparam MAX_LOADS = 8192;
    localparam MAX_BINS = 8192;

    reg clk = 1'b0;
    always #1 clk = ~clk;

    // engine ports
    reg                    reset = 1'b1;
    reg                    job_valid = 1'b0;
    reg  [1:0]             job_region = 2'd0;
    reg                    job_halved = 1'b0;
    reg  [7:0]             job_mask = 8'd0;
    reg  [39:0]            job_bitlen = 40'd0;
    wire                   job_full;
    reg  [7:0]             cap_req = 8'd0;
    reg                    cap_we = 1'b0;
    reg  [10:0]            cap_addr = 11'd0;
    reg  [38:0]            cap_wdata = 39'd0;
    wire [NUM_ANT-1:0]     buf_ce;
    wire [NUM_ANT-1:0]     buf_we;
    wire [NUM_ANT*11-1:0]  buf_addr;
    wire [NUM_ANT*39-1:0]  buf_wdata;
    wire [NUM_ANT*39-1:0]  buf_rdata;
    wire                   bin_pending;
    reg                    bin_grant = 1'b0;
    wire                   bin_issue;
    wire                   bin_issue_last;
    wire                   bin_valid;
    wire [18:0]            bin_i;
    wire [18:0]            bin_q;
    wire [2:0]             bin_ant;
    wire [9:0]             bin_index;
    wire [3:0]             bin_exp;
    wire                   bin_last;
    wire [1:0]             bin_region;

    xform_engine #(
        .FIRST_ANT (FIRST_ANT),
        .NUM_ANT   (NUM_ANT)
    ) dut (
        .clk            (clk),
        .reset          (reset),
        .test_en        (1'b0),
        .job_valid      (job_valid),
        .job_region     (job_region),
        .job_halved     (job_halved),
        .job_mask       (job_mask),
        .job_bitlen     (job_bitlen),
        .job_full       (job_full),
        .cap_req        (cap_req),
        .cap_we         (cap_we),
        .cap_addr       (cap_addr),
        .cap_wdata      (cap_wdata),
        .buf_ce         (buf_ce),
        .buf_we         (buf_we),
        .buf_addr       (buf_addr),
        .buf_wdata      (buf_wdata),
        .buf_rdata      (buf_rdata),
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
        .bin_region     (bin_region)
    );

    genvar g;
    generate
        for (g = 0; g < NUM_ANT; g = g + 1) begin : g_buffer
            seq_buffer u_buffer (
                .clk     (clk),
                .test_en (1'b0),
                .ce      (buf_ce[g]),
                .we      (buf_we[g]),
                .addr    (buf_addr[g*11 +: 11]),
                .wdata   (buf_wdata[g*39 +: 39]),
                .rdata   (buf_rdata[g*39 +: 39])
            );
        end
    endgenerate

    // vectors
    reg [55:0] loads [0:MAX_LOADS-1];
    reg [51:0] jobs [0:7];
    reg [19:0] packets [0:15];
    reg [37:0] expect_bins [0:MAX_BINS-1];
    reg [31:0] counts [0:3];
    reg [2:0]  free_regions [0:NUM_ANT-1];
    integer load_count;
    integer job_count;
    integer packet_count;
    integer bin_count;

    // test state
    integer stress;
    integer reset_at;
    integer reset_cycle = -1;
    integer reset_age = 0;
    integer cycle = 0;
    integer passed = 0;
    integer failed = 0;
    reg [31:0] random_state;

    integer load_next = 0;
    integer job_next = 0;
    integer packet = 0;
    integer bin_k = 0;
    integer bin_base = 0;
    integer issued_k = 0;
    integer issue_packet = 0;
    integer packet_done_cycle [0:15];
    integer job_valid_cycle = 0;
    integer readback_next = 0;
    integer readback_count = 0;
    integer capture_count = 0;

    // outstanding bin issues
    integer issue_cycle [0:63];
    integer issue_head = 0;
    integer issue_tail = 0;

    // Capture accesses by age in cycles: presented (1), at the macro pins
    // (2), read data out (3).
    reg        record_valid [0:3];
    reg        record_we [0:3];
    reg [2:0]  record_local [0:3];
    reg [10:0] record_addr [0:3];
    reg [38:0] record_wdata [0:3];
    reg        record_known [0:3];
    reg [38:0] record_expect [0:3];

    // words the capture wrote where no job reads or writes
    reg [38:0] shadow [0:NUM_ANT-1][0:2047];
    reg        shadow_set [0:NUM_ANT-1][0:2047];

    // queue depth as the engine shows it
    integer job_left [0:7];
    integer job_head = 0;
    integer queued = 0;
    integer arrive_cycle = -1;
    integer pop_cycle = -1;

    function automatic [31:0] next_random(input [31:0] state);
        reg [31:0] s;
        begin
            s = state;
            s = s ^ (s << 13);
            s = s ^ (s >> 17);
            s = s ^ (s << 5);
            next_random = s;
        end
    endfunction

    // a capture write may only go to a region that no job uses
    function automatic bit free_address(input integer local_buffer, input integer address);
        begin
            if (address < 1536)
                free_address = free_regions[local_buffer][0];
            else if (address < 1792)
                free_address = free_regions[local_buffer][1];
            else
                free_address = free_regions[local_buffer][2];
        end
    endfunction

    task automatic fail(input string message);
        begin
            failed = failed + 1;
            if (failed <= 20)
                $display("cycle %0d: %s", cycle, message);
        end
    endtask

    integer a;
    integer b;
    string vectors;

    initial begin
        if (!$value$plusargs("vectors=%s", vectors))
            vectors = "vectors";
        if (!$value$plusargs("stress=%d", stress))
            stress = 0;
        if (!$value$plusargs("seed=%d", random_state))
            random_state = 32'h1234_5678;
        if (!$value$plusargs("reset_at=%d", reset_at))
            reset_at = 0;
        $readmemh({vectors, "/counts.hex"}, counts);
        load_count = counts[0];
        job_count = counts[1];
        packet_count = counts[2];
        bin_count = counts[3];
        $readmemh({vectors, "/loads.hex"}, loads, 0, load_count - 1);
        $readmemh({vectors, "/jobs.hex"}, jobs, 0, job_count - 1);
        $readmemh({vectors, "/packets.hex"}, packets, 0, packet_count - 1);
        $readmemh({vectors, "/bins.hex"}, expect_bins, 0, bin_count - 1);
        $readmemh({vectors, "/free.hex"}, free_regions);
        for (a = 0; a < NUM_ANT; a = a + 1)
            for (b = 0; b < 2048; b = b + 1)
                shadow_set[a][b] = 1'b0;
        for (a = 0; a < 4; a = a + 1)
            record_valid[a] = 1'b0;
        for (a = 0; a < job_count; a = a + 1) begin
            job_left[a] = 0;
            for (b = 0; b < NUM_ANT; b = b + 1)
                if (jobs[a][40 + FIRST_ANT + b])
                    job_left[a] = job_left[a] + 1;
        end
        $display("%0d words, %0d jobs, %0d packets, %0d bins, stress %0d",
                 load_count, job_count, packet_count, bin_count, stress);
    end

    // engine clock gate
    // The gate's latch is open while clk is low, so the state in the middle of
    // a cycle decides whether the next rising edge reaches the engine. The
    // engine owes a packet per antenna of each accepted job until that
    // packet's last bin is valid, and with nothing owed, no job accepted and
    // reset low, that edge must be gated.
    integer gated_edges = 0;
    integer gated_edges_seen = 0;
    integer packets_owed = 0;
    integer idle_cycles = 0;
    integer open_idle_cycles = 0;
    integer drained_cycle = 0;
    reg     engine_idle = 1'b0;
    reg     job_accepted;

    always @(posedge dut.gated_clk)
        gated_edges = gated_edges + 1;

    always @(negedge clk) begin
        if (engine_idle) begin
            idle_cycles = idle_cycles + 1;
            if (gated_edges != gated_edges_seen) begin
                open_idle_cycles = open_idle_cycles + 1;
                fail("engine clock not gated while the engine is idle");
            end
        end
        gated_edges_seen = gated_edges;

        job_accepted = job_valid && job_mask[FIRST_ANT +: NUM_ANT] != 0 && !job_full;
        engine_idle = !reset && !job_accepted && packets_owed == 0;
        if (reset)
            packets_owed = 0;
        if (job_accepted)
            packets_owed = packets_owed + $countones(job_mask[FIRST_ANT +: NUM_ANT]);
        if (bin_valid && bin_last) begin
            packets_owed = packets_owed - 1;
            if (packets_owed == 0)
                drained_cycle = cycle;
        end
    end

    // stimulus and checks, all on the rising edge
    reg [31:0] r;
    integer    target;
    integer    address;
    reg        access;
    reg        foreign;
    reg        access_we;
    reg [38:0] access_wdata;
    integer    expect_index;
    integer    k_last;
    reg [19:0] expect_packet;

    always @(posedge clk) begin
        cycle = cycle + 1;
        random_state = next_random(random_state);
        r = random_state;

        if (cycle == 4)
            reset <= 1'b0;

        // With +reset_at the engine is reset that many cycles into the first
        // job, and everything is loaded and queued again.
        if (reset_at > 0 && reset_cycle < 0 && job_valid_cycle > 0 && cycle == job_valid_cycle + reset_at) begin
            reset <= 1'b1;
            reset_cycle = cycle;
        end
        if (reset_cycle > 0 && cycle == reset_cycle + 3) begin
            reset <= 1'b0;
            load_next = 0;
            job_next = 0;
            job_head = 0;
            for (a = 0; a < job_count; a = a + 1) begin
                job_left[a] = 0;
                for (b = 0; b < NUM_ANT; b = b + 1)
                    if (jobs[a][40 + FIRST_ANT + b])
                        job_left[a] = job_left[a] + 1;
            end
        end
        reset_age = reset ? reset_age + 1 : 0;
        if (reset_age == 2) begin
            queued = 0;
            arrive_cycle = -1;
            pop_cycle = -1;
        end
        if (reset_age >= 2 && (job_full !== 1'b0 || bin_pending !== 1'b0 || bin_valid !== 1'b0 ||
                               bin_issue !== 1'b0 || buf_ce !== {NUM_ANT{1'b0}}))
            fail("engine not idle in reset");

        // capture access at the macro pins, then its read data
        for (a = 3; a > 0; a = a - 1) begin
            record_valid[a] = record_valid[a-1];
            record_we[a] = record_we[a-1];
            record_local[a] = record_local[a-1];
            record_addr[a] = record_addr[a-1];
            record_wdata[a] = record_wdata[a-1];
            record_known[a] = record_known[a-1];
            record_expect[a] = record_expect[a-1];
        end
        record_valid[0] = 1'b0;
        if (record_valid[2]) begin
            if (buf_ce[record_local[2]] !== 1'b1 || buf_we[record_local[2]] !== record_we[2] ||
                buf_addr[record_local[2]*11 +: 11] !== record_addr[2] ||
                (record_we[2] && buf_wdata[record_local[2]*39 +: 39] !== record_wdata[2]))
                fail($sformatf("capture access not at the macro pins: buffer %0d ce %b we %b addr %0d, expected we %b addr %0d",
                               record_local[2], buf_ce[record_local[2]], buf_we[record_local[2]],
                               buf_addr[record_local[2]*11 +: 11], record_we[2], record_addr[2]));
            if ((record_local[2] ^ 1) < NUM_ANT && buf_ce[record_local[2] ^ 1] !== 1'b0)
                fail("engine access beside a capture access in the same pair");
        end
        if (record_valid[3] && !record_we[3] && record_known[3]) begin
            readback_count = readback_count + 1;
            if (buf_rdata[record_local[3]*39 +: 39] !== record_expect[3])
                fail($sformatf("capture read of buffer %0d word %0d gives %h, expected %h",
                               record_local[3], record_addr[3],
                               buf_rdata[record_local[3]*39 +: 39], record_expect[3]));
        end

        // queue depth
        if (cycle == arrive_cycle)
            queued = queued + 1;
        if (cycle == pop_cycle)
            queued = queued - 1;
        if (cycle > 6 && job_full !== (queued == 4))
            fail($sformatf("job_full %0d with %0d jobs queued", job_full, queued));

        // bin readout protocol
        if (bin_issue) begin
            if (!bin_grant || !bin_pending)
                fail("bin issue without grant or pending");
            issue_cycle[issue_tail % 64] = cycle;
            issue_tail = issue_tail + 1;
            k_last = packets[issue_packet][9:0];
            if (bin_issue_last !== (issued_k == k_last))
                fail("bin_issue_last wrong");
            if (issued_k == k_last) begin
                packet_done_cycle[issue_packet] = cycle;
                issue_packet = issue_packet + 1;
                issued_k = 0;
                job_left[job_head] = job_left[job_head] - 1;
                if (job_left[job_head] == 0) begin
                    job_head = job_head + 1;
                    pop_cycle = cycle + 2;
                end
            end
            else begin
                issued_k = issued_k + 1;
            end
        end
        else if (bin_issue_last) begin
            fail("bin_issue_last without bin_issue");
        end

        if (bin_valid) begin
            if (issue_head == issue_tail || cycle != issue_cycle[issue_head % 64] + 4)
                fail("bin_valid not four cycles after its issue");
            if (issue_head != issue_tail)
                issue_head = issue_head + 1;
            if (packet >= packet_count) begin
                fail("bin beyond the last packet");
            end
            else begin
                expect_packet = packets[packet];
                expect_index = bin_base + bin_k;
                if ({bin_q, bin_i} === expect_bins[expect_index] &&
                    bin_ant === expect_packet[18:16] &&
                    bin_region === expect_packet[15:14] &&
                    bin_exp === expect_packet[13:10] &&
                    bin_index === bin_k[9:0] &&
                    bin_last === (bin_k == expect_packet[9:0])) begin
                    passed = passed + 1;
                end
                else begin
                    fail($sformatf("packet %0d bin %0d: got %h ant %0d region %0d exp %0d index %0d last %0d, expected %h ant %0d region %0d exp %0d",
                                   packet, bin_k, {bin_q, bin_i}, bin_ant, bin_region, bin_exp, bin_index, bin_last,
                                   expect_bins[expect_index], expect_packet[18:16], expect_packet[15:14], expect_packet[13:10]));
                end
                if (bin_k == expect_packet[9:0]) begin
                    bin_base = bin_base + bin_k + 1;
                    bin_k = 0;
                    packet = packet + 1;
                end
                else begin
                    bin_k = bin_k + 1;
                end
            end
        end

        // bin_out: a grant follows pending by a cycle
        bin_grant <= bin_pending && (stress == 0 || r[31:30] != 2'b00);

        // next capture access and job
        job_valid <= 1'b0;
        access = 1'b0;
        foreign = 1'b0;
        access_we = 1'b0;
        access_wdata = 39'd0;
        target = 0;
        address = 0;
        if (reset) begin
        end
        else if (load_next < load_count) begin
            // fill the regions
            access = 1'b1;
            access_we = 1'b1;
            target = loads[load_next][52:50];
            address = loads[load_next][49:39];
            access_wdata = loads[load_next][38:0];
            load_next = load_next + 1;
        end
        else if (job_next <= job_count) begin
            // One job every third cycle, while the queue has room. Under
            // stress the last job waits until the engine has been idle for
            // 64 cycles, so that the capture hits the buffers between
            // occasions.
            if (cycle % 3 == 0 && (queued < 4 || job_next == job_count) && arrive_cycle < cycle &&
                !(stress != 0 && job_next > 0 && job_next == job_count - 1 &&
                  (packets_owed != 0 || cycle < drained_cycle + 64))) begin
                job_valid <= 1'b1;
                if (job_next < job_count) begin
                    job_region <= jobs[job_next][50:49];
                    job_halved <= jobs[job_next][48];
                    job_mask <= jobs[job_next][47:40];
                    job_bitlen <= jobs[job_next][39:0];
                    arrive_cycle = cycle + 2;
                    if (job_next == 0)
                        job_valid_cycle = cycle + 1;
                end
                else begin
                    // the other engines' antennas only
                    job_region <= 2'd0;
                    job_halved <= 1'b1;
                    job_mask <= ~(((8'd1 << NUM_ANT) - 8'd1) << FIRST_ANT);
                    job_bitlen <= {8{5'd19}};
                end
                job_next = job_next + 1;
            end
        end
        else if (packet >= packet_count) begin
            // read back what the capture wrote during the run
            while (readback_next < NUM_ANT * 2048 &&
                   !shadow_set[readback_next / 2048][readback_next % 2048])
                readback_next = readback_next + 1;
            if (readback_next < NUM_ANT * 2048) begin
                access = 1'b1;
                target = readback_next / 2048;
                address = readback_next % 2048;
                readback_next = readback_next + 1;
            end
        end
        else if (stress != 0 && r[7:5] == 3'd0) begin
            // a random access, perhaps for another engine's buffer
            target = r[10:8] - FIRST_ANT;
            address = r[21:11];
            access_we = r[22];
            access_wdata = {1'b0, r[31:23], r[29:0]};
            if (target < 0 || target >= NUM_ANT) begin
                foreign = 1'b1;
                cap_req <= 8'd1 << r[10:8];
                cap_we <= access_we;
                cap_addr <= address[10:0];
                cap_wdata <= access_wdata;
            end
            else begin
                access = 1'b1;
                if (access_we && !free_address(target, address))
                    access_we = 1'b0;
            end
        end

        if (access) begin
            capture_count = capture_count + 1;
            cap_req <= 8'd1 << (FIRST_ANT + target);
            cap_we <= access_we;
            cap_addr <= address[10:0];
            cap_wdata <= access_wdata;
            record_valid[0] = 1'b1;
            record_we[0] = access_we;
            record_local[0] = target[2:0];
            record_addr[0] = address[10:0];
            record_wdata[0] = access_wdata;
            record_known[0] = shadow_set[target][address];
            record_expect[0] = shadow[target][address];
            if (access_we && free_address(target, address) && load_next >= load_count) begin
                shadow[target][address] = access_wdata;
                shadow_set[target][address] = 1'b1;
            end
        end
        else if (!foreign) begin
            cap_req <= 8'd0;
            cap_we <= 1'b0;
        end

        // end of the test
        if (packet >= packet_count && readback_next >= NUM_ANT * 2048 && issue_head == issue_tail &&
            !record_valid[1] && !record_valid[2] && !record_valid[3]) begin
            if (issue_packet != packet_count)
                fail("more packets issued than expected");
            $display("capture accesses %0d, words read back %0d", capture_count, readback_count);
            if (reset_cycle > 0)
                $display("reset in cycle %0d, %0d cycles into the first job", reset_cycle, reset_at);
            $display("first job valid in cycle %0d", job_valid_cycle);
            for (a = 0; a < packet_count; a = a + 1)
                $display("packet %0d (antenna %0d, region %0d): last bin issued in cycle %0d, %0d after the one before",
                         a, packets[a][18:16], packets[a][15:14], packet_done_cycle[a],
                         packet_done_cycle[a] - (a == 0 ? job_valid_cycle : packet_done_cycle[a-1]));
            $display("engine clock gated in %0d of %0d idle cycles", idle_cycles - open_idle_cycles, idle_cycles);
            if (idle_cycles == 0)
                fail("no idle cycle checked");
            if (passed != bin_count)
                fail($sformatf("%0d bins matched of %0d", passed, bin_count));
            $display("%0d passed, %0d failed", passed, failed);
            if (failed != 0)
                $fatal(1, "transform engine test failed");
            $finish;
        end
        if (cycle >= MAX_CYCLES) begin
            fail($sformatf("timed out after %0d packets", packet));
            $display("%0d passed, %0d failed", passed, failed);
            $fatal(1, "transform engine test timed out");
        end
    end

endmodule
