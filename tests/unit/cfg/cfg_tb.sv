// Unit testbench of the ring node and the configuration crossing
`timescale 1ps/1ps

module cfg_tb;

    localparam logic [7:0] WRITE = 8'h01;
    localparam logic [7:0] READ = 8'h02;
    localparam logic [7:0] COMMIT = 8'h08;
    localparam logic [7:0] STATUS = 8'h09;
    localparam logic [7:0] DROPS = 8'h0A;
    localparam logic [7:0] SAT_LO = 8'h0B;
    localparam logic [7:0] SAT_HI = 8'h0C;
    localparam logic [7:0] SAT_HELD = 8'h0D;
    localparam logic [7:0] REVISION = 8'h0E;
    localparam logic [7:0] ID = 8'h0F;
    localparam logic [62:0] SETTINGS_RESET = 63'h800;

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
    bit   core_running = 1'b1;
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
                // a paused core clock stays low
                forever begin
                    #445 core_clk = core_running;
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
    logic [7:0]  drop_count = 8'h00;
    logic [15:0] sat_count = 16'h0000;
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

    // ring cycles, driven and checked at the falling edge
    typedef struct {
        bit         reset;
        bit         frame;
        logic [7:0] data;
        bit         check_frame;
        bit         expect_frame;
        bit         check_data;
        logic [7:0] expect_data;
        bit         last;
    } ring_cycle_t;

    ring_cycle_t stimulus[$];
    ring_cycle_t applied;
    bit          applied_valid = 1'b0;
    bit          frame_ok = 1'b1;

    always @(negedge ring_clk) begin
        if (applied_valid) begin
            if (applied.check_frame && ring_out_frame !== applied.expect_frame) begin
                failed++;
                frame_ok = 1'b0;
                $display("FAIL at %0t ps: ring_out_frame %b, expected %b", $time, ring_out_frame, applied.expect_frame);
            end
            if (applied.check_data && ring_out_data !== applied.expect_data) begin
                failed++;
                frame_ok = 1'b0;
                $display("FAIL at %0t ps: ring_out_data %h, expected %h", $time, ring_out_data, applied.expect_data);
            end
            if (applied.last) begin
                if (frame_ok)
                    passed++;
                frame_ok = 1'b1;
            end
        end

        if (stimulus.size() > 0) begin
            applied = stimulus.pop_front();
        end else begin
            applied.reset = 1'b0;
            applied.frame = 1'b0;
            applied.data = 8'($urandom);
            applied.check_frame = 1'b1;
            applied.expect_frame = 1'b0;
            applied.check_data = 1'b1;
            applied.expect_data = applied.data;
            applied.last = 1'b0;
        end
        ring_reset = applied.reset;
        ring_in_frame = applied.frame;
        ring_in_data = applied.data;
        applied_valid = 1'b1;
    end

    task automatic queue_idle(input int cycles, input bit reset);
        ring_cycle_t cycle;
        for (int i = 0; i < cycles; i++) begin
            cycle.reset = reset;
            cycle.frame = 1'b0;
            cycle.data = 8'($urandom);
            cycle.check_frame = 1'b1;
            cycle.expect_frame = 1'b0;
            cycle.check_data = 1'b1;
            cycle.expect_data = cycle.data;
            cycle.last = 1'b0;
            stimulus.push_back(cycle);
        end
    endtask

    // One frame; reset_mask gives the bytes that arrive during a ring reset.
    task automatic queue_frame(input logic [7:0] hop, input logic [7:0] command, input logic [7:0] address,
                               input logic [7:0] data, input logic [7:0] read_value, input bit taken,
                               input bit [3:0] reset_mask = 4'b0000);
        logic [7:0] bytes [4];
        ring_cycle_t cycle;
        bytes = '{hop, command, address, data};
        for (int i = 0; i < 4; i++) begin
            cycle.reset = reset_mask[i];
            cycle.frame = 1'b1;
            cycle.data = bytes[i];
            cycle.check_frame = 1'b1;
            cycle.expect_frame = taken;
            cycle.expect_data = bytes[i];
            if (taken && i == 0)
                cycle.expect_data = hop - 8'd1;
            if (taken && i == 3 && hop == 8'd0 && command == READ)
                cycle.expect_data = read_value;
            // a byte taken during reset may still be decremented
            cycle.check_data = !reset_mask[i];
            cycle.last = (i == 3);
            stimulus.push_back(cycle);
        end
    endtask

    task automatic ring_drain();
        while (stimulus.size() > 0)
            @(negedge ring_clk);
        @(negedge ring_clk);
    endtask

    task automatic ring_wait(input int cycles);
        queue_idle(cycles, 1'b0);
        ring_drain();
    endtask

    // register model
    logic [7:0] shadow_model [8];

    task automatic model_reset();
        foreach (shadow_model[i])
            shadow_model[i] = 8'h00;
        shadow_model[1] = 8'h10;
    endtask

    function automatic logic [62:0] model_settings();
        return {shadow_model[7], shadow_model[6], shadow_model[5], shadow_model[4],
                shadow_model[3], shadow_model[2], shadow_model[1][7:4], shadow_model[1][2:0],
                shadow_model[0]};
    endfunction

    task automatic ring_write(input logic [7:0] address, input logic [7:0] data);
        queue_frame(8'd0, WRITE, address, data, 8'h00, 1'b1);
        queue_idle(1, 1'b0);
        if (address < 8)
            shadow_model[address[2:0]] = data;
        ring_drain();
    endtask

    task automatic ring_read(input logic [7:0] address, input logic [7:0] expected);
        queue_frame(8'd0, READ, address, 8'($urandom), expected, 1'b1);
        queue_idle(1, 1'b0);
        ring_drain();
    endtask

    task automatic read_shadows();
        for (int i = 0; i < 8; i++)
            ring_read(8'(i), shadow_model[i]);
    endtask

    task automatic write_random_settings();
        for (int i = 0; i < 8; i++)
            ring_write(8'(i), 8'($urandom));
    endtask

    task automatic ring_reset_cycles(input int cycles);
        queue_idle(cycles, 1'b1);
        ring_drain();
        model_reset();
    endtask

    task automatic wait_commit_req(input logic level, input string what);
        int cycles = 0;
        while (commit_req !== level && cycles < 200) begin
            @(negedge ring_clk);
            cycles++;
        end
        check(commit_req === level, what);
    endtask

    // core side
    logic        sampled_strobe;
    logic        sampled_reset;
    logic [62:0] previous_active;
    logic [24:0] previous_status;
    logic        previous_status_req = 1'b0;
    logic        previous_ack = 1'b0;
    bit          monitor_on = 1'b0;
    int          load_count = 0;
    logic [62:0] loaded_settings;

    always @(posedge core_clk) begin
        sampled_strobe <= strobe;
        sampled_reset <= core_reset;
    end

    always @(negedge core_clk) begin
        if (monitor_on) begin
            if (strobe_d !== (sampled_strobe & ~sampled_reset)) begin
                failed++;
                $display("FAIL at %0t ps: strobe_d %b after strobe %b", $time, strobe_d, sampled_strobe);
            end
            if (settings_load === 1'b1) begin
                load_count++;
                loaded_settings = active_settings;
                check(sampled_strobe === 1'b1, "a load comes only in the cycle after a strobe");
                check(active_settings === staged_settings, "loaded settings equal the held staging word");
            end else if (!sampled_reset && active_settings !== previous_active) begin
                failed++;
                $display("FAIL at %0t ps: active settings changed without a load", $time);
            end
            if (sampled_reset && active_settings !== SETTINGS_RESET) begin
                failed++;
                $display("FAIL at %0t ps: active settings %h after reset", $time, active_settings);
            end
            if (status_req && previous_status_req && status_data !== previous_status) begin
                failed++;
                $display("FAIL at %0t ps: status word changed while requested", $time);
            end
            if (commit_ack && !previous_ack && !commit_req) begin
                failed++;
                $display("FAIL at %0t ps: commit acknowledged with no request", $time);
            end
        end
        previous_active = active_settings;
        previous_status = status_data;
        previous_status_req = status_req;
        previous_ack = commit_ack;
    end

    // ring side of the commit handshake
    logic [62:0] previous_staged;
    logic        previous_req = 1'b0;

    always @(negedge ring_clk) begin
        if (monitor_on) begin
            if (staged_settings !== previous_staged && !(commit_req && !previous_req)) begin
                failed++;
                $display("FAIL at %0t ps: staging changed without a new request", $time);
            end
            if (commit_req && !previous_req && commit_ack) begin
                failed++;
                $display("FAIL at %0t ps: request raised while the core acknowledges", $time);
            end
        end
        previous_staged = staged_settings;
        previous_req = commit_req;
    end

    task automatic pulse_strobe();
        @(negedge core_clk);
        strobe = 1'b1;
        @(negedge core_clk);
        strobe = 1'b0;
        repeat (2) @(negedge core_clk);
    endtask

    task automatic strobe_expect_load(input logic [62:0] expected, input string what);
        int loads_before = load_count;
        pulse_strobe();
        check(load_count == loads_before + 1, {what, ": loaded at the strobe"});
        check(active_settings === expected, {what, ": active settings"});
    endtask

    task automatic strobe_expect_none(input string what);
        int loads_before = load_count;
        pulse_strobe();
        check(load_count == loads_before, what);
    endtask

    task automatic core_reset_cycles(input int cycles);
        @(negedge core_clk);
        core_reset = 1'b1;
        repeat (cycles) @(negedge core_clk);
        core_reset = 1'b0;
        @(negedge core_clk);
    endtask

    initial begin
        #400us;
        $display("FAIL: time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "time-out");
    end

    logic [62:0] first_settings;
    logic [62:0] second_settings;
    logic [7:0]  data;
    int          loads;

    initial begin
        model_reset();

        // both resets, the first ring cycles unchecked
        queue_idle(1, 1'b1);
        stimulus[0].check_frame = 1'b0;
        stimulus[0].check_data = 1'b0;
        queue_idle(5, 1'b1);
        fork
            begin
                repeat (12) @(negedge core_clk);
                core_reset = 1'b0;
            end
            ring_drain();
        join
        ring_wait(4);
        monitor_on = 1'b1;

        $display("reset values");
        check(active_settings === SETTINGS_RESET, "active settings after reset");
        read_shadows();
        ring_read(STATUS, 8'h02);
        ring_read(DROPS, 8'h00);
        ring_read(SAT_LO, 8'h00);
        ring_read(SAT_HI, 8'h00);
        ring_read(SAT_HELD, 8'h00);
        ring_read(REVISION, 8'h01);
        ring_read(ID, 8'hA7);
        ring_read(COMMIT, 8'h00);

        $display("writes and read-back");
        write_random_settings();
        read_shadows();
        write_random_settings();
        read_shadows();
        ring_write(ID, 8'h00);
        ring_read(ID, 8'hA7);
        ring_write(STATUS, 8'hFF);
        ring_write(DROPS, 8'hFF);
        ring_read(STATUS, 8'h02);
        // SAT_HELD and REVISION are read-only, and SAT was 0 at the last SAT_LO read
        ring_write(SAT_HELD, 8'h55);
        ring_write(REVISION, 8'hAA);
        ring_read(SAT_HELD, 8'h00);
        ring_read(REVISION, 8'h01);
        ring_read(8'h10, 8'h00);
        ring_read(8'h88, 8'h00);
        ring_read(8'hFF, 8'h00);
        // high address bits, which must not alias a shadow register or COMMIT
        ring_write(8'h18, ~shadow_model[0]);
        ring_write(8'h48, 8'h00);
        ring_write(8'hC1, ~shadow_model[1]);
        // other commands do nothing and pass the data on
        queue_frame(8'd0, 8'h03, 8'h00, ~shadow_model[0], 8'h00, 1'b1);
        queue_frame(8'd0, 8'h00, 8'h01, ~shadow_model[1], 8'h00, 1'b1);
        queue_frame(8'd0, 8'h81, 8'h02, ~shadow_model[2], 8'h00, 1'b1);
        queue_frame(8'd0, 8'h42, 8'h03, ~shadow_model[3], 8'h00, 1'b1);
        ring_drain();
        read_shadows();
        ring_wait(10);
        check(commit_req === 1'b0, "no commit from an aliased address");
        ring_read(STATUS, 8'h02);
        // FORMAT bit 3 is kept for read-back
        ring_write(8'h01, 8'h08);
        ring_read(8'h01, 8'h08);

        $display("frames for further nodes");
        queue_frame(8'd2, WRITE, 8'h00, ~shadow_model[0], 8'h00, 1'b1);
        queue_idle(1, 1'b0);
        queue_frame(8'd1, READ, ID, 8'h3C, 8'h00, 1'b1);
        queue_idle(3, 1'b0);
        queue_frame(8'hFF, READ, 8'h01, 8'h11, 8'h00, 1'b1);
        queue_idle(1, 1'b0);
        queue_frame(8'h80, WRITE, COMMIT, 8'h00, 8'h00, 1'b1);
        queue_idle(1, 1'b0);
        queue_frame(8'd1, WRITE, 8'h01, 8'h00, 8'h00, 1'b1);
        queue_idle(1, 1'b0);
        ring_drain();
        read_shadows();
        check(commit_req === 1'b0, "no commit from a frame for another node");

        $display("status");
        @(negedge core_clk);
        drop_count = 8'h5A;
        sat_count = 16'hBEEF;
        ring_wait(20);
        ring_read(DROPS, 8'h5A);
        ring_read(SAT_LO, 8'hEF);
        ring_read(SAT_HELD, 8'hBE);
        ring_read(SAT_HI, 8'hBE);
        @(negedge core_clk);
        drop_count = 8'hC3;
        sat_count = 16'h1234;
        ring_wait(20);
        ring_read(DROPS, 8'hC3);
        ring_read(SAT_LO, 8'h34);
        ring_read(SAT_HI, 8'h12);
        ring_read(SAT_HELD, 8'h12);
        ring_read(STATUS, 8'h02);

        $display("commit and load");
        write_random_settings();
        first_settings = model_settings();
        loads = load_count;
        fork
            ring_write(COMMIT, 8'h5A);
            begin
                // a strobe right after the request rises comes before the synchronizer passes it
                @(posedge commit_req);
                pulse_strobe();
            end
        join
        check(load_count == loads, "no load at a strobe in the cycle the request rises");
        check(commit_req === 1'b1, "request after COMMIT");
        check(staged_settings === first_settings, "staging holds the shadows at COMMIT");
        ring_read(STATUS, 8'h03);
        ring_wait(5);
        strobe_expect_load(first_settings, "first commit");
        strobe_expect_none("no second load while the request is still seen");
        wait_commit_req(1'b0, "request dropped after the acknowledge");
        ring_wait(20);
        check(commit_ack === 1'b0, "acknowledge dropped after the request");
        ring_read(STATUS, 8'h00);
        strobe_expect_none("no load without a commit");
        strobe_expect_none("no second load");

        $display("COMMIT during a commit in flight");
        write_random_settings();
        first_settings = model_settings();
        ring_write(COMMIT, 8'h00);
        ring_read(STATUS, 8'h01);
        write_random_settings();
        second_settings = model_settings();
        check(staged_settings === first_settings, "staging unchanged by shadow writes in flight");
        // A COMMIT in flight is rejected: staging and the request stay as they
        // are, and STATUS bit 2 is set, and stays set through a second one.
        ring_write(COMMIT, 8'h00);
        check(staged_settings === first_settings, "staging unchanged by a rejected COMMIT");
        check(commit_req === 1'b1, "request still high after a rejected COMMIT");
        ring_read(STATUS, 8'h05);
        ring_write(COMMIT, 8'h00);
        ring_read(STATUS, 8'h05);
        check(staged_settings === first_settings, "staging unchanged by a second rejected COMMIT");
        read_shadows();
        ring_wait(3);
        fork
            strobe_expect_load(first_settings, "commit in flight carries the first set");
            begin
                // The ring sees the acknowledge two edges after it rises, drops
                // the request at the third and sees the acknowledge low at the
                // fifth. A COMMIT whose data byte arrives at the fifth edge
                // comes while the request is low but the acknowledge is still
                // seen, so it is rejected. STATUS is read in the cycle after
                // that, where a remembered commit would have started.
                @(posedge commit_ack);
                @(posedge ring_clk);
                queue_frame(8'd0, WRITE, COMMIT, 8'h00, 8'h00, 1'b1);
                queue_idle(1, 1'b0);
                queue_frame(8'd0, READ, STATUS, 8'h00, 8'h04, 1'b1);
                queue_idle(1, 1'b0);
                @(negedge ring_clk);
                @(negedge ring_clk);
                check(commit_req === 1'b1, "request high until the acknowledge is seen");
                @(negedge ring_clk);
                check(commit_req === 1'b0, "request dropped once the acknowledge is seen");
                @(negedge ring_clk);
                check(commit_req === 1'b0, "request low as the COMMIT in the acknowledge phase arrives");
                repeat (3) @(negedge ring_clk);
                check(commit_req === 1'b0, "no second request as the acknowledge is seen low");
                ring_drain();
            end
        join
        check(staged_settings === first_settings, "staging keeps the first set after its commit");
        ring_wait(30);
        check(commit_req === 1'b0, "no request ever follows a rejected COMMIT");
        ring_read(STATUS, 8'h04);
        strobe_expect_none("no second load after rejected COMMITs");
        strobe_expect_none("still no second load");
        check(active_settings === first_settings, "active settings hold the first set");
        ring_read(STATUS, 8'h04);
        // the next COMMIT is accepted, copies the shadows as they are now and clears bit 2
        ring_write(COMMIT, 8'h00);
        check(commit_req === 1'b1, "request after an accepted COMMIT");
        check(staged_settings === second_settings, "an accepted COMMIT copies the shadows as they are then");
        ring_read(STATUS, 8'h01);
        ring_wait(3);
        strobe_expect_load(second_settings, "commit accepted after the rejection");
        wait_commit_req(1'b0, "second request dropped");
        ring_wait(30);
        check(commit_req === 1'b0, "one request for one accepted COMMIT");
        ring_read(STATUS, 8'h00);
        strobe_expect_none("no third load");

        $display("ring reset released in the middle of a frame");
        ring_wait(2);
        queue_frame(8'd0, WRITE, 8'h00, 8'h77, 8'h00, 1'b0, 4'b0011);
        queue_idle(1, 1'b0);
        queue_frame(8'd0, WRITE, COMMIT, 8'h00, 8'h00, 1'b0, 4'b0111);
        queue_idle(1, 1'b0);
        // a frame for a further node, whose bytes must not look like a new frame
        queue_frame(8'd3, WRITE, 8'h02, 8'h03, 8'h00, 1'b0, 4'b0001);
        queue_idle(1, 1'b0);
        ring_drain();
        model_reset();
        ring_wait(10);
        check(commit_req === 1'b0, "no commit from a frame cut by the reset");
        read_shadows();
        ring_write(8'h00, 8'h21);
        ring_read(8'h00, 8'h21);
        check(active_settings === second_settings, "a ring reset leaves the active settings");
        ring_read(STATUS, 8'h00);
        ring_read(DROPS, 8'hC3);
        ring_read(SAT_HELD, 8'h00);
        ring_read(SAT_LO, 8'h34);
        ring_read(SAT_HELD, 8'h12);

        $display("frame in the first cycle after a ring reset");
        queue_idle(3, 1'b1);
        queue_frame(8'd0, WRITE, 8'h02, 8'h5D, 8'h00, 1'b1);
        queue_idle(1, 1'b0);
        queue_frame(8'd0, READ, 8'h02, 8'h00, 8'h5D, 1'b1);
        queue_idle(1, 1'b0);
        queue_idle(2, 1'b1);
        queue_frame(8'd0, READ, 8'h02, 8'h00, 8'h00, 1'b1);
        queue_idle(1, 1'b0);
        ring_drain();
        model_reset();
        // a frame that starts in the last reset cycle is ignored
        queue_idle(2, 1'b1);
        queue_frame(8'd0, WRITE, 8'h03, 8'h6E, 8'h00, 1'b0, 4'b0001);
        queue_idle(1, 1'b0);
        queue_frame(8'd0, WRITE, 8'h04, 8'h7F, 8'h00, 1'b1);
        queue_idle(1, 1'b0);
        ring_drain();
        model_reset();
        shadow_model[4] = 8'h7F;
        read_shadows();

        $display("ring reset during a pending commit");
        write_random_settings();
        first_settings = model_settings();
        ring_write(COMMIT, 8'h00);
        ring_wait(4);
        check(commit_req === 1'b1, "request pending");
        // a rejected COMMIT sets bit 2, which the ring reset clears
        ring_write(COMMIT, 8'h00);
        ring_read(STATUS, 8'h05);
        ring_reset_cycles(3);
        check(commit_req === 1'b0, "request cleared by the ring reset");
        check(staged_settings === first_settings, "staging kept through the ring reset");
        ring_wait(10);
        strobe_expect_none("no load after the request was withdrawn");
        strobe_expect_none("still no load");
        check(active_settings === second_settings, "active settings kept");
        ring_read(STATUS, 8'h00);
        read_shadows();
        ring_write(8'h00, 8'h04);
        ring_write(8'h07, 8'h80);
        first_settings = model_settings();
        ring_write(COMMIT, 8'h00);
        ring_wait(3);
        strobe_expect_load(first_settings, "commit after the ring reset");
        wait_commit_req(1'b0, "request dropped");

        $display("ring reset while the core acknowledges");
        write_random_settings();
        first_settings = model_settings();
        ring_write(COMMIT, 8'h00);
        ring_wait(3);
        // Load just after the status request falls and then stop the core
        // clock, which holds the acknowledge high and the status request low.
        @(negedge status_req);
        strobe_expect_load(first_settings, "commit before the pause");
        core_running = 1'b0;
        check(status_req === 1'b0, "status request low in the pause");
        wait_commit_req(1'b0, "request dropped while the core is paused");
        check(commit_ack === 1'b1, "acknowledge held by the paused core");
        // in flight on the acknowledge alone: a COMMIT is rejected
        ring_read(STATUS, 8'h01);
        ring_write(COMMIT, 8'h00);
        ring_read(STATUS, 8'h05);
        check(commit_req === 1'b0, "no request from a COMMIT while the acknowledge is high");
        // the ring reset clears bit 2; bit 0 stays high while the acknowledge is
        ring_reset_cycles(3);
        ring_read(STATUS, 8'h01);
        ring_read(DROPS, 8'h00);
        write_random_settings();
        second_settings = model_settings();
        ring_write(COMMIT, 8'h00);
        ring_wait(10);
        check(commit_req === 1'b0, "no new request while the acknowledge is high");
        check(staged_settings === first_settings, "staging unchanged by a COMMIT rejected after the ring reset");
        ring_read(STATUS, 8'h05);
        core_running = 1'b1;
        ring_wait(10);
        check(commit_req === 1'b0, "no request once the acknowledge falls after a rejected COMMIT");
        ring_read(STATUS, 8'h04);
        ring_wait(20);
        check(commit_req === 1'b0, "still no request after the rejected COMMIT");
        check(staged_settings === first_settings, "staging still holds the set loaded before the pause");
        strobe_expect_none("no load from a COMMIT rejected after the ring reset");
        check(active_settings === first_settings, "active settings kept after the rejected COMMIT");
        // once the acknowledge has fallen, a COMMIT is accepted
        ring_write(COMMIT, 8'h00);
        check(commit_req === 1'b1, "request after the acknowledge fell");
        check(staged_settings === second_settings, "staging after the acknowledge fell");
        ring_read(STATUS, 8'h01);
        ring_wait(3);
        strobe_expect_load(second_settings, "commit accepted after the acknowledge fell");
        wait_commit_req(1'b0, "request dropped");
        ring_wait(20);
        ring_read(STATUS, 8'h00);

        $display("core reset alone");
        core_reset_cycles(5);
        check(active_settings === SETTINGS_RESET, "active settings back to reset values");
        ring_wait(20);
        ring_read(STATUS, 8'h02);
        read_shadows();
        check(commit_req === 1'b0, "core reset makes no request");
        strobe_expect_none("no load after a core reset");
        // a request still high when the core leaves reset
        first_settings = model_settings();
        ring_write(COMMIT, 8'h00);
        core_reset_cycles(5);
        check(active_settings === SETTINGS_RESET, "reset values while the request waits");
        ring_wait(3);
        strobe_expect_load(first_settings, "request kept over the core reset");
        wait_commit_req(1'b0, "request dropped");
        ring_wait(20);
        ring_read(STATUS, 8'h00);
        ring_read(DROPS, 8'hC3);

        ring_wait(5);
        $display("%0d loads", load_count);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "unit test failed");
        $finish;
    end

endmodule
