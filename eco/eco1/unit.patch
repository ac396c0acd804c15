--- a/tests/unit/cfg/cfg_tb.sv
+++ b/tests/unit/cfg/cfg_tb.sv
@@ -10,6 +10,8 @@
     localparam logic [7:0] DROPS = 8'h0A;
     localparam logic [7:0] SAT_LO = 8'h0B;
     localparam logic [7:0] SAT_HI = 8'h0C;
+    localparam logic [7:0] SAT_HELD = 8'h0D;
+    localparam logic [7:0] REVISION = 8'h0E;
     localparam logic [7:0] ID = 8'h0F;
     localparam logic [62:0] SETTINGS_RESET = 63'h800;
 
@@ -404,6 +406,8 @@
         ring_read(DROPS, 8'h00);
         ring_read(SAT_LO, 8'h00);
         ring_read(SAT_HI, 8'h00);
+        ring_read(SAT_HELD, 8'h00);
+        ring_read(REVISION, 8'h01);
         ring_read(ID, 8'hA7);
         ring_read(COMMIT, 8'h00);
 
@@ -417,9 +421,11 @@
         ring_write(STATUS, 8'hFF);
         ring_write(DROPS, 8'hFF);
         ring_read(STATUS, 8'h02);
-        ring_write(8'h0D, 8'h55);
-        ring_read(8'h0D, 8'h00);
-        ring_read(8'h0E, 8'h00);
+        // SAT_HELD and REVISION are read-only, and SAT was 0 at the last SAT_LO read
+        ring_write(SAT_HELD, 8'h55);
+        ring_write(REVISION, 8'hAA);
+        ring_read(SAT_HELD, 8'h00);
+        ring_read(REVISION, 8'h01);
         ring_read(8'h10, 8'h00);
         ring_read(8'h88, 8'h00);
         ring_read(8'hFF, 8'h00);
@@ -463,6 +469,7 @@
         ring_wait(20);
         ring_read(DROPS, 8'h5A);
         ring_read(SAT_LO, 8'hEF);
+        ring_read(SAT_HELD, 8'hBE);
         ring_read(SAT_HI, 8'hBE);
         @(negedge core_clk);
         drop_count = 8'hC3;
@@ -471,6 +478,7 @@
         ring_read(DROPS, 8'hC3);
         ring_read(SAT_LO, 8'h34);
         ring_read(SAT_HI, 8'h12);
+        ring_read(SAT_HELD, 8'h12);
         ring_read(STATUS, 8'h02);
 
         $display("commit and load");
@@ -585,6 +593,9 @@
         check(active_settings === second_settings, "a ring reset leaves the active settings");
         ring_read(STATUS, 8'h00);
         ring_read(DROPS, 8'hC3);
+        ring_read(SAT_HELD, 8'h00);
+        ring_read(SAT_LO, 8'h34);
+        ring_read(SAT_HELD, 8'h12);
 
         $display("frame in the first cycle after a ring reset");
         queue_idle(3, 1'b1);
--- a/tests/unit/cfg/run.sh
+++ b/tests/unit/cfg/run.sh
@@ -19,6 +19,10 @@
     -Wno-DECLFILENAME -Wno-LATCH \
     --top-module cfg_tb -Mdir "$out/obj" \
     tests/unit/cfg/cfg_tb.sv rtl/cfg_ring.v rtl/cfg_sync.v $wrappers > "$out/build.log"
+verilator --binary --timing -j 2 --timescale 1ps/1ps --x-initial unique --sched-zero-delay \
+    -Wno-DECLFILENAME -Wno-LATCH \
+    --top-module sat_read_tb -Mdir "$out/sat_read_obj" \
+    tests/unit/cfg/sat_read_tb.sv rtl/cfg_ring.v $wrappers > "$out/sat_read_build.log"
 
 # two runs with different clock phases and start states
 status=0
@@ -29,4 +33,9 @@
 }
 run phase_a 1 0 0
 run phase_b 7 3170 611
+
+# the ring node alone, its status handshake driven by the bench
+echo "run sat_read"
+timeout 60 "$out/sat_read_obj/Vsat_read_tb" +verilator+rand+reset+2 +verilator+seed+3 \
+    | tee "$out/sat_read.log" || status=1
 exit $status
--- a/tests/unit/cfg/sat_read_tb.sv
+++ b/tests/unit/cfg/sat_read_tb.sv
@@ -0,0 +1,305 @@
+// Unit testbench of the held SAT byte and REVISION in the ring node
+`timescale 1ps/1ps
+
+module sat_read_tb;
+
+    localparam logic [7:0] WRITE = 8'h01;
+    localparam logic [7:0] READ = 8'h02;
+    localparam logic [7:0] FORMAT = 8'h01;
+    localparam logic [7:0] DROPS = 8'h0A;
+    localparam logic [7:0] SAT_LO = 8'h0B;
+    localparam logic [7:0] SAT_HI = 8'h0C;
+    localparam logic [7:0] SAT_HELD = 8'h0D;
+    localparam logic [7:0] REVISION = 8'h0E;
+    localparam logic [7:0] ID = 8'h0F;
+
+    int passed = 0;
+    int failed = 0;
+
+    function automatic void check(input bit ok, input string what);
+        if (ok) begin
+            passed++;
+        end else begin
+            failed++;
+            $display("FAIL at %0t ps: %s", $time, what);
+        end
+    endfunction
+
+    // ring clock
+    logic ring_clk = 1'b0;
+
+    always #5000 ring_clk = ~ring_clk;
+
+    // unit under test
+    logic        ring_reset = 1'b1;
+    logic        ring_in_frame = 1'b0;
+    logic [7:0]  ring_in_data = 8'h00;
+    wire         ring_out_frame;
+    wire  [7:0]  ring_out_data;
+    wire  [62:0] staged_settings;
+    wire         commit_req;
+    logic [24:0] status_data = 25'd0;
+    logic        status_req = 1'b0;
+    wire         status_ack;
+
+    cfg_ring u_cfg_ring (
+        .clk             (ring_clk),
+        .reset           (ring_reset),
+        .test_en         (1'b0),
+        .ring_in_frame   (ring_in_frame),
+        .ring_in_data    (ring_in_data),
+        .ring_out_frame  (ring_out_frame),
+        .ring_out_data   (ring_out_data),
+        .staged_settings (staged_settings),
+        .commit_req      (commit_req),
+        .commit_ack      (1'b0),
+        .status_data     (status_data),
+        .status_req      (status_req),
+        .status_ack      (status_ack)
+    );
+
+    // ring frames
+    // Every byte is driven at the falling edge and comes back on ring_out at
+    // the next one. Each task returns at a falling edge, with the frame
+    // marker low, so that the next frame starts armed.
+    task automatic ring_frame(input logic [7:0] hop, input logic [7:0] command, input logic [7:0] address,
+                              input logic [7:0] data, output logic [31:0] back);
+        logic [7:0] bytes [4];
+        bit         marker_ok = 1'b1;
+        bytes = '{hop, command, address, data};
+        back = 32'h0;
+        for (int i = 0; i <= 4; i++) begin
+            @(negedge ring_clk);
+            if (i > 0) begin
+                back = {back[23:0], ring_out_data};
+                marker_ok &= (ring_out_frame === 1'b1);
+            end
+            ring_in_frame = (i < 4);
+            ring_in_data = (i < 4) ? bytes[i] : 8'($urandom);
+        end
+        check(marker_ok, $sformatf("ring_out_frame high with every byte of frame %02h %02h %02h", hop, command, address));
+    endtask
+
+    task automatic ring_read(input logic [7:0] address, output logic [7:0] value);
+        logic [31:0] back;
+        ring_frame(8'h00, READ, address, 8'($urandom), back);
+        check(back[31:8] === {8'hFF, READ, address},
+              $sformatf("read of %02h came back as %08h", address, back));
+        value = back[7:0];
+    endtask
+
+    task automatic expect_read(input logic [7:0] address, input logic [7:0] want, input string what);
+        logic [7:0] value;
+        ring_read(address, value);
+        check(value === want, $sformatf("%s: register %02h reads %02h, expected %02h", what, address, value, want));
+    endtask
+
+    task automatic ring_write(input logic [7:0] address, input logic [7:0] data);
+        logic [31:0] back;
+        ring_frame(8'h00, WRITE, address, data, back);
+        check(back === {8'hFF, WRITE, address, data},
+              $sformatf("write of %02h to %02h came back as %08h", data, address, back));
+    endtask
+
+    task automatic ring_reset_cycles(input int cycles);
+        ring_reset = 1'b1;
+        repeat (cycles) @(negedge ring_clk);
+        ring_reset = 1'b0;
+        repeat (2) @(negedge ring_clk);
+    endtask
+
+    // core side of the status handshake
+    // A four-phase transfer as the core makes it: the word holds still while
+    // the request is high. The ring takes the word at the third rising edge
+    // after the request rises, together with its acknowledge.
+    logic [7:0] drops = 8'h00;
+
+    task automatic status_send(input logic [15:0] sat);
+        int cycles = 0;
+        drops = 8'($urandom);
+        status_data = {sat, drops, 1'b0};
+        status_req = 1'b1;
+        while (status_ack !== 1'b1 && cycles < 10) begin
+            @(negedge ring_clk);
+            cycles++;
+        end
+        check(status_ack === 1'b1, "status acknowledge rises");
+        status_req = 1'b0;
+        cycles = 0;
+        while (status_ack !== 1'b0 && cycles < 10) begin
+            @(negedge ring_clk);
+            cycles++;
+        end
+        check(status_ack === 1'b0, "status acknowledge falls");
+    endtask
+
+    // SAT_LO read with the copy at old_count, a transfer of new_count, then
+    // SAT_HELD and SAT_HI. The bytes from SAT_LO and SAT_HELD must give
+    // old_count, and SAT_HI still gives the live copy.
+    task automatic lo_then_held(input logic [15:0] old_count, input logic [15:0] new_count);
+        logic [7:0] low;
+        logic [7:0] held;
+        logic [7:0] high;
+        status_send(old_count);
+        ring_read(SAT_LO, low);
+        status_send(new_count);
+        ring_read(SAT_HELD, held);
+        ring_read(SAT_HI, high);
+        check({held, low} === old_count,
+              $sformatf("SAT_LO then SAT_HELD read %04h, expected %04h (%04h after the read)", {held, low}, old_count, new_count));
+        check(high === new_count[15:8], $sformatf("SAT_HI reads %02h, expected the live %02h", high, new_count[15:8]));
+    endtask
+
+    initial begin
+        #2ms;
+        $display("FAIL: time-out");
+        $display("%0d passed, %0d failed", passed, failed + 1);
+        $fatal(1, "time-out");
+    end
+
+    logic [15:0] old_count;
+    logic [15:0] new_count;
+    logic [15:0] expected;
+    logic [15:0] count;
+    logic [7:0]  low;
+    logic [7:0]  held;
+    logic [7:0]  high;
+    logic [31:0] back;
+
+    initial begin
+        repeat (4) @(negedge ring_clk);
+        ring_reset = 1'b0;
+        repeat (2) @(negedge ring_clk);
+
+        $display("reset values");
+        expect_read(REVISION, 8'h01, "REVISION");
+        expect_read(SAT_HELD, 8'h00, "SAT_HELD after reset");
+        expect_read(ID, 8'hA7, "ID");
+        status_send(16'hA5C3);
+        expect_read(SAT_HI, 8'hA5, "SAT_HI after a status transfer");
+        expect_read(DROPS, drops, "DROPS after a status transfer");
+        expect_read(SAT_HELD, 8'h00, "SAT_HELD before any SAT_LO read");
+
+        $display("frames that are no SAT_LO read");
+        ring_write(SAT_LO, 8'h5A);
+        ring_frame(8'h01, READ, SAT_LO, 8'h3C, back);
+        check(back === {8'h00, READ, SAT_LO, 8'h3C}, $sformatf("SAT_LO read for the next node came back as %08h", back));
+        ring_frame(8'h00, 8'h03, SAT_LO, 8'h3C, back);
+        check(back === {8'hFF, 8'h03, SAT_LO, 8'h3C}, $sformatf("command 03 at SAT_LO came back as %08h", back));
+        expect_read(8'h8B, 8'h00, "SAT_LO with bit 7 set");
+        expect_read(8'h1B, 8'h00, "SAT_LO with bit 4 set");
+        expect_read(SAT_HI, 8'hA5, "SAT_HI");
+        expect_read(SAT_HELD, 8'h00, "SAT_HELD after frames that are no SAT_LO read");
+
+        // The top-level testbench reaches no output saturation, so SAT is 0
+        // in all its runs. We drive the status handshake of the ring node
+        // directly here to set counts that carry between the two byte reads.
+        $display("count carried into bit 8 between the byte reads");
+        lo_then_held(16'h00FF, 16'h0102);
+        lo_then_held(16'h12FF, 16'h1302);
+        lo_then_held(16'h7FFE, 16'h8001);
+        lo_then_held(16'hFEFF, 16'hFFFF);
+        lo_then_held(16'hFFF0, 16'hFFFF);
+
+        $display("SAT_LO then SAT_HI, and SAT_HI then SAT_LO, as before");
+        status_send(16'h00FF);
+        ring_read(SAT_LO, low);
+        status_send(16'h0102);
+        ring_read(SAT_HI, high);
+        check({high, low} === 16'h01FF, $sformatf("SAT_LO then SAT_HI read %04h, expected 01ff", {high, low}));
+        status_send(16'h00FF);
+        ring_read(SAT_HI, high);
+        status_send(16'h0102);
+        ring_read(SAT_LO, low);
+        check({high, low} === 16'h0002, $sformatf("SAT_HI then SAT_LO read %04h, expected 0002", {high, low}));
+        expect_read(SAT_HELD, 8'h01, "SAT_HELD after SAT_HI then SAT_LO");
+
+        $display("SAT_HELD before SAT_LO");
+        status_send(16'h3456);
+        expect_read(SAT_LO, 8'h56, "SAT_LO");
+        status_send(16'h4567);
+        expect_read(SAT_HELD, 8'h34, "SAT_HELD before the next SAT_LO read");
+        expect_read(SAT_LO, 8'h67, "SAT_LO after a transfer");
+        expect_read(SAT_HELD, 8'h45, "SAT_HELD after the next SAT_LO read");
+        expect_read(SAT_HELD, 8'h45, "SAT_HELD read twice");
+
+        $display("SAT_HI polled alone");
+        count = 16'h04F0;
+        for (int i = 0; i < 6; i++) begin
+            count += 16'h0123;
+            status_send(count);
+            expect_read(SAT_HI, count[15:8], "SAT_HI polled alone");
+        end
+        expect_read(SAT_HELD, 8'h45, "SAT_HELD after SAT_HI polls and transfers");
+
+        // With the request raised at the falling edge at offset 2 from the
+        // frame's first byte, the ring takes the new word at the edge that
+        // takes the data byte of the SAT_LO read. The read and the held byte
+        // must then both come from the copy before the transfer.
+        $display("status transfer around the cycle of the SAT_LO read");
+        for (int offset = 0; offset <= 4; offset++) begin
+            old_count = 16'h20FF + 16'(offset) * 16'h0200;
+            new_count = old_count + 16'd3;
+            expected = (offset < 2) ? new_count : old_count;
+            status_send(old_count);
+            fork
+                ring_read(SAT_LO, low);
+                begin
+                    repeat (offset) @(negedge ring_clk);
+                    status_send(new_count);
+                end
+            join
+            check(low === expected[7:0],
+                  $sformatf("SAT_LO reads %02h with the transfer at offset %0d, expected %02h", low, offset, expected[7:0]));
+            ring_read(SAT_HELD, held);
+            check({held, low} === expected,
+                  $sformatf("SAT_LO then SAT_HELD read %04h, expected %04h, with the transfer at offset %0d",
+                            {held, low}, expected, offset));
+            expect_read(SAT_HI, new_count[15:8], "SAT_HI after the transfer");
+        end
+
+        $display("ring reset between SAT_LO and SAT_HELD");
+        status_send(16'h5A3C);
+        expect_read(SAT_LO, 8'h3C, "SAT_LO before the ring reset");
+        expect_read(SAT_HELD, 8'h5A, "SAT_HELD before the ring reset");
+        ring_reset_cycles(3);
+        expect_read(SAT_HELD, 8'h00, "SAT_HELD after a ring reset");
+        expect_read(SAT_HI, 8'h00, "SAT_HI after a ring reset");
+        status_send(16'h6B4D);
+        expect_read(SAT_HELD, 8'h00, "SAT_HELD after a ring reset and a transfer");
+        expect_read(SAT_LO, 8'h4D, "SAT_LO after the ring reset");
+        expect_read(SAT_HELD, 8'h6B, "SAT_HELD after the first SAT_LO read since the ring reset");
+
+        $display("writes to SAT_HELD and REVISION");
+        status_send(16'h9E71);
+        expect_read(SAT_LO, 8'h71, "SAT_LO");
+        ring_write(SAT_HELD, 8'h55);
+        ring_write(REVISION, 8'hFE);
+        ring_write(SAT_HELD, 8'h00);
+        ring_write(REVISION, 8'h00);
+        expect_read(SAT_HELD, 8'h9E, "SAT_HELD after writes to it");
+        expect_read(REVISION, 8'h01, "REVISION after writes to it");
+        expect_read(SAT_HI, 8'h9E, "SAT_HI after writes to 0D and 0E");
+        for (int r = 0; r < 8; r++)
+            expect_read(8'(r), (8'(r) == FORMAT) ? 8'h10 : 8'h00, "settings after writes to 0B, 0D and 0E");
+        expect_read(8'h8D, 8'h00, "SAT_HELD with bit 7 set");
+        expect_read(8'h8E, 8'h00, "REVISION with bit 7 set");
+        expect_read(8'h1E, 8'h00, "REVISION with bit 4 set");
+        expect_read(ID, 8'hA7, "ID");
+        check(commit_req === 1'b0, "no commit request from writes to 0D and 0E");
+
+        $display("random counts");
+        for (int i = 0; i < 40; i++) begin
+            old_count = 16'($urandom);
+            new_count = old_count + 16'($urandom_range(1, 700));
+            lo_then_held(old_count, new_count);
+        end
+
+        repeat (4) @(negedge ring_clk);
+        $display("%0d passed, %0d failed", passed, failed);
+        if (failed != 0)
+            $fatal(1, "unit test failed");
+        $finish;
+    end
+
+endmodule
--- a/tests/unit/cfg/sat_selftest.sh
+++ b/tests/unit/cfg/sat_selftest.sh
@@ -0,0 +1,83 @@
+#!/bin/bash
+# The SAT read bench must pass on the ring node as it is and fail on every
+# faulty copy of its held byte and REVISION.
+set -uo pipefail
+
+root=$(cd "$(dirname "$0")/../../.." && pwd)
+cd "$root"
+here=tests/unit/cfg
+out=build/unit/sat_selftest
+rm -rf $out
+mkdir -p $out
+
+wrappers="rtl/sync_2ff.v rtl/clock_gate.v tb/models/icg_cell.v"
+
+# faulty copies
+python3 - rtl/cfg_ring.v $out <<'EOF' || exit 1
+import os, sys
+
+source, out = sys.argv[1], sys.argv[2]
+text = open(source).read()
+
+capture = "        else if (sat_lo_read)\n            sat_held <= status_copy[24:17];\n"
+faults = {
+    "none": [],
+    "held_live": [("read_value = sat_held;", "read_value = status_copy[24:17];")],
+    "held_never": [("else if (sat_lo_read)", "else if (1'b0)")],
+    "held_any_read": [("sat_lo_read = read_strobe & (address == SAT_LO);", "sat_lo_read = read_strobe;")],
+    "held_any_frame": [("sat_lo_read = read_strobe & (address == SAT_LO);",
+                        "sat_lo_read = data_byte & (address == SAT_LO);")],
+    "held_low_nibble": [("sat_lo_read = read_strobe & (address == SAT_LO);",
+                         "sat_lo_read = read_strobe & (address[3:0] == SAT_LO[3:0]);")],
+    "held_newest": [("sat_held <= status_copy[24:17];",
+                     "sat_held <= (status_req_seen && !status_ack) ? status_data[24:17] : status_copy[24:17];")],
+    "held_late": [("reg [7:0] sat_held;\n",
+                   "reg [7:0] sat_held;\n    reg       sat_lo_late;\n\n"
+                   "    always @(posedge clk)\n        sat_lo_late <= sat_lo_read;\n"),
+                  ("else if (sat_lo_read)", "else if (sat_lo_late)")],
+    "held_no_reset": [("sat_held <= 8'h00;", "sat_held <= sat_held;")],
+    "held_written": [(capture, capture + "        else if (write_strobe && address == SAT_HELD)\n"
+                                          "            sat_held <= ring_in_data;\n")],
+    "revision_value": [("REVISION_VALUE = 8'h01;", "REVISION_VALUE = 8'h03;")],
+    "revision_alias": [("            REVISION:\n", "            REVISION, 8'h8E:\n")],
+}
+
+for name, edits in faults.items():
+    faulty = text
+    for old, new in edits:
+        if faulty.count(old) != 1:
+            sys.exit(f"{name}: '{old.strip()}' is not in {source} exactly once")
+        faulty = faulty.replace(old, new)
+    os.makedirs(f"{out}/{name}")
+    open(f"{out}/{name}/cfg_ring.v", "w").write(faulty)
+    print(name, file=open(f"{out}/faults.txt", "a"))
+EOF
+
+status=0
+for fault in $(cat $out/faults.txt); do
+    dir=$out/$fault
+    if ! verilator --binary --timing -j 2 --timescale 1ps/1ps --x-initial unique --sched-zero-delay \
+        -Wno-DECLFILENAME -Wno-LATCH --top-module sat_read_tb -Mdir $dir/obj \
+        $here/sat_read_tb.sv $dir/cfg_ring.v $wrappers > $dir/build.log 2>&1; then
+        echo "$fault: the bench did not build"
+        status=1
+        continue
+    fi
+    timeout 60 $dir/obj/Vsat_read_tb +verilator+rand+reset+2 +verilator+seed+3 > $dir/run.log 2>&1
+    result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' $dir/run.log || echo "no closing line")
+    first=$(grep -m 1 '^FAIL' $dir/run.log)
+    if [ "$fault" = none ]; then
+        [[ "$result" =~ \ 0\ failed$ ]] || status=1
+    elif [[ ! "$result" =~ \ [1-9][0-9]*\ failed$ ]]; then
+        status=1
+        first="not caught"
+    fi
+    echo "$fault: $result; ${first:-no FAIL line}"
+done
+
+if [ $status -eq 0 ]; then
+    echo "SAT read self-test: the bench passes on the ring node and catches every faulty copy"
+else
+    echo "SAT read self-test failed"
+fi
+exit $status
