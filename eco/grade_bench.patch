--- a/tb/pce_tb.sv
+++ b/tb/pce_tb.sv
@@ -1065,9 +1065,16 @@
   end
 
   // WATCHDOG
+  // The stimulus is built at time 0, so its length is read 1 ns later. A wait on the generator's members may be
+  // evaluated before the generator exists, which ended the top's bench builds of whole sign-off runs on a null
+  // handle.
   initial begin
     #(1.0);
-    wait (generator != null && generator.stimulus.size() > 0);
+    if (generator == null || generator.stimulus.size() == 0) begin
+      $display("BENCH FAIL no stimulus");
+      $error("no stimulus");
+      $finish;
+    end
     #(period_ns * (generator.stimulus.size() + 1000));
     $display("BENCH FAIL watchdog");
     $error("watchdog");
