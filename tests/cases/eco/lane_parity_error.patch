Rehearsal change of the lane, from the specification's Completion and log.

A lane reports each segment on cpl_, and cpl_error marks a data segment of
which a beat came with a read error. With this change the stripe's P and Q
completions also carry cpl_error when any of its data segments D0 to D7 did,
since their parity was built from that beat. The lane keeps one flag a
stripe, loaded with D0's error and gathering D1 to D7, and held over P and Q.

--- a/rtl/lane_crc.sv
+++ b/rtl/lane_crc.sv
@@ -52,10 +52,13 @@
   logic        error;
   logic        first;
   logic        last;
+  logic        segment_error;
+  logic        stripe_error;   // a data segment of the stripe came with a read error
 
   assign first     = (word_index == 8'd0);
   assign last      = (word_index == 8'd255);
   assign crc_start = first ? 32'hFFFF_FFFF : crc;
+  assign segment_error = (error && !first) || word_error;
 
   // 64-BIT UPDATE
   for (genvar o = 0; o < 32; o++) begin : g_tap
@@ -97,15 +100,19 @@
     .gated_clk   (result_clk)
   );
 
+  // P and Q report the error of any data segment of their stripe, since
+  // their parity was built from its beats. D0 starts the stripe's flag.
   always_ff @(posedge result_clk or negedge rst_n) begin
     if (!rst_n) begin
-      cpl_member <= '0;
-      cpl_crc    <= '0;
-      cpl_error  <= 1'b0;
+      cpl_member   <= '0;
+      cpl_crc      <= '0;
+      cpl_error    <= 1'b0;
+      stripe_error <= 1'b0;
     end else begin
-      cpl_member <= word_member;
-      cpl_crc    <= ~crc_next;
-      cpl_error  <= (error && !first) || word_error;
+      cpl_member   <= word_member;
+      cpl_crc      <= ~crc_next;
+      cpl_error    <= segment_error || (word_member[3] && stripe_error);
+      stripe_error <= word_member[3] ? stripe_error : segment_error || (stripe_error && word_member != 4'd0);
     end
   end
 
