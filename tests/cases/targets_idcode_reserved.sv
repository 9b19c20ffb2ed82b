// Fault case of the metal-bits-top check in 'make targets' (scripts/targets/faults.sh):
// the top's IDCODE parameter with bit 0 clear and the manufacturer field
// (bits 11 to 1) at 0x7F, which IEEE 1149.1 does not allow. Only the check's
// pattern reads this file; no tool compiles it.
module destage_top #(
  parameter logic [31:0] IDCODE = 32'h100010FE
) ();
endmodule
