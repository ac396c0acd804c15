--- a/tb/README.rst
+++ b/tb/README.rst
@@ -86,16 +86,18 @@
                    samples, finds the first half busy and is dropped for
                    every antenna (DROPS rises by 8), and the held bins stay
                    bit-exact.
-ring_reset         Register map and reset values, frames for further nodes and
+ring_reset         Register map and reset values (SAT_HELD 00 and REVISION 01,
+                   both unchanged by writes), frames for further nodes and
                    unknown commands, ring resets released in a frame (no
                    register changes, nothing forwarded), a frame in the first
                    cycle after a ring reset, a ring reset during a commit that
-                   the core never loads (c0 stays active) and during one that
-                   it has loaded (a1 opens), then a new commit (c0), during
-                   which FREQ_2 changes and a second COMMIT is rejected
-                   (STATUS 05, then 04 once c0's commit ends; c0 opens on its
-                   own settings), and a final commit of PERIOD 0, accepted
-                   (STATUS 01), whose strobe opens nothing.
+                   the core never loads (c0 stays active, SAT_HELD reads 00
+                   after it) and during one that it has loaded (a1 opens),
+                   then a new commit (c0), during which FREQ_2 changes and a
+                   second COMMIT is rejected (STATUS 05, then 04 once c0's
+                   commit ends; c0 opens on its own settings), and a final
+                   commit of PERIOD 0, accepted (STATUS 01), whose strobe
+                   opens nothing.
 core_reset         Core resets during a c0 capture and during a c0 readout:
                    tvalid low, STATUS bit 1 set, the ring unaffected, PERIOD 0
                    after the reset. c0 is committed while the core is in reset
@@ -108,9 +110,12 @@
                    one, and both the halving and that shift round odd values.
 ================== ============================================================
 
-Every run also checks DROPS and SAT at its end. Bins are checked only in
-occasions that were not abandoned by a core reset, and SAT only over the
-occasions since the last one.
+Every run reads REVISION (01) and SAT_HELD (00, as no SAT_LO read has come
+yet) after the resets, and checks DROPS and SAT at its end. SAT is read as
+SAT_LO and then SAT_HELD, the high byte held at that SAT_LO read, and the live
+SAT_HI read after them must not be lower. No case saturates, so SAT is 0 in
+every run. Bins are checked only in occasions that were not abandoned by a
+core reset, and SAT only over the occasions since the last one.
 
 The drain is timed from the sequence's last sample, not from the end of the
 capture window. The window's last sample completes the capture's last output
--- a/tb/prach_fe_runs.svh
+++ b/tb/prach_fe_runs.svh
@@ -203,7 +203,14 @@
         for (int r = 2; r < 8; r++)
             expect_read(8'(r), 8'h00, "settings after reset");
         expect_read(REG_COMMIT, 8'h00, "COMMIT");
-        expect_read(8'h0D, 8'h00, "unused address");
+        expect_read(REG_SAT_HELD, 8'h00, "SAT_HELD after reset");
+        expect_read(REG_REVISION, 8'h01, "REVISION");
+        expect_read(8'h10, 8'h00, "unused address");
+        expect_read(8'h8E, 8'h00, "REVISION with bit 7 set");
+        ring_write(REG_SAT_HELD, 8'h55);
+        ring_write(REG_REVISION, 8'hAA);
+        expect_read(REG_SAT_HELD, 8'h00, "SAT_HELD after a write");
+        expect_read(REG_REVISION, 8'h01, "REVISION after a write");
         ring_write(REG_FORMAT, 8'h2B);
         expect_read(REG_FORMAT, 8'h2B, "FORMAT with bit 3");
         ring_write(REG_ID, 8'h55);
@@ -273,7 +280,10 @@
         configure(A1, 8'd1);
         ring_write(REG_COMMIT, 8'h01);
         expect_read(REG_STATUS, 8'h01, "commit in flight");
+        expect_sat(0, 0, "SAT before the ring reset");
         ring_reset_pulse(4);
+        expect_read(REG_SAT_HELD, 8'h00, "SAT_HELD after the ring reset");
+        expect_read(REG_REVISION, 8'h01, "REVISION after the ring reset");
         expect_status(REG_STATUS, 8'h01, 8'h00, "commit flag after the ring reset");
         expect_read(REG_PERIOD, 8'h00, "PERIOD after the ring reset");
         open_now(C0, 8'hFF);
--- a/tb/prach_fe_tb.sv
+++ b/tb/prach_fe_tb.sv
@@ -15,6 +15,8 @@
     localparam bit [7:0] REG_DROPS   = 8'h0A;
     localparam bit [7:0] REG_SAT_LO  = 8'h0B;
     localparam bit [7:0] REG_SAT_HI  = 8'h0C;
+    localparam bit [7:0] REG_SAT_HELD = 8'h0D;
+    localparam bit [7:0] REG_REVISION = 8'h0E;
     localparam bit [7:0] REG_ID      = 8'h0F;
 
     localparam bit [7:0] CMD_WRITE = 8'h01;
@@ -696,15 +698,19 @@
             $display("%s: register %02h reads %02h", what, address, value);
     endtask
 
+    // SAT is read as SAT_LO and then SAT_HELD, which holds the high byte of the
+    // same count. SAT_HI, read last, is live and can only have grown since.
     task automatic expect_sat(int want_low, int want_high, string what);
         bit [7:0] low;
+        bit [7:0] held;
         bit [7:0] high;
         int       polls = 0;
         int       value;
         do begin
             ring_read(REG_SAT_LO, low);
+            ring_read(REG_SAT_HELD, held);
             ring_read(REG_SAT_HI, high);
-            value = {high, low};
+            value = {held, low};
             polls++;
         end while ((value < want_low || value > want_high) && polls < 150);
         checks++;
@@ -712,6 +718,9 @@
             fail($sformatf("%s: SAT reads %0d, expected %0d to %0d", what, value, want_low, want_high));
         else
             $display("%s: SAT %0d", what, value);
+        checks++;
+        if (high < held)
+            fail($sformatf("%s: SAT_HI reads %02h, below the held byte %02h", what, high, held));
     endtask
 
     // settings of a case, then the commit
@@ -930,6 +939,8 @@
         core_high_at = 300;
         wait_until(400);
         expect_read(REG_ID, 8'hA7, "identity");
+        expect_read(REG_REVISION, 8'h01, "revision");
+        expect_read(REG_SAT_HELD, 8'h00, "SAT_HELD before any SAT_LO read");
 
         case (test_name)
             "workload":          run_workload();
