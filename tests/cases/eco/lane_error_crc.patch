Change that the metal-only ECO stage must refuse (make eco-stop-fault).

Q's completion carries, in place of its own CRC-32C, the CRC-32C of the last
data segment of its stripe that came with a read error. The CRC is held in a
new 32-bit register, so the change needs 32 spare flops near the lane's
completion logic, where the spares hold far fewer.

--- a/rtl/lane_crc.sv
+++ b/rtl/lane_crc.sv
@@ -52,6 +52,7 @@
   logic        error;
   logic        first;
   logic        last;
+  logic [31:0] error_crc;   // CRC-32C of the stripe's last data segment with a read error
 
   assign first     = (word_index == 8'd0);
   assign last      = (word_index == 8'd255);
@@ -102,10 +103,14 @@
       cpl_member <= '0;
       cpl_crc    <= '0;
       cpl_error  <= 1'b0;
+      error_crc  <= '0;
     end else begin
       cpl_member <= word_member;
-      cpl_crc    <= ~crc_next;
+      cpl_crc    <= (word_member == 4'd9) ? error_crc : ~crc_next;
       cpl_error  <= (error && !first) || word_error;
+      if (((error && !first) || word_error) && !word_member[3]) begin
+        error_crc <= ~crc_next;
+      end
     end
   end
 
