// Memory BIST control: start from the TAP, destage interlock, top engine and status.

module top_mbist_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,

  // TAP
  input  logic         mbist_request,       // tck domain level
  output logic         mbist_acknowledge,
  output logic [21:0]  mbist_status,

  // DESTAGE INTERLOCK
  input  logic         system_ready,
  input  logic         destage_pending,     // a destage runs or a start condition holds
  input  logic         abort_request,       // a start condition waits for the RAMs
  output logic         bist_busy,

  // LANE ENGINES (registered on both sides of the lane boundary)
  output logic         lane_mbist_start,
  output logic         lane_mbist_abort,
  input  logic [3:0]   lane_mbist_running,
  input  logic [3:0]   lane_mbist_done,
  input  logic [15:0]  lane_mbist_fail,

  // TOP RAMS
  output logic         bist_en,
  output logic         bist_men,
  output logic         bist_wen,
  output logic         bist_ren,
  output logic [7:0]   bist_addr,
  output logic [47:0]  bist_din,
  input  logic [47:0]  sort_a_dout,
  input  logic [47:0]  sort_b_dout,
  input  logic [31:0]  log_dout
);

  // Covers the start pulse's way through the lane boundary registers and back
  // as mbist_running.
  localparam logic [3:0] SETTLE_CYCLES = 4'd15;

  logic        request_sync;
  logic        start_request;
  logic        start_accept;
  logic        start_reject;
  logic [3:0]  settle_count;
  logic        abort_sent;
  logic        abort_send;
  logic        rejected;
  logic        run_started;

  logic        engine_running;
  logic        engine_done;
  logic [2:0]  engine_fail;
  logic        engine_port_b;
  logic [1:0]  engine_recent;             // running one and two cycles ago
  logic        engine_load;
  logic        engine_clk;

  logic        status_done;
  logic        status_running;
  logic        status_aborted;
  logic [18:0] status_fail;

  // START FROM THE TAP
  // The synchronizer and the acknowledge leave reset high, so that a request
  // still held by the TAP across a core reset is dropped, not taken as new.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mbist_request),
    .q     (request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_acknowledge <= 1'b1;
    end else begin
      mbist_acknowledge <= request_sync;
    end
  end

  assign start_request = request_sync && !mbist_acknowledge;

  // ACCEPT OR REJECT
  // A start during a run is ignored. A start while a destage runs or is about to
  // start is rejected and reported as aborted.
  assign start_reject = start_request && !bist_busy && (destage_pending || !system_ready);
  assign start_accept = start_request && !bist_busy && !destage_pending && system_ready;
  assign abort_send   = abort_request && bist_busy && !abort_sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rejected         <= 1'b0;
      run_started      <= 1'b0;
      settle_count     <= '0;
      abort_sent       <= 1'b0;
      lane_mbist_start <= 1'b0;
      lane_mbist_abort <= 1'b0;
    end else begin
      if (start_reject) begin
        rejected <= 1'b1;
      end else if (start_accept) begin
        rejected <= 1'b0;
      end

      // An abort sent early in the settle time cuts it to the few cycles that
      // the start and the abort still need to reach the lane engines.
      if (start_accept) begin
        run_started  <= 1'b1;
        settle_count <= SETTLE_CYCLES;
      end else if (abort_send) begin
        settle_count <= settle_count & 4'd3;
      end else if (settle_count != 4'd0) begin
        settle_count <= settle_count - 4'd1;
      end

      if (!bist_busy) begin
        abort_sent <= 1'b0;
      end else if (abort_request) begin
        abort_sent <= 1'b1;
      end

      lane_mbist_start <= start_accept;
      lane_mbist_abort <= abort_send;
    end
  end

  assign bist_busy = engine_running || (lane_mbist_running != 4'd0) || (settle_count != 4'd0);

  // TOP ENGINE
  // The engine's registers change only from a start until two cycles after it
  // stops running, when its last read check and expected value have settled, so
  // its clock runs only then. It also runs during reset, because a simulation
  // that starts with rst_n already low has no falling edge to reset the engine.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_recent <= '0;
    end else begin
      engine_recent <= {engine_recent[0], engine_running};
    end
  end

  assign engine_load = lane_mbist_start || engine_running || (engine_recent != 2'd0) || !rst_n;

  clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_load),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // RAM order from low to high bits: sort RAM A, sort RAM B, log RAM.
  mbist_march #(
    .RAMS       (3),
    .PORTS      (1),
    .ADDR_WIDTH (8),
    .DATA_WIDTH (48),
    .DATA_MASK  ({16'h0000, {32{1'b1}}, {96{1'b1}}})
  ) u_mbist (
    .clk         (engine_clk),
    .rst_n       (rst_n),
    .hold        (test_mode),
    .start       (lane_mbist_start),
    .abort       (lane_mbist_abort),
    .running     (engine_running),
    .active      (),
    .done        (engine_done),
    .aborted     (),
    .fail        (engine_fail),
    .bist_en     (bist_en),
    .bist_port_b (engine_port_b),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .bist_dout   ({16'h0000, log_dout, sort_b_dout, sort_a_dout})
  );

  // STATUS
  assign status_running = engine_running || (lane_mbist_running != 4'd0);
  assign status_done    = engine_done && (lane_mbist_done == 4'hF) && !rejected;
  // A run that ends before every engine is done was aborted, by a destage
  // start or by test mode, whichever engine was still running.
  assign status_aborted = rejected || (run_started && !bist_busy && !status_done);
  assign status_fail    = rejected ? 19'd0 : {lane_mbist_fail, engine_fail};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_status <= '0;
    end else begin
      mbist_status <= {status_fail, status_aborted, status_running, status_done};
    end
  end

endmodule
