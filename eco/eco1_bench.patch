diff -ru a/tb/pce_model.sv b/tb/pce_model.sv
--- a/tb/pce_model.sv
+++ b/tb/pce_model.sv
@@ -53,6 +53,7 @@
     bit [15:0] frame_count;
     bit [6:0] next_dx;
     bit [6:0] next_dy;
+    bit [15:0] dropped;
 
     // FRAME IN PROGRESS
     bit in_frame;
@@ -117,6 +118,7 @@
       frame_count = 0;
       next_dx = 0;
       next_dy = 0;
+      dropped = 0;
       in_frame = 0;
       start_cleared = 0;
       position = 0;
@@ -142,6 +144,11 @@
       events[position]++;
     endfunction
 
+    function void drop();
+      if (dropped != 16'hffff)
+        dropped++;
+    endfunction
+
     // REGISTER FILE
     function bit [15:0] read_register(bit [7:0] address);
       case (address)
@@ -151,6 +158,7 @@
         8'h03: return {11'b0, errors};
         8'h04: return frame_count;
         8'h05: return {2'b0, next_dy, next_dx};
+        8'h06: return dropped;
         default: return 16'h0000;
       endcase
     endfunction
@@ -161,6 +169,7 @@
         8'h01: threshold = value;
         8'h02: clear_request = value[0];
         8'h03: errors = errors & ~value[4:0];
+        8'h06: dropped = 0;
         default: ;
       endcase
     endfunction
@@ -168,6 +177,7 @@
     function void packet(bit [63:0] data, longint cycle);
       if (in_frame) begin
         flag(ERROR_PKT_IN_FRAME);
+        drop();
         return;
       end
       case (data[63:60])
@@ -185,7 +195,10 @@
           word.frame_id = frame_id;
           expected.push_back(word);
         end
-        default: flag(ERROR_BAD_OPCODE);
+        default: begin
+          flag(ERROR_BAD_OPCODE);
+          drop();
+        end
       endcase
     endfunction
 
@@ -232,6 +245,7 @@
         start_frame();
       end else if (!in_frame) begin
         flag(ERROR_LONG_FRAME);
+        drop();
         start_cleared = 1;
         return;
       end else if (sol != (position % 4 == 0)) begin
diff -ru a/tb/pce_tb.sv b/tb/pce_tb.sv
--- a/tb/pce_tb.sv
+++ b/tb/pce_tb.sv
@@ -89,6 +89,9 @@
     int flip_sol[$];                // positions whose in_sol is inverted
     bit sof_without_sol;
 
+    // Register values that a run states itself, by the input cycle of the read
+    int read_expected[longint];
+
     function new(int seed, string name);
       random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) << 20) ^ 64'(name.len());
       inject_position = -1;
@@ -226,10 +229,26 @@
       add_packet(write_data(address, value));
     endfunction
 
-    function void add_read(bit [7:0] address);
+    function void add_read(bit [7:0] address, int value = -1);
+      if (value >= 0)
+        read_expected[stimulus.size()] = value;
       add_packet(read_data(address));
     endfunction
 
+    function void add_bad_packet();
+      int opcode = random_range(3, 15);
+      add_packet(packet_data((opcode == 3) ? 4'h0 : 4'(opcode)));
+    endfunction
+
+    function void add_stray_segments(int count);
+      repeat (count) begin
+        stimulus_t word = junk_word(1'b1);
+        word.sof = 0;
+        word.pkt = 0;
+        stimulus.push_back(word);
+      end
+    endfunction
+
     // Two junk words follow the reset pulse, because the synchronizer ignores the words
     // sampled in the two cycles after rst_n rises.
     function void add_reset(int cycles);
@@ -344,6 +363,12 @@
       end
       add_read(8'h00);
       add_read(8'h01);
+
+      // A cap with bit 4 clear, which the caps above all have set
+      add_write(8'h00, 16'd32);
+      for (int frame = 0; frame < 20; frame++)
+        add_frame();
+      add_read(8'h00);
     endfunction
 
     // RUN: LLR
@@ -450,6 +475,36 @@
       add_frame();
       for (int address = 0; address < 7; address++)
         add_read(8'(address));
+
+      // DROPPED keeps the three bad opcodes across the frame that CLEAR started
+      add_read(8'h06, 3);
+      add_write(8'h06, 16'h5a5a);
+      add_read(8'h06, 0);
+
+      // Clears between drops in adjacent words
+      add_bad_packet();
+      add_write(8'h06, 16'hffff);
+      add_bad_packet();
+      add_read(8'h06, 1);
+      add_stray_segments(2);
+      add_write(8'h06, 16'h0000);
+      add_stray_segments(1);
+      add_read(8'h06, 1);
+      add_write(8'h03, 16'h001f);
+      add_read(8'h06, 1);
+      add_read(8'h03, 0);
+
+      // Hold at 65,535, reached by back-to-back segments outside a frame
+      add_write(8'h06, 16'h0001);
+      add_stray_segments(65536);
+      add_read(8'h06, 65535);
+      add_bad_packet();
+      add_read(8'h06, 65535);
+      add_write(8'h06, 16'h8000);
+      add_bad_packet();
+      add_read(8'h06, 1);
+      add_frame();
+      add_read(8'h06, 1);
     endfunction
 
     // RUN: MALFORMED
@@ -523,6 +578,24 @@
       add_frame();
       add_read(8'h03);
       add_read(8'h04);
+
+      // A write to DROPPED inside a frame is one more drop. The five before it are the segment before
+      // the first frame, the three packets inside frames and the segment after the long frame.
+      add_read(8'h06, 5);
+      inject_position = 512;
+      inject_data = write_data(8'h06, 16'h0000);
+      add_frame();
+      add_read(8'h06, 6);
+
+      // Clear between a packet at the last position of a frame and a segment after it
+      inject_position = 1023;
+      inject_data = read_data(8'h06);
+      add_frame();
+      add_write(8'h06, 16'h00ff);
+      add_stray_segments(1);
+      add_read(8'h06, 1);
+      add_frame();
+      add_read(8'h06, 1);
     endfunction
 
     // RUN: RESET
@@ -562,6 +635,24 @@
       add_idle(5);
       add_frame();
       add_read(8'h04);
+
+      // Reset among dropped segments, then a drop in the first accepted cycle
+      add_bad_packet();
+      add_read(8'h06, 1);
+      add_idle(16);
+      add_stray_segments(6);
+      add_reset(2);
+      add_stray_segments(1);
+      add_read(8'h06, 1);
+
+      // Reset in mid-frame after a dropped packet, then a read of DROPPED in the first accepted cycle
+      inject_position = 100;
+      inject_data = packet_data(4'h2);
+      add_frame(300);
+      add_reset(3);
+      add_read(8'h06, 0);
+      add_frame();
+      add_read(8'h06, 0);
     endfunction
 
     // RUN: NOSHIFT
@@ -601,8 +692,12 @@
             add_read(8'(random_range(0, 7)));
           else if (choice < 83 && frame >= 16)
             add_write(8'h02, 16'(random_range(0, 1)));
-          else if (choice < 90)
+          else if (choice < 87)
             add_write(8'h03, 16'(random32()));
+          else if (choice < 90) begin
+            add_read(8'h06);
+            add_write(8'h06, 16'(random32()));
+          end
           else if (choice < 93)
             add_packet(packet_data(4'(random_range(4, 15))));
           else
@@ -623,7 +718,7 @@
         else
           add_frame(SEGMENTS, (random_range(0, 3) == 0) ? random_range(1, 20) : 0);
       end
-      for (int address = 0; address < 6; address++)
+      for (int address = 0; address < 7; address++)
         add_read(8'(address));
     endfunction
 
@@ -658,6 +753,7 @@
   int words_checked;
   int responses_checked;
   int words_skipped;
+  int stated_checked;
   bit skip_to_sof;
   int place_index;
   int latency_max[8];
@@ -683,6 +779,12 @@
         fail($sformatf("%s: seen addr 0x%02h value 0x%04h upper %0s", word.describe(),
                        est_data[23:16], est_data[15:0], (est_data[167:24] == 0) ? "zero" : "nonzero"),
              cycle);
+      if (generator.read_expected.exists(word.arrival)) begin
+        stated_checked++;
+        if (est_data[15:0] !== 16'(generator.read_expected[word.arrival]))
+          fail($sformatf("%s: seen value 0x%04h, the run states 0x%04h", word.describe(), est_data[15:0],
+                         generator.read_expected[word.arrival]), cycle);
+      end
       return;
     end
 
@@ -795,6 +897,7 @@
     words_checked = 0;
     responses_checked = 0;
     words_skipped = 0;
+    stated_checked = 0;
     skip_to_sof = 0;
     place_index = 0;
     for (int bank = 0; bank < 8; bank++)
@@ -867,6 +970,10 @@
              model.block_ends, model.restarts, model.uncovered_pixels, model.clears, model.longest_window);
     $display("model: error events: %0d packet in frame, %0d short, %0d long, %0d row marker, %0d bad opcode",
              model.events[0], model.events[1], model.events[2], model.events[3], model.events[4]);
+    $display("model: DROPPED %0d at the end; %0d of %0d register values stated by the run checked", model.dropped,
+             stated_checked, generator.read_expected.num());
+    if (stated_checked != generator.read_expected.num())
+      fail("a register value stated by the run was never read back", cycle);
     if (test_name == "workload")
       report_figures();
     if (words_checked == 0)
