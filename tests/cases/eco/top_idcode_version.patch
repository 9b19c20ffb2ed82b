Rehearsal change of the top: IDCODE version 2.

Every metal revision of the chip raises the version field of IDCODE (bits
31:28), here from 1 to 2, so that IDCODE reads 0x20001001.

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
