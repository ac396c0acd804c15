--- a/rtl/cfg_ring.v
+++ b/rtl/cfg_ring.v
@@ -3,7 +3,8 @@
 // writes a register or has its data byte replaced by a read. COMMIT copies the
 // shadow registers into the staging registers and offers them to the core by a
 // four-phase handshake, and the core's status comes back by another. A COMMIT
-// while a commit is in flight is rejected and flagged in STATUS.
+// while a commit is in flight is rejected and flagged in STATUS. A read of
+// SAT_LO holds the high byte of the same status copy for SAT_HELD.
 
 module cfg_ring (
     input             clk,
@@ -40,10 +41,13 @@
     localparam [7:0] DROPS = 8'h0A;
     localparam [7:0] SAT_LO = 8'h0B;
     localparam [7:0] SAT_HI = 8'h0C;
+    localparam [7:0] SAT_HELD = 8'h0D;
+    localparam [7:0] REVISION = 8'h0E;
     localparam [7:0] ID = 8'h0F;
 
     localparam [7:0] FORMAT_RESET = 8'h10;
     localparam [7:0] ID_VALUE = 8'hA7;
+    localparam [7:0] REVISION_VALUE = 8'h01;
 
     // frame position
     reg       armed;
@@ -189,6 +193,19 @@
             status_copy <= status_data;
     end
 
+    // held high byte of SAT
+    // The status copy can change between the two byte reads of SAT, so the
+    // high byte is taken in the same cycle as the low byte that is read.
+    wire      sat_lo_read = read_strobe & (address == SAT_LO);
+    reg [7:0] sat_held;
+
+    always @(posedge clk) begin
+        if (reset)
+            sat_held <= 8'h00;
+        else if (sat_lo_read)
+            sat_held <= status_copy[24:17];
+    end
+
     // read data
     reg [7:0] read_value;
 
@@ -204,6 +221,10 @@
                 read_value = status_copy[16:9];
             SAT_HI:
                 read_value = status_copy[24:17];
+            SAT_HELD:
+                read_value = sat_held;
+            REVISION:
+                read_value = REVISION_VALUE;
             ID:
                 read_value = ID_VALUE;
             default:
