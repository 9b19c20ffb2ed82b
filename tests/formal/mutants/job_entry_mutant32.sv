// Job entry of lane_stripe_queue as mutant 32 changes it, bound beside the original entry.

module job_entry_mutant32 #(
  parameter int ENTRY = 2
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        job_valid_q,
  input  logic        job_present_q,
  input  logic [2:0]  job_member_q,
  input  logic [28:0] job_addr_q,
  input  logic        write_slot,
  input  logic        entry_present,  // the original entry
  input  logic [28:0] entry_addr,
  output logic        differs
);

  logic        entry_clk;
  logic        stored_present;
  logic [28:0] stored_addr;

  // The mutant feeds the gate cell the inverted clock.
  clock_gate u_gate (
    .clk         (!clk),
    .enable      (job_valid_q && {write_slot, job_member_q} == 4'(ENTRY)),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    stored_present <= job_present_q;
    stored_addr    <= job_addr_q;
  end

  assign differs = stored_present != entry_present || stored_addr != entry_addr;

endmodule

// The control puts the mutant's gate on entry 0, which the idle serializer
// looks up. A reset between the falling and the rising edge of a write then
// leaves the copies apart while entry 0 is read, so its run must fail.
`ifdef CONTROL
bind lane_stripe_queue job_entry_mutant32 #(.ENTRY(0)) u_mutant (
  .entry_present (present[0]),
  .entry_addr    (addr[0]),
`else
bind lane_stripe_queue job_entry_mutant32 #(.ENTRY(2)) u_mutant (
  .entry_present (present[2]),
  .entry_addr    (addr[2]),
`endif
  .clk           (clk),
  .scan_en       (scan_en),
  .job_valid_q   (job_valid_q),
  .job_present_q (job_present_q),
  .job_member_q  (job_member_q),
  .job_addr_q    (job_addr_q),
  .write_slot    (write_slot),
  .differs       ()
);
