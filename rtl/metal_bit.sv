// One bit of a constant that a metal-only change can set.

module metal_bit #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  logic one;
  logic zero;

  // Both tie cells stay in every revision, so a metal change moves the bit's
  // net from one to the other without touching the base layers. Synthesis
  // takes kit cells as they are and cannot see their values, so no constant
  // reaches the logic behind.
  (* keep *) sg13g2_tiehi u_one  (.L_HI(one));
  (* keep *) sg13g2_tielo u_zero (.L_LO(zero));

  assign value = VALUE ? one : zero;

endmodule
