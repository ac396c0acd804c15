// Runs of the prach_fe testbench, included inside the bench module.

    // one occasion of case c at a strobe of its own
    task automatic single_occasion(int c, bit [7:0] period);
        configure(c, period);
        commit_start();
        open_now(c, 8'hFF);
        commit_finish();
    endtask

    task automatic run_workload();
        watchdog_at = 1500000;
        load_case(F0);
        single_occasion(F0, 8'd100);
        wait_all();
        report_drain(0, 1'b1);
        expect_status(REG_DROPS, 8'hFF, 8'd0, "drops");
        expect_sat_run("workload");
    endtask

    // c0's settings load at strobe 1, in the middle of the f1 capture, so that
    // strobe drops every antenna. PERIOD 2 opens c0 at strobe 3, which comes
    // as soon as f1's samples are out rather than a whole period later, to
    // save simulation time.
    task automatic run_long_repeat();
        watchdog_at = 3000000;
        load_case(F1);
        load_case(C0);
        configure(F1, 8'd100);
        commit_start();
        strobe_every = STROBE_CYCLES;
        open_now(F1, 8'hFF);
        commit_finish();

        wait_cycles(20000);
        configure(C0, 8'd2);
        commit_start();
        expect_status(REG_DROPS, 8'hFF, 8'd0, "drops before the load");
        wait_strobe(1);
        checks++;
        if (!gen_on || gen_occasion != 0)
            fail("strobe 1 did not fall inside the f1 capture");
        commit_finish();
        expect_status(REG_DROPS, 8'hFF, 8'd8, "drops after strobe 1");

        wait_strobe(2);
        strobe_every = 0;
        strobe_next = -1;
        wait_generator();
        open_now(C0, 8'hFF);
        checks++;
        if (strobe_count != 4 || occasions != 2)
            fail("c0 did not open at strobe 3");
        wait_all();
        report_drain(0, 1'b0);
        expect_status(REG_DROPS, 8'hFF, 8'd8, "drops at the end");
        expect_sat_run("long_repeat");
    endtask

    // f0 in consecutive subframes. With PERIOD 1, strobe 1 opens the next
    // occasion while the first one's bins are still leaving. The next
    // occasion's samples reach its buffers only after SKIP, by which time
    // they have left, so both occasions keep every antenna.
    task automatic run_consecutive();
        watchdog_at = 2600000;
        load_case(F0);
        configure(F0, 8'd1);
        commit_start();
        plan_case[1] = F0;
        plan_mask[1] = 8'hFF;
        strobe_every = STROBE_CYCLES;
        open_now(F0, 8'hFF);
        commit_finish();

        wait_strobe(1);
        strobe_every = 0;
        strobe_next = -1;
        checks++;
        if (occasions != 2 || occ_left[0] == 0)
            fail("strobe 1 did not come while the first occasion's bins were leaving");
        wait_cycles(2000);
        expect_status(REG_DROPS, 8'hFF, 8'd0, "drops after strobe 1");
        wait_all();
        report_drain(0, 1'b0);
        report_drain(1, 1'b0);
        expect_status(REG_DROPS, 8'hFF, 8'd0, "drops at the end");
        expect_sat_run("consecutive");
    endtask

    task automatic run_format2();
        watchdog_at = 4300000;
        load_case(F2);
        configure(F2, 8'd100);
        commit_start();
        strobe_every = STROBE_CYCLES;
        open_now(F2, 8'hFF);
        commit_finish();
        wait_generator();
        strobe_every = 0;
        strobe_next = -1;
        checks++;
        if (strobe_count < 4)
            fail($sformatf("only %0d strobes during the f2 sequence", strobe_count));
        wait_all();
        report_drain(0, 1'b0);
        expect_status(REG_DROPS, 8'hFF, 8'd0, "drops");
        expect_sat_run("format2");
    endtask

    task automatic run_format3_short();
        watchdog_at = 1900000;
        load_case(F3);
        load_case(A1);
        load_case(C2X);
        single_occasion(F3, 8'd100);
        wait_generator();
        single_occasion(A1, 8'd100);
        wait_generator();
        single_occasion(C2X, 8'd100);
        wait_all();
        report_drain(0, 1'b0);
        expect_status(REG_DROPS, 8'hFF, 8'd0, "drops");
        expect_sat_run("format3_short");
    endtask

    task automatic run_full_scale();
        watchdog_at = 1300000;
        load_case(B4DC);
        single_occasion(B4DC, 8'd100);
        wait_all();
        expect_status(REG_DROPS, 8'hFF, 8'd0, "drops");
        expect_sat_run("full_scale");
    endtask

    task automatic run_long_then_short();
        watchdog_at = 1800000;
        load_case(F0);
        load_case(A1);
        ready_mode = READY_LOW;
        single_occasion(F0, 8'd100);
        wait_generator();

        configure(A1, 8'd100);
        commit_start();
        while (!valid_seen)
            wait_cycles(256);
        open_now(A1, 8'hFF);
        wait_cycles(1000);
        checks++;
        if (bins_checked != 0)
            fail("bins left while tready was low");
        ready_mode = READY_HIGH;
        commit_finish();

        wait_all();
        expect_status(REG_DROPS, 8'hFF, 8'd0, "drops");
        expect_sat_run("long_then_short");
    endtask

    task automatic run_commit_in_readout();
        watchdog_at = 1700000;
        load_case(F0);
        load_case(A1);
        single_occasion(F0, 8'd100);
        wait_generator();

        wait_bins(0, 1);
        configure(A1, 8'd100);
        commit_start();
        open_now(A1, 8'hFF);
        checks++;
        if (occ_left[0] == 0)
            fail("the f0 readout ended before a1 opened");
        $display("a1 opened with %0d f0 packets still to leave", occ_left[0]);
        commit_finish();

        wait_all();
        expect_status(REG_DROPS, 8'hFF, 8'd0, "drops");
        expect_sat_run("commit_in_readout");
    endtask

    // Short occasions take the halves in turn, so the fifth finds the first
    // half still holding the third's bins while tready is low. The fifth runs
    // on c0's settings but gets a1's samples, so that a capture into the busy
    // half would change the bins held there.
    task automatic run_stalls();
        watchdog_at = 1000000;
        load_case(A1);
        load_case(C2X);
        load_case(C0);
        ready_mode = READY_RANDOM;
        single_occasion(A1, 8'd100);
        wait_generator();
        single_occasion(C2X, 8'd100);
        wait_generator();
        wait_all();
        expect_status(REG_DROPS, 8'hFF, 8'd0, "drops after random stalls");

        ready_mode = READY_LOW;
        single_occasion(C0, 8'd100);
        wait_generator();
        single_occasion(C0, 8'd100);
        wait_generator();
        configure(C0, 8'd100);
        commit_start();
        open_now(A1, 8'h00);
        checks++;
        if (occ_bins[2] != 0)
            fail("the first half was freed before the busy occasion opened");
        commit_finish();
        wait_cycles((case_window(C0) + 1024) * 64 / 7);
        gen_on = 1'b0;
        expect_status(REG_DROPS, 8'hFF, 8'd8, "drops after the busy occasion");

        ready_mode = READY_RANDOM;
        wait_all();
        wait_cycles(30000);
        expect_status(REG_DROPS, 8'hFF, 8'd8, "drops at the end");
        expect_sat_run("stalls");
    endtask

    task automatic run_ring_reset();
        bit [31:0] back;
        int        s;

        watchdog_at = 800000;
        load_case(A1);
        load_case(C0);

        // register map
        expect_read(REG_PERIOD, 8'h00, "PERIOD after reset");
        expect_read(REG_FORMAT, 8'h10, "FORMAT after reset");
        for (int r = 2; r < 8; r++)
            expect_read(8'(r), 8'h00, "settings after reset");
        expect_read(REG_COMMIT, 8'h00, "COMMIT");
        expect_read(REG_SAT_HELD, 8'h00, "SAT_HELD after reset");
        expect_read(REG_REVISION, 8'h01, "REVISION");
        expect_read(8'h10, 8'h00, "unused address");
        expect_read(8'h8E, 8'h00, "REVISION with bit 7 set");
        ring_write(REG_SAT_HELD, 8'h55);
        ring_write(REG_REVISION, 8'hAA);
        expect_read(REG_SAT_HELD, 8'h00, "SAT_HELD after a write");
        expect_read(REG_REVISION, 8'h01, "REVISION after a write");
        ring_write(REG_FORMAT, 8'h2B);
        expect_read(REG_FORMAT, 8'h2B, "FORMAT with bit 3");
        ring_write(REG_ID, 8'h55);
        expect_read(REG_ID, 8'hA7, "ID after a write");

        // frames for other nodes pass with the hop decremented, and unknown commands do nothing
        ring_frame(8'h01, CMD_WRITE, REG_PERIOD, 8'h77, back);
        checks++;
        if (back != {8'h00, CMD_WRITE, REG_PERIOD, 8'h77})
            fail($sformatf("write for the next node came back as %08h", back));
        ring_frame(8'h02, CMD_READ, REG_ID, 8'h00, back);
        checks++;
        if (back != {8'h01, CMD_READ, REG_ID, 8'h00})
            fail($sformatf("read for a later node came back as %08h", back));
        ring_frame(8'h00, 8'h03, REG_PERIOD, 8'h66, back);
        checks++;
        if (back != {8'hFF, 8'h03, REG_PERIOD, 8'h66})
            fail($sformatf("frame with command 03 came back as %08h", back));
        expect_read(REG_PERIOD, 8'h00, "PERIOD after frames it should ignore");

        // reset released with the first byte of a write frame
        ring_write(REG_PERIOD, 8'h21);
        ring_write(REG_SKIP_LO, 8'h34);
        @(ring_tick);
        ring_low_at = ring_cycle + 1;
        repeat (6) @(ring_tick);
        ring_quiet = 1'b1;
        ring_send(8'h00, CMD_WRITE, REG_PERIOD, 8'h5A);
        ring_high_at = ring_cycle + 1;
        repeat (12) @(ring_tick);
        ring_quiet = 1'b0;
        expect_read(REG_PERIOD, 8'h00, "PERIOD after a reset released in a frame");
        expect_read(REG_SKIP_LO, 8'h00, "SKIP_LO after a reset released in a frame");
        expect_read(REG_FORMAT, 8'h10, "FORMAT after a reset released in a frame");
        ring_write(REG_PERIOD, 8'h42);
        expect_read(REG_PERIOD, 8'h42, "PERIOD after the reset");

        // reset released three bytes into a frame for a further node, whose
        // last byte must not leave as the start of a frame
        @(ring_tick);
        ring_low_at = ring_cycle + 1;
        repeat (6) @(ring_tick);
        ring_quiet = 1'b1;
        ring_send(8'h01, CMD_WRITE, REG_PERIOD, 8'h00);
        ring_high_at = ring_cycle + 3;
        repeat (12) @(ring_tick);
        ring_quiet = 1'b0;
        expect_read(REG_PERIOD, 8'h00, "PERIOD after a reset released late in a frame");
        ring_write(REG_PERIOD, 8'h42);

        // a frame in the first cycle after the reset ends
        @(ring_tick);
        ring_low_at = ring_cycle + 1;
        ring_high_at = ring_cycle + 5;
        while (ring_cycle != ring_high_at + 1)
            @(ring_tick);
        ring_send(8'h00, CMD_WRITE, REG_FREQ_0 + 8'd1, 8'h9C);
        ring_receive(back);
        checks++;
        if (back != {8'hFF, CMD_WRITE, REG_FREQ_0 + 8'd1, 8'h9C})
            fail($sformatf("frame right after the reset came back as %08h", back));
        expect_read(REG_FREQ_0 + 8'd1, 8'h9C, "FREQ_1 written right after the reset");

        // a commit that the core never loads
        single_occasion(C0, 8'd1);
        wait_generator();
        configure(A1, 8'd1);
        ring_write(REG_COMMIT, 8'h01);
        expect_read(REG_STATUS, 8'h01, "commit in flight");
        expect_sat(0, 0, "SAT before the ring reset");
        ring_reset_pulse(4);
        expect_read(REG_SAT_HELD, 8'h00, "SAT_HELD after the ring reset");
        expect_read(REG_REVISION, 8'h01, "REVISION after the ring reset");
        expect_status(REG_STATUS, 8'h01, 8'h00, "commit flag after the ring reset");
        expect_read(REG_PERIOD, 8'h00, "PERIOD after the ring reset");
        open_now(C0, 8'hFF);
        wait_generator();

        // a commit that the core loads just before the ring reset
        configure(A1, 8'd1);
        commit_start();
        open_now(A1, 8'hFF);
        ring_reset_pulse(4);
        expect_status(REG_STATUS, 8'h01, 8'h00, "commit flag after the ring reset");
        wait_generator();

        // A COMMIT while c0's commit is in flight, after FREQ_2 has changed, is
        // rejected: STATUS bit 2 is set, and the occasion runs on c0's
        // settings. Bit 2 stays set after the commit and clears at the next
        // accepted COMMIT, which loads PERIOD 0 at a strobe that opens nothing.
        configure(C0, 8'd1);
        commit_start();
        ring_write(REG_FREQ_0 + 8'd2, case_freq[C0][23:16] ^ 8'h40);
        ring_write(REG_COMMIT, 8'h01);
        expect_read(REG_STATUS, 8'h05, "COMMIT while a commit is in flight");
        expect_read(REG_FREQ_0 + 8'd2, case_freq[C0][23:16] ^ 8'h40, "FREQ_2 written during the commit");
        open_now(C0, 8'hFF);
        commit_finish();
        expect_read(REG_STATUS, 8'h04, "rejection flag after the commit");
        wait_generator();
        ring_write(REG_PERIOD, 8'd0);
        ring_write(REG_COMMIT, 8'h01);
        expect_read(REG_STATUS, 8'h01, "rejection flag after an accepted COMMIT");
        ring_idle(50);
        s = strobe_count;
        strobe_next = cycle + 2;
        wait_strobe(s);
        commit_finish();
        expect_read(REG_STATUS, 8'h00, "flags after the PERIOD 0 commit");

        wait_all();
        expect_status(REG_DROPS, 8'hFF, 8'd0, "drops");
        expect_sat_run("ring_reset");
    endtask

    task automatic run_core_reset();
        int s;

        watchdog_at = 600000;
        load_case(C0);
        expect_status(REG_STATUS, 8'h03, 8'h02, "flags after power-up");
        single_occasion(C0, 8'd100);
        expect_status(REG_STATUS, 8'h03, 8'h00, "flags after the first commit");

        // reset in the capture
        wait_cycles(30000);
        checks++;
        if (!gen_on)
            fail("the c0 capture ended before the core reset");
        core_reset_pulse(64);
        expect_status(REG_STATUS, 8'h03, 8'h02, "flags after a core reset");
        expect_read(REG_ID, 8'hA7, "ID after a core reset");
        ring_write(REG_FORMAT, 8'h5C);
        expect_read(REG_FORMAT, 8'h5C, "FORMAT after a core reset");

        // PERIOD is back to 0, so a strobe opens nothing. An occasion opened
        // here by mistake would stay open and drop the next one.
        open_now(C0, 8'h00);
        wait_cycles(20000);
        gen_on = 1'b0;

        // reset in the readout
        single_occasion(C0, 8'd100);
        expect_status(REG_STATUS, 8'h02, 8'h00, "core-reset flag after the commit");
        wait_bins(2, 300);
        checks++;
        if (occ_left[2] == 0)
            fail("the c0 readout ended before the core reset");
        $display("core reset after %0d bins of the readout", occ_bins[2]);

        // The commit is written while the core is in reset, and the strobe
        // comes in the first cycle after the reset ends.
        core_low_at = cycle + 1;
        core_high_at = cycle + 3001;
        wait_cycles(8);
        configure(C0, 8'd100);
        ring_write(REG_COMMIT, 8'h01);
        checks++;
        if (cycle > core_high_at - 200)
            fail("the commit was not written well inside the core reset");
        s = strobe_count;
        plan_case[s] = C0;
        plan_mask[s] = 8'hFF;
        strobe_next = core_high_at + 2;
        wait_strobe(s);
        commit_finish();
        expect_status(REG_STATUS, 8'h03, 8'h00, "flags after the commit that waited out the reset");

        wait_all();
        checks++;
        if (reset_low_checked < 3000)
            fail($sformatf("tvalid checked in only %0d reset cycles", reset_low_checked));
        expect_status(REG_DROPS, 8'hFF, 8'd0, "drops");
        expect_sat_run("core_reset");
    endtask

    // b4tone is the one case whose first pass shifts words that are not all
    // even. Its samples end about 180,000 cycles before strobe 1, so the run
    // takes as many cycles as it did with c0.
    task automatic run_short_formats();
        watchdog_at = 1400000;
        load_case(B4TONE);
        load_case(A1);
        configure(B4TONE, 8'd1);
        commit_start();
        strobe_every = STROBE_CYCLES;
        open_now(B4TONE, 8'hFF);
        commit_finish();
        wait_generator();

        configure(A1, 8'd1);
        commit_start();
        checks++;
        if (strobe_count != 1)
            fail("strobe 1 came before a1 was committed");
        plan_case[1] = A1;
        plan_mask[1] = 8'hFF;
        wait_strobe(1);
        strobe_every = 0;
        strobe_next = -1;
        commit_finish();

        wait_all();
        expect_status(REG_DROPS, 8'hFF, 8'd0, "drops");
        expect_sat_run("short_formats");
    endtask
