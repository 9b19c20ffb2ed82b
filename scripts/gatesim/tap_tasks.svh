// TAP DRIVER
// tms and tdi change on the falling edge of tck, tdo is sampled on the rising
// edge, as a tester drives the port.

localparam logic [3:0] IR_IDCODE       = 4'b0001;
localparam logic [3:0] IR_SCAN_MODE    = 4'b1000;
localparam logic [3:0] IR_MBIST_CTRL   = 4'b1001;
localparam logic [3:0] IR_MBIST_STATUS = 4'b1010;

task automatic tap_step(input bit mode, input bit data, output bit sampled);
  @(negedge tck);
  tms = mode;
  tdi = data;
  @(posedge tck);
  sampled = tdo;
endtask

task automatic tap_reset();
  bit unused;
  repeat (5)
    tap_step(1'b1, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
endtask

// From Run-Test/Idle through Shift-IR or Shift-DR and back. captured_cycle is
// the clk count at the Capture edge, update_cycle the count on entering Update.
longint captured_cycle;
longint update_cycle;

task automatic tap_scan(input bit instruction, input int length, input logic [63:0] data,
                        output logic [63:0] out);
  bit sampled;
  out = '0;
  tap_step(1'b1, 1'b0, sampled);
  if (instruction)
    tap_step(1'b1, 1'b0, sampled);
  tap_step(1'b0, 1'b0, sampled);
  tap_step(1'b0, 1'b0, sampled);
  captured_cycle = clk_cycles;
  for (int i = 0; i < length; i++) begin
    tap_step(i == length - 1, data[i], sampled);
    out[i] = sampled;
  end
  tap_step(1'b1, 1'b0, sampled);
  update_cycle = clk_cycles;
  tap_step(1'b0, 1'b0, sampled);
endtask

// The IR captures 0001, so every load also checks the IR path.
task automatic load_ir(input logic [3:0] code);
  logic [63:0] out;
  tap_scan(1'b1, 4, {60'd0, code}, out);
  if (out[3:0] != 4'b0001)
    fail($sformatf("IR captured %04b while loading %04b", out[3:0], code));
endtask

task automatic check_idcode();
  logic [63:0] out;
  load_ir(IR_IDCODE);
  tap_scan(1'b0, 40, 64'hA5, out);
  if (out[31:0] != IDCODE_VALUE || out[39:32] != 8'hA5)
    fail($sformatf("IDCODE read %08x then %02x", out[31:0], out[39:32]));
endtask

task automatic set_test_mode(input bit value);
  logic [63:0] out;
  load_ir(IR_SCAN_MODE);
  tap_scan(1'b0, 1, {63'd0, value}, out);
  tap_scan(1'b0, 1, {63'd0, value}, out);
  if (out[0] !== value)
    fail($sformatf("SCAN_MODE reads back %b after writing %b", out[0], value));
endtask
