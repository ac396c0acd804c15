// Self-checking testbench of prach_fe; +test=NAME selects the run.

`timescale 1ns/1ps

module prach_fe_tb;

    // register map
    localparam bit [7:0] REG_PERIOD  = 8'h00;
    localparam bit [7:0] REG_FORMAT  = 8'h01;
    localparam bit [7:0] REG_SKIP_LO = 8'h02;
    localparam bit [7:0] REG_SKIP_HI = 8'h03;
    localparam bit [7:0] REG_FREQ_0  = 8'h04;
    localparam bit [7:0] REG_COMMIT  = 8'h08;
    localparam bit [7:0] REG_STATUS  = 8'h09;
    localparam bit [7:0] REG_DROPS   = 8'h0A;
    localparam bit [7:0] REG_SAT_LO  = 8'h0B;
    localparam bit [7:0] REG_SAT_HI  = 8'h0C;
    localparam bit [7:0] REG_SAT_HELD = 8'h0D;
    localparam bit [7:0] REG_REVISION = 8'h0E;
    localparam bit [7:0] REG_ID      = 8'h0F;

    localparam bit [7:0] CMD_WRITE = 8'h01;
    localparam bit [7:0] CMD_READ  = 8'h02;

    localparam longint STROBE_CYCLES   = 1125000;
    localparam longint DEADLINE_CYCLES = 202500;

    // filter chain
    localparam int CIC_ORDER      = 4;
    localparam int CIC_DECIMATION = 8;
    localparam int HALFBAND_TAPS  = 19;
    localparam int DROOP_TAPS     = 9;

    // cases, as in the reference model
    localparam int CASES = 9;
    localparam int F0 = 0, F1 = 1, F2 = 2, F3 = 3, A1 = 4, C2X = 5, B4DC = 6, C0 = 7, B4TONE = 8;
    localparam int MAX_BINS = 8 * 839;

    string     case_name  [CASES] = '{"f0", "f1", "f2", "f3", "a1", "c2x", "b4dc", "c0", "b4tone"};
    int        case_rate  [CASES] = '{0, 0, 0, 2, 1, 2, 1, 2, 1};
    int        case_short [CASES] = '{0, 0, 0, 0, 1, 1, 1, 1, 1};
    int        case_reps  [CASES] = '{1, 2, 4, 4, 2, 4, 12, 1, 12};
    int        case_skip  [CASES] = '{198, 1314, 293, 792, 36, 256, 117, 155, 117};
    bit [31:0] case_freq  [CASES] = '{32'h00C49BA6, 32'hFF3B645A, 32'h01000000, 32'h00400000,
                                      32'h02000000, 32'hFE000000, 32'h00000000, 32'h00800000,
                                      32'h001851EC};
    bit        case_dc    [CASES] = '{0, 0, 0, 0, 0, 0, 1, 0, 1};
    bit [31:0] case_seed  [CASES] = '{1, 2, 3, 4, 5, 6, 7, 8, 9};
    int        case_shift [CASES] = '{0, 1, 2, 0, 0, 0, 0, 3, 0};

    function automatic int case_points(int c);
        return case_short[c] ? 256 : 1536;
    endfunction

    function automatic int case_bins(int c);
        return case_short[c] ? 139 : 839;
    endfunction

    function automatic int case_decimation(int c);
        return case_rate[c] == 0 ? 64 : case_rate[c] == 1 ? 32 : 16;
    endfunction

    // Group delay of the filter chain in input samples. The CIC's later
    // integrators each add the old value of the one before, which delays its
    // symmetric response by another CIC_ORDER - 1 samples.
    function automatic int filter_delay(int rate);
        int halfbands = rate == 0 ? 3 : rate == 1 ? 2 : 1;
        int step = CIC_DECIMATION;
        int delay = CIC_ORDER * (CIC_DECIMATION - 1) / 2 + CIC_ORDER - 1;
        for (int h = 0; h < halfbands; h++) begin
            delay += (HALFBAND_TAPS - 1) / 2 * step;
            step *= 2;
        end
        return delay + (DROOP_TAPS - 1) / 2 * step;
    endfunction

    function automatic int case_window(int c);
        return (case_skip[c] + case_reps[c] * case_points(c)) * case_decimation(c);
    endfunction

    function automatic bit [7:0] case_format(int c);
        return {case_reps[c][3:0], 1'b0, case_short[c][0], case_rate[c][1:0]};
    endfunction

    // expected bins, {E[3:0], I[15:0], Q[15:0]}; bit 36 marks a line the file did not fill
    bit [36:0] expect_mem [CASES][MAX_BINS];
    bit [36:0] load_mem [MAX_BINS];
    int        case_sat [CASES];
    int        case_full_scale [CASES];
    string     cases_dir = "tests/cases";

    // run control
    string  test_name = "workload";
    real    period_ns = 0.889;
    int     errors = 0;
    int     mismatches = 0;
    int     bins_checked = 0;
    int     packets_checked = 0;
    int     checks = 0;
    longint watchdog_at = 2000000;

    // pins
    logic        core_clk = 1'b0;
    logic        core_rst_n = 1'b0;
    logic [31:0] s_axis_tdata = '0;
    logic [2:0]  s_axis_tuser = '0;
    logic        s_axis_tvalid = 1'b0;
    logic        sf_strobe = 1'b0;
    wire  [31:0] m_axis_tdata;
    wire  [16:0] m_axis_tuser;
    wire         m_axis_tvalid;
    wire         m_axis_tlast;
    logic        m_axis_tready = 1'b0;
    logic        ring_clk = 1'b0;
    logic        ring_rst_n = 1'b0;
    logic        ring_in_frame = 1'b0;
    logic [7:0]  ring_in_data = '0;
    wire         ring_out_frame;
    wire  [7:0]  ring_out_data;
    wire  [7:0]  scan_out;

    prach_fe dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tuser   (s_axis_tuser),
        .s_axis_tvalid  (s_axis_tvalid),
        .sf_strobe      (sf_strobe),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tuser   (m_axis_tuser),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tready  (m_axis_tready),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_frame  (ring_in_frame),
        .ring_in_data   (ring_in_data),
        .ring_out_frame (ring_out_frame),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (8'h00),
        .scan_out       (scan_out)
    );

    // clocks
    real core_high_ns;
    real core_low_ns;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        core_high_ns = $floor(period_ns * 500.0) / 1000.0;
        core_low_ns = period_ns - core_high_ns;
        forever begin
            #(core_low_ns) core_clk = 1'b1;
            #(core_high_ns) core_clk = 1'b0;
        end
    end

    // ring clock, with a phase unrelated to the core clock
    initial begin
        #3.3;
        forever begin
            #5.0 ring_clk = 1'b1;
            #5.0 ring_clk = 1'b0;
        end
    end

    // Everything on the core side happens at the falling edge: the pins change
    // half a cycle before the rising edge that samples them, and the outputs
    // are read half a cycle after the edge that set them.
    longint cycle = 0;

    function automatic void fail(string text);
        errors++;
        if (errors <= 20)
            $display("ERROR core cycle %0d: %s", cycle, text);
    endfunction

    // One event wakes the run for every change it may wait on, since each
    // event that a process waits on costs time in every step of the simulator.
    longint wake_at = -1;
    bit     progress_due = 1'b0;
    event   progress;

    // core reset pin
    longint core_low_at = -1;
    longint core_high_at = -1;
    longint core_fell = 0;
    longint core_rose = -1;
    int     reset_low_checked = 0;

    // strobes and the occasions they open
    localparam int MAX_STROBES = 64;
    localparam int MAX_OCCASIONS = 32;

    longint   strobe_next = -1;
    longint   strobe_every = 0;
    int       strobe_count = 0;
    int       plan_case [MAX_STROBES];
    bit [7:0] plan_mask [MAX_STROBES];

    int       occasions = 0;
    int       occ_first = 0;
    int       occ_case [MAX_OCCASIONS];
    bit [7:0] occ_mask [MAX_OCCASIONS];
    int       occ_left [MAX_OCCASIONS];
    int       occ_bins [MAX_OCCASIONS];
    longint   occ_window_cycle [MAX_OCCASIONS];
    longint   occ_sequence_cycle [MAX_OCCASIONS];
    int       occ_delay [MAX_OCCASIONS];
    longint   occ_done_cycle [MAX_OCCASIONS];
    int       packets_pending = 0;

    // packets each antenna still owes, oldest first
    int ant_fifo [8][MAX_OCCASIONS];
    int ant_head [8];
    int ant_tail [8];

    // sample generator
    bit        gen_on = 1'b0;
    int        gen_case = 0;
    int        gen_occasion = 0;
    int        gen_count = 0;
    int        gen_window = 0;
    int        gen_sequence_end = 0;
    int        gen_n = 0;
    int        gen_ant = 0;
    int        gen_slot = 0;
    bit [31:0] gen_state [8];

    // output side
    localparam int READY_HIGH = 0, READY_LOW = 1, READY_RANDOM = 2;

    int        ready_mode = READY_HIGH;
    bit [31:0] ready_rng = 32'h1234_5678;
    int        ready_left = 0;
    bit        ready_level = 1'b1;
    bit        valid_seen = 1'b0;

    bit        in_packet = 1'b0;
    bit        stray_packet = 1'b0;
    int        pkt_occ = 0;
    int        pkt_ant = 0;
    int        pkt_next = 0;
    bit        held = 1'b0;
    bit [31:0] held_data = '0;
    bit [16:0] held_user = '0;
    bit        held_last = 1'b0;

    initial begin
        for (int s = 0; s < MAX_STROBES; s++) begin
            plan_case[s] = -1;
            plan_mask[s] = 8'h00;
        end
        for (int o = 0; o < MAX_OCCASIONS; o++) begin
            occ_case[o] = 0;
            occ_mask[o] = 8'h00;
            occ_left[o] = 0;
            occ_bins[o] = 0;
            occ_window_cycle[o] = -1;
            occ_sequence_cycle[o] = -1;
            occ_delay[o] = 0;
            occ_done_cycle[o] = -1;
        end
        for (int a = 0; a < 8; a++) begin
            ant_head[a] = 0;
            ant_tail[a] = 0;
            gen_state[a] = 32'h1;
            for (int o = 0; o < MAX_OCCASIONS; o++)
                ant_fifo[a][o] = 0;
        end
        for (int c = 0; c < CASES; c++) begin
            case_sat[c] = -1;
            case_full_scale[c] = 0;
        end
    end

    function automatic bit [31:0] xorshift32(bit [31:0] x);
        x ^= x << 13;
        x ^= x >> 17;
        x ^= x << 5;
        return x;
    endfunction

    // occasion bookkeeping
    function automatic void open_occasion(int c, bit [7:0] mask);
        int o = occasions;
        if (o == MAX_OCCASIONS) begin
            fail("too many occasions in one run");
            return;
        end
        occasions++;
        occ_case[o] = c;
        occ_mask[o] = mask;
        occ_left[o] = $countones(mask);
        packets_pending += $countones(mask);
        for (int a = 0; a < 8; a++) begin
            if (mask[a]) begin
                ant_fifo[a][ant_tail[a] % MAX_OCCASIONS] = o;
                ant_tail[a]++;
            end
        end

        gen_on = 1'b1;
        gen_case = c;
        gen_occasion = o;
        gen_window = case_window(c);
        gen_count = gen_window + 1024;
        occ_delay[o] = filter_delay(case_rate[c]);
        gen_sequence_end = gen_window - 1 - occ_delay[o];
        if (gen_sequence_end < 0)
            fail($sformatf("occasion %0d: window of %0d samples is shorter than the filter delay", o, gen_window));
        gen_n = 0;
        gen_ant = 0;
        gen_slot = 0;
        for (int a = 0; a < 8; a++) begin
            bit [31:0] start = case_seed[c] ^ (32'h9E3779B9 * (a + 1));
            gen_state[a] = start == 0 ? 32'h1 : start;
        end
    endfunction

    // A core reset abandons every occasion and empties the output.
    function automatic void abandon_all();
        for (int o = 0; o < occasions; o++)
            occ_left[o] = 0;
        for (int a = 0; a < 8; a++)
            ant_head[a] = ant_tail[a];
        packets_pending = 0;
        occ_first = occasions;
        in_packet = 1'b0;
        stray_packet = 1'b0;
        held = 1'b0;
        gen_on = 1'b0;
        progress_due = 1'b1;
    endfunction

    // one accepted bin
    function automatic void accept_bin(bit [31:0] data, bit [16:0] user, bit last);
        int        ant = user[2:0];
        int        index = user[12:3];
        int        exponent = user[16:13];
        int        c;
        int        bin_count;
        bit [35:0] line;
        bit [31:0] want_data;
        bit [16:0] want_user;
        bit        want_last;

        if (!in_packet) begin
            if (ant_head[ant] == ant_tail[ant]) begin
                if (!stray_packet)
                    fail($sformatf("packet of antenna %0d that no occasion expects (bin %0d)", ant, index));
                stray_packet = !last;
                return;
            end
            in_packet = 1'b1;
            pkt_ant = ant;
            pkt_occ = ant_fifo[ant][ant_head[ant] % MAX_OCCASIONS];
            pkt_next = 0;
        end
        else if (ant != pkt_ant) begin
            fail($sformatf("antenna %0d bin %0d inside the packet of antenna %0d", ant, index, pkt_ant));
        end

        c = occ_case[pkt_occ];
        bin_count = case_bins(c);
        line = expect_mem[c][pkt_ant * bin_count + pkt_next][35:0];
        want_data = {line[15:0], line[31:16]};
        want_user = {line[35:32], pkt_next[9:0], pkt_ant[2:0]};
        want_last = pkt_next == bin_count - 1;
        bins_checked++;
        occ_bins[pkt_occ]++;

        if (data != want_data || user != want_user || last != want_last) begin
            mismatches++;
            if (mismatches <= 8)
                $display("MISMATCH core cycle %0d, occasion %0d (%s), antenna %0d, bin %0d: expected E %0d I %0d Q %0d last %0d, got E %0d I %0d Q %0d last %0d (antenna %0d, bin %0d)",
                         cycle, pkt_occ, case_name[c], pkt_ant, pkt_next,
                         want_user[16:13], $signed(want_data[15:0]), $signed(want_data[31:16]), want_last,
                         exponent, $signed(data[15:0]), $signed(data[31:16]), last, ant, index);
        end

        pkt_next++;
        if (last || pkt_next == bin_count) begin
            if (!last)
                fail($sformatf("antenna %0d of occasion %0d has no TLAST on bin %0d", pkt_ant, pkt_occ, bin_count - 1));
            in_packet = 1'b0;
            ant_head[pkt_ant]++;
            occ_left[pkt_occ]--;
            packets_pending--;
            packets_checked++;
            if (occ_left[pkt_occ] == 0)
                occ_done_cycle[pkt_occ] = cycle;
            progress_due = 1'b1;
        end
    endfunction

    always @(negedge core_clk) begin
        bit                 ready;
        int                 strobe_index;
        bit [31:0]          x;
        logic signed [15:0] i;
        logic signed [15:0] q;

        cycle++;
        if (cycle == watchdog_at) begin
            fail($sformatf("watchdog: %0d bins checked, %0d packets still expected", bins_checked, packets_pending));
            finish_run();
        end

        // core reset pin
        if (cycle == core_low_at) begin
            core_rst_n = 1'b0;
            core_fell = cycle;
            core_rose = -1;
        end
        if (cycle == core_high_at) begin
            core_rst_n = 1'b1;
            core_rose = cycle;
        end

        // strobe, and the first sample of the occasion it opens
        sf_strobe = 1'b0;
        if (cycle == strobe_next) begin
            strobe_index = strobe_count;
            sf_strobe = 1'b1;
            if (strobe_index < MAX_STROBES && plan_case[strobe_index] >= 0)
                open_occasion(plan_case[strobe_index], plan_mask[strobe_index]);
            strobe_count++;
            strobe_next = strobe_every != 0 ? strobe_next + strobe_every : -1;
            progress_due = 1'b1;
        end

        // samples, seven cycles in eight, antennas in turn
        s_axis_tvalid = 1'b0;
        if (gen_on) begin
            if (gen_slot != 7) begin
                x = xorshift32(gen_state[gen_ant]);
                i = x[15:0];
                q = x[31:16];
                gen_state[gen_ant] = x;
                if (case_dc[gen_case])
                    s_axis_tdata = {16'h8000, 16'h7FFF};
                else
                    s_axis_tdata = {q >>> case_shift[gen_case], i >>> case_shift[gen_case]};
                s_axis_tuser = gen_ant[2:0];
                s_axis_tvalid = 1'b1;
                if (gen_ant == 7) begin
                    if (gen_n == gen_sequence_end)
                        occ_sequence_cycle[gen_occasion] = cycle;
                    if (gen_n == gen_window - 1)
                        occ_window_cycle[gen_occasion] = cycle;
                    gen_n++;
                    if (gen_n == gen_count) begin
                        gen_on = 1'b0;
                        progress_due = 1'b1;
                    end
                end
                gen_ant = (gen_ant + 1) % 8;
            end
            gen_slot = (gen_slot + 1) % 8;
        end

        // tready
        case (ready_mode)
            READY_HIGH: ready = 1'b1;
            READY_LOW:  ready = 1'b0;
            default: begin
                if (ready_left == 0) begin
                    ready_rng = xorshift32(ready_rng);
                    ready_level = ready_rng[0];
                    ready_left = 1 + (ready_rng[11:6] >> ready_rng[3:1]);
                end
                ready_left--;
                ready = ready_level;
            end
        endcase
        if (cycle < 8)
            ready = 1'b0;
        m_axis_tready = ready;

        // output, with tvalid held low through a core reset
        if (core_rose < 0 || cycle <= core_rose + 2) begin
            held = 1'b0;
            if (cycle >= core_fell + 4) begin
                if (cycle == core_fell + 4)
                    abandon_all();
                reset_low_checked++;
                if (m_axis_tvalid)
                    fail("m_axis_tvalid high while the core is in reset");
            end
            else if (cycle > 3 && m_axis_tvalid && ready) begin
                accept_bin(m_axis_tdata, m_axis_tuser, m_axis_tlast);
            end
        end
        else begin
            if (held && (!m_axis_tvalid || m_axis_tdata != held_data || m_axis_tuser != held_user
                         || m_axis_tlast != held_last))
                fail($sformatf("bin changed while waiting for tready: tvalid %0d, tuser %05h to %05h, tdata %08h to %08h",
                               m_axis_tvalid, held_user, m_axis_tuser, held_data, m_axis_tdata));
            if (m_axis_tvalid) begin
                valid_seen = 1'b1;
                if (ready)
                    accept_bin(m_axis_tdata, m_axis_tuser, m_axis_tlast);
            end
            held = m_axis_tvalid && !ready;
            held_data = m_axis_tdata;
            held_user = m_axis_tuser;
            held_last = m_axis_tlast;
        end

        if (progress_due || cycle == wake_at) begin
            progress_due = 1'b0;
            ->progress;
        end
    end

    // core-side waits
    task automatic wait_until(longint when);
        wake_at = when;
        while (cycle < when)
            @(progress);
    endtask

    task automatic wait_cycles(longint count);
        wait_until(cycle + count);
    endtask

    task automatic wait_generator();
        while (gen_on)
            @(progress);
    endtask

    task automatic wait_strobe(int s);
        while (strobe_count <= s)
            @(progress);
    endtask

    task automatic wait_all();
        while (packets_pending != 0)
            @(progress);
    endtask

    task automatic wait_bins(int o, int count);
        while (occ_bins[o] < count && occ_left[o] != 0)
            wait_cycles(64);
    endtask

    // Opens an occasion of case c at a strobe two cycles from now.
    task automatic open_now(int c, bit [7:0] mask);
        int s = strobe_count;
        plan_case[s] = c;
        plan_mask[s] = mask;
        strobe_next = cycle + 2;
        wait_strobe(s);
    endtask

    // core reset pulse, from the next cycle
    task automatic core_reset_pulse(longint length);
        core_low_at = cycle + 1;
        core_high_at = cycle + 1 + length;
        wait_until(core_high_at);
    endtask

    // Ring side. The bench is the rest of the ring, so bytes that leave
    // ring_out come straight back to it; everything runs at the falling edge.
    longint   ring_cycle = 0;
    longint   ring_low_at = -1;
    longint   ring_high_at = -1;
    longint   ring_fell = 0;
    longint   ring_rose = -1;
    bit       ring_quiet = 1'b0;
    bit [8:0] ring_tx [$];
    bit [31:0] ring_rx [$];
    bit [7:0] rx_bytes [4];
    int       rx_length = 0;
    longint   tx_first_cycle = -1;
    int       ring_latency = -1;
    event     ring_tick;

    always @(negedge ring_clk) begin
        bit [8:0] word;

        ring_cycle++;
        if (ring_cycle == ring_low_at) begin
            ring_rst_n = 1'b0;
            ring_fell = ring_cycle;
            ring_rose = -1;
        end
        if (ring_cycle == ring_high_at) begin
            ring_rst_n = 1'b1;
            ring_rose = ring_cycle;
        end

        // transmit
        word = 9'h000;
        if (ring_tx.size() != 0)
            word = ring_tx.pop_front();
        ring_in_frame = word[8];
        ring_in_data = word[7:0];

        // receive, with the output held low through a ring reset
        if (ring_rose < 0 || ring_quiet) begin
            rx_length = 0;
            if (ring_cycle >= ring_fell + 4 && ring_out_frame)
                fail($sformatf("ring_out_frame high in ring cycle %0d, during or just after a ring reset", ring_cycle));
        end
        else if (ring_out_frame) begin
            if (rx_length == 0 && tx_first_cycle >= 0 && ring_latency < 0)
                ring_latency = int'(ring_cycle - tx_first_cycle);
            if (rx_length < 4)
                rx_bytes[rx_length] = ring_out_data;
            rx_length++;
        end
        else if (rx_length != 0) begin
            if (rx_length != 4)
                fail($sformatf("ring frame of %0d bytes came back", rx_length));
            else
                ring_rx.push_back({rx_bytes[0], rx_bytes[1], rx_bytes[2], rx_bytes[3]});
            rx_length = 0;
        end

        ->ring_tick;
    end

    task automatic ring_idle(int count);
        repeat (count) @(ring_tick);
    endtask

    function automatic void ring_send(bit [7:0] hop, bit [7:0] command, bit [7:0] address, bit [7:0] data);
        ring_tx.push_back({1'b1, hop});
        ring_tx.push_back({1'b1, command});
        ring_tx.push_back({1'b1, address});
        ring_tx.push_back({1'b1, data});
        ring_tx.push_back(9'h000);
    endfunction

    task automatic ring_receive(output bit [31:0] back);
        int waited = 0;
        while (ring_rx.size() == 0 && waited < 64) begin
            @(ring_tick);
            waited++;
        end
        if (ring_rx.size() == 0) begin
            fail("ring frame did not come back");
            back = 32'h0;
        end
        else begin
            back = ring_rx.pop_front();
        end
    endtask

    task automatic ring_frame(bit [7:0] hop, bit [7:0] command, bit [7:0] address, bit [7:0] data,
                              output bit [31:0] back);
        @(ring_tick);
        if (tx_first_cycle < 0)
            tx_first_cycle = ring_cycle + 1;
        ring_send(hop, command, address, data);
        ring_receive(back);
    endtask

    task automatic ring_write(bit [7:0] address, bit [7:0] data);
        bit [31:0] back;
        ring_frame(8'h00, CMD_WRITE, address, data, back);
        if (back != {8'hFF, CMD_WRITE, address, data})
            fail($sformatf("write of %02h to %02h came back as %08h", data, address, back));
    endtask

    task automatic ring_read(bit [7:0] address, output bit [7:0] value);
        bit [31:0] back;
        ring_frame(8'h00, CMD_READ, address, 8'h00, back);
        if (back[31:8] != {8'hFF, CMD_READ, address})
            fail($sformatf("read of %02h came back as %08h", address, back));
        value = back[7:0];
    endtask

    task automatic expect_read(bit [7:0] address, bit [7:0] want, string what);
        bit [7:0] value;
        ring_read(address, value);
        checks++;
        if (value != want)
            fail($sformatf("%s: register %02h reads %02h, expected %02h", what, address, value, want));
    endtask

    // Status reaches the ring within microseconds, so poll for up to 20 us.
    task automatic expect_status(bit [7:0] address, bit [7:0] mask, bit [7:0] want, string what);
        bit [7:0] value;
        int       polls = 0;
        do begin
            ring_read(address, value);
            polls++;
        end while ((value & mask) != want && polls < 300);
        checks++;
        if ((value & mask) != want)
            fail($sformatf("%s: register %02h reads %02h, expected %02h under mask %02h", what, address, value, want, mask));
        else
            $display("%s: register %02h reads %02h", what, address, value);
    endtask

    // SAT is read as SAT_LO and then SAT_HELD, which holds the high byte of the
    // same count. SAT_HI, read last, is live and can only have grown since.
    task automatic expect_sat(int want_low, int want_high, string what);
        bit [7:0] low;
        bit [7:0] held;
        bit [7:0] high;
        int       polls = 0;
        int       value;
        do begin
            ring_read(REG_SAT_LO, low);
            ring_read(REG_SAT_HELD, held);
            ring_read(REG_SAT_HI, high);
            value = {held, low};
            polls++;
        end while ((value < want_low || value > want_high) && polls < 150);
        checks++;
        if (value < want_low || value > want_high)
            fail($sformatf("%s: SAT reads %0d, expected %0d to %0d", what, value, want_low, want_high));
        else
            $display("%s: SAT %0d", what, value);
        checks++;
        if (high < held)
            fail($sformatf("%s: SAT_HI reads %02h, below the held byte %02h", what, high, held));
    endtask

    // settings of a case, then the commit
    task automatic configure(int c, bit [7:0] period);
        bit [15:0] skip = case_skip[c][15:0];
        ring_write(REG_PERIOD, period);
        ring_write(REG_FORMAT, case_format(c));
        ring_write(REG_SKIP_LO, skip[7:0]);
        ring_write(REG_SKIP_HI, skip[15:8]);
        for (int b = 0; b < 4; b++)
            ring_write(REG_FREQ_0 + 8'(b), case_freq[c][8*b +: 8]);
    endtask

    // The idle time after COMMIT lets the request pass the synchronizer before a strobe.
    task automatic commit_start();
        ring_write(REG_COMMIT, 8'h01);
        ring_idle(50);
    endtask

    task automatic commit_finish();
        bit [7:0] value;
        int       polls = 0;
        do begin
            ring_read(REG_STATUS, value);
            polls++;
        end while (value[0] && polls < 300);
        checks++;
        if (value[0])
            fail("STATUS bit 0 still high after the strobe that should have loaded the commit");
    endtask

    task automatic ring_reset_pulse(int length);
        @(ring_tick);
        ring_low_at = ring_cycle + 1;
        ring_high_at = ring_cycle + 1 + length;
        ring_idle(length + 4);
    endtask

    // expected outputs
    task automatic load_case(int c);
        string path = {cases_dir, "/", case_name[c], ".hex"};
        int    file = $fopen(path, "r");
        int    lines = 8 * case_bins(c);
        if (file == 0) begin
            fail($sformatf("cannot open %s", path));
            return;
        end
        $fclose(file);
        for (int i = 0; i < MAX_BINS; i++)
            load_mem[i] = {1'b1, 36'h0};
        $readmemh(path, load_mem);
        if (load_mem[lines - 1][36] || (lines < MAX_BINS && !load_mem[lines][36]))
            fail($sformatf("%s does not hold exactly %0d lines", path, lines));
        case_full_scale[c] = 0;
        for (int i = 0; i < MAX_BINS; i++) begin
            expect_mem[c][i] = load_mem[i];
            if (i < lines) begin
                if (load_mem[i][31:16] == 16'h7FFF || load_mem[i][31:16] == 16'h8000)
                    case_full_scale[c]++;
                if (load_mem[i][15:0] == 16'h7FFF || load_mem[i][15:0] == 16'h8000)
                    case_full_scale[c]++;
            end
        end
    endtask

    // Saturated values since the last core reset: exact where the case list
    // gives them, otherwise at most the full-scale values in the expected output.
    task automatic expect_sat_run(string what);
        int low = 0;
        int high = 0;
        for (int o = occ_first; o < occasions; o++) begin
            int c = occ_case[o];
            if (occ_mask[o] == 8'h00)
                continue;
            if (case_sat[c] >= 0) begin
                low += case_sat[c];
                high += case_sat[c];
            end
            else begin
                high += case_full_scale[c];
            end
        end
        expect_sat(low, high, what);
    endtask

    // The case list must agree with the bench's own table; it may also give
    // each case's saturated output values.
    function automatic void split_line(string line, ref string fields [$]);
        string field = "";
        fields.delete();
        for (int i = 0; i < line.len(); i++) begin
            byte ch = line.getc(i);
            if (ch == ",") begin
                fields.push_back(field);
                field = "";
            end
            else if (ch != " " && ch != "\t" && ch != "\n" && ch != "\r" && ch != "\"") begin
                field = {field, string'(ch)};
            end
        end
        fields.push_back(field);
    endfunction

    function automatic bit [31:0] hex_value(string text);
        if (text.len() > 2 && (text.substr(0, 1) == "0x" || text.substr(0, 1) == "0X"))
            text = text.substr(2, text.len() - 1);
        return text.atohex();
    endfunction

    task automatic read_case_list();
        string path = {cases_dir, "/cases.csv"};
        int    file = $fopen(path, "r");
        string line;
        string header [$];
        string fields [$];
        int    found = 0;
        if (file == 0) begin
            fail($sformatf("cannot open %s", path));
            return;
        end
        void'($fgets(line, file));
        split_line(line.tolower(), header);
        while ($fgets(line, file) != 0) begin
            int c = -1;
            split_line(line, fields);
            if (fields.size() < header.size())
                continue;
            for (int k = 0; k < CASES; k++)
                if (fields[0] == case_name[k])
                    c = k;
            if (c < 0)
                continue;
            found++;
            for (int f = 1; f < header.size(); f++) begin
                string name = header[f];
                string text = fields[f];
                bit    same = 1'b1;
                case (name)
                    "rate":  same = text.atoi() == case_rate[c];
                    "short": same = text.atoi() == case_short[c];
                    "reps":  same = text.atoi() == case_reps[c];
                    "skip":  same = text.atoi() == case_skip[c];
                    "freq":  same = hex_value(text) == case_freq[c];
                    "mode":  same = (text == "dc") == case_dc[c];
                    "seed":  same = text.atoi() == int'(case_seed[c]);
                    "shift": same = text.atoi() == case_shift[c];
                    "sat", "saturated": case_sat[c] = text.atoi();
                    default: ;
                endcase
                if (!same)
                    fail($sformatf("%s: %s of %s is %s, the bench has another value", path, name, case_name[c], text));
            end
        end
        $fclose(file);
        checks++;
        if (found != CASES)
            fail($sformatf("%s lists %0d of the %0d cases", path, found, CASES));
    endtask

    // results

    // The drain runs from the sequence's last sample, which the capture's last
    // output sample has at its centre, a filter delay before the window ends.
    task automatic report_drain(int o, bit figure);
        longint drain = occ_done_cycle[o] - occ_sequence_cycle[o];
        if (occ_done_cycle[o] < 0 || occ_sequence_cycle[o] < 0 || occ_window_cycle[o] < 0) begin
            fail($sformatf("occasion %0d has no drain time", o));
            return;
        end
        if (figure)
            $display("FIGURE drain_cycles %0d", drain);
        $display("occasion %0d (%s): %0d cycles from the sequence's last sample to the last bin, filter delay %0d input samples (%0d cycles before the last sample in the window)",
                 o, case_name[occ_case[o]], drain, occ_delay[o], occ_window_cycle[o] - occ_sequence_cycle[o]);
        checks++;
        if (drain > DEADLINE_CYCLES)
            fail($sformatf("occasion %0d drained in %0d cycles, over the deadline of %0d", o, drain, DEADLINE_CYCLES));
    endtask

    task automatic finish_run();
        if (packets_pending != 0) begin
            fail($sformatf("%0d packets never came", packets_pending));
            for (int o = 0; o < occasions; o++)
                if (occ_left[o] != 0)
                    $display("occasion %0d (%s): %0d of %0d packets missing, %0d bins accepted",
                             o, case_name[occ_case[o]], occ_left[o], $countones(occ_mask[o]), occ_bins[o]);
        end
        if (in_packet)
            fail($sformatf("packet of antenna %0d left open", pkt_ant));
        if (bins_checked == 0)
            fail("no bins were checked");
        if (ring_latency >= 0)
            $display("ring latency %0d ring cycles", ring_latency);
        $display("run %s: %0d occasions, %0d packets, %0d bins checked, %0d mismatches, %0d other checks, %0d errors, %0d core cycles",
                 test_name, occasions, packets_checked, bins_checked, mismatches, checks, errors, cycle);
        if (errors == 0 && mismatches == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    `include "prach_fe_runs.svh"

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("cases=%s", cases_dir));
        ready_rng = 32'h1234_5678;
        if ($value$plusargs("seed=%d", ready_rng))
            ready_rng = ready_rng * 32'h9E3779B9 + 1;
        if (ready_rng == 0)
            ready_rng = 32'h1;
        read_case_list();

        // resets, released at different times
        ring_high_at = 8;
        core_high_at = 300;
        wait_until(400);
        expect_read(REG_ID, 8'hA7, "identity");
        expect_read(REG_REVISION, 8'h01, "revision");
        expect_read(REG_SAT_HELD, 8'h00, "SAT_HELD before any SAT_LO read");

        case (test_name)
            "workload":          run_workload();
            "long_repeat":       run_long_repeat();
            "consecutive":       run_consecutive();
            "format2":           run_format2();
            "format3_short":     run_format3_short();
            "full_scale":        run_full_scale();
            "long_then_short":   run_long_then_short();
            "commit_in_readout": run_commit_in_readout();
            "stalls":            run_stalls();
            "ring_reset":        run_ring_reset();
            "core_reset":        run_core_reset();
            "short_formats":     run_short_formats();
            default:             fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule
