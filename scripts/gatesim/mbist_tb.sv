`timescale 1ns/1ps

module mbist_tb;

  localparam real CLK_NS = 8.333;
  localparam real TCK_NS = 40.0;
  localparam logic [31:0] IDCODE_VALUE = 32'h2000_1001;
  localparam int RESET_CYCLES = 16;
  localparam int READY_LIMIT  = 100;
  localparam int CYCLE_LIMIT  = 40000;

  // CLOCKS
  logic   clk = 1'b0;
  logic   tck = 1'b0;
  longint clk_cycles = 0;

  initial forever #(CLK_NS / 2.0) clk = ~clk;

  // tck has no phase relation to clk
  initial begin
    #(3.3);
    forever #(TCK_NS / 2.0) tck = ~tck;
  end

  always @(posedge clk)
    clk_cycles++;

  // DESIGN
  `include "top_ports.svh"

  // CHECKS
  int errors = 0;

  function automatic void fail(string message);
    $display("ERROR %s", message);
    errors++;
  endfunction

  `include "tap_tasks.svh"
  `include "ram_faults.svh"

  // LANE ENGINES
  // The lanes set the run time, so their own start and done at the lane ports
  // give the engine's cycle count without the TAP's synchronizers.
  longint lane_start_cycle = -1;
  longint lane_done_cycle  = -1;

  always @(posedge clk) begin
    if (lane_start_cycle < 0 && dut.u_lane0.mbist_start)
      lane_start_cycle = clk_cycles;
    if (lane_start_cycle >= 0 && lane_done_cycle < 0 && dut.u_lane0.mbist_done && dut.u_lane1.mbist_done
        && dut.u_lane2.mbist_done && dut.u_lane3.mbist_done)
      lane_done_cycle = clk_cycles;
  end

  // RUN
  initial begin
    int          fault_macro;
    int          fault_value;
    logic [18:0] expected_fail;
    logic [63:0] out;
    logic [21:0] status;
    longint      start_cycle;
    longint      done_cycle;
    int          polls;

    fault_macro = -1;
    fault_value = 0;
    void'($value$plusargs("fault_macro=%d", fault_macro));
    void'($value$plusargs("fault_value=%d", fault_value));
    expected_fail = '0;
    // +fault_unexpected keeps the expected result clean, so that the checks
    // themselves can be seen to fail on a faulty RAM.
    if (fault_macro >= 0) begin
      inject_fault(fault_macro, fault_value[0]);
      if (!$test$plusargs("fault_unexpected"))
        expected_fail[fault_macro] = 1'b1;
    end

    // Both resets together, tms high at the TAP's release.
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge tck);
    trst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // Every lane is out of reset once rd_rready rises.
    repeat (READY_LIMIT) begin
      @(posedge clk);
      if (rd_rready)
        break;
    end
    if (!rd_rready)
      fail($sformatf("rd_rready still low %0d cycles after reset", READY_LIMIT));

    tap_reset();
    check_idcode();

    // START
    load_ir(IR_MBIST_CTRL);
    tap_scan(1'b0, 1, 64'd1, out);
    start_cycle = update_cycle;

    // POLL
    // Each poll shifts 30 bits, so the last eight must be the first eight
    // shifted in, which checks the register length. The cycle count runs from
    // Update-DR of the start to Capture-DR of the first poll that reads done,
    // so it is high by both synchronizers and up to one poll.
    load_ir(IR_MBIST_STATUS);
    polls = 0;
    done_cycle = -1;
    status = '0;
    while (clk_cycles - start_cycle < 2 * CYCLE_LIMIT) begin
      tap_scan(1'b0, 30, 64'h5A, out);
      polls++;
      status = out[21:0];
      if (out[29:22] != 8'h5A) begin
        fail($sformatf("MBIST_STATUS is not 22 bits long (%08x)", out[29:0]));
        break;
      end
      if (status[0] || status[2]) begin
        done_cycle = captured_cycle;
        break;
      end
    end

    // RESULT
    $display("status: done %0d running %0d aborted %0d fail %05x after %0d polls", status[0], status[1],
             status[2], status[21:3], polls);
    if (done_cycle < 0)
      fail($sformatf("no done or abort within %0d cycles", 2 * CYCLE_LIMIT));
    if (status[0] !== 1'b1)
      fail("done is clear");
    if (status[1] !== 1'b0)
      fail("running is set");
    if (status[2] !== 1'b0)
      fail("aborted is set");
    if (status[21:3] !== expected_fail)
      fail($sformatf("fail bits %05x, expected %05x", status[21:3], expected_fail));

    if (lane_start_cycle >= 0 && lane_done_cycle >= 0)
      $display("FIGURE mbist_lane_cycles %0d", lane_done_cycle - lane_start_cycle);
    else
      fail("the lane engines never started and finished");

    if (done_cycle >= 0) begin
      $display("FIGURE mbist_cycles %0d", done_cycle - start_cycle);
      if (done_cycle - start_cycle > CYCLE_LIMIT)
        fail($sformatf("BIST took %0d cycles, over %0d", done_cycle - start_cycle, CYCLE_LIMIT));
    end

    // START WITH TEST MODE
    // After the finished run, a start with test_mode set runs nothing and must
    // read as aborted, with the run's fail bits, and clear each lane's done.
    set_test_mode(1'b1);
    load_ir(IR_MBIST_CTRL);
    tap_scan(1'b0, 1, 64'd1, out);
    load_ir(IR_MBIST_STATUS);
    tap_scan(1'b0, 30, 64'h5A, out);
    status = out[21:0];
    $display("status after a start in test mode: done %0d running %0d aborted %0d fail %05x", status[0],
             status[1], status[2], status[21:3]);
    if (status[2:0] !== 3'b100)
      fail($sformatf("a start with test_mode set after a finished run reads done %0d running %0d aborted %0d, expected aborted",
                     status[0], status[1], status[2]));
    if (status[21:3] !== expected_fail)
      fail($sformatf("a start with test_mode set after a finished run reads fail bits %05x, expected the run's %05x",
                     status[21:3], expected_fail));
    if ({dut.u_lane3.mbist_done, dut.u_lane2.mbist_done, dut.u_lane1.mbist_done, dut.u_lane0.mbist_done} !== 4'd0)
      fail($sformatf("lane mbist_done %b%b%b%b (3 to 0) after a start with test_mode set, expected 0",
                     dut.u_lane3.mbist_done, dut.u_lane2.mbist_done, dut.u_lane1.mbist_done, dut.u_lane0.mbist_done));
    set_test_mode(1'b0);

    if (errors == 0) begin
      $display("MBIST PASS");
      $finish;
    end else begin
      $display("MBIST FAIL");
      $fatal(1, "%0d errors", errors);
    end
  end

endmodule
