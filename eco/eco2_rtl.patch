diff -ru a/rtl/pce_packet.sv b/rtl/pce_packet.sv
--- a/rtl/pce_packet.sv
+++ b/rtl/pce_packet.sv
@@ -34,6 +34,9 @@
   logic word_dropped;                       // this word is dropped, counted once
   logic dropped_clear;
   logic [15:0] dropped;
+  logic drop_overflow;                      // a counted drop found DROPPED full
+  logic overflow_set;
+  logic overflow_clear;
   logic read_valid;
   logic [7:0] read_address;
   logic [15:0] read_value;
@@ -64,6 +67,10 @@
   assign word_dropped = bad_opcode || error_events[ERR_PKT_IN_FRAME] || error_events[ERR_LONG_FRAME];
   assign dropped_clear = write_strobe && address == ADDR_DROPPED;
 
+  // DROP OVERFLOW
+  assign overflow_set = word_dropped && dropped == 16'hffff;
+  assign overflow_clear = write_strobe && address == ADDR_ERRORS && value[ERR_DROP_OVERFLOW];
+
   // FRAME START
   assign frame_clear = seg_start && (seg_restart || clear_request);
   assign frame_index = frame_clear ? 16'd0 : frame_count;
@@ -77,6 +84,7 @@
       clear_request <= 1'b0;
       errors <= '0;
       dropped <= '0;
+      drop_overflow <= 1'b0;
       frame_count <= '0;
       shift_dx <= '0;
       shift_dy <= '0;
@@ -98,6 +106,7 @@
       end else if (word_dropped && dropped != 16'hffff) begin
         dropped <= dropped + 16'd1;
       end
+      drop_overflow <= (drop_overflow && !overflow_clear) || overflow_set;
       if (seg_start) begin
         frame_count <= frame_index + 16'd1;
       end
@@ -127,7 +136,7 @@
       ADDR_CAP: read_value = {7'd0, cfg_cap};
       ADDR_THRESHOLD: read_value = cfg_threshold;
       ADDR_CONTROL: read_value = {15'd0, clear_request};
-      ADDR_ERRORS: read_value = {{(16 - ERROR_BITS){1'b0}}, errors};
+      ADDR_ERRORS: read_value = {{(15 - ERROR_BITS){1'b0}}, drop_overflow, errors};
       ADDR_FRAME_COUNT: read_value = frame_count;
       ADDR_SHIFT: read_value = {2'd0, shift_dy, shift_dx};
       ADDR_DROPPED: read_value = dropped;
diff -ru a/rtl/pce_pkg.sv b/rtl/pce_pkg.sv
--- a/rtl/pce_pkg.sv
+++ b/rtl/pce_pkg.sv
@@ -50,6 +50,7 @@
   localparam int ERR_ROW_MARKER = 3;
   localparam int ERR_BAD_OPCODE = 4;
   localparam int ERROR_BITS = 5;
+  localparam int ERR_DROP_OVERFLOW = 5;    // held apart from the input errors
 
   localparam int CAP_MIN = 16;
   localparam int CAP_MAX = 511;
