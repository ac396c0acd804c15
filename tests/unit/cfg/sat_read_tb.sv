// Unit testbench of the held SAT byte and REVISION in the ring node
`timescale 1ps/1ps

module sat_read_tb;

    localparam logic [7:0] WRITE = 8'h01;
    localparam logic [7:0] READ = 8'h02;
    localparam logic [7:0] FORMAT = 8'h01;
    localparam logic [7:0] DROPS = 8'h0A;
    localparam logic [7:0] SAT_LO = 8'h0B;
    localparam logic [7:0] SAT_HI = 8'h0C;
    localparam logic [7:0] SAT_HELD = 8'h0D;
    localparam logic [7:0] REVISION = 8'h0E;
    localparam logic [7:0] ID = 8'h0F;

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

    // ring clock
    logic ring_clk = 1'b0;

    always #5000 ring_clk = ~ring_clk;

    // unit under test
    logic        ring_reset = 1'b1;
    logic        ring_in_frame = 1'b0;
    logic [7:0]  ring_in_data = 8'h00;
    wire         ring_out_frame;
    wire  [7:0]  ring_out_data;
    wire  [62:0] staged_settings;
    wire         commit_req;
    logic [24:0] status_data = 25'd0;
    logic        status_req = 1'b0;
    wire         status_ack;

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
        .commit_ack      (1'b0),
        .status_data     (status_data),
        .status_req      (status_req),
        .status_ack      (status_ack)
    );

    // ring frames
    // Every byte is driven at the falling edge and comes back on ring_out at
    // the next one. Each task returns at a falling edge, with the frame
    // marker low, so that the next frame starts armed.
    task automatic ring_frame(input logic [7:0] hop, input logic [7:0] command, input logic [7:0] address,
                              input logic [7:0] data, output logic [31:0] back);
        logic [7:0] bytes [4];
        bit         marker_ok = 1'b1;
        bytes = '{hop, command, address, data};
        back = 32'h0;
        for (int i = 0; i <= 4; i++) begin
            @(negedge ring_clk);
            if (i > 0) begin
                back = {back[23:0], ring_out_data};
                marker_ok &= (ring_out_frame === 1'b1);
            end
            ring_in_frame = (i < 4);
            ring_in_data = (i < 4) ? bytes[i] : 8'($urandom);
        end
        check(marker_ok, $sformatf("ring_out_frame high with every byte of frame %02h %02h %02h", hop, command, address));
    endtask

    task automatic ring_read(input logic [7:0] address, output logic [7:0] value);
        logic [31:0] back;
        ring_frame(8'h00, READ, address, 8'($urandom), back);
        check(back[31:8] === {8'hFF, READ, address},
              $sformatf("read of %02h came back as %08h", address, back));
        value = back[7:0];
    endtask

    task automatic expect_read(input logic [7:0] address, input logic [7:0] want, input string what);
        logic [7:0] value;
        ring_read(address, value);
        check(value === want, $sformatf("%s: register %02h reads %02h, expected %02h", what, address, value, want));
    endtask

    task automatic ring_write(input logic [7:0] address, input logic [7:0] data);
        logic [31:0] back;
        ring_frame(8'h00, WRITE, address, data, back);
        check(back === {8'hFF, WRITE, address, data},
              $sformatf("write of %02h to %02h came back as %08h", data, address, back));
    endtask

    task automatic ring_reset_cycles(input int cycles);
        ring_reset = 1'b1;
        repeat (cycles) @(negedge ring_clk);
        ring_reset = 1'b0;
        repeat (2) @(negedge ring_clk);
    endtask

    // core side of the status handshake
    // A four-phase transfer as the core makes it: the word holds still while
    // the request is high. The ring takes the word at the third rising edge
    // after the request rises, together with its acknowledge.
    logic [7:0] drops = 8'h00;

    task automatic status_send(input logic [15:0] sat);
        int cycles = 0;
        drops = 8'($urandom);
        status_data = {sat, drops, 1'b0};
        status_req = 1'b1;
        while (status_ack !== 1'b1 && cycles < 10) begin
            @(negedge ring_clk);
            cycles++;
        end
        check(status_ack === 1'b1, "status acknowledge rises");
        status_req = 1'b0;
        cycles = 0;
        while (status_ack !== 1'b0 && cycles < 10) begin
            @(negedge ring_clk);
            cycles++;
        end
        check(status_ack === 1'b0, "status acknowledge falls");
    endtask

    // SAT_LO read with the copy at old_count, a transfer of new_count, then
    // SAT_HELD and SAT_HI. The bytes from SAT_LO and SAT_HELD must give
    // old_count, and SAT_HI still gives the live copy.
    task automatic lo_then_held(input logic [15:0] old_count, input logic [15:0] new_count);
        logic [7:0] low;
        logic [7:0] held;
        logic [7:0] high;
        status_send(old_count);
        ring_read(SAT_LO, low);
        status_send(new_count);
        ring_read(SAT_HELD, held);
        ring_read(SAT_HI, high);
        check({held, low} === old_count,
              $sformatf("SAT_LO then SAT_HELD read %04h, expected %04h (%04h after the read)", {held, low}, old_count, new_count));
        check(high === new_count[15:8], $sformatf("SAT_HI reads %02h, expected the live %02h", high, new_count[15:8]));
    endtask

    initial begin
        #2ms;
        $display("FAIL: time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "time-out");
    end

    logic [15:0] old_count;
    logic [15:0] new_count;
    logic [15:0] expected;
    logic [15:0] count;
    logic [7:0]  low;
    logic [7:0]  held;
    logic [7:0]  high;
    logic [31:0] back;

    initial begin
        repeat (4) @(negedge ring_clk);
        ring_reset = 1'b0;
        repeat (2) @(negedge ring_clk);

        $display("reset values");
        expect_read(REVISION, 8'h01, "REVISION");
        expect_read(SAT_HELD, 8'h00, "SAT_HELD after reset");
        expect_read(ID, 8'hA7, "ID");
        status_send(16'hA5C3);
        expect_read(SAT_HI, 8'hA5, "SAT_HI after a status transfer");
        expect_read(DROPS, drops, "DROPS after a status transfer");
        expect_read(SAT_HELD, 8'h00, "SAT_HELD before any SAT_LO read");

        $display("frames that are no SAT_LO read");
        ring_write(SAT_LO, 8'h5A);
        ring_frame(8'h01, READ, SAT_LO, 8'h3C, back);
        check(back === {8'h00, READ, SAT_LO, 8'h3C}, $sformatf("SAT_LO read for the next node came back as %08h", back));
        ring_frame(8'h00, 8'h03, SAT_LO, 8'h3C, back);
        check(back === {8'hFF, 8'h03, SAT_LO, 8'h3C}, $sformatf("command 03 at SAT_LO came back as %08h", back));
        expect_read(8'h8B, 8'h00, "SAT_LO with bit 7 set");
        expect_read(8'h1B, 8'h00, "SAT_LO with bit 4 set");
        expect_read(SAT_HI, 8'hA5, "SAT_HI");
        expect_read(SAT_HELD, 8'h00, "SAT_HELD after frames that are no SAT_LO read");

        // The top-level testbench reaches no output saturation, so SAT is 0
        // in all its runs. We drive the status handshake of the ring node
        // directly here to set counts that carry between the two byte reads.
        $display("count carried into bit 8 between the byte reads");
        lo_then_held(16'h00FF, 16'h0102);
        lo_then_held(16'h12FF, 16'h1302);
        lo_then_held(16'h7FFE, 16'h8001);
        lo_then_held(16'hFEFF, 16'hFFFF);
        lo_then_held(16'hFFF0, 16'hFFFF);

        $display("SAT_LO then SAT_HI, and SAT_HI then SAT_LO, as before");
        status_send(16'h00FF);
        ring_read(SAT_LO, low);
        status_send(16'h0102);
        ring_read(SAT_HI, high);
        check({high, low} === 16'h01FF, $sformatf("SAT_LO then SAT_HI read %04h, expected 01ff", {high, low}));
        status_send(16'h00FF);
        ring_read(SAT_HI, high);
        status_send(16'h0102);
        ring_read(SAT_LO, low);
        check({high, low} === 16'h0002, $sformatf("SAT_HI then SAT_LO read %04h, expected 0002", {high, low}));
        expect_read(SAT_HELD, 8'h01, "SAT_HELD after SAT_HI then SAT_LO");

        $display("SAT_HELD before SAT_LO");
        status_send(16'h3456);
        expect_read(SAT_LO, 8'h56, "SAT_LO");
        status_send(16'h4567);
        expect_read(SAT_HELD, 8'h34, "SAT_HELD before the next SAT_LO read");
        expect_read(SAT_LO, 8'h67, "SAT_LO after a transfer");
        expect_read(SAT_HELD, 8'h45, "SAT_HELD after the next SAT_LO read");
        expect_read(SAT_HELD, 8'h45, "SAT_HELD read twice");

        $display("SAT_HI polled alone");
        count = 16'h04F0;
        for (int i = 0; i < 6; i++) begin
            count += 16'h0123;
            status_send(count);
            expect_read(SAT_HI, count[15:8], "SAT_HI polled alone");
        end
        expect_read(SAT_HELD, 8'h45, "SAT_HELD after SAT_HI polls and transfers");

        // With the request raised at the falling edge at offset 2 from the
        // frame's first byte, the ring takes the new word at the edge that
        // takes the data byte of the SAT_LO read. The read and the held byte
        // must then both come from the copy before the transfer.
        $display("status transfer around the cycle of the SAT_LO read");
        for (int offset = 0; offset <= 4; offset++) begin
            old_count = 16'h20FF + 16'(offset) * 16'h0200;
            new_count = old_count + 16'd3;
            expected = (offset < 2) ? new_count : old_count;
            status_send(old_count);
            fork
                ring_read(SAT_LO, low);
                begin
                    repeat (offset) @(negedge ring_clk);
                    status_send(new_count);
                end
            join
            check(low === expected[7:0],
                  $sformatf("SAT_LO reads %02h with the transfer at offset %0d, expected %02h", low, offset, expected[7:0]));
            ring_read(SAT_HELD, held);
            check({held, low} === expected,
                  $sformatf("SAT_LO then SAT_HELD read %04h, expected %04h, with the transfer at offset %0d",
                            {held, low}, expected, offset));
            expect_read(SAT_HI, new_count[15:8], "SAT_HI after the transfer");
        end

        $display("ring reset between SAT_LO and SAT_HELD");
        status_send(16'h5A3C);
        expect_read(SAT_LO, 8'h3C, "SAT_LO before the ring reset");
        expect_read(SAT_HELD, 8'h5A, "SAT_HELD before the ring reset");
        ring_reset_cycles(3);
        expect_read(SAT_HELD, 8'h00, "SAT_HELD after a ring reset");
        expect_read(SAT_HI, 8'h00, "SAT_HI after a ring reset");
        status_send(16'h6B4D);
        expect_read(SAT_HELD, 8'h00, "SAT_HELD after a ring reset and a transfer");
        expect_read(SAT_LO, 8'h4D, "SAT_LO after the ring reset");
        expect_read(SAT_HELD, 8'h6B, "SAT_HELD after the first SAT_LO read since the ring reset");

        $display("writes to SAT_HELD and REVISION");
        status_send(16'h9E71);
        expect_read(SAT_LO, 8'h71, "SAT_LO");
        ring_write(SAT_HELD, 8'h55);
        ring_write(REVISION, 8'hFE);
        ring_write(SAT_HELD, 8'h00);
        ring_write(REVISION, 8'h00);
        expect_read(SAT_HELD, 8'h9E, "SAT_HELD after writes to it");
        expect_read(REVISION, 8'h01, "REVISION after writes to it");
        expect_read(SAT_HI, 8'h9E, "SAT_HI after writes to 0D and 0E");
        for (int r = 0; r < 8; r++)
            expect_read(8'(r), (8'(r) == FORMAT) ? 8'h10 : 8'h00, "settings after writes to 0B, 0D and 0E");
        expect_read(8'h8D, 8'h00, "SAT_HELD with bit 7 set");
        expect_read(8'h8E, 8'h00, "REVISION with bit 7 set");
        expect_read(8'h1E, 8'h00, "REVISION with bit 4 set");
        expect_read(ID, 8'hA7, "ID");
        check(commit_req === 1'b0, "no commit request from writes to 0D and 0E");

        $display("random counts");
        for (int i = 0; i < 40; i++) begin
            old_count = 16'($urandom);
            new_count = old_count + 16'($urandom_range(1, 700));
            lo_then_held(old_count, new_count);
        end

        repeat (4) @(negedge ring_clk);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "unit test failed");
        $finish;
    end

endmodule
