// Unit testbench of the status copy across ring and core resets, and of the commit's STATUS bit 0
`timescale 1ps/1ps

module status_reset_tb;

    localparam logic [7:0] WRITE = 8'h01;
    localparam logic [7:0] READ = 8'h02;
    localparam logic [7:0] COMMIT = 8'h08;
    localparam logic [7:0] STATUS = 8'h09;
    localparam logic [7:0] DROPS = 8'h0A;
    localparam logic [7:0] SAT_LO = 8'h0B;
    localparam logic [7:0] SAT_HI = 8'h0C;
    localparam logic [7:0] SAT_HELD = 8'h0D;

    // First status transfer after a ring reset, in ring cycles. The acknowledge
    // falls at the first edge, the core answers within a ring cycle, and the
    // request is seen at the third edge and copied at the fourth.
    localparam int LANDING_LIMIT = 4;
    // STATUS bit 0 after the strobe that loads a commit, in ring cycles
    localparam int COMMIT_LIMIT = 6;

    int passed = 0;
    int failed = 0;

    function automatic void check(input bit ok, input string what);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL at %0t ps: %s", $time, what);
        end
    endfunction

    // clocks
    logic ring_clk = 1'b0;
    logic core_clk = 1'b0;
    int   ring_offset;
    int   core_offset;

    initial begin
        if (!$value$plusargs("ring_offset=%d", ring_offset))
            ring_offset = 0;
        if (!$value$plusargs("core_offset=%d", core_offset))
            core_offset = 0;
        $display("ring clock offset %0d ps, core clock offset %0d ps", ring_offset, core_offset);
        fork
            begin
                #(ring_offset);
                forever begin
                    #5000 ring_clk = ~ring_clk;
                end
            end
            begin
                #(core_offset);
                forever begin
                    #445 core_clk = 1'b1;
                    #444 core_clk = 1'b0;
                end
            end
        join_none
    end

    // units under test
    logic        ring_reset = 1'b1;
    logic        core_reset = 1'b1;
    logic        ring_in_frame = 1'b0;
    logic [7:0]  ring_in_data = 8'h00;
    wire         ring_out_frame;
    wire  [7:0]  ring_out_data;
    wire  [62:0] staged_settings;
    wire         commit_req;
    wire         commit_ack;
    wire  [24:0] status_data;
    wire         status_req;
    wire         status_ack;
    logic        strobe = 1'b0;
    logic [7:0]  drop_count = 8'h21;
    logic [15:0] sat_count = 16'h0765;
    wire  [62:0] active_settings;
    wire         settings_load;
    wire         strobe_d;

    cfg_ring u_cfg_ring (
        .clk             (ring_clk),
        .reset           (ring_reset),
        .test_en         (1'b0),
        .ring_in_frame   (ring_in_frame),
        .ring_in_data    (ring_in_data),
        .ring_out_frame  (ring_out_frame),
        .ring_out_data   (ring_out_data),
        .staged_settings (staged_settings),
        .commit_req      (commit_req),
        .commit_ack      (commit_ack),
        .status_data     (status_data),
        .status_req      (status_req),
        .status_ack      (status_ack)
    );

    cfg_sync u_cfg_sync (
        .clk             (core_clk),
        .reset           (core_reset),
        .test_en         (1'b0),
        .strobe          (strobe),
        .staged_settings (staged_settings),
        .commit_req      (commit_req),
        .commit_ack      (commit_ack),
        .active_settings (active_settings),
        .settings_load   (settings_load),
        .strobe_d        (strobe_d),
        .drop_count      (drop_count),
        .sat_count       (sat_count),
        .status_data     (status_data),
        .status_req      (status_req),
        .status_ack      (status_ack)
    );

    // A word left over from before power-up: the core offers it and the ring
    // has seen the request but not yet acknowledged. The flops take these
    // states before the first clock edge.
    localparam logic [24:0] STALE_WORD = {16'h5A3C, 8'hC3, 1'b0};

    initial begin
        force u_cfg_sync.status_req = 1'b1;
        force u_cfg_sync.u_status_ack_sync.meta = 1'b0;
        force u_cfg_sync.u_status_ack_sync.q = 1'b0;
        force u_cfg_sync.status_data = STALE_WORD;
        force u_cfg_ring.status_ack = 1'b0;
        force u_cfg_ring.u_status_req_sync.meta = 1'b1;
        force u_cfg_ring.u_status_req_sync.q = 1'b1;
        #1;
        release u_cfg_sync.status_req;
        release u_cfg_sync.u_status_ack_sync.meta;
        release u_cfg_sync.u_status_ack_sync.q;
        release u_cfg_sync.status_data;
        release u_cfg_ring.status_ack;
        release u_cfg_ring.u_status_req_sync.meta;
        release u_cfg_ring.u_status_req_sync.q;
    end

    // Ring edges since the ring reset ended, and the edge of the first
    // status transfer after it (0 until one lands). The copy is taken at an
    // edge that finds the synchronized request high and the acknowledge low.
    int  ring_edge = 0;
    int  landed_edge = 0;
    int  ring_edges_total = 0;
    time left_reset = 0;
    time word_taken = 0;
    int  copies = 0;
    int  early_copies = 0;

    // The core takes its word in the cycle its request rises.
    always @(posedge status_req)
        word_taken = $time;

    always @(posedge ring_clk) begin
        ring_edges_total++;
        if (ring_reset) begin
            ring_edge = 0;
            landed_edge = 0;
        end else begin
            ring_edge++;
            if (ring_edge == 1)
                left_reset = $time;
            if (u_cfg_ring.status_req_seen && !u_cfg_ring.status_ack) begin
                copies++;
                if (landed_edge == 0)
                    landed_edge = ring_edge;
                if (word_taken < left_reset) begin
                    early_copies++;
                    check(1'b0, $sformatf("status word taken at %0t ps copied, before the ring left reset at %0t ps",
                                          word_taken, left_reset));
                end
            end
        end
    end

    // status handshake at the pins
    logic [24:0] previous_data;
    logic        previous_req;
    logic        previous_ack;
    bit          monitor_on = 1'b0;
    int          withdrawn = 0;

    always @(negedge core_clk) begin
        if (monitor_on) begin
            if (status_req && previous_req && status_data !== previous_data) begin
                failed++;
                $display("FAIL at %0t ps: status word changed while requested", $time);
            end
            if (!status_req && previous_req && !previous_ack) begin
                withdrawn++;
                failed++;
                $display("FAIL at %0t ps: status request withdrawn before the acknowledge", $time);
            end
        end
        previous_data = status_data;
        previous_req = status_req;
        previous_ack = status_ack;
    end

    // One read frame, started at a falling ring edge, then one idle cycle.
    // The data byte is taken at ring edge data_edge.
    task automatic read_frame(input logic [7:0] address, output logic [7:0] value, output int data_edge);
        logic [7:0] bytes [4];
        bytes = '{8'd0, READ, address, 8'($urandom)};
        for (int i = 0; i < 4; i++) begin
            ring_in_frame = 1'b1;
            ring_in_data = bytes[i];
            if (i == 3)
                data_edge = ring_edge + 1;
            @(negedge ring_clk);
        end
        value = ring_out_data;
        ring_in_frame = 1'b0;
        ring_in_data = 8'($urandom);
        @(negedge ring_clk);
    endtask

    task automatic write_frame(input logic [7:0] address, input logic [7:0] data);
        logic [7:0] bytes [4];
        bytes = '{8'd0, WRITE, address, data};
        for (int i = 0; i < 4; i++) begin
            ring_in_frame = 1'b1;
            ring_in_data = bytes[i];
            @(negedge ring_clk);
        end
        ring_in_frame = 1'b0;
        ring_in_data = 8'($urandom);
        @(negedge ring_clk);
    endtask

    // Byte of a status register from a 25-bit word
    function automatic logic [7:0] status_byte(input logic [7:0] address, input logic [24:0] word);
        case (address)
            STATUS: status_byte = {6'd0, word[0], 1'b0};
            DROPS: status_byte = word[8:1];
            SAT_LO: status_byte = word[16:9];
            default: status_byte = word[24:17];
        endcase
    endfunction

    // A read after a ring reset returns the cleared copy until the first
    // transfer lands and the live word after it, and never an older word.
    int reads_after_reset = 0;
    int reads_cleared = 0;
    bit held_taken = 1'b0;
    int stale_reads = 0;
    int landings [$];

    task automatic read_after_reset(input logic [7:0] address, input logic [24:0] live,
                                    input logic [24:0] stale, input string what);
        logic [7:0] value;
        logic [7:0] expected;
        int         data_edge;
        bit         landed;
        read_frame(address, value, data_edge);
        landed = landed_edge != 0 && landed_edge < data_edge;
        expected = landed ? status_byte(address, live) : 8'h00;
        if (address == SAT_HELD)
            expected = held_taken ? status_byte(SAT_HI, live) : 8'h00;
        reads_after_reset++;
        if (value == 8'h00 && !landed)
            reads_cleared++;
        if (value !== expected && value === status_byte(address == SAT_HELD ? SAT_HI : address, stale)) begin
            stale_reads++;
        end
        check(value === expected,
              $sformatf("%s: register %h at ring edge %0d reads %h, expected %h (transfer landed at edge %0d)",
                        what, address, data_edge, value, expected, landed_edge));
        if (address == SAT_LO)
            held_taken = landed;
    endtask

    task automatic record_landing(input string what);
        check(landed_edge >= 1 && landed_edge <= LANDING_LIMIT,
              $sformatf("%s: first status transfer at ring edge %0d after the reset, limit %0d", what,
                        landed_edge, LANDING_LIMIT));
        landings.push_back(landed_edge);
        $display("%s: first status transfer %0d ring cycles after the ring reset", what, landed_edge);
    endtask

    task automatic set_status(input logic [7:0] drops, input logic [15:0] sat);
        @(negedge core_clk);
        drop_count = drops;
        sat_count = sat;
    endtask

    task automatic ring_wait(input int cycles);
        repeat (cycles) @(negedge ring_clk);
    endtask

    task automatic read_expect(input logic [7:0] address, input logic [7:0] expected, input string what);
        logic [7:0] value;
        int         data_edge;
        read_frame(address, value, data_edge);
        check(value === expected, $sformatf("%s: register %h reads %h, expected %h", what, address, value,
                                            expected));
    endtask

    // Ring edges from a commit's loading strobe to STATUS bit 0 falling, counted
    // from the strobe's rise at the pins and from the core edge that loads it
    int commit_cycles [$];
    int commit_cycles_loaded [$];

    task automatic commit_and_measure(input int delay);
        int         from_strobe;
        int         from_load;
        logic [7:0] value;
        int         data_edge;
        write_frame(COMMIT, 8'h00);
        ring_wait(delay);
        check(u_cfg_ring.commit_busy === 1'b1, "STATUS bit 0 high before the strobe");
        // the strobe anywhere in a ring cycle
        repeat (1 + $urandom % 12)
            @(negedge core_clk);
        strobe = 1'b1;
        from_strobe = ring_edges_total;
        @(posedge core_clk);
        from_load = ring_edges_total;
        @(negedge core_clk);
        strobe = 1'b0;
        check(settings_load === 1'b1, "commit loaded at the strobe");
        fork
            wait (u_cfg_ring.commit_busy === 1'b0);
            ring_wait(50);
        join_any
        disable fork;
        from_strobe = ring_edges_total - from_strobe;
        from_load = ring_edges_total - from_load;
        check(u_cfg_ring.commit_busy === 1'b0, "STATUS bit 0 falls after the commit");
        check(from_strobe <= COMMIT_LIMIT,
              $sformatf("STATUS bit 0 falls %0d ring cycles after the strobe, limit %0d", from_strobe,
                        COMMIT_LIMIT));
        commit_cycles.push_back(from_strobe);
        commit_cycles_loaded.push_back(from_load);
        @(negedge ring_clk);
        read_frame(STATUS, value, data_edge);
        check(value[0] === 1'b0 && value[2] === 1'b0, $sformatf("STATUS %h after the commit", value));
    endtask

    initial begin
        #200us;
        $display("FAIL: time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "time-out");
    end

    logic [24:0] live;
    logic [24:0] offered;
    int          hold;

    initial begin
        // power-up: both resets held, then released together
        repeat (5) @(negedge ring_clk);
        monitor_on = 1'b1;
        live = {sat_count, drop_count, 1'b1};
        // both resets change at a falling ring edge, which must not meet a rising core edge
        check((int'($time) - core_offset - 445) % 889 != 0, "bench: a core clock edge at the reset release");
        ring_reset = 1'b0;
        core_reset = 1'b0;
        $display("power-up with a stale status word");
        held_taken = 1'b0;
        read_after_reset(DROPS, live, STALE_WORD, "power-up");
        read_after_reset(SAT_LO, live, STALE_WORD, "power-up");
        read_after_reset(SAT_HI, live, STALE_WORD, "power-up");
        read_after_reset(SAT_HELD, live, STALE_WORD, "power-up");
        read_after_reset(STATUS, live, STALE_WORD, "power-up");
        read_after_reset(DROPS, live, STALE_WORD, "power-up");
        record_landing("power-up");

        $display("ring reset alone");
        set_status(8'd8, 16'h0102);
        ring_wait(20);
        read_expect(DROPS, 8'd8, "before the ring reset");
        read_expect(SAT_LO, 8'h02, "before the ring reset");
        offered = {16'h0102, 8'd8, 1'b1};
        live = {16'h0304, 8'd16, 1'b1};
        hold = 2000 + $urandom % 1001;
        ring_reset = 1'b1;
        fork
            ring_wait(hold);
            begin
                // the core moves on while the ring is in reset
                #(1us + ($urandom % 2000) * 1ns);
                set_status(8'd16, 16'h0304);
            end
        join
        $display("ring reset held %0d ring cycles", hold);
        ring_reset = 1'b0;
        held_taken = 1'b0;
        read_after_reset(DROPS, live, offered, "ring reset alone");
        read_after_reset(SAT_LO, live, offered, "ring reset alone");
        read_after_reset(SAT_HELD, live, offered, "ring reset alone");
        read_after_reset(SAT_HI, live, offered, "ring reset alone");
        read_after_reset(DROPS, live, offered, "ring reset alone");
        record_landing("ring reset alone");

        // A core reset just after the request rises, and one later in the
        // request, must leave the word and the request as they are until the
        // acknowledge.
        $display("core reset alone during a request");
        for (int delay = 0; delay < 2; delay++) begin
            @(posedge status_req);
            offered = status_data;
            repeat (delay * 4) @(negedge core_clk);
            set_status(drop_count + 8'd1, sat_count);
            core_reset = 1'b1;
            repeat (6) @(negedge core_clk);
            core_reset = 1'b0;
            check(status_req === 1'b1 || status_ack === 1'b1, "request held over the core reset");
            wait (status_ack === 1'b1);
            check(u_cfg_ring.status_copy === offered, "the ring copies the word offered before the core reset");
            ring_wait(20);
            read_expect(DROPS, drop_count, "live word after the core reset");
        end

        // commits at several strobe times
        $display("STATUS bit 0 after a commit");
        @(negedge ring_clk);
        for (int commit = 0; commit < 40; commit++)
            commit_and_measure(3 + commit % 5);

        $display("STATUS bit 0: %0d commits, %0d to %0d ring cycles after the loading strobe, %0d to %0d after its load edge",
                 commit_cycles.size(), commit_cycles.min()[0], commit_cycles.max()[0],
                 commit_cycles_loaded.min()[0], commit_cycles_loaded.max()[0]);
        $display("status after a ring reset: %0d reads, %0d of the cleared copy, %0d of an older word",
                 reads_after_reset, reads_cleared, stale_reads);
        $display("status transfers: %0d copies, %0d of a word taken before the ring left reset, %0d requests withdrawn",
                 copies, early_copies, withdrawn);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "unit test failed");
        $finish;
    end

endmodule
