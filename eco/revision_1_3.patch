Revision 1.3 of the RTL against release 1.2 (written by make base-files).

diff --git a/rtl/destage_top.sv b/rtl/destage_top.sv
index 36d3345..2a16a47 100644
--- a/rtl/destage_top.sv
+++ b/rtl/destage_top.sv
@@ -1,7 +1,7 @@
 // Destage engine top level: control, read port, log, test access and four lanes.
 
 module destage_top #(
-  parameter logic [31:0] IDCODE = 32'h10001001
+  parameter logic [31:0] IDCODE = 32'h20001001
 ) (
   input  logic         clk,
   input  logic         rst_n,
@@ -247,7 +247,9 @@ module destage_top #(
   );
 
   // CONFIGURATION
-  assign count_enable = running && !final_queued;
+  // The last destage's final record is marked queued until destage_start, so the
+  // start window counts on its own.
+  assign count_enable = running && (!final_queued || destage_start);
 
   top_cmd_parser u_cmd_parser (
     .clk                  (clk),
diff --git a/rtl/mbist_march.sv b/rtl/mbist_march.sv
index 6e1c16f..a08c37c 100644
--- a/rtl/mbist_march.sv
+++ b/rtl/mbist_march.sv
@@ -83,6 +83,10 @@ module mbist_march #(
       if (running) begin
         aborted <= 1'b1;
       end
+      // A start held off by test mode or an abort still clears the last result.
+      if (start) begin
+        done <= 1'b0;
+      end
       running <= 1'b0;
       issuing <= 1'b0;
       drain   <= 2'd0;
diff --git a/rtl/top_mbist_ctrl.sv b/rtl/top_mbist_ctrl.sv
index 7a32de0..08b71d1 100644
--- a/rtl/top_mbist_ctrl.sv
+++ b/rtl/top_mbist_ctrl.sv
@@ -46,6 +46,7 @@ module top_mbist_ctrl (
   logic        start_reject;
   logic [3:0]  settle_count;
   logic        abort_sent;
+  logic        abort_send;
   logic        rejected;
   logic        run_started;
 
@@ -89,6 +90,7 @@ module top_mbist_ctrl (
   // start is rejected and reported as aborted.
   assign start_reject = start_request && !bist_busy && (destage_pending || !system_ready);
   assign start_accept = start_request && !bist_busy && !destage_pending && system_ready;
+  assign abort_send   = abort_request && bist_busy && !abort_sent;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -105,9 +107,13 @@ module top_mbist_ctrl (
         rejected <= 1'b0;
       end
 
+      // An abort sent early in the settle time cuts it to the few cycles that
+      // the start and the abort still need to reach the lane engines.
       if (start_accept) begin
         run_started  <= 1'b1;
         settle_count <= SETTLE_CYCLES;
+      end else if (abort_send) begin
+        settle_count <= settle_count & 4'd3;
       end else if (settle_count != 4'd0) begin
         settle_count <= settle_count - 4'd1;
       end
@@ -119,7 +125,7 @@ module top_mbist_ctrl (
       end
 
       lane_mbist_start <= start_accept;
-      lane_mbist_abort <= abort_request && bist_busy && !abort_sent;
+      lane_mbist_abort <= abort_send;
     end
   end
 
diff --git a/rtl/top_read_arbiter.sv b/rtl/top_read_arbiter.sv
index 6778502..1885f81 100644
--- a/rtl/top_read_arbiter.sv
+++ b/rtl/top_read_arbiter.sv
@@ -123,7 +123,9 @@ module top_read_arbiter (
     end
   end
 
-  assign fetch_window = ((parity_phase & lane_enable) != 4'd0) || (lane_busy == 4'd0);
+  // A lane that holds no stripe keeps the phase of its last Q segment, which
+  // must not open the window.
+  assign fetch_window = ((parity_phase & lane_enable & lane_busy) != 4'd0) || (lane_busy == 4'd0);
 
   // ARBITER
   // Round robin over the lanes starting after the last one served; descriptor
diff --git a/rtl/top_tap.sv b/rtl/top_tap.sv
index a58e67b..e962616 100644
--- a/rtl/top_tap.sv
+++ b/rtl/top_tap.sv
@@ -1,7 +1,7 @@
 // IEEE 1149.1 test access port with the private scan and memory BIST registers.
 
 module top_tap #(
-  parameter logic [31:0] IDCODE = 32'h10001001
+  parameter logic [31:0] IDCODE = 32'h20001001
 ) (
   input  logic        tck,
   input  logic        trst_n,
@@ -71,6 +71,7 @@ module top_tap #(
   logic        select_mbist_status;
 
   logic        mbist_wanted;
+  logic        request_seen;                 // a request of ours not yet fully acknowledged
   logic        start_update;
   logic        handshake_busy;
   logic        acknowledge_sync;
@@ -246,6 +247,17 @@ module top_tap #(
   assign start_update   = (state == UPDATE_DR) && select_mbist_ctrl && mbist_shift;
   assign handshake_busy = mbist_request || acknowledge_sync;
 
+  // The core's acknowledge is high through its own reset. A start that finds it
+  // high with no request of ours behind it is dropped, not held for after the
+  // reset.
+  always_ff @(posedge tck or negedge trst_n) begin
+    if (!trst_n) begin
+      request_seen <= 1'b0;
+    end else begin
+      request_seen <= mbist_request || (request_seen && acknowledge_sync);
+    end
+  end
+
   always_ff @(negedge tck or negedge trst_n) begin
     if (!trst_n) begin
       mbist_wanted  <= 1'b0;
@@ -254,7 +266,7 @@ module top_tap #(
       mbist_wanted  <= 1'b0;
       mbist_request <= 1'b1;
     end else begin
-      if (start_update) begin
+      if (start_update && (mbist_request || request_seen)) begin
         mbist_wanted <= 1'b1;
       end
       if (acknowledge_sync) begin
