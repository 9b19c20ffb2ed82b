module tb_lane_monitor (
  input logic clk,
  input logic rst_n,
  input logic test_mode,
  input logic mbist_start,
  input logic mbist_running,
  input logic mbist_done
);

  import tb_env_pkg::*;

  int     lane = -1;
  longint start_cycle = -1;
  bit     start_in_test_mode = 1'b0;
  int     test_mode_starts = 0;
  bit     reported = 1'b0;

  initial begin
    lane = digit_after($sformatf("%m"), "u_lane");
    if (lane < 0 || lane > 3)
      fail($sformatf("no lane number in the path %m"));
    else
      lane_monitors++;
  end

  // BIST START AT THE LANE
  // The lane registers the start pulse and its engine clears done on the next
  // edge, so done reads 0 in the third cycle after the pulse. A start with
  // test_mode set runs nothing and must clear done all the same.
  always @(posedge clk) begin
    if (!rst_n) begin
      start_cycle = -1;
    end else begin
      if (start_cycle >= 0 && cycle == start_cycle + 3) begin
        if (mbist_done)
          fail($sformatf("lane %0d keeps mbist_done 1 after a BIST start%s", lane,
                         start_in_test_mode ? " with test_mode set" : ""));
        if (start_in_test_mode && mbist_running)
          fail($sformatf("lane %0d runs BIST after a start with test_mode set", lane));
      end
      if (mbist_start) begin
        start_cycle = cycle;
        start_in_test_mode = test_mode;
        if (test_mode)
          test_mode_starts++;
      end
    end

    if (run_ended && !reported) begin
      reported = 1'b1;
      if (want_test_mode_start && test_mode_starts == 0)
        fail($sformatf("lane %0d saw no BIST start with test_mode set", lane));
    end
  end

endmodule

module tb_read_order_monitor (
  input logic        clk,
  input logic        rst_n,
  input logic        rd_arvalid,
  input logic        rd_arready,
  input logic [39:0] rd_araddr,
  input logic [3:0]  rd_arid,
  input logic [3:0]  flash_tvalid,
  input logic [15:0] flash_tuser,
  input logic [3:0]  job_valid,
  input logic [11:0] job_member,
  input logic [3:0]  cpl_valid,
  input logic [15:0] cpl_member,
  input logic [3:0]  rdreq_valid
);

  import tb_env_pkg::*;

  // A lane holds a stripe from its member 0 job to its Q completion. The top
  // sees the lanes through registers, and it counts a stripe as held from the
  // dispatch, a few cycles before the job reaches the lane. The window rule
  // therefore holds for a descriptor read if it holds in some cycle up to
  // WINDOW_LAG cycles before or after the read is offered on rd_ar.
  // A lane request reaches the arbiter one cycle after its pulse at the lane's
  // port, and a descriptor read is offered on rd_ar one cycle after the arbiter
  // chooses it. A request that arrives in the cycle in which a read is chosen
  // may go after that read.
  localparam int WINDOW_LAG = 6;

  int          stripes_held[4] = '{0, 0, 0, 0};
  logic [3:0]  parity_sending = '0;
  longint      window_cycle = -1000;         // last cycle in which the window rule held
  longint      open_cycle[$];                // descriptor reads offered outside the window so far
  logic [39:0] open_addr[$];
  logic [3:0]  open_held[$];
  longint      request_arrival[4][$];        // lane port pulses not yet on rd_ar
  bit          ar_waiting = 1'b0;
  int          same_cycle_requests = 0;
  bit          reported = 1'b0;

  initial
    read_order_monitors++;

  // READ ORDER AND FETCH WINDOW
  always @(posedge clk) begin
    bit         offer;
    logic [3:0] enabled;
    logic [3:0] held;

    if (!rst_n) begin
      for (int l = 0; l < 4; l++) begin
        stripes_held[l] = 0;
        request_arrival[l].delete();
      end
      parity_sending = '0;
      window_cycle = cycle;
      open_cycle.delete();
      open_addr.delete();
      open_held.delete();
      ar_waiting = 1'b0;
    end else begin
      offer = rd_arvalid && !ar_waiting;
      ar_waiting = rd_arvalid && !rd_arready;

      for (int l = 0; l < 4; l++) begin
        if (flash_tvalid[l])
          parity_sending[l] = flash_tuser[4 * l + 3];
        if (job_valid[l] && job_member[3 * l +: 3] == 3'd0)
          stripes_held[l]++;
        held[l] = stripes_held[l] > 0;
      end
      enabled = active ? expected[0].cfg.lane_enable : 4'hF;
      if (held == 4'd0 || (held & enabled & parity_sending) != 4'd0)
        window_cycle = cycle;
      for (int l = 0; l < 4; l++) begin
        if (cpl_valid[l] && cpl_member[4 * l +: 4] == 4'd9 && stripes_held[l] > 0)
          stripes_held[l]--;
        if (rdreq_valid[l])
          request_arrival[l].push_back(cycle);
      end

      if (offer && rd_arid < 4'd4 && request_arrival[rd_arid].size() > 0)
        void'(request_arrival[rd_arid].pop_front());

      if (offer && rd_arid == 4'd4) begin
        if (cycle - window_cycle > WINDOW_LAG) begin
          open_cycle.push_back(cycle);
          open_addr.push_back(rd_araddr);
          open_held.push_back(held);
        end

        for (int l = 0; l < 4; l++) begin
          if (request_arrival[l].size() == 0)
            continue;
          if (request_arrival[l][0] <= cycle - 3)
            fail($sformatf("descriptor read at %010x goes before lane %0d's request, which reached the arbiter %0d cycles before the read was chosen",
                           rd_araddr, l, cycle - 2 - request_arrival[l][0]));
          else if (request_arrival[l][0] == cycle - 2)
            same_cycle_requests++;
        end
      end

      // a read waits WINDOW_LAG cycles for the rule to hold
      while (open_cycle.size() > 0 && (window_cycle >= open_cycle[0] || cycle - open_cycle[0] >= WINDOW_LAG)) begin
        if (window_cycle < open_cycle[0])
          fail($sformatf("descriptor read at %010x outside the fetch window at the lanes' ports: no enabled lane that holds a stripe sends P or Q, and lanes holding a stripe %04b (3 to 0)",
                         open_addr[0], open_held[0]));
        void'(open_cycle.pop_front());
        void'(open_addr.pop_front());
        void'(open_held.pop_front());
      end
    end

    if (run_ended && !reported) begin
      reported = 1'b1;
      if (want_same_cycle_request) begin
        $display("read order: %0d lane requests arrived in the cycle in which a descriptor read was chosen",
                 same_cycle_requests);
        if (same_cycle_requests == 0)
          fail("no lane request arrived in the cycle in which a descriptor read was chosen");
      end
    end
  end

endmodule

module tb_request_monitor (
  input logic tck,
  input logic trst_n,
  input logic rst_n,
  input logic mbist_request
);

  import tb_env_pkg::*;

  real edge_ns = -1.0;
  real previous_edge_ns = -1.0;
  real fall_ns = -2.0;
  real rise_ns = -1.0;
  int  violations = 0;

  initial
    request_monitors++;

  always @(negedge tck) begin
    previous_edge_ns = edge_ns;
    edge_ns = $realtime;
  end

  always @(negedge rst_n)
    fall_ns = $realtime;

  always @(posedge rst_n)
    rise_ns = $realtime;

  // BIST REQUEST AGAINST THE CORE RESET
  // The request may rise only at a falling tck edge with rst_n high since the
  // edge before. A change of rst_n at either edge itself is a race in the
  // simulator and is not counted, and the check waits a picosecond so that it
  // sees every event of the edge's time step.
  always @(posedge mbist_request) begin
    real rose_ns;
    bit  still_low;

    rose_ns = $realtime;
    request_rise_ns = rose_ns;
    #0.001;
    if (trst_n && edge_ns == rose_ns) begin
      request_rises++;
      still_low = fall_ns < rose_ns && rise_ns < fall_ns;
      if (still_low || rise_ns > previous_edge_ns) begin
        violations++;
        if (violations == 1 && still_low)
          fail($sformatf("mbist_request rose at the falling tck edge at %.3f ns with rst_n low since %.3f ns, after the edge before at %.3f ns",
                         rose_ns, fall_ns, previous_edge_ns));
        else if (violations == 1)
          fail($sformatf("mbist_request rose at the falling tck edge at %.3f ns with rst_n low until %.3f ns, after the edge before at %.3f ns",
                         rose_ns, rise_ns, previous_edge_ns));
      end
    end
  end

  initial begin
    wait (run_ended);
    if (violations > 1)
      fail($sformatf("mbist_request rose with rst_n low since the falling tck edge before at %0d edges in all",
                     violations));
  end

endmodule

// BINDINGS
// The lane monitor is bound by the lane's module name and reads only its
// ports. The read order monitor sees the top's read and flash ports and the
// lanes' job, completion and request ports by their instance names. The
// request monitor takes the TAP's request by its instance name, since the
// TAP of release 1.2 has no rst_n port.

bind destage_lane tb_lane_monitor u_lane_monitor (
  .clk           (clk),
  .rst_n         (rst_n),
  .test_mode     (test_mode),
  .mbist_start   (mbist_start),
  .mbist_running (mbist_running),
  .mbist_done    (mbist_done)
);

bind destage_top tb_read_order_monitor u_read_order_monitor (
  .clk          (clk),
  .rst_n        (rst_n),
  .rd_arvalid   (rd_arvalid),
  .rd_arready   (rd_arready),
  .rd_araddr    (rd_araddr),
  .rd_arid      (rd_arid),
  .flash_tvalid ({flash3_tvalid, flash2_tvalid, flash1_tvalid, flash0_tvalid}),
  .flash_tuser  ({flash3_tuser, flash2_tuser, flash1_tuser, flash0_tuser}),
  .job_valid    ({u_lane3.job_valid, u_lane2.job_valid, u_lane1.job_valid, u_lane0.job_valid}),
  .job_member   ({u_lane3.job_member, u_lane2.job_member, u_lane1.job_member, u_lane0.job_member}),
  .cpl_valid    ({u_lane3.cpl_valid, u_lane2.cpl_valid, u_lane1.cpl_valid, u_lane0.cpl_valid}),
  .cpl_member   ({u_lane3.cpl_member, u_lane2.cpl_member, u_lane1.cpl_member, u_lane0.cpl_member}),
  .rdreq_valid  ({u_lane3.rdreq_valid, u_lane2.rdreq_valid, u_lane1.rdreq_valid, u_lane0.rdreq_valid})
);

bind destage_top tb_request_monitor u_request_monitor (
  .tck           (tck),
  .trst_n        (trst_n),
  .rst_n         (rst_n),
  .mbist_request (u_tap.mbist_request)
);
