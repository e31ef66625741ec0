diff -ru a/rtl/pce_packet.sv b/rtl/pce_packet.sv
--- a/rtl/pce_packet.sv
+++ b/rtl/pce_packet.sv
@@ -31,6 +31,9 @@
   logic [ERROR_BITS-1:0] error_clear;
   logic [ERROR_BITS-1:0] error_set;
   logic [15:0] frame_count;
+  logic word_dropped;                       // this word is dropped, counted once
+  logic dropped_clear;
+  logic [15:0] dropped;
   logic read_valid;
   logic [7:0] read_address;
   logic [15:0] read_value;
@@ -56,6 +59,11 @@
   assign error_set[ERR_BAD_OPCODE-1:0] = error_events;
   assign error_clear = (write_strobe && address == ADDR_ERRORS) ? value[ERROR_BITS-1:0] : '0;
 
+  // DROPPED WORDS
+  // A drop and a clear come from the same decoded word, so they never meet in one cycle.
+  assign word_dropped = bad_opcode || error_events[ERR_PKT_IN_FRAME] || error_events[ERR_LONG_FRAME];
+  assign dropped_clear = write_strobe && address == ADDR_DROPPED;
+
   // FRAME START
   assign frame_clear = seg_start && (seg_restart || clear_request);
   assign frame_index = frame_clear ? 16'd0 : frame_count;
@@ -68,6 +76,7 @@
       cfg_threshold <= THRESHOLD_RESET;
       clear_request <= 1'b0;
       errors <= '0;
+      dropped <= '0;
       frame_count <= '0;
       shift_dx <= '0;
       shift_dy <= '0;
@@ -84,6 +93,11 @@
         clear_request <= value[0];
       end
       errors <= (errors & ~error_clear) | error_set;
+      if (dropped_clear) begin
+        dropped <= '0;
+      end else if (word_dropped && dropped != 16'hffff) begin
+        dropped <= dropped + 16'd1;
+      end
       if (seg_start) begin
         frame_count <= frame_index + 16'd1;
       end
@@ -116,6 +130,7 @@
       ADDR_ERRORS: read_value = {{(16 - ERROR_BITS){1'b0}}, errors};
       ADDR_FRAME_COUNT: read_value = frame_count;
       ADDR_SHIFT: read_value = {2'd0, shift_dy, shift_dx};
+      ADDR_DROPPED: read_value = dropped;
       default: read_value = '0;
     endcase
   end
diff -ru a/rtl/pce_pkg.sv b/rtl/pce_pkg.sv
--- a/rtl/pce_pkg.sv
+++ b/rtl/pce_pkg.sv
@@ -38,6 +38,7 @@
   localparam logic [7:0] ADDR_ERRORS = 8'h03;
   localparam logic [7:0] ADDR_FRAME_COUNT = 8'h04;
   localparam logic [7:0] ADDR_SHIFT = 8'h05;
+  localparam logic [7:0] ADDR_DROPPED = 8'h06;
 
   localparam logic [3:0] OP_SHIFT = 4'h1;
   localparam logic [3:0] OP_WRITE = 4'h2;
