Revision 1.3 of the RTL against release 1.2 (written by make base-files).

diff --git a/rtl/destage_top.sv b/rtl/destage_top.sv
index 36d3345..a142503 100644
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
@@ -201,6 +201,7 @@ module destage_top #(
   ) u_tap (
     .tck               (tck),
     .trst_n            (trst_n),
+    .rst_n             (rst_n),
     .tms               (tms),
     .tdi               (tdi),
     .tdo               (tdo),
@@ -247,7 +248,9 @@ module destage_top #(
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
index a58e67b..ebada1f 100644
--- a/rtl/top_tap.sv
+++ b/rtl/top_tap.sv
@@ -1,10 +1,11 @@
 // IEEE 1149.1 test access port with the private scan and memory BIST registers.
 
 module top_tap #(
-  parameter logic [31:0] IDCODE = 32'h10001001
+  parameter logic [31:0] IDCODE = 32'h20001001
 ) (
   input  logic        tck,
   input  logic        trst_n,
+  input  logic        rst_n,              // core reset, asynchronous to tck
   input  logic        tms,
   input  logic        tdi,
   output logic        tdo,
@@ -71,6 +72,13 @@ module top_tap #(
   logic        select_mbist_status;
 
   logic        mbist_wanted;
+  logic        request_seen;                 // a request of ours not yet fully acknowledged
+  logic        reset_meta;
+  logic        reset_clear;                  // rst_n high at the last falling tck edge, and since
+  logic        reset_both_n;
+  logic        start_now;
+  logic        start_held;                   // a start waiting one cycle for reset_clear
+  logic        start_kept;
   logic        start_update;
   logic        handshake_busy;
   logic        acknowledge_sync;
@@ -246,19 +254,70 @@ module top_tap #(
   assign start_update   = (state == UPDATE_DR) && select_mbist_ctrl && mbist_shift;
   assign handshake_busy = mbist_request || acknowledge_sync;
 
+  // The core's acknowledge is high through its own reset and for a few cycles
+  // after it. request_seen tells a request of ours still in the handshake from
+  // an acknowledge that a core reset left.
+  always_ff @(posedge tck or negedge trst_n) begin
+    if (!trst_n) begin
+      request_seen <= 1'b0;
+    end else begin
+      request_seen <= mbist_request || (request_seen && acknowledge_sync);
+    end
+  end
+
+  // rst_n as the falling tck edge sees it: a reset synchronizer whose first
+  // stage samples on the falling edge, where a start is given, and whose second
+  // stage follows half a cycle later. Any assertion clears both at once, so
+  // reset_clear read on the next falling edge says that rst_n was high at the
+  // start's edge and has stayed high since.
+  assign reset_both_n = rst_n && trst_n;
+
+  always_ff @(negedge tck or negedge reset_both_n) begin
+    if (!reset_both_n) begin
+      reset_meta <= 1'b0;
+    end else begin
+      reset_meta <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge tck or negedge reset_both_n) begin
+    if (!reset_both_n) begin
+      reset_clear <= 1'b0;
+    end else begin
+      reset_clear <= reset_meta;
+    end
+  end
+
+  // A start is taken at once only with no core reset in the last cycle: it is
+  // sent if the handshake is free, and it waits for a busy handshake if a
+  // request of ours is behind it. Any other start is held one cycle, until
+  // reset_clear tells whether rst_n was high at its edge and has stayed high:
+  // then it is kept and sent once the handshake is free, since an acknowledge
+  // that is still high is the one that a reset left, and otherwise it is
+  // dropped. A request of ours that a core reset met does not keep a start
+  // given during that reset. A start is sent only with reset_clear set, so
+  // that one that waits stays in mbist_wanted through a core reset asserted
+  // while it waits and is sent after it.
+  assign start_now  = start_update && reset_clear;
+  assign start_kept = start_held && reset_clear;
+
   always_ff @(negedge tck or negedge trst_n) begin
     if (!trst_n) begin
       mbist_wanted  <= 1'b0;
       mbist_request <= 1'b0;
-    end else if (!handshake_busy && (start_update || mbist_wanted)) begin
-      mbist_wanted  <= 1'b0;
-      mbist_request <= 1'b1;
+      start_held    <= 1'b0;
     end else begin
-      if (start_update) begin
-        mbist_wanted <= 1'b1;
-      end
-      if (acknowledge_sync) begin
-        mbist_request <= 1'b0;
+      start_held <= start_update && (!reset_clear || (handshake_busy && !(mbist_request || request_seen)));
+      if (!handshake_busy && reset_clear && (start_now || mbist_wanted || start_kept)) begin
+        mbist_wanted  <= 1'b0;
+        mbist_request <= 1'b1;
+      end else begin
+        if ((start_now && (mbist_request || request_seen)) || start_kept) begin
+          mbist_wanted <= 1'b1;
+        end
+        if (acknowledge_sync) begin
+          mbist_request <= 1'b0;
+        end
       end
     end
   end
