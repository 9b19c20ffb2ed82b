`timescale 1ns/1ps

module scan_tb;

`ifdef LANE_ONLY
  localparam int CHAINS = 8;
`else
  localparam int CHAINS = 32;
`endif
  localparam real SCAN_NS = 40.0;
  localparam real TCK_NS  = 40.0;
  localparam logic [31:0] IDCODE_VALUE = 32'h2000_1001;
  localparam int SPARE_BITS = 16;

  // CLOCKS
  logic   clk = 1'b0;
  logic   tck = 1'b0;
  longint clk_cycles = 0;

  initial forever #(SCAN_NS / 2.0) clk = ~clk;

  initial begin
    #(3.3);
    forever #(TCK_NS / 2.0) tck = ~tck;
  end

  always @(posedge clk)
    clk_cycles++;

  // DESIGN
`ifdef LANE_ONLY
  logic         rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         lane_ready;
  logic         rdat_valid = 1'b0;
  logic [255:0] rdat_data = '0;
  logic         rdat_error = 1'b0;
  logic         rdreq_valid;
  logic [34:0]  rdreq_addr;
  logic         rdreq_len;
  logic         rdreq_credit = 1'b0;
  logic         job_valid = 1'b0;
  logic         job_present = 1'b0;
  logic [2:0]   job_member = '0;
  logic [28:0]  job_addr = '0;
  logic         cpl_valid;
  logic [3:0]   cpl_member;
  logic [31:0]  cpl_crc;
  logic         cpl_error;
  logic         flash_tvalid;
  logic         flash_tready = 1'b1;
  logic [63:0]  flash_tdata;
  logic         flash_tlast;
  logic [3:0]   flash_tuser;
  logic         mbist_start = 1'b0;
  logic         mbist_abort = 1'b0;
  logic         mbist_running;
  logic         mbist_done;
  logic [3:0]   mbist_fail;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo = 1'b0;
  logic         trst_n = 1'b0;

  destage_lane dut (.*);
`else
  `include "top_ports.svh"
`endif

  int errors = 0;

  function automatic void fail(string message);
    $display("ERROR %s", message);
    errors++;
  endfunction

  `include "tap_tasks.svh"

`ifndef LANE_ONLY
  // LANE OUTPUTS
  // A top chain passes its lane chain first, so each pattern is also checked
  // where it leaves the lane, at the lane's scan_out pin.
  logic [31:0] lane_scan_out;
  assign lane_scan_out = {dut.u_lane3.scan_out, dut.u_lane2.scan_out, dut.u_lane1.scan_out, dut.u_lane0.scan_out};
`endif

  // CHAIN TABLE
  // One line per chain: index, then length in elements and latency in cycles
  // of the whole chain and of its part up to the lane's scan_out pin. The
  // latency counts the flops only, because a lockup latch passes its bit in
  // the low phase of the same cycle.
  int length [CHAINS];
  int latency [CHAINS];
  int lane_latency [CHAINS];

  task automatic read_chains();
    string path;
    int    file;
    int    index;
    int    elements;
    int    cycles;
    int    lane_elements;
    int    lane_cycles;
    int    count;
    if (!$value$plusargs("chains=%s", path)) begin
      fail("no +chains= table");
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    count = 0;
    while ($fscanf(file, "%d %d %d %d %d\n", index, elements, cycles, lane_elements, lane_cycles) == 5) begin
      if (index != count || index >= CHAINS) begin
        fail($sformatf("%s: chain %0d out of order", path, index));
        break;
      end
      if (lane_elements < 1 || lane_elements > elements || lane_cycles > cycles) begin
        fail($sformatf("%s: chain %0d has a lane part of %0d elements and %0d cycles", path, index,
                       lane_elements, lane_cycles));
        break;
      end
      length[index] = elements;
      latency[index] = cycles;
      lane_latency[index] = lane_cycles;
      count++;
    end
    if (!$feof(file))
      fail($sformatf("%s: unreadable line after chain %0d", path, count - 1));
    $fclose(file);
    if (count != CHAINS)
      fail($sformatf("%s lists %0d chains, not %0d", path, count, CHAINS));
  endtask

  // PATTERNS
  // Chain c first carries a single one at bit c, then a pseudo-random stream
  // of its own, so that a swap between chains shows.
  bit pattern [CHAINS][$];
  bit seen [CHAINS][$];

  function automatic void make_patterns(int bits, int walking);
    for (int c = 0; c < CHAINS; c++) begin
      logic [31:0] state;
      state = 32'h9E37_79B9 ^ (32'(c + 1) * 32'h0101_0B0D);
      for (int t = 0; t < bits; t++) begin
        if (t < walking) begin
          pattern[c].push_back(t == c);
        end else begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          pattern[c].push_back(state[0]);
        end
      end
    end
  endfunction

  // On a failure, the shift at which the whole pattern does appear helps to
  // tell a wrong length from a broken chain.
  function automatic int pattern_found(int c);
    for (int shift = 0; shift + pattern[c].size() <= seen[c].size(); shift++) begin
      bit match = 1'b1;
      foreach (pattern[c][t])
        if (seen[c][shift + t] != pattern[c][t]) begin
          match = 1'b0;
          break;
        end
      if (match)
        return shift;
    end
    return -1;
  endfunction

  // RUN
  initial begin
    int longest;
    int bits;
    int chain_errors [CHAINS];
    int first_error [CHAINS];
    int lane_errors [CHAINS];
    int first_lane_error [CHAINS];

    read_chains();
    if (errors != 0) begin
      $display("SCAN FAIL");
      $fatal(1, "no chain table");
    end
    longest = 0;
    foreach (latency[c])
      if (latency[c] > longest)
        longest = latency[c];
    bits = 2 * longest + SPARE_BITS;
    make_patterns(bits, longest);

    // SCAN MODE
    // A core reset first, then the TAP sets test_mode, which takes the
    // reset synchronizers out, so rst_n stays high through the shift.
    repeat (4) @(posedge clk);
    @(negedge tck);
    trst_n = 1'b1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
`ifdef LANE_ONLY
    test_mode = 1'b1;
`else
    tap_reset();
    check_idcode();
    set_test_mode(1'b1);
`endif
    scan_en = 1'b1;
    repeat (2) @(posedge clk);

    // SHIFT
    // scan_in changes 1 ns after the falling edge, scan_out and the lanes'
    // scan_out pins are strobed 5 ns before the rising edge.
    foreach (chain_errors[c]) begin
      chain_errors[c] = 0;
      first_error[c] = -1;
      lane_errors[c] = 0;
      first_lane_error[c] = -1;
    end
    for (int s = 0; s < bits + longest; s++) begin
      @(negedge clk);
      #1;
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = (s < bits) ? pattern[c][s] : 1'b0;
      #(SCAN_NS / 2.0 - 6.0);
      for (int c = 0; c < CHAINS; c++) begin
        int t;
        t = s - latency[c];
        seen[c].push_back(scan_out[c]);
        if (t >= 0 && t < bits && scan_out[c] !== pattern[c][t]) begin
          if (first_error[c] < 0)
            first_error[c] = t;
          chain_errors[c]++;
        end
`ifndef LANE_ONLY
        t = s - lane_latency[c];
        if (t >= 0 && t < bits && lane_scan_out[c] !== pattern[c][t]) begin
          if (first_lane_error[c] < 0)
            first_lane_error[c] = t;
          lane_errors[c]++;
        end
`endif
      end
    end

    // RESULT
    // A top chain is shown with its latency to the lane's scan_out pin too.
    for (int c = 0; c < CHAINS; c++) begin
      string lane_part;
      lane_part = "";
`ifndef LANE_ONLY
      lane_part = $sformatf(" (lane %4d)", lane_latency[c]);
`endif
      if (chain_errors[c] == 0 && lane_errors[c] == 0) begin
        $display("chain %2d length %4d latency %4d%s PASS", c, length[c], latency[c], lane_part);
      end else if (lane_errors[c] != 0) begin
        $display("chain %2d length %4d latency %4d%s FAIL  %0d of %0d bits wrong at the lane's scan_out pin from bit %0d, %0d at scan_out",
                 c, length[c], latency[c], lane_part, lane_errors[c], bits, first_lane_error[c], chain_errors[c]);
        errors++;
      end else begin
        int found;
        found = pattern_found(c);
        $display("chain %2d length %4d latency %4d%s FAIL  %0d of %0d bits wrong from bit %0d, %s", c, length[c],
                 latency[c], lane_part, chain_errors[c], bits, first_error[c],
                 found < 0 ? "pattern not seen" : $sformatf("pattern seen at latency %0d", found));
        errors++;
      end
    end
    $display("shift: %0d bits per chain at %0.0f ns, %0d clk cycles", bits, SCAN_NS, bits + longest);

    if (errors == 0) begin
      $display("SCAN PASS");
      $finish;
    end else begin
      $display("SCAN FAIL");
      $fatal(1, "%0d errors", errors);
    end
  end

endmodule
