--- a/tb/cfr_tb.sv
+++ b/tb/cfr_tb.sv
@@ -177,6 +177,7 @@
   int busy_rise [GENERATORS];
   int generator_starts = 0;
   int compared_edges = 0;
+  int invalid_slots = 0;
 
   function automatic int expected_length(input int kind);
     case (kind)
@@ -350,6 +351,15 @@
     sample_flags = stat_flags;
   endtask
 
+  // the capture behind the port reads cout_tdata at every edge, valid or not
+  function automatic void check_invalid_slot();
+    if (sample_cout_tvalid !== 1'b1) begin
+      invalid_slots++;
+      if (sample_cout_tdata !== '0)
+        fail($sformatf("cout_tdata %08h with cout_tvalid low, expected zero", sample_cout_tdata));
+    end
+  endfunction
+
   function automatic void check_expected(input int i);
     logic [39:0] word;
     word = expected[i];
@@ -536,6 +546,7 @@
       fail("pkt_tready not high at the third edge after reset");
     end
 
+    check_invalid_slot();
     check_expected(i);
 
     if (in_window) begin
@@ -638,7 +649,7 @@
 
   function automatic logic load_vectors();
     string folder;
-    folder = {"tests/cases/", test_name, "/"};
+    folder = {"build/eco/cases/", test_name, "/"};
     foreach (stimulus[i])
       stimulus[i] = '1;
     foreach (expected[i])
@@ -706,6 +717,7 @@
              cycles, cycles_out_of_reset, samples_taken, compared_edges, generator_starts);
     $display("cfr_tb: %0d rebuilds, longest %0d, latency %0d", rebuilds_measured, rebuild_longest, latency_measured);
     $display("cfr_tb: %0d samples in %0d cycles between the first and the last strobe", burst_samples, burst_cycles);
+    $display("cfr_tb: %0d slots with cout_tvalid low, each checked for zero cout_tdata", invalid_slots);
     $display("FIGURE cycles %0d", cycles);
     if (errors == 0)
       $display("BENCH PASS");
