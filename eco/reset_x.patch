--- a/scripts/reset_x_tb.sv
+++ b/scripts/reset_x_tb.sv
@@ -28,9 +28,8 @@
     wire  [6:0]            stat_flags;
     wire  [7:0]            scan_out;
 
-    cfr #(
-        .NUM_GEN (GENERATORS)
-    ) dut (
+    // the layout's netlist has its generator count built in
+    cfr dut (
         .clk               (clk),
         .rst_n             (rst_n),
         .cin_tdata         (cin_tdata),
@@ -57,7 +56,8 @@
 
     always #(PERIOD_NS / 2) clk = ~clk;
 
-    // every output but the composite data and the scan outputs must be known
+    // every output but the composite data and the scan outputs must be known, and the composite data zero in an
+    // invalid slot
     string phase = "before reset";
     bit checking = 1'b0;
     bit unknown_at_start = 1'b0;
@@ -86,6 +85,12 @@
             checked_edges++;
             check_port("cin_tready", cin_tready);
             check_port("cout_tvalid", cout_tvalid);
+            if (cout_tvalid === 1'b0 && cout_tdata !== 32'd0) begin
+                unknowns++;
+                if (unknowns <= 20) begin
+                    $display("FAIL cout_tdata is %h with cout_tvalid low at %0.3f ns, %0s", cout_tdata, $realtime, phase);
+                end
+            end
             check_port("pkt_tready", pkt_tready);
             check_port("stat_armed", stat_armed);
             check_port("stat_rebuilding", stat_rebuilding);
