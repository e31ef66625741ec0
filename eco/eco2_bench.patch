diff -ru a/tb/pce_model.sv b/tb/pce_model.sv
--- a/tb/pce_model.sv
+++ b/tb/pce_model.sv
@@ -9,6 +9,7 @@
   localparam int ERROR_LONG_FRAME = 2;
   localparam int ERROR_ROW_MARKER = 3;
   localparam int ERROR_BAD_OPCODE = 4;
+  localparam int ERROR_DROP_OVERFLOW = 5;
 
   // EXPECTED OUTPUT WORD
   class pce_word;
@@ -49,7 +50,7 @@
     int cap;
     int threshold;
     bit clear_request;
-    bit [4:0] errors;
+    bit [5:0] errors;
     bit [15:0] frame_count;
     bit [6:0] next_dx;
     bit [6:0] next_dy;
@@ -78,7 +79,7 @@
     int block_ends;
     int longest_window;
     int clears;
-    int events[5];                // error events by flag position
+    int events[6];                // error events by flag position
 
     function new();
       for (int x = 1; x < 512; x++)
@@ -145,7 +146,9 @@
     endfunction
 
     function void drop();
-      if (dropped != 16'hffff)
+      if (dropped == 16'hffff)
+        flag(ERROR_DROP_OVERFLOW);
+      else
         dropped++;
     endfunction
 
@@ -155,7 +158,7 @@
         8'h00: return 16'(cap);
         8'h01: return 16'(threshold);
         8'h02: return {15'b0, clear_request};
-        8'h03: return {11'b0, errors};
+        8'h03: return {10'b0, errors};
         8'h04: return frame_count;
         8'h05: return {2'b0, next_dy, next_dx};
         8'h06: return dropped;
@@ -168,7 +171,7 @@
         8'h00: cap = (value < 16) ? 16 : (value > 511) ? 511 : int'(value);
         8'h01: threshold = value;
         8'h02: clear_request = value[0];
-        8'h03: errors = errors & ~value[4:0];
+        8'h03: errors = errors & ~value[5:0];
         8'h06: dropped = 0;
         default: ;
       endcase
diff -ru a/tb/pce_tb.sv b/tb/pce_tb.sv
--- a/tb/pce_tb.sv
+++ b/tb/pce_tb.sv
@@ -493,18 +493,81 @@
       add_write(8'h03, 16'h001f);
       add_read(8'h06, 1);
       add_read(8'h03, 0);
+    endfunction
+
+    // RUN: OVERFLOW
+    // DROPPED fills twice from segments outside a frame. The first fill sets DROP_OVERFLOW and holds the
+    // count for the flag's cases, and the second is cleared while full.
+    function void build_overflow();
+      add_reset(8);
+      scene_random(2);
+      add_frame();
+      add_read(8'h03, 0);
 
-      // Hold at 65,535, reached by back-to-back segments outside a frame
-      add_write(8'h06, 16'h0001);
-      add_stray_segments(65536);
+      // The 65,535th drop sets nothing and the 65,536th sets the flag, each read in the next word
+      add_stray_segments(65534);
+      add_read(8'h06, 65534);
+      add_bad_packet();
+      add_read(8'h03, 16'h0014);
+      add_stray_segments(1);
+      add_read(8'h03, 16'h0034);
       add_read(8'h06, 65535);
       add_bad_packet();
       add_read(8'h06, 65535);
+
+      // W1C of the other bits, of bits [15:6], and of bit 5 after a drop and between two drops
+      add_write(8'h03, 16'h001f);
+      add_read(8'h03, 16'h0020);
+      add_write(8'h03, 16'hffc0);
+      add_read(8'h03, 16'h0020);
+      add_bad_packet();
+      add_write(8'h03, 16'h0020);
+      add_read(8'h03, 16'h0010);
+      add_stray_segments(1);
+      add_write(8'h03, 16'h0020);
+      add_bad_packet();
+      add_read(8'h03, 16'h0034);
+      add_read(8'h06, 65535);
+
+      // A frame that starts as after a clear, first from the dropped segments and then from CONTROL
+      add_frame();
+      add_read(8'h03, 16'h0034);
+      add_write(8'h02, 16'h0001);
+      add_frame();
+      add_read(8'h03, 16'h0034);
+      add_read(8'h04, 1);
+      add_read(8'h06, 65535);
+
+      // A W1C packet inside a frame is a drop, which sets the flag again
+      add_write(8'h03, 16'h003f);
+      add_read(8'h03, 0);
+      inject_position = 512;
+      inject_data = write_data(8'h03, 16'h003f);
+      add_frame();
+      add_read(8'h03, 16'h0021);
+
+      // A write to DROPPED, then reset with the flag set and a read in the first accepted cycle
       add_write(8'h06, 16'h8000);
+      add_read(8'h03, 16'h0021);
       add_bad_packet();
       add_read(8'h06, 1);
       add_frame();
       add_read(8'h06, 1);
+      add_read(8'h03, 16'h0031);
+      add_idle(16);
+      add_reset(3);
+      add_read(8'h03, 0);
+      add_read(8'h06, 0);
+
+      // DROPPED cleared while full, then a drop in the next word
+      add_stray_segments(65535);
+      add_read(8'h03, 16'h0004);
+      add_write(8'h06, 16'h0000);
+      add_bad_packet();
+      add_read(8'h03, 16'h0014);
+      add_read(8'h06, 1);
+      add_frame();
+      add_read(8'h03, 16'h0014);
     endfunction
 
     // RUN: MALFORMED
@@ -722,7 +785,21 @@
         add_read(8'(address));
     endfunction
 
+    // A name may list several runs, separated by commas, which follow one another in one simulation.
     function bit build(string name);
+      int start = 0;
+      for (int i = 0; i <= name.len(); i++) begin
+        if (i < name.len() && name[i] != ",")
+          continue;
+        if (!build_part(name.substr(start, i - 1)))
+          return 0;
+        start = i + 1;
+      end
+      add_idle(48);
+      return 1;
+    endfunction
+
+    function bit build_part(string name);
       case (name)
         "workload": build_workload();
         "shifts": build_shifts();
@@ -734,10 +811,10 @@
         "malformed": build_malformed();
         "reset": build_reset();
         "noshift": build_noshift();
+        "overflow": build_overflow();
         "random": build_random();
         default: return 0;
       endcase
-      add_idle(48);
       return 1;
     endfunction
 
@@ -970,8 +1047,8 @@
              model.block_ends, model.restarts, model.uncovered_pixels, model.clears, model.longest_window);
     $display("model: error events: %0d packet in frame, %0d short, %0d long, %0d row marker, %0d bad opcode",
              model.events[0], model.events[1], model.events[2], model.events[3], model.events[4]);
-    $display("model: DROPPED %0d at the end; %0d of %0d register values stated by the run checked", model.dropped,
-             stated_checked, generator.read_expected.num());
+    $display("model: DROPPED %0d at the end, %0d overflows; %0d of %0d register values stated by the run checked",
+             model.dropped, model.events[5], stated_checked, generator.read_expected.num());
     if (stated_checked != generator.read_expected.num())
       fail("a register value stated by the run was never read back", cycle);
     if (test_name == "workload")
