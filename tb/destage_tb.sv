`timescale 1ns/1ps

module destage_tb;

  import destage_ref_pkg::*;
  import tb_env_pkg::*;

  localparam int  READY_EDGES  = 12;       // rst_n release to rd_rready and cmd_tready high
  localparam logic [31:0] IDCODE_VALUE = 32'h2000_1001;

  localparam logic [3:0] IR_EXTEST       = 4'b0000;
  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_SAMPLE       = 4'b0010;
  localparam logic [3:0] IR_SCAN_MODE    = 4'b1000;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1001;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1010;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;

  localparam int REG_CTRL       = 0;
  localparam int REG_CACHE_BASE = 1;
  localparam int REG_DESC_BASE  = 2;
  localparam int REG_DESC_COUNT = 3;
  localparam int REG_LANES      = 4;
  localparam int REG_SEQ_START  = 5;

  // CLOCKS AND RESETS

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic trst_n = 1'b1;
  logic power_fault = 1'b0;
  real  tck_ns = 40.0;
  real  clk_stretch_ns = 0.0;   // added once to a low phase of clk

  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value))
      period_ns = value;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
      if (!clk && clk_stretch_ns > 0.0) begin
        #(clk_stretch_ns);
        clk_stretch_ns = 0.0;
      end
    end
  end

  // tck runs free, with a phase that drifts against clk
  initial begin
    real value;
    if ($value$plusargs("tck_ns=%f", value))
      tck_ns = value;
    #(3.3);
    forever #(tck_ns / 2.0) tck = ~tck;
  end

  always @(negedge clk)
    cycle++;

  // DESIGN

  logic         rd_arvalid;
  logic         rd_arready;
  logic [39:0]  rd_araddr;
  logic [3:0]   rd_arid;
  logic [7:0]   rd_arlen;
  logic [2:0]   rd_arsize;
  logic [1:0]   rd_arburst;
  logic         rd_rvalid;
  logic         rd_rready;
  logic [255:0] rd_rdata;
  logic [3:0]   rd_rid;
  logic [1:0]   rd_rresp;
  logic         rd_rlast;
  logic         cmd_tvalid = 1'b0;
  logic         cmd_tready;
  logic [31:0]  cmd_tdata = '0;
  logic         cmd_tlast = 1'b0;
  logic         log_tvalid;
  logic         log_tready;
  logic [31:0]  log_tdata;
  logic         log_tlast;
  logic [3:0]   flash_tvalid;
  logic [3:0]   flash_tready;
  logic [63:0]  flash_tdata [4];
  logic [3:0]   flash_tlast;
  logic [3:0]   flash_tuser [4];
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         tdo_en;
  logic         bsr_select;
  logic         bsr_mode;
  logic         bsr_capture;
  logic         bsr_shift;
  logic         bsr_update;
  logic         bsr_tdo;
  logic [11:0]  boundary_value;
  logic         scan_en = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

  destage_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .power_fault  (power_fault),
    .rd_arvalid   (rd_arvalid),
    .rd_arready   (rd_arready),
    .rd_araddr    (rd_araddr),
    .rd_arid      (rd_arid),
    .rd_arlen     (rd_arlen),
    .rd_arsize    (rd_arsize),
    .rd_arburst   (rd_arburst),
    .rd_rvalid    (rd_rvalid),
    .rd_rready    (rd_rready),
    .rd_rdata     (rd_rdata),
    .rd_rid       (rd_rid),
    .rd_rresp     (rd_rresp),
    .rd_rlast     (rd_rlast),
    .cmd_tvalid   (cmd_tvalid),
    .cmd_tready   (cmd_tready),
    .cmd_tdata    (cmd_tdata),
    .cmd_tlast    (cmd_tlast),
    .log_tvalid   (log_tvalid),
    .log_tready   (log_tready),
    .log_tdata    (log_tdata),
    .log_tlast    (log_tlast),
    .flash0_tvalid(flash_tvalid[0]),
    .flash0_tready(flash_tready[0]),
    .flash0_tdata (flash_tdata[0]),
    .flash0_tlast (flash_tlast[0]),
    .flash0_tuser (flash_tuser[0]),
    .flash1_tvalid(flash_tvalid[1]),
    .flash1_tready(flash_tready[1]),
    .flash1_tdata (flash_tdata[1]),
    .flash1_tlast (flash_tlast[1]),
    .flash1_tuser (flash_tuser[1]),
    .flash2_tvalid(flash_tvalid[2]),
    .flash2_tready(flash_tready[2]),
    .flash2_tdata (flash_tdata[2]),
    .flash2_tlast (flash_tlast[2]),
    .flash2_tuser (flash_tuser[2]),
    .flash3_tvalid(flash_tvalid[3]),
    .flash3_tready(flash_tready[3]),
    .flash3_tdata (flash_tdata[3]),
    .flash3_tlast (flash_tlast[3]),
    .flash3_tuser (flash_tuser[3]),
    .tck          (tck),
    .tms          (tms),
    .tdi          (tdi),
    .trst_n       (trst_n),
    .tdo          (tdo),
    .tdo_en       (tdo_en),
    .bsr_select   (bsr_select),
    .bsr_mode     (bsr_mode),
    .bsr_capture  (bsr_capture),
    .bsr_shift    (bsr_shift),
    .bsr_update   (bsr_update),
    .bsr_tdo      (bsr_tdo),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // BENCH MODELS

  tb_axi_memory u_memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .arvalid (rd_arvalid),
    .arready (rd_arready),
    .araddr  (rd_araddr),
    .arid    (rd_arid),
    .arlen   (rd_arlen),
    .arsize  (rd_arsize),
    .arburst (rd_arburst),
    .rvalid  (rd_rvalid),
    .rready  (rd_rready),
    .rdata   (rd_rdata),
    .rid     (rd_rid),
    .rresp   (rd_rresp),
    .rlast   (rd_rlast)
  );

  for (genvar l = 0; l < 4; l++) begin : g_flash
    tb_flash_sink #(.LANE(l)) u_sink (
      .clk    (clk),
      .rst_n  (rst_n),
      .tvalid (flash_tvalid[l]),
      .tready (flash_tready[l]),
      .tdata  (flash_tdata[l]),
      .tlast  (flash_tlast[l]),
      .tuser  (flash_tuser[l])
    );
  end

  tb_ready_driver u_ready (
    .clk          (clk),
    .rst_n        (rst_n),
    .flash_tvalid (flash_tvalid),
    .flash_tready (flash_tready),
    .log_tvalid   (log_tvalid),
    .log_tready   (log_tready)
  );

  tb_log_sink u_log (
    .clk    (clk),
    .rst_n  (rst_n),
    .tvalid (log_tvalid),
    .tready (log_tready),
    .tdata  (log_tdata),
    .tlast  (log_tlast)
  );

  tb_tap_monitor u_tap (
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo_en         (tdo_en),
    .bsr_select     (bsr_select),
    .bsr_mode       (bsr_mode),
    .bsr_capture    (bsr_capture),
    .bsr_shift      (bsr_shift),
    .bsr_update     (bsr_update),
    .bsr_tdo        (bsr_tdo),
    .boundary_value (boundary_value)
  );

  // RESET BEHAVIOUR AT THE PORTS
  // No port may accept or offer a transfer from the assertion of rst_n until
  // every lane is out of reset. The release passes the top's synchronizer and
  // then the lane's, two stages each. lane_ready follows from a register in the
  // lane and a register on the top's side of the boundary, and the ports are
  // driven from a register, so rd_rready and cmd_tready can rise at the seventh
  // edge after the release and no earlier. At each edge release_edges holds the
  // number of edges between the release and this one, and the values read are
  // those from before this edge.
  localparam int CLOSED_EDGES = 7;

  bit  reset_seen = 1'b0;
  int  release_edges = 0;
  bit  rready_seen = 1'b0;
  bit  cmd_ready_seen = 1'b0;
  bit  port_checks = 1'b0;
  real release_ns = -1.0;
  real edge_ns = -1.0;
  bit  release_on_edge = 1'b0;

  always @(negedge rst_n)
    reset_seen = 1'b1;

  // A release in the same time step as a clock edge may or may not count that
  // edge in the design, so it is allowed one edge less.
  always @(posedge rst_n) begin
    release_ns = $realtime;
    release_on_edge = edge_ns == $realtime;
  end

  function automatic void check_ports_closed(string when);
    if (rd_rready || cmd_tready || rd_arvalid || log_tvalid || flash_tvalid != 4'd0)
      fail($sformatf("%s: rd_rready %0d cmd_tready %0d rd_arvalid %0d log_tvalid %0d flash_tvalid %04b",
                     when, rd_rready, cmd_tready, rd_arvalid, log_tvalid, flash_tvalid));
  endfunction

  always @(posedge clk) begin
    edge_ns = $realtime;
    if (release_ns == $realtime)
      release_on_edge = 1'b1;
    if (!rst_n || reset_seen) begin
      if (port_checks)
        check_ports_closed("in reset");
      release_edges = 0;
      rready_seen = 1'b0;
      cmd_ready_seen = 1'b0;
    end else begin
      release_edges++;
      if (release_edges < CLOSED_EDGES - int'(release_on_edge)) begin
        if (port_checks)
          check_ports_closed($sformatf("edge %0d after reset", release_edges));
      end else begin
        if ((rready_seen && !rd_rready) || (release_edges >= READY_EDGES && !rd_rready))
          fail("rd_rready low outside reset");
        if ((cmd_ready_seen && !cmd_tready) || (release_edges >= READY_EDGES && !cmd_tready))
          fail("cmd_tready low outside reset");
        rready_seen = rready_seen || rd_rready;
        cmd_ready_seen = cmd_ready_seen || cmd_tready;
      end
    end
    reset_seen = !rst_n;
  end

  // TRACE
  // +trace prints every command word, read request and log word.

  bit trace = 1'b0;

  always @(posedge clk) begin
    if (trace && rst_n) begin
      if (cmd_tvalid && cmd_tready)
        $display("%0d cmd %08x last %0d", cycle, cmd_tdata, cmd_tlast);
      if (rd_arvalid && rd_arready)
        $display("%0d ar id %0d addr %010x len %0d", cycle, rd_arid, rd_araddr, rd_arlen);
      if (log_tvalid && log_tready)
        $display("%0d log %08x last %0d", cycle, log_tdata, log_tlast);
    end
  end

  // PORT EVENTS
  // Cycles of the last two command tlasts, first descriptor read since the run
  // cleared it, and the last final record taken on log_.

  longint      tlast_cycle = -1;
  longint      tlast_before = -1;
  longint      first_descriptor_cycle = -1;
  logic [31:0] log_record[$];
  record_t     final_taken;

  always @(posedge clk) begin
    if (!rst_n) begin
      log_record.delete();
    end else begin
      if (cmd_tvalid && cmd_tready && cmd_tlast) begin
        tlast_before = tlast_cycle;
        tlast_cycle = cycle;
      end
      if (log_tvalid && log_tready) begin
        log_record.push_back(log_tdata);
        if (log_tlast) begin
          if (log_record.size() == 16 && log_record[0][31:24] == 8'h02) begin
            for (int i = 0; i < 16; i++)
              final_taken[i] = log_record[i];
          end
          log_record.delete();
        end
      end
    end
  end

  // FETCH WINDOW AT THE PORTS
  // Descriptor reads are issued only while some enabled lane that holds a stripe
  // sends P or Q, or while no lane holds a stripe. A lane sends P or Q from the
  // first word of its P segment until the first word of its next segment, which
  // its flash stream shows. Seen from the top's ports, a lane surely holds a
  // stripe from its first read request or flash word until the tlast of its Q
  // segment, or past it while read beats of its next stripe are still due.
  // The lanes' first reads are staggered, so a lane can hold a stripe for
  // hundreds of cycles before the ports show it. A lane whose next stripe in the
  // plan belongs to a batch whose descriptors have all been requested is
  // therefore taken as possibly holding it, and a read fails only if the rule
  // fails for every lane that may hold a stripe while some lane surely holds
  // one. The check misses a read issued between the fetch of a batch and the
  // dispatch of its stripes, and it cannot see the order of a lane's request
  // against a descriptor read. A rule that holds within PORT_WINDOW_SLACK cycles
  // of the cycle in which the read is offered on rd_ar counts as held for it.
  // The lane monitors of make bench (tb_lane_monitor.sv) check both rules
  // exactly at the lanes' ports.
  localparam int PORT_WINDOW_SLACK = 8;

  logic [3:0]  seen_holding = '0;
  logic [3:0]  parity_sending = '0;
  int          beats_due[4] = '{0, 0, 0, 0};  // lane read beats requested and not yet returned
  longint      window_cycle = -1000;          // last cycle in which the rule held
  longint      empty_cycle = -1000;           // last cycle with no lane seen holding
  longint      open_cycle[$];                 // descriptor reads offered outside the rule so far
  logic [39:0] open_addr[$];
  logic [3:0]  open_holding[$];
  bit          ar_waiting = 1'b0;
  int          descriptors_held = 0;          // offered while a lane was seen holding

  // The lane's next stripe in the plan belongs to a batch whose descriptor
  // beats, 64 to a batch, have all been requested.
  function automatic bit next_batch_fetched(int lane);
    int idx;
    int beats;
    if (!active || flash_stripe[lane] >= lane_plan[lane].size())
      return 1'b0;
    idx = lane_plan[lane][flash_stripe[lane]];
    beats = 64 * (int'(plan[idx].batch) + 1);
    if (beats > int'(totals.table_beats))
      beats = int'(totals.table_beats);
    return table_beats_read >= beats;
  endfunction

  always @(posedge clk) begin
    bit         offer;
    logic [3:0] enabled;
    logic [3:0] may_hold;

    if (!rst_n) begin
      seen_holding = '0;
      parity_sending = '0;
      for (int l = 0; l < 4; l++)
        beats_due[l] = 0;
      window_cycle = cycle;
      empty_cycle = cycle;
      open_cycle.delete();
      open_addr.delete();
      open_holding.delete();
      ar_waiting = 1'b0;
    end else begin
      offer = rd_arvalid && !ar_waiting;
      ar_waiting = rd_arvalid && !rd_arready;

      for (int l = 0; l < 4; l++) begin
        if (offer && rd_arid == 4'(l))
          seen_holding[l] = 1'b1;
        if (flash_tvalid[l]) begin
          seen_holding[l] = 1'b1;
          parity_sending[l] = flash_tuser[l][3];
        end
        if (rd_arvalid && rd_arready && rd_arid == 4'(l))
          beats_due[l] += int'(rd_arlen) + 1;
        if (rd_rvalid && rd_rready && rd_rid == 4'(l) && beats_due[l] > 0)
          beats_due[l]--;
      end
      enabled = active ? expected[0].cfg.lane_enable : 4'hF;
      for (int l = 0; l < 4; l++)
        may_hold[l] = seen_holding[l] || next_batch_fetched(l);
      if (seen_holding == 4'd0)
        empty_cycle = cycle;
      if (seen_holding == 4'd0 || (may_hold & enabled & parity_sending) != 4'd0)
        window_cycle = cycle;
      for (int l = 0; l < 4; l++)
        if (flash_tvalid[l] && flash_tready[l] && flash_tlast[l] && flash_tuser[l] == 4'd9 && beats_due[l] == 0)
          seen_holding[l] = 1'b0;

      if (offer && rd_arid == 4'd4) begin
        if (first_descriptor_cycle < 0)
          first_descriptor_cycle = cycle;
        if (cycle - empty_cycle > PORT_WINDOW_SLACK)
          descriptors_held++;
        if (cycle - window_cycle > PORT_WINDOW_SLACK) begin
          open_cycle.push_back(cycle);
          open_addr.push_back(rd_araddr);
          open_holding.push_back(seen_holding);
        end
      end

      // a read waits PORT_WINDOW_SLACK cycles for the rule to hold
      while (open_cycle.size() > 0
             && (window_cycle >= open_cycle[0] || cycle - open_cycle[0] >= PORT_WINDOW_SLACK)) begin
        if (window_cycle < open_cycle[0])
          fail($sformatf("descriptor read at %010x outside the fetch window at the ports: no enabled lane that may hold a stripe sends P or Q within %0d cycles, lanes surely holding %04b (3 to 0)",
                         open_addr[0], PORT_WINDOW_SLACK, open_holding[0]));
        void'(open_cycle.pop_front());
        void'(open_addr.pop_front());
        void'(open_holding.pop_front());
      end
    end
  end

  // PLAN OF THE NEXT DESTAGE

  always @(posedge clk)
    if (activate_pending)
      activate();

  // WATCHDOG

  longint watchdog_cycles = 200000;

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end
    if (errors >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // WAITS

  task automatic tick(int n);
    repeat (n) @(posedge clk);
  endtask

  // Waits until the active destage has read some of its table.
  task automatic wait_started(int limit);
    int waited;
    waited = 0;
    while (!(active && table_beats_read > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail("destage did not start");
  endtask

  task automatic wait_destages(int limit);
    int waited;
    waited = 0;
    while (expected.size() > 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (expected.size() > 0)
      fail($sformatf("%0d destages still expected after %0d cycles", expected.size(), limit));
  endtask

  task automatic wait_flash_words(int lane, int words, int limit);
    int waited;
    waited = 0;
    while (flash_stripe[lane] * 2560 + flash_segment[lane] * 256 + flash_word[lane] < words
           && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // Nothing may start: no request, word or record for this many cycles.
  task automatic expect_quiet(int cycles);
    repeat (cycles) begin
      @(posedge clk);
      if (rd_arvalid || log_tvalid || flash_tvalid != 4'd0) begin
        fail("activity where no destage may run");
        return;
      end
    end
  endtask

  // CORE RESET

  config_t shadow;
  bit      shadow_arm;

  task automatic core_reset(int cycles, bit aligned);
    if (aligned)
      @(posedge clk);
    #(aligned ? 0.5 : period_ns * real'($urandom % 97) / 100.0);
    rst_n = 1'b0;
    flush();
    shadow = '0;
    shadow_arm = 1'b0;
    #(period_ns * real'(cycles));
    rst_n = 1'b1;
  endtask

  task automatic wait_ports_open();
    tick(READY_EDGES + 1);
  endtask

  // COMMAND PACKETS

  logic [31:0] packet[$];
  bit          cmd_gaps = 1'b0;

  function automatic void packet_write(int index, logic [31:0] data);
    packet.push_back(32'(index));
    packet.push_back(data);
  endfunction

  // One process drives cmd_ at the falling edge; callers queue words and wait
  // until all are taken.
  logic [31:0] cmd_words[$];
  bit          cmd_lasts[$];

  initial begin
    forever begin
      wait (cmd_words.size() > 0);
      @(negedge clk);
      if (cmd_gaps && $urandom % 4 == 0) begin
        cmd_tvalid = 1'b0;
        cmd_tlast = 1'b0;
      end else begin
        cmd_tvalid = 1'b1;
        cmd_tdata = cmd_words[0];
        cmd_tlast = cmd_lasts[0];
        @(posedge clk);
        while (!(cmd_tready && rst_n))
          @(posedge clk);
        void'(cmd_words.pop_front());
        void'(cmd_lasts.pop_front());
        if (cmd_words.size() == 0) begin
          @(negedge clk);
          cmd_tvalid = 1'b0;
          cmd_tlast = 1'b0;
        end
      end
    end
  end

  task automatic send_words(int first, int last);
    for (int i = first; i < last; i++) begin
      cmd_words.push_back(packet[i]);
      cmd_lasts.push_back(i == packet.size() - 1);
    end
    wait (cmd_words.size() == 0);
  endtask

  // Applies a well-formed packet to the bench's copy of the shadow set.
  function automatic bit apply_packet();
    if (packet.size() % 2 != 0 || packet.size() == 0)
      return 1'b0;
    for (int i = 0; i < packet.size(); i += 2)
      if (packet[i] > 32'd5)
        return 1'b0;
    for (int i = 0; i < packet.size(); i += 2) begin
      case (int'(packet[i]))
        REG_CTRL:       shadow_arm = packet[i + 1][0];
        REG_CACHE_BASE: shadow.cache_base = packet[i + 1][28:0];
        REG_DESC_BASE:  shadow.desc_base = packet[i + 1];
        REG_DESC_COUNT: shadow.desc_count = packet[i + 1][15:0];
        REG_LANES:      shadow.lane_enable = packet[i + 1][3:0];
        default:        shadow.log_seq_start = packet[i + 1];
      endcase
    end
    return 1'b1;
  endfunction

  task automatic send_packet(output bit good);
    send_words(0, packet.size());
    good = apply_packet();
    packet.delete();
  endtask

  task automatic configure(config_t cfg);
    bit good;
    packet_write(REG_CACHE_BASE, {3'd0, cfg.cache_base});
    packet_write(REG_DESC_BASE, cfg.desc_base);
    packet_write(REG_DESC_COUNT, {16'd0, cfg.desc_count});
    packet_write(REG_LANES, {28'd0, cfg.lane_enable});
    packet_write(REG_SEQ_START, cfg.log_seq_start);
    send_packet(good);
  endtask

  task automatic write_ctrl(bit arm, bit start);
    bit good;
    packet_write(REG_CTRL, {30'd0, start, arm});
    send_packet(good);
  endtask

  task automatic software_start();
    push_destage(shadow, 2'b10);
    write_ctrl(shadow_arm, 1'b1);
  endtask

  // POWER FAULT

  task automatic fault_level(bit level);
    #(period_ns * real'($urandom % 89) / 100.0);
    power_fault = level;
  endtask

  task automatic fault_pulse(int cycles);
    fault_level(1'b1);
    #(period_ns * real'(cycles));
    power_fault = 1'b0;
  endtask

  // MEMORY IMAGE

  bit used_stripe[logic [19:0]];

  function automatic void new_memory();
    data_seed = {$urandom, $urandom};
    table_addr = {8'h80 + 8'($urandom % 64), 24'($urandom), 8'd0};
    table_words.delete();
    error_beat.delete();
    error_permille = 0;
    error_seed = {$urandom, $urandom};
    used_stripe.delete();
  endfunction

  function automatic logic [19:0] fresh_stripe();
    logic [19:0] s;
    do
      s = 20'($urandom);
    while (s == STRIPE_RESERVED || used_stripe.exists(s));
    used_stripe[s] = 1'b1;
    return s;
  endfunction

  function automatic logic [63:0] descriptor(bit valid, logic [19:0] stripe, int member, logic [24:0] segment);
    return {valid, 15'($urandom), stripe, 3'(member), segment};
  endfunction

  function automatic logic [63:0] live(logic [19:0] stripe, int member);
    return descriptor(1'b1, stripe, member, 25'($urandom));
  endfunction

  // Starts a table at the next 256-byte boundary of the image. The words
  // between tables look like live descriptors, so a read past a table shows.
  function automatic int table_start();
    while (table_words.size() % 32 != 0)
      table_words.push_back(live(fresh_stripe(), $urandom % 8));
    return table_words.size();
  endfunction

  function automatic void close_table();
    repeat (8)
      table_words.push_back(live(fresh_stripe(), $urandom % 8));
  endfunction

  function automatic config_t table_config(int start, int count, logic [3:0] lanes);
    config_t cfg;
    logic [39:0] base;
    base = table_addr + 40'(8 * start);
    cfg.cache_base = 29'($urandom);
    cfg.desc_base = base[39:8];
    cfg.desc_count = 16'(count);
    cfg.lane_enable = lanes;
    cfg.log_seq_start = $urandom;
    return cfg;
  endfunction

  function automatic void shuffle_range(int first, int count);
    logic [63:0] t;
    int j;
    for (int i = count - 1; i > 0; i--) begin
      j = $urandom % (i + 1);
      t = table_words[first + i];
      table_words[first + i] = table_words[first + j];
      table_words[first + j] = t;
    end
  endfunction

  // Whole stripes, shuffled within each batch.
  function automatic int full_stripes(int stripes);
    int start;
    int placed;
    logic [19:0] s;
    start = table_start();
    for (int i = 0; i < stripes; i++) begin
      s = fresh_stripe();
      for (int m = 0; m < 8; m++)
        table_words.push_back(live(s, m));
    end
    for (placed = 0; placed < 8 * stripes; placed += 256)
      shuffle_range(start + placed, (8 * stripes - placed) < 256 ? 8 * stripes - placed : 256);
    close_table();
    return start;
  endfunction

  // Full batches of 256 descriptors, of which batches first to first + count - 1
  // hold only the given number of whole stripes and invalid descriptors for the
  // rest. Each batch is shuffled.
  function automatic int sparse_stripes(int batches, int stripes, int first, int count);
    int start;
    int valid;
    logic [19:0] s;
    start = table_start();
    for (int b = 0; b < batches; b++) begin
      valid = (b >= first && b < first + count) ? stripes : 32;
      for (int i = 0; i < valid; i++) begin
        s = fresh_stripe();
        for (int m = 0; m < 8; m++)
          table_words.push_back(live(s, m));
      end
      repeat (256 - 8 * valid)
        table_words.push_back(descriptor(1'b0, 20'($urandom), $urandom % 8, 25'($urandom)));
      shuffle_range(start + 256 * b, 256);
    end
    close_table();
    return start;
  endfunction

  // TAP

  // The TAP is driven by one process that plays queued tms and tdi bits, one
  // per tck cycle, and records tdo at each rising edge. Every caller waits on
  // it, which keeps the generated code small.
  bit tap_tms[$];
  bit tap_tdi[$];
  bit tap_tdo[$];
  bit tap_go = 1'b0;

  initial begin
    forever begin
      wait (tap_go);
      tap_tdo.delete();
      foreach (tap_tms[i]) begin
        @(negedge tck);
        tms = tap_tms[i];
        tdi = tap_tdi[i];
        @(posedge tck);
        tap_tdo.push_back(tdo);
      end
      tap_tms.delete();
      tap_tdi.delete();
      tap_go = 1'b0;
    end
  end

  function automatic void tap_queue(bit mode, bit data);
    tap_tms.push_back(mode);
    tap_tdi.push_back(data);
  endfunction

  task automatic tap_play();
    tap_go = 1'b1;
    wait (!tap_go);
  endtask

  task automatic tap_move(bit mode);
    tap_queue(mode, 1'b0);
    tap_play();
  endtask

  task automatic tap_reset_tms();
    repeat (5)
      tap_queue(1'b1, 1'b0);
    tap_queue(1'b0, 1'b0);
    tap_play();
  endtask

  task automatic trst_pulse(real low_ns);
    @(negedge tck);
    tms = 1'b1;
    #(tck_ns * 0.3);
    trst_n = 1'b0;
    #(low_ns);
    trst_n = 1'b1;
    tap_queue(1'b1, 1'b0);
    tap_queue(1'b0, 1'b0);
    tap_play();
  endtask

  // From Run-Test/Idle through Shift-IR or Shift-DR and back to Run-Test/Idle,
  // optionally through the pause state half way.
  task automatic tap_scan(bit instruction, int length, logic [63:0] data, bit pause, output logic [63:0] out);
    int first;
    out = '0;
    tap_queue(1'b1, 1'b0);
    if (instruction)
      tap_queue(1'b1, 1'b0);
    tap_queue(1'b0, 1'b0);
    tap_queue(1'b0, 1'b0);
    first = tap_tms.size();
    for (int i = 0; i < length; i++) begin
      tap_queue(i == length - 1 || (pause && i == length / 2 - 1), data[i]);
      if (pause && i == length / 2 - 1) begin
        tap_queue(1'b0, 1'b0);
        tap_queue(1'b0, 1'b0);
        tap_queue(1'b1, 1'b0);
        tap_queue(1'b0, 1'b0);
      end
    end
    tap_queue(1'b1, 1'b0);
    tap_queue(1'b0, 1'b0);
    tap_play();
    for (int i = 0, j = first; i < length; i++, j++) begin
      out[i] = tap_tdo[j];
      if (pause && i == length / 2 - 1)
        j += 4;
    end
  endtask

  task automatic tap_ir_bits(int length, logic [63:0] data, bit pause, output logic [63:0] out);
    tap_scan(1'b1, length, data, pause, out);
  endtask

  task automatic tap_dr_bits(int length, logic [63:0] data, bit pause, output logic [63:0] out);
    tap_scan(1'b0, length, data, pause, out);
  endtask

  task automatic tap_ir(logic [3:0] code, output logic [3:0] captured);
    logic [63:0] out;
    tap_scan(1'b1, 4, {60'd0, code}, 1'b0, out);
    captured = out[3:0];
  endtask

  task automatic load_ir(logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    if (captured != 4'b0001)
      fail($sformatf("IR captured %04b", captured));
  endtask

  task automatic read_idcode(bit load);
    logic [63:0] out;
    logic [63:0] pattern;
    if (load)
      load_ir(IR_IDCODE);
    pattern = {$urandom, $urandom};
    tap_dr_bits(48, pattern, 1'b0, out);
    if (out[31:0] != IDCODE_VALUE || out[47:32] != pattern[15:0])
      fail($sformatf("IDCODE read %08x then %04x, expected %08x then %04x", out[31:0], out[47:32],
                     IDCODE_VALUE, pattern[15:0]));
  endtask

  task automatic mbist_start();
    logic [63:0] out;
    load_ir(IR_MBIST_CTRL);
    tap_dr_bits(1, 64'd1, 1'b0, out);
  endtask

  // Reads MBIST_STATUS with MBIST_STATUS already in the IR.
  task automatic mbist_read(output logic [21:0] status);
    logic [63:0] out;
    logic [63:0] pattern;
    pattern = {$urandom, $urandom};
    tap_dr_bits(30, pattern, 1'b0, out);
    status = out[21:0];
    if (out[29:22] != pattern[7:0])
      fail($sformatf("MBIST_STATUS is not 22 bits long (%016x)", out));
  endtask

  task automatic mbist_status(output logic [21:0] status);
    load_ir(IR_MBIST_STATUS);
    mbist_read(status);
  endtask

  function automatic void check_status(logic [21:0] status, bit done, bit running, bit aborted, string when);
    if (status != {19'd0, aborted, running, done})
      fail($sformatf("%s: MBIST_STATUS fail %05x aborted %0d running %0d done %0d, expected aborted %0d running %0d done %0d",
                     when, status[21:3], status[2], status[1], status[0], aborted, running, done));
  endfunction

  // Starts a run and reads it as running just after the start and again the
  // given number of cycles later.
  task automatic mbist_run_for(int cycles, output longint started);
    logic [21:0] status;
    mbist_start();
    started = cycle;
    mbist_status(status);
    check_status(status, 1'b0, 1'b1, 1'b0, "after the start");
    while (cycle < started + cycles)
      @(posedge clk);
    mbist_read(status);
    check_status(status, 1'b0, 1'b1, 1'b0, $sformatf("%0d cycles after the start", cycles));
  endtask

  // A power fault with a destage queued must read the run as aborted.
  task automatic mbist_power_fault(string when);
    logic [21:0] status;
    push_destage(shadow, 2'b01);
    fault_level(1'b1);
    wait_destages(10000);
    fault_level(1'b0);
    mbist_read(status);
    check_status(status, 1'b0, 1'b0, 1'b1, when);
  endtask

  // MARCH AT THE RAM PINS

  function automatic void report_march();
    for (int m = 0; m < MACROS; m++) begin
      if (march_departure[m] != "")
        fail($sformatf("march at %s %s", macro_name(m), march_departure[m]));
      march_departure[m] = "";
    end
  endfunction

  // After a whole run every port has made exactly one pass of 10 operations
  // per word. A macro that left the march is reported once, by its departure.
  // The monitors are bound to the RAM macros by make mbist-march alone, which
  // gives +march, since sign-off's bench may not reach inside the design.
  function automatic void check_march_run();
    int words;
    if (!$test$plusargs("march"))
      return;
    if (march_ports != MARCH_PORTS)
      fail($sformatf("%0d BIST ports have a march monitor, expected %0d", march_ports, MARCH_PORTS));
    for (int m = 0; m < MACROS; m++) begin
      words = m < 3 ? 256 : 512;
      if (march_departure[m] != "")
        continue;
      for (int p = 0; p < (m < 3 ? 1 : 2); p++)
        if (march_operations[m][p] != 10 * words)
          fail($sformatf("march at %s port %s: %0d operations in the run, expected %0d",
                         macro_name(m), p == 0 ? "A" : "B", march_operations[m][p], 10 * words));
    end
    report_march();
  endfunction

  // TESTS

  task automatic print_workload_figures(longint from_cycle);
    longint stripe_cycles;
    longint read_to_flash;
    real    start_ns;
    real    end_ns;
    stripe_cycles = stripe_interval(from_cycle);
    read_to_flash = first_valid_cycle[0] - first_rid0_cycle;
    start_ns = 0.0;
    end_ns = 1.0e18;
    for (int l = 0; l < 4; l++) begin
      if (first_valid_ns[l] > start_ns)
        start_ns = first_valid_ns[l];
      if (last_q_ns[l] < end_ns)
        end_ns = last_q_ns[l];
    end
    $display("FIGURE stripe_cycles %0d", stripe_cycles);
    $display("FIGURE read_to_flash_cycles %0d", read_to_flash);
    $display("FIGURE sustained_start_ns %0d", longint'(start_ns));
    $display("FIGURE sustained_end_ns %0d", longint'(end_ns));
    if (stripe_cycles != 2560)
      fail($sformatf("stripe_cycles %0d, a lane completes a stripe every 2560 cycles", stripe_cycles));
    if (first_rid0_cycle < 0 || read_to_flash < 1 || read_to_flash > 9)
      fail($sformatf("read_to_flash_cycles %0d, the limit is 9", read_to_flash));
  endtask

  // Lanes start 640 cycles apart. The window allows for read arbitration.
  task automatic check_stagger();
    for (int l = 1; l < 4; l++)
      if (first_valid_cycle[l] - first_valid_cycle[l - 1] < 630
          || first_valid_cycle[l] - first_valid_cycle[l - 1] > 660)
        fail($sformatf("lane %0d starts %0d cycles after lane %0d", l,
                       first_valid_cycle[l] - first_valid_cycle[l - 1], l - 1));
  endtask

  task automatic test_workload(int batches, bit stall);
    int start;
    config_t cfg;
    longint stall_end;
    int stripes;
    int sparse_first;
    int sparse_count;
    bit sparse;

    // +stripes_per_batch=N leaves N whole stripes in each batch from
    // +sparse_first (default 0) for +sparse_batches batches (default all the
    // rest), with invalid descriptors for the remainder of each.
    sparse = $value$plusargs("stripes_per_batch=%d", stripes);
    if (!$value$plusargs("sparse_first=%d", sparse_first))
      sparse_first = 0;
    if (!$value$plusargs("sparse_batches=%d", sparse_count))
      sparse_count = batches - sparse_first;
    if (sparse && (stripes < 1 || stripes > 32 || sparse_first < 0 || sparse_count < 1
                   || sparse_first + sparse_count > batches))
      fail($sformatf("stripes_per_batch %0d, sparse_first %0d and sparse_batches %0d do not fit %0d batches",
                     stripes, sparse_first, sparse_count, batches));

    watchdog_cycles = 8000 + 23000 * batches;
    new_memory();
    if (sparse) begin
      start = sparse_stripes(batches, stripes, sparse_first, sparse_count);
      $display("sparse batches %0d to %0d of %0d with %0d stripes each", sparse_first,
               sparse_first + sparse_count - 1, batches, stripes);
    end else begin
      start = full_stripes(32 * batches);
    end
    cfg = table_config(start, 256 * batches, 4'hF);
    configure(cfg);
    clear_figures();
    software_start();

    // one lane held for 640 cycles falls into phase with the next
    stall_end = 0;
    if (stall) begin
      wait_flash_words(3, 1000, 20000);
      flash_stall[1] = 1'b1;
      tick(640);
      flash_stall[1] = 1'b0;
      stall_end = cycle;
      if (trace)
        $display("%0d lane 1 held for 640 cycles", cycle);
    end

    wait_destages(watchdog_cycles);
    if (trace)
      for (int l = 0; l < 4; l++)
        foreach (q_cycles[l][i])
          $display("lane %0d stripe %0d done %0d", l, i, q_cycles[l][i]);

    // With tready high a lane's stream never idles between its first word and
    // its last, which covers the first stripe and the batch boundary as well.
    for (int l = 0; l < 4; l++)
      if (idle_cycles[l] != 0)
        fail($sformatf("flash%0d idled for %0d cycles with tready high", l, idle_cycles[l]));
    if (sparse)
      $display("FIGURE flash_idle_cycles %0d %0d %0d %0d", idle_cycles[0], idle_cycles[1], idle_cycles[2],
               idle_cycles[3]);
    if (stall) begin
      $display("stall stripe_cycles %0d", stripe_interval(stall_end));
      if (stripe_interval(stall_end) != 2560)
        fail($sformatf("stripe_cycles %0d after the stall", stripe_interval(stall_end)));
    end else begin
      print_workload_figures(0);
      check_stagger();
    end
  endtask

  task automatic test_backpressure();
    int start;
    config_t cfg;

    watchdog_cycles = 90000;
    new_memory();
    for (int l = 0; l < 4; l++)
      flash_mode[l] = l % 2 == 0 ? 1 : 3;
    q_hold = 1'b1;
    log_mode = 3;
    random_arready = 1'b1;
    random_order = 1'b1;
    cmd_gaps = 1'b1;

    // random tready, with stalls of all four lanes released in one cycle; on
    // lanes 1 and 3 and on log_ tready follows tvalid
    start = full_stripes(12);
    cfg = table_config(start, 96, 4'hF);
    configure(cfg);
    software_start();
    for (int i = 0; i < 4; i++) begin
      tick(1500 + $urandom % 1500);
      flash_stall = '{1, 1, 1, 1};
      log_stall = i % 2 == 1;
      tick(50 + $urandom % 400);
      flash_stall = '{0, 0, 0, 0};
      log_stall = 1'b0;
    end
    wait_destages(60000);

    // every segment end of the four lanes taken in one cycle
    for (int l = 0; l < 4; l++)
      flash_mode[l] = 2;
    q_hold = 1'b0;
    start = full_stripes(8);
    cfg = table_config(start, 64, 4'hF);
    configure(cfg);
    software_start();
    wait_destages(30000);
  endtask

  task automatic test_errors();
    int start;
    config_t cfg;
    int count;
    logic [39:0] addr;
    logic [63:0] d;

    watchdog_cycles = 40000;
    new_memory();
    random_order = 1'b1;
    random_resp = 1'b1;
    stray_permille = 30;
    error_permille = 3;

    // descriptor beats 0 and 13 fail, and segment beats 0, 63 and 31 of three members
    count = 100;
    start = full_stripes(12);
    for (int i = 0; i < 4; i++)
      table_words[start + 96 + i] = live(fresh_stripe(), i);
    cfg = table_config(start, count, 4'hF);
    error_beat[descriptor_addr(cfg, 0) >> 5] = 1'b1;
    error_beat[descriptor_addr(cfg, 52) >> 5] = 1'b1;
    for (int k = 0; k < 3; k++) begin
      d = table_words[start + 10 + 7 * k];
      addr = page_addr(segment_page(cfg.cache_base, d[24:0]));
      error_beat[(addr >> 5) + 35'(k == 0 ? 0 : k == 1 ? 63 : 31)] = 1'b1;
    end
    configure(cfg);
    software_start();
    wait_destages(30000);

    // an error on the single-beat burst at the end of an odd table
    start = full_stripes(4);
    cfg = table_config(start, 33, 4'b0110);
    table_words[start + 32] = live(fresh_stripe(), 3);
    error_beat[descriptor_addr(cfg, 32) >> 5] = 1'b1;
    configure(cfg);
    software_start();
    wait_destages(20000);
  endtask

  task automatic test_descriptors();
    int start;
    int k;
    config_t cfg;
    logic [19:0] s[8];
    logic [63:0] d;

    watchdog_cycles = 60000;
    new_memory();

    // Batch 0 holds five stripes among invalid entries, duplicates and gaps.
    // Batch 1 is a partial batch of 255.
    start = table_start();
    for (int i = 0; i < 8; i++)
      s[i] = fresh_stripe();
    for (int i = 0; i < 511; i++)
      table_words.push_back(descriptor(1'b0, s[i % 5], i % 8, 25'($urandom)));
    for (int i = 0; i < 5; i++)
      for (int m = 0; m < 8; m++)
        if (!(i == 3 && (m == 3 || m == 7)) && !(i == 4 && m != 0))
          table_words[start + 64 + 8 * i + m] = live(s[i], m);
    table_words[start + 0] = descriptor(1'b0, s[0], 1, 25'd5);            // run positions 0 and 7
    d = {1'b0, 15'd0, fresh_stripe(), 28'd0};
    for (int i = 1; i < 7; i++)
      table_words[start + i] = live(d[47:28], i - 1);
    table_words[start + 7] = descriptor(1'b1, STRIPE_RESERVED, 2, 25'd9);
    for (int i = 40; i < 44; i++)
      table_words[start + i] = descriptor(1'b0, s[1], i - 40, 25'($urandom));
    d = table_words[start + 64 + 8];                                        // stale copy of a live one
    table_words[start + 21] = {1'b0, d[62:0]};
    table_words[start + 25] = descriptor(1'b1, s[2], 2, 25'h1FF_FFFF);     // duplicates in one run
    table_words[start + 30] = descriptor(1'b1, s[2], 2, 25'h000_0004);
    table_words[start + 50] = descriptor(1'b1, s[0], 5, 25'h00_1000);      // across runs
    table_words[start + 200] = descriptor(1'b1, s[0], 5, 25'h00_0FFF);
    table_words[start + 130] = table_words[start + 64 + 8 * 1 + 6];       // an exact copy
    table_words[start + 255] = descriptor(1'b0, s[1], 1, 25'd1);
    for (int i = 256; i < 511; i++)
      table_words[start + i] = descriptor(i % 3 != 0, s[5 + i % 3], (i / 3) % 8, 25'($urandom));
    table_words[start + 300] = descriptor(1'b1, STRIPE_RESERVED, 0, 25'd0);
    table_words.push_back(live(s[5], 4));                                  // entry 255 of batch 1
    close_table();
    cfg = table_config(start, 511, 4'hF);
    configure(cfg);
    software_start();
    wait_destages(30000);

    // partial batches of 1 and 4
    start = table_start();
    table_words.push_back(live(fresh_stripe(), 4));
    for (int i = 0; i < 7; i++)
      table_words.push_back(live(fresh_stripe(), i));
    cfg = table_config(start, 1, 4'hF);
    configure(cfg);
    software_start();
    wait_destages(10000);

    start = table_start();
    s[0] = fresh_stripe();
    s[1] = fresh_stripe();
    table_words.push_back(live(s[0], 7));
    table_words.push_back(live(s[1], 0));
    table_words.push_back(descriptor(1'b1, s[0], 7, 25'd3));
    table_words.push_back(live(s[0], 0));
    table_words.push_back(live(s[1], 1));
    close_table();
    cfg = table_config(start, 4, 4'hF);
    configure(cfg);
    software_start();
    wait_destages(10000);

    // One member in both batches; the last batch has 9 entries.
    start = table_start();
    s[0] = fresh_stripe();
    for (int i = 0; i < 256; i++)
      table_words.push_back(descriptor(1'b0, 20'd0, 0, 25'd0));
    for (int m = 0; m < 8; m++)
      table_words[start + 3 + 31 * m] = live(s[0], m);
    table_words[start + 100] = live(fresh_stripe(), 2);
    table_words[start + 101] = live(fresh_stripe(), 6);
    for (int m = 0; m < 8; m++)
      table_words.push_back(live(s[0], (m + 3) % 8));
    table_words.push_back(live(fresh_stripe(), 0));
    table_words.push_back(live(s[0], 1));                                  // past the end, in the same beat
    close_table();
    cfg = table_config(start, 265, 4'hF);
    configure(cfg);
    software_start();
    wait_destages(20000);

    // Sixteen copies of every member of two stripes, the first batch in
    // descending and the second in ascending order of the sort entry.
    start = table_start();
    for (int batch = 0; batch < 2; batch++) begin
      s[0] = fresh_stripe();
      s[1] = fresh_stripe();
      if (s[0] > s[1]) begin
        d[19:0] = s[0];
        s[0] = s[1];
        s[1] = d[19:0];
      end
      for (int i = 0; i < 256; i++) begin
        k = batch == 0 ? 255 - i : i;
        table_words.push_back(descriptor(1'b1, s[k / 128], (k / 16) % 8, 25'(4096 * (k % 16) + $urandom % 4096)));
      end
    end
    close_table();
    cfg = table_config(start, 512, 4'hF);
    configure(cfg);
    software_start();
    wait_destages(20000);
  endtask

  task automatic test_config();
    int first;
    int second;
    config_t one;
    config_t two;
    bit good;

    watchdog_cycles = 60000;
    new_memory();
    cmd_gaps = 1'b1;
    first = full_stripes(1);
    second = full_stripes(2);
    one = table_config(first, 8, 4'hF);
    two = table_config(second, 16, 4'hF);
    two.cache_base = one.cache_base;
    configure(one);

    // malformed packets change nothing; a later write wins
    packet_write(REG_DESC_COUNT, 32'd16);
    packet.push_back(32'(REG_DESC_BASE));
    send_packet(good);
    packet_write(REG_DESC_COUNT, 32'd16);
    packet_write(6, 32'd0);
    send_packet(good);
    packet_write(REG_DESC_COUNT | 32'h100, 32'd16);
    send_packet(good);
    packet.push_back(32'(REG_LANES));
    send_packet(good);
    packet_write(REG_LANES, 32'h0);
    packet_write(REG_DESC_COUNT, 32'd5);
    packet_write(REG_LANES, 32'hFFFF_FFF0 | 32'(one.lane_enable));
    packet_write(REG_DESC_COUNT, 32'(one.desc_count));
    send_packet(good);
    software_start();
    wait_destages(10000);

    // a 20-cycle fault pulse, a count update during the destage, then a second fault
    write_ctrl(1'b1, 1'b0);
    push_destage(shadow, 2'b01);
    fault_pulse(20);
    wait_started(200);
    configure(two);
    count_packet(0, 1'b1);
    packet_write(REG_LANES, 32'd1);
    packet.push_back(32'd0);
    send_packet(good);
    count_packet(0, 1'b0);
    wait_destages(10000);
    expect_quiet(200);
    push_destage(shadow, 2'b01);
    fault_pulse(20);
    wait_destages(10000);

    // a fault between two words of a packet that moves the table
    push_destage(shadow, 2'b01);
    packet_write(REG_DESC_BASE, one.desc_base);
    packet_write(REG_DESC_COUNT, 32'(one.desc_count));
    packet_write(REG_SEQ_START, 32'hFFFF_FFFF);
    send_words(0, 3);
    fault_level(1'b1);
    wait_started(200);
    send_words(3, packet.size());
    good = apply_packet();
    packet.delete();
    count_packet(0, 1'b1);

    // a software start during the destage runs after it
    push_destage(shadow, 2'b10);
    write_ctrl(1'b1, 1'b1);
    count_packet(0, 1'b1);
    wait_destages(20000);
    power_fault = 1'b0;
    expect_quiet(100);
  endtask

  task automatic test_fault();
    int start;
    config_t cfg;
    bit good;

    watchdog_cycles = 40000;
    new_memory();
    start = full_stripes(1);
    cfg = table_config(start, 0, 4'hF);
    configure(cfg);

    // fault high before arming
    fault_level(1'b1);
    expect_quiet(100);
    push_destage(shadow, 2'b01);
    write_ctrl(1'b1, 1'b0);
    wait_destages(1000);
    expect_quiet(200);
    fault_level(1'b0);
    tick(40);

    // fault high inside a disarm, update, re-arm sequence
    write_ctrl(1'b0, 1'b0);
    fault_level(1'b1);
    tick(60);
    packet_write(REG_SEQ_START, $urandom);
    send_packet(good);
    tick(30);
    push_destage(shadow, 2'b01);
    write_ctrl(1'b1, 1'b0);
    wait_destages(1000);
    fault_level(1'b0);
    tick(40);

    // fault rising during a software destage starts a second one
    cfg.desc_count = 8;
    configure(cfg);
    software_start();
    push_destage(shadow, 2'b01);
    wait_flash_words(0, 300, 5000);
    fault_level(1'b1);
    wait_destages(10000);
    expect_quiet(100);
    fault_level(1'b0);
    tick(40);

    // a fault that falls again before a software destage ends starts nothing
    software_start();
    wait_flash_words(0, 300, 5000);
    fault_pulse(100);
    wait_destages(10000);
    expect_quiet(200);

    // fault high while reset ends
    cfg.desc_count = 0;
    configure(cfg);
    push_destage(shadow, 2'b01);
    fault_level(1'b1);
    wait_destages(1000);
    core_reset(10, 1'b0);
    wait_ports_open();
    expect_quiet(50);
    configure(cfg);
    push_destage(shadow, 2'b01);
    write_ctrl(1'b1, 1'b0);
    wait_destages(1000);
    fault_level(1'b0);
    tick(40);

    // a glitch shorter than the filter starts nothing, a longer pulse does
    fault_pulse(15);
    expect_quiet(200);
    push_destage(shadow, 2'b01);
    fault_pulse(17);
    wait_destages(1000);
    expect_quiet(100);
  endtask

  task automatic test_resets();
    int start;
    config_t cfg;
    logic [63:0] out;
    logic [63:0] pattern;
    int pick;

    watchdog_cycles = 60000;
    new_memory();
    random_order = 1'b1;
    start = full_stripes(2);
    cfg = table_config(start, 16, 4'hF);

    // core reset with read beats outstanding, then a command word, a stray
    // read beat and tready in the first cycle after the release
    configure(cfg);
    software_start();
    wait_flash_words(0, 100, 5000);
    while (memory_outstanding == 0)
      @(posedge clk);
    stray_after_reset = 1'b1;
    for (int l = 0; l < 4; l++)
      flash_mode[l] = 1;
    fork
      core_reset(8 + $urandom % 8, 1'b0);
      begin
        wait (!rst_n);
        tick(2);
        configure(cfg);
      end
    join
    stray_after_reset = 1'b0;
    for (int l = 0; l < 4; l++)
      flash_mode[l] = 0;
    software_start();
    wait_destages(10000);

    // TAP reset alone in the middle of a destage and of a scan
    software_start();
    wait_flash_words(0, 200, 5000);
    load_ir(IR_BYPASS);
    fork
      tap_dr_bits(40, {$urandom, $urandom}, 1'b0, out);
      begin
        #(tck_ns * 15.0);
        trst_n = 1'b0;
        #(tck_ns);
        trst_n = 1'b1;
      end
    join
    tap_reset_tms();
    read_idcode(1'b0);
    wait_destages(10000);

    // the TAP keeps its instruction through a core reset
    load_ir(IR_BYPASS);
    core_reset(8, 1'b1);
    wait_ports_open();
    pattern = {$urandom, $urandom};
    tap_dr_bits(20, pattern, 1'b0, out);
    if (out[0] != 1'b0 || out[19:1] != pattern[18:0])
      fail("BYPASS not selected after a core reset");
    configure(cfg);

    // minimum-length resets, alone and together, from random states
    for (int i = 0; i < 6; i++) begin
      pick = $urandom % 3;
      if (pick > 0) begin
        software_start();
        tick($urandom % 3000);
      end
      fork
        if (pick == 2)
          tap_dr_bits(30, {$urandom, $urandom}, 1'b0, out);
        begin
          tick($urandom % 40);
          if (i % 3 != 1) begin
            fork
              core_reset(8, 1'b1);
              if (i % 3 == 2) begin
                trst_n = 1'b0;
                #(tck_ns);
                trst_n = 1'b1;
              end
            join
          end else begin
            trst_n = 1'b0;
            #(tck_ns);
            trst_n = 1'b1;
          end
        end
      join
      if (i % 3 == 1)
        wait_destages(10000);
      wait_ports_open();
      tap_reset_tms();
      read_idcode(1'b1);
      configure(cfg);
    end
    software_start();
    wait_destages(10000);
  endtask

  // MBIST start and status read with a reset in each cycle of the crossing.
  task automatic test_crossing();
    logic [63:0] out;
    logic [21:0] status;
    logic [21:0] status_before;
    logic [21:0] status_after;
    config_t idle;
    longint started;

    watchdog_cycles = 60000;
    new_memory();
    idle = '0;

    for (int reset_kind = 0; reset_kind < 2; reset_kind++) begin
      for (int k = -2; k < 10; k++) begin
        load_ir(IR_MBIST_CTRL);
        // Update-DR acts on the falling edge after the fifth rising edge of the scan
        fork
          tap_dr_bits(1, 64'd1, 1'b0, out);
          begin
            @(posedge tck);
            @(posedge tck);
            @(posedge tck);
            @(posedge tck);
            @(posedge tck);
            #(tck_ns / 2.0 + period_ns * (real'(k) + real'($urandom % 100) / 100.0));
            if (reset_kind == 0) begin
              rst_n = 1'b0;
              flush();
              shadow = '0;
              shadow_arm = 1'b0;
              #(period_ns * 8.0);
              rst_n = 1'b1;
            end else begin
              trst_n = 1'b0;
              #(tck_ns);
              trst_n = 1'b1;
            end
          end
        join
        wait_ports_open();
        tap_reset_tms();
        mbist_status(status);
        if (status[21:3] != 19'd0 || (status[0] && status[1]))
          fail($sformatf("reset %0d at clk %0d of the start crossing: MBIST_STATUS %06x", reset_kind, k, status));
        if (reset_kind == 1 && k >= 1 && !status[1])
          fail($sformatf("TAP reset %0d cycles after Update-DR stopped the BIST start", k));

        // a running engine is stopped by a software start
        if (status[1]) begin
          configure(idle);
          software_start();
          wait_destages(2000);
          mbist_read(status);
          check_status(status, 1'b0, 1'b0, 1'b1, "abort after the crossing");
        end
      end
    end

    // core reset in each cycle of a status capture; the value read is the
    // one before or the one after the reset
    for (int k = -2; k < 8; k++) begin
      load_ir(IR_MBIST_STATUS);
      mbist_read(status_before);
      fork
        mbist_read(status);
        begin
          @(posedge tck);
          @(posedge tck);
          #(tck_ns / 2.0 + period_ns * (real'(k) + real'($urandom % 100) / 100.0));
          rst_n = 1'b0;
          flush();
          #(period_ns * 8.0);
          rst_n = 1'b1;
        end
      join
      wait_ports_open();
      mbist_read(status_after);
      if (status != status_before && status != status_after)
        fail($sformatf("status read across a core reset gave %06x, before %06x, after %06x", status, status_before, status_after));
    end

    // a TAP reset during a BIST run
    mbist_start();
    started = cycle;
    mbist_status(status);
    check_status(status, 1'b0, 1'b1, 1'b0, "after the start");
    tick(3000);
    trst_pulse(tck_ns);
    mbist_status(status);
    check_status(status, 1'b0, 1'b1, 1'b0, "after the TAP reset");
    while (cycle < started + 10400)
      @(posedge clk);
    mbist_read(status);
    check_status(status, 1'b1, 1'b0, 1'b0, "at the end of the run");
  endtask

  task automatic test_tap();
    logic [63:0] out;
    logic [63:0] pattern;
    logic [21:0] status;
    int length;

    watchdog_cycles = 40000;

    // IDCODE after trst_n and after five tms-high cycles
    read_idcode(1'b0);
    load_ir(IR_BYPASS);
    tap_reset_tms();
    read_idcode(1'b0);

    // IR length and capture
    pattern = {$urandom, $urandom};
    pattern[11:8] = IR_BYPASS;
    tap_ir_bits(12, pattern, 1'b1, out);
    if (out[3:0] != 4'b0001 || out[11:4] != pattern[7:0])
      fail($sformatf("IR scan of 12 bits gave %03x for %03x", out[11:0], pattern[11:0]));
    pattern = {$urandom, $urandom};
    tap_dr_bits(16, pattern, 1'b1, out);
    if (out[0] != 1'b0 || out[15:1] != pattern[14:0])
      fail("BYPASS register is not one bit capturing 0");

    // every instruction code
    for (int code = 0; code < 16; code++) begin
      load_ir(4'(code));
      case (4'(code))
        IR_EXTEST, IR_SAMPLE: length = 12;
        IR_IDCODE:            length = 32;
        IR_MBIST_STATUS:      length = 22;
        default:              length = 1;
      endcase
      pattern = {$urandom, $urandom};
      if (length == 1)
        pattern[63:24] = '0;
      tap_dr_bits(length + 24, pattern, code % 2 == 0, out);
      #1;
      if (out[length +: 24] != pattern[23:0])
        fail($sformatf("instruction %04b: data register is not %0d bits (%016x for %016x)", code, length,
                       out, pattern));
      case (4'(code))
        IR_EXTEST, IR_SAMPLE: begin
          if (out[11:0] != 12'hA5C)
            fail($sformatf("instruction %04b: boundary capture %03x", code, out[11:0]));
          if (boundary_value != pattern[35:24])
            fail($sformatf("instruction %04b: boundary update %03x, shifted %03x", code, boundary_value,
                           pattern[35:24]));
        end
        IR_IDCODE:
          if (out[31:0] != IDCODE_VALUE)
            fail($sformatf("IDCODE %08x", out[31:0]));
        IR_MBIST_STATUS:
          if (out[21:0] != 22'd0)
            fail($sformatf("MBIST_STATUS %06x before any run", out[21:0]));
        IR_SCAN_MODE, IR_MBIST_CTRL: ;
        default:
          if (out[0] != 1'b0)
            fail($sformatf("instruction %04b: BYPASS captured 1", code));
      endcase
    end

    // the TAP resets asynchronously and in five tms-high cycles from any state
    load_ir(IR_SAMPLE);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    trst_pulse(tck_ns);
    read_idcode(1'b0);
    load_ir(IR_EXTEST);
    tap_move(1'b1);
    tap_move(1'b0);
    repeat (3)
      tap_move(1'b0);
    tap_reset_tms();
    read_idcode(1'b0);

    // SCAN_MODE holds the BIST engines idle until Test-Logic-Reset or trst_n
    for (int way = 0; way < 2; way++) begin
      load_ir(IR_SCAN_MODE);
      tap_dr_bits(1, 64'd1, 1'b0, out);
      mbist_start();
      tick(20);
      mbist_status(status);
      if (status[1] || status[21:3] != 19'd0)
        fail($sformatf("MBIST_STATUS %06x after a start in test mode", status));
      if (way == 0)
        tap_reset_tms();
      else
        trst_pulse(tck_ns);
      mbist_start();
      mbist_status(status);
      check_status(status, 1'b0, 1'b1, 1'b0, "start after test mode");
      software_start();
      wait_destages(2000);
      mbist_read(status);
      check_status(status, 1'b0, 1'b0, 1'b1, "software start after test mode");
    end
    tick(20);
  endtask

  task automatic test_mbist();
    int start;
    config_t cfg;
    logic [21:0] status;
    longint started;

    watchdog_cycles = 70000;
    new_memory();
    start = full_stripes(1);
    cfg = table_config(start, 8, 4'hF);
    configure(cfg);

    // a start during a destage is rejected
    software_start();
    wait_flash_words(0, 100, 5000);
    mbist_start();
    mbist_status(status);
    check_status(status, 1'b0, 1'b0, 1'b1, "start during a destage");
    wait_destages(10000);

    // a software start aborts a run, and the destage is correct
    mbist_start();
    mbist_status(status);
    check_status(status, 1'b0, 1'b1, 1'b0, "after the start");
    tick(1500);
    software_start();
    wait_destages(10000);
    mbist_read(status);
    check_status(status, 1'b0, 1'b0, 1'b1, "after a software start");

    // An abort 4,000 cycles into a run finds the top engine done (after
    // about 2,560 cycles) and the lane engines still running (for 10,240).
    // It must still read as aborted.
    mbist_run_for(4000, started);
    software_start();
    wait_destages(10000);
    mbist_read(status);
    check_status(status, 1'b0, 1'b0, 1'b1, "after a software start past the top engine");

    // so does a power fault
    write_ctrl(1'b1, 1'b0);
    mbist_start();
    mbist_status(status);
    check_status(status, 1'b0, 1'b1, 1'b0, "after the start");
    tick(800);
    mbist_power_fault("after a power fault");

    // and late in a run
    mbist_run_for(4000, started);
    mbist_power_fault("after a power fault past the top engine");
    write_ctrl(1'b0, 1'b0);

    // a full run
    mbist_run_for(5000, started);

    // Both ports of a parity RAM take 10,240 cycles, counted from a few cycles
    // after the start's Update-DR, and a status read reports the core as it was
    // at most 3 cycles after the call. Running is the OR of all engines, so a
    // short run shows here only when every lane makes one.
    while (cycle < started + 10220)
      @(posedge clk);
    mbist_read(status);
    check_status(status, 1'b0, 1'b1, 1'b0, "10220 cycles after the start");
    while (cycle < started + 10300)
      @(posedge clk);
    mbist_read(status);
    check_status(status, 1'b1, 1'b0, 1'b0, "10300 cycles after the start");
    check_march_run();

    // Port A's pass cannot see a port-B address fault, so each parity RAM of
    // lane 0 with one must fail in port B's pass, and only those four. Only
    // the bench's own RAM model takes the fault, so the plusarg is given by
    // make mbist-port-b alone.
    if (!$test$plusargs("port_b_fault"))
      return;
    if (fault_rams != 16)
      fail($sformatf("%0d parity RAM models take a planted fault, expected 16", fault_rams));
    port_b_fault = 16'h000F;
    mbist_start();
    started = cycle;
    while (cycle < started + 10300)
      @(posedge clk);
    mbist_status(status);
    $display("mbist: port-B faults planted in lane 0, MBIST_STATUS fail %05x done %0d", status[21:3], status[0]);
    if (status != ((22'hF << 6) | 22'd1))
      fail($sformatf("port-B faults in lane 0: MBIST_STATUS fail %05x aborted %0d running %0d done %0d, expected fail %05x and done",
                     status[21:3], status[2], status[1], status[0], 19'hF << 3));
    port_b_fault = '0;
  endtask

  task automatic test_lanes();
    int start;
    config_t cfg;

    watchdog_cycles = 60000;
    new_memory();
    start = full_stripes(3);

    // one lane, two lanes, lanes 1 and 3, lane 2 alone across a sequence wrap
    cfg = table_config(start, 8, 4'b0001);
    configure(cfg);
    software_start();
    wait_destages(10000);

    cfg = table_config(start, 24, 4'b0011);
    configure(cfg);
    software_start();
    wait_destages(15000);

    cfg = table_config(start, 24, 4'b1010);
    cfg.log_seq_start = 32'hFFFF_FFFE;
    configure(cfg);
    software_start();
    wait_destages(15000);

    cfg = table_config(start, 12, 4'b0100);
    cfg.log_seq_start = 32'hFFFF_FFFF;
    configure(cfg);
    software_start();
    wait_destages(10000);

    // no lane, and no descriptor
    cfg = table_config(start, 24, 4'b0000);
    configure(cfg);
    software_start();
    wait_destages(3000);

    cfg = table_config(start, 0, 4'hF);
    cfg.log_seq_start = 32'd0;
    configure(cfg);
    software_start();
    wait_destages(3000);
  endtask

  typedef enum {START_DROPPED, START_RAN, START_REJECTED, START_WRONG} start_outcome_t;
  typedef enum {READ_ONCE, READ_QUICK, READ_BRIEF} start_read_t;

  function automatic string offset_text(real offset_ns);
    if (offset_ns < 0.0)
      return $sformatf("%.1f ns before", -offset_ns);
    return $sformatf("%.1f ns after", offset_ns);
  endfunction

  // One start of MBIST_CTRL whose falling tck edge in Update-DR comes
  // offset_ns after the release of a core reset low_ns long, or before the
  // release where negative. The quick form reads the status as soon as the
  // start has crossed, and again after a run's length unless the start was
  // rejected. The brief form takes a running engine as a run and reads again
  // only after a start in the reset, at once. Otherwise the status is read
  // once, 11,000 cycles after Update-DR. A wrong outcome is described in wrong.
  task automatic release_start(real offset_ns, real low_ns, start_read_t read, output start_outcome_t outcome,
                               output string wrong);
    logic [21:0] early;
    logic [21:0] status;
    longint update_cycle;
    longint late_cycles;
    real release_ns;
    real release_phase_ns;
    real update_ns;
    int idle;
    int tck_cycles;
    bit after;
    bit quick;

    // Run-Test/Idle cycles ahead of Select-DR, so that the reset can begin
    // after the first falling edge of the scan
    idle = int'($ceil((offset_ns + low_ns) / tck_ns)) - 4;
    if (idle < 0)
      idle = 0;
    tck_cycles = int'($ceil(tck_ns / period_ns));
    after = offset_ns > 0.0;
    quick = read != READ_ONCE;
    early = 'x;
    status = 'x;
    late_cycles = 0;
    wrong = "";

    load_ir(IR_MBIST_CTRL);
    @(posedge tck);
    repeat (idle)
      tap_queue(1'b0, 1'b0);
    tap_queue(1'b1, 1'b0);
    tap_queue(1'b0, 1'b0);
    tap_queue(1'b0, 1'b0);
    tap_queue(1'b1, 1'b1);
    tap_queue(1'b1, 1'b0);
    tap_queue(1'b0, 1'b0);

    // The player sets the first tms at the next falling edge, and Update-DR
    // falls idle + 5 tck periods after it.
    fork
      tap_play();
      begin
        @(negedge tck);
        #(tck_ns * real'(idle + 5) - offset_ns - low_ns);
        rst_n = 1'b0;
        flush();
        shadow = '0;
        shadow_arm = 1'b0;
        #(low_ns);
        rst_n = 1'b1;
        release_ns = $realtime;
        release_phase_ns = $realtime - edge_ns;
      end
      begin
        @(negedge tck);
        #(tck_ns * real'(idle + 5));
        update_ns = $realtime;
        update_cycle = cycle;
        if (u_tap.state.name() != "UPDATE_DR")
          fail($sformatf("bench: TAP in %s where Update-DR of MBIST_CTRL was due", u_tap.state.name()));
      end
    join

    if (quick) begin
      tick(READY_EDGES + 8 * tck_cycles);
      mbist_status(early);
      if (read == READ_QUICK && !(after && early == 22'h4)) begin
        late_cycles = 10300 + 3 * tck_cycles;
        while (cycle < update_cycle + late_cycles)
          @(posedge clk);
        mbist_read(status);
      end

      // A run that a dropped start began late would still be running.
      if (read == READ_BRIEF && !after) begin
        late_cycles = cycle - update_cycle;
        mbist_read(status);
      end
    end else begin
      late_cycles = 11000;
      while (cycle < update_cycle + late_cycles)
        @(posedge clk);
      mbist_status(status);
    end

    if (!after)
      outcome = (!quick || early == 22'h0) && status == 22'h0 ? START_DROPPED : START_WRONG;
    else if (quick && early == 22'h4 || !quick && status == 22'h4)
      outcome = START_REJECTED;
    else
      outcome = (!quick || early == 22'h2) && (read == READ_BRIEF || status == 22'h1) ? START_RAN : START_WRONG;

    if (outcome == START_WRONG) begin
      wrong = $sformatf("tck %.0f ns, start %s the release of a %.1f ns reset: MBIST_STATUS", tck_ns,
                        offset_text(offset_ns), low_ns);
      if (quick)
        wrong = {wrong, $sformatf(" %06x %0d cycles", early, READY_EDGES + 8 * tck_cycles)};
      if (late_cycles > 0)
        wrong = {wrong, $sformatf("%s %06x %0d cycles", quick ? " and" : "", status, late_cycles)};
      wrong = {wrong, " after Update-DR, expected "};
      if (after && read == READ_BRIEF)
        wrong = {wrong, "a run (000002) or a rejection (000004)"};
      else if (after)
        wrong = {wrong, "a run (000001) or a rejection (000004)"};
      else
        wrong = {wrong, "no run (000000)"};
      wrong = {wrong, $sformatf(" (rst_n rose at %.3f ns, %.3f ns after a rising clk edge, Update-DR at %.3f ns)", release_ns,
                                release_phase_ns, update_ns)};
    end
  endtask

  // Gives one start at each point, counts the outcomes and prints them on one
  // line. form names a sweep other than the full one.
  task automatic sweep_release_starts(real offsets[$], real lows[$], start_read_t reads[$], string form);
    real first_rejected;
    real last_rejected;
    start_outcome_t outcome;
    string wrong;
    string wrong_points;
    string range;
    int ran;
    int rejected;
    int dropped;
    int failed;

    tap_reset_tms();
    ran = 0;
    rejected = 0;
    dropped = 0;
    failed = 0;
    first_rejected = 0.0;
    last_rejected = 0.0;
    wrong_points = "";

    foreach (offsets[i]) begin
      release_start(offsets[i], lows[i], reads[i], outcome, wrong);
      case (outcome)
        START_RAN:     ran++;
        START_DROPPED: dropped++;
        START_REJECTED: begin
          if (rejected == 0 || offsets[i] < first_rejected)
            first_rejected = offsets[i];
          if (rejected == 0 || offsets[i] > last_rejected)
            last_rejected = offsets[i];
          rejected++;
        end
        default: begin
          $display("reset_release: %s", wrong);
          if (wrong_points != "")
            wrong_points = {wrong_points, ","};
          wrong_points = {wrong_points, " ", offset_text(offsets[i])};
          failed++;
        end
      endcase
    end

    range = "";
    if (rejected > 0)
      range = $sformatf(" (%.1f to %.1f ns after the release)", first_rejected, last_rejected);
    $display("reset_release: tck %.0f ns: %0d starts%s, %0d ran, %0d rejected%s, %0d dropped, %0d wrong", tck_ns,
             offsets.size(), form, ran, rejected, range, dropped, failed);
    if (failed > 0)
      fail($sformatf("BIST start around the release of rst_n at tck %.0f ns: %0d of %0d starts%s wrong, Update-DR%s the release",
                     tck_ns, failed, offsets.size(), form, wrong_points));
  endtask

  // The falling tck edge in Update-DR of a BIST start is swept from inside a
  // core reset to five tck periods after its release. A start during the
  // reset leaves no run and the status 0. A start after the release runs to
  // done, or is rejected while a lane is still in reset, and is never lost.
  // The short resets put Update-DR one or two tck periods after the reset
  // began, when at a slow tck the TAP may not yet have seen the core's
  // acknowledge. The first start is the plain case, read 11,000 cycles later.
  task automatic test_mbist_reset_release();
    real low_ns;
    real offsets[$];
    real lows[$];
    start_read_t reads[$];
    real in_reset[5] = '{60.0, 30.0, 10.0, 4.0, 1.0};
    real offset;

    low_ns = 8.0 * period_ns;

    // plain start
    offsets.push_back(60.0);
    lows.push_back(low_ns);

    // during the reset
    for (int k = 2; k >= 1; k--) begin
      offsets.push_back(-tck_ns * real'(k));
      lows.push_back(tck_ns * real'(k) + low_ns);
    end
    foreach (in_reset[i]) begin
      offsets.push_back(-in_reset[i]);
      lows.push_back(low_ns);
    end

    // after the release
    offsets.push_back(1.0);
    lows.push_back(low_ns);
    for (offset = 4.0; offset < 5.0 * tck_ns + 0.5; offset += 4.0) begin
      offsets.push_back(offset);
      lows.push_back(low_ns);
    end

    // short resets, 2 ns either side of the falling tck edge
    for (int k = 1; k <= 2; k++)
      for (int side = -1; side <= 1; side += 2) begin
        offsets.push_back(tck_ns * real'(k) + 2.0 * real'(side) - low_ns);
        lows.push_back(low_ns);
      end

    reads.push_back(READ_ONCE);
    while (reads.size() < offsets.size())
      reads.push_back(READ_QUICK);

    watchdog_cycles = cycle + 14000 * offsets.size();
    sweep_release_starts(offsets, lows, reads, "");
  endtask

  // Two BIST starts with Update-DR five tck periods apart. rst_n falls 0 to 5
  // cycles after the first, while its handshake is still busy, and rises 4
  // cycles after the second, so the second start is given in the reset. It
  // must be dropped, and the reset ends whatever became of the first.
  task automatic test_mbist_reset_handshake();
    logic [21:0] status;
    longint read_after[2] = '{200, 11000};
    longint released;
    longint started;
    bit run_seen;
    int ran;

    watchdog_cycles = cycle + 15000 * 7;
    ran = 0;
    for (int delay = 0; delay <= 5; delay++) begin
      // end any run left from before
      core_reset(8, 1'b1);
      wait_ports_open();

      // two scans of a 1 without Run-Test/Idle between them, then 16 cycles there
      load_ir(IR_MBIST_CTRL);
      @(posedge tck);
      repeat (2) begin
        tap_queue(1'b1, 1'b0);
        tap_queue(1'b0, 1'b0);
        tap_queue(1'b0, 1'b0);
        tap_queue(1'b1, 1'b1);
        tap_queue(1'b1, 1'b0);
      end
      repeat (17)
        tap_queue(1'b0, 1'b0);

      fork
        tap_play();

        // reset after the first Update-DR
        begin
          @(negedge tck);
          repeat (5)
            @(negedge tck);
          if (u_tap.state.name() != "UPDATE_DR")
            fail($sformatf("bench: TAP in %s where the first Update-DR of MBIST_CTRL was due", u_tap.state.name()));
          #(period_ns * real'(delay));
          rst_n = 1'b0;
          flush();
          shadow = '0;
          shadow_arm = 1'b0;
        end

        // release after the second
        begin
          @(negedge tck);
          repeat (10)
            @(negedge tck);
          if (u_tap.state.name() != "UPDATE_DR" || rst_n)
            fail($sformatf("bench: TAP in %s with rst_n %0d where the second Update-DR of MBIST_CTRL was due",
                           u_tap.state.name(), rst_n));
          #(period_ns * 4.0);
          rst_n = 1'b1;
          released = cycle;
          wait_ports_open();
        end
      join

      // status soon after the release and after a run's length
      run_seen = 1'b0;
      foreach (read_after[k]) begin
        while (cycle < released + read_after[k])
          @(posedge clk);
        if (k == 0)
          mbist_status(status);
        else
          mbist_read(status);
        if (status[1:0] != 2'b00)
          run_seen = 1'b1;
        if (status != 22'd0)
          fail($sformatf("BIST start given in a core reset that began %0d cycles after the Update-DR of the start before it at tck %.0f ns: MBIST_STATUS fail %05x aborted %0d running %0d done %0d %0d cycles after the release, expected no run and 0",
                         delay, tck_ns, status[21:3], status[2], status[1], status[0], cycle - released));
      end
      if (run_seen)
        ran++;
    end
    $display("reset_handshake: tck %.0f ns: 6 starts in a core reset, %0d ran", tck_ns, ran);

    // a start with rst_n high runs
    mbist_run_for(2000, started);
    while (cycle < started + 10300)
      @(posedge clk);
    mbist_read(status);
    check_status(status, 1'b1, 1'b0, 1'b0, $sformatf("start after the core resets at tck %.0f ns", tck_ns));
  endtask

  // A BIST start that waits for the handshake stays through a core reset
  // asserted while it waits, and is sent after it. In the first form a start
  // given 2 ns after the release of a reset that met an earlier start is kept
  // at the next falling edge and waits behind the acknowledge that the reset
  // left. A second reset of 8 cycles falls at each point from that edge to one
  // tck period past the send, which a first point without that reset gives. In
  // the second form a start given five tck periods after an earlier one waits
  // in some clk phases behind the earlier request, and the reset falls within
  // the next tck cycle. A start whose request rose before the reset reads 0,
  // and any other runs or is rejected. Only the request monitor of make bench
  // shows when the request rose, so the run needs it.
  typedef enum {WAIT_RAN, WAIT_REJECTED, WAIT_SENT, WAIT_WRONG} wait_outcome_t;

  int  wait_counts[4];
  real wait_first_wrong;
  real wait_last_wrong;

  // Stretches a low phase of clk so that its last rising edge before the
  // falling tck edge at at_ns comes phase_ns ahead of it.
  task automatic set_clk_phase(real at_ns, real phase_ns);
    real phase;
    phase = at_ns - edge_ns;
    phase = phase - period_ns * $floor(phase / period_ns);
    clk_stretch_ns = phase - phase_ns;
    if (clk_stretch_ns < 0.0)
      clk_stretch_ns += period_ns;
  endtask

  // One point of reset_wait. offset_ns runs from the falling tck edge that
  // kept or queued the second start to the second reset, and a negative offset
  // leaves that reset out. send_ns is the time from the same edge to the rise
  // of the second start's request, or -1 if it never rose.
  task automatic wait_point(bit behind_start, real phase_ns, real offset_ns, output wait_outcome_t outcome,
                            output string wrong, output real send_ns);
    logic [21:0] early;
    logic [21:0] late;
    longint released;
    longint read_cycle;
    real first_ns;
    real second_ns;
    real decided_ns;
    bit sent;

    watchdog_cycles = cycle + 20000;
    core_reset(8, 1'b1);
    wait_ports_open();

    // two scans of a 1 back to back, then 15 cycles in Run-Test/Idle
    load_ir(IR_MBIST_CTRL);
    @(posedge tck);
    repeat (2) begin
      tap_queue(1'b1, 1'b0);
      tap_queue(1'b0, 1'b0);
      tap_queue(1'b0, 1'b0);
      tap_queue(1'b1, 1'b1);
      tap_queue(1'b1, 1'b0);
    end
    repeat (16)
      tap_queue(1'b0, 1'b0);

    sent = 1'b0;
    second_ns = 1.0e18;
    fork
      tap_play();
      begin
        @(negedge tck);
        repeat (4)
          @(negedge tck);
        set_clk_phase($realtime + tck_ns, phase_ns);

        // first start
        @(negedge tck);
        first_ns = $realtime;
        if (u_tap.state.name() != "UPDATE_DR")
          fail($sformatf("bench: TAP in %s where the first Update-DR of MBIST_CTRL was due", u_tap.state.name()));
        // The half period of clk is rounded to 1 ps, so the phase set a tck
        // period earlier can be off by up to 1 ps per clk cycle.
        if ($realtime - edge_ns < phase_ns - 0.05 || $realtime - edge_ns > phase_ns + 0.05)
          fail($sformatf("bench: clk rose %.3f ns before the first Update-DR, expected %.3f ns", $realtime - edge_ns, phase_ns));
        if (!behind_start) begin
          #(period_ns);
          rst_n = 1'b0;
          flush();
          shadow = '0;
          shadow_arm = 1'b0;
          #(5.0 * tck_ns - period_ns - 2.0);
          rst_n = 1'b1;
        end

        // second start
        while ($realtime < first_ns + 5.0 * tck_ns - 1.0)
          @(negedge tck);
        second_ns = $realtime;
        if (u_tap.state.name() != "UPDATE_DR")
          fail($sformatf("bench: TAP in %s where the second Update-DR of MBIST_CTRL was due", u_tap.state.name()));
        if (!behind_start)
          @(negedge tck);
        decided_ns = $realtime;

        if (offset_ns >= 0.0) begin
          #(offset_ns);
          sent = request_rise_ns >= second_ns;
          rst_n = 1'b0;
          flush();
          shadow = '0;
          shadow_arm = 1'b0;
          #(8.0 * period_ns);
          rst_n = 1'b1;
        end
        released = cycle;
      end
    join

    // status after the release and after a run's length
    while (cycle < released + 300)
      @(posedge clk);
    read_cycle = cycle;
    mbist_status(early);
    while (cycle < read_cycle + 11000)
      @(posedge clk);
    mbist_read(late);

    send_ns = request_rise_ns >= second_ns ? request_rise_ns - decided_ns : -1.0;
    if (sent)
      outcome = early == 22'h0 && late == 22'h0 ? WAIT_SENT : WAIT_WRONG;
    else if (early == 22'h2 && late == 22'h1)
      outcome = WAIT_RAN;
    else if (early == 22'h4 && late == 22'h4)
      outcome = WAIT_REJECTED;
    else
      outcome = WAIT_WRONG;

    wrong = "";
    if (outcome == WAIT_WRONG) begin
      wrong = $sformatf("tck %.0f ns, clk phase %.2f ns, ", tck_ns, phase_ns);
      if (offset_ns < 0.0)
        wrong = {wrong, "no second reset"};
      else if (behind_start)
        wrong = {wrong, $sformatf("second reset %.1f ns after the edge that queued the start", offset_ns)};
      else
        wrong = {wrong, $sformatf("second reset %.1f ns after the edge that kept the start", offset_ns)};
      wrong = {wrong, $sformatf(": MBIST_STATUS %06x %0d cycles and %06x %0d cycles after the release, expected ", early,
                                read_cycle - released, late, read_cycle + 11000 - released)};
      if (sent)
        wrong = {wrong, "0 twice, since the request rose before the reset"};
      else
        wrong = {wrong, "a run (000002 then 000001) or a rejection (000004 twice)"};
    end
  endtask

  function automatic void tally_wait(wait_outcome_t outcome, string wrong, real offset_ns);
    wait_counts[outcome]++;
    if (outcome == WAIT_WRONG) begin
      $display("reset_wait: wrong point: %s", wrong);
      if (wait_counts[WAIT_WRONG] == 1 || offset_ns < wait_first_wrong)
        wait_first_wrong = offset_ns;
      if (wait_counts[WAIT_WRONG] == 1 || offset_ns > wait_last_wrong)
        wait_last_wrong = offset_ns;
    end
  endfunction

  task automatic test_mbist_reset_wait();
    wait_outcome_t outcome;
    string wrong;
    real step_ns;
    real phase;
    real offset;
    real send_ns;
    real ignored_ns;
    real send_first;
    real send_last;
    int points;
    int rises;
    int waited_phases;
    bit waited;

    if (request_monitors != 1) begin
      fail("reset_wait needs the request monitor that make bench binds (tb/tb_lane_monitor.sv)");
      return;
    end
    tap_reset_tms();
    step_ns = tck_ns / 40.0;

    // KEPT BEHIND THE ACKNOWLEDGE OF A RESET
    // The offsets sit half a step off the tck edges, since a reset on an edge
    // races it in the simulator. Past the send the steps are four times longer.
    wait_counts = '{0, 0, 0, 0};
    points = 0;
    rises = request_rises;
    send_first = 1.0e18;
    send_last = 0.0;
    for (int p = 0; p < 4; p++) begin
      phase = period_ns * (real'(p) + 0.5) / 4.0;
      wait_point(1'b0, phase, -1.0, outcome, wrong, send_ns);
      tally_wait(outcome, wrong, -1.0);
      points++;
      if (send_ns < 0.0) begin
        fail($sformatf("BIST start kept behind the acknowledge of a core reset at tck %.0f ns, clk phase %.2f ns: no request without a second reset",
                       tck_ns, phase));
        send_ns = 2.0 * tck_ns;
      end
      if (send_ns < send_first)
        send_first = send_ns;
      if (send_ns > send_last)
        send_last = send_ns;
      for (offset = step_ns / 2.0; offset < send_ns + tck_ns; offset += offset < send_ns ? step_ns : 4.0 * step_ns) begin
        wait_point(1'b0, phase, offset, outcome, wrong, ignored_ns);
        tally_wait(outcome, wrong, offset);
        points++;
      end
    end
    $display("reset_wait: tck %.0f ns: %0d starts kept behind the acknowledge of a core reset, 4 clk phases, sent %.0f to %.0f ns after the edge that kept them, second reset every %.1f ns up to the send and on to a tck period past it: %0d ran, %0d rejected, %0d sent before the reset, %0d wrong, %0d requests checked",
             tck_ns, points, send_first, send_last, step_ns, wait_counts[WAIT_RAN], wait_counts[WAIT_REJECTED],
             wait_counts[WAIT_SENT], wait_counts[WAIT_WRONG], request_rises - rises);
    if (wait_counts[WAIT_WRONG] > 0)
      fail($sformatf("BIST start kept behind the acknowledge of a core reset at tck %.0f ns: %0d of %0d starts lost or wrong, second reset %.1f to %.1f ns after the edge that kept the start",
                     tck_ns, wait_counts[WAIT_WRONG], points, wait_first_wrong, wait_last_wrong));

    // FIVE CYCLES BEHIND AN EARLIER START
    // At a tck period of 40 ns some clk phases make the start wait. At a
    // slower tck the earlier handshake ends within five periods, and every
    // start is sent at once.
    wait_counts = '{0, 0, 0, 0};
    points = 0;
    rises = request_rises;
    waited_phases = 0;
    for (int p = 0; p < 16; p++) begin
      phase = period_ns * (real'(p) + 0.5) / 16.0;
      waited = 1'b0;
      for (int k = 0; k < 8; k++) begin
        offset = tck_ns * (real'(k) + 0.5) / 8.0;
        wait_point(1'b1, phase, offset, outcome, wrong, send_ns);
        tally_wait(outcome, wrong, offset);
        points++;
        if (send_ns < 0.0 || send_ns > offset)
          waited = 1'b1;
      end
      if (waited)
        waited_phases++;
    end
    $display("reset_wait: tck %.0f ns: %0d starts five tck periods behind an earlier start, 16 clk phases, core reset at 8 points of the next tck cycle: %0d ran, %0d rejected, %0d sent before the reset, %0d wrong, waits in %0d phases, %0d requests checked",
             tck_ns, points, wait_counts[WAIT_RAN], wait_counts[WAIT_REJECTED], wait_counts[WAIT_SENT],
             wait_counts[WAIT_WRONG], waited_phases, request_rises - rises);
    if (wait_counts[WAIT_WRONG] > 0)
      fail($sformatf("BIST start five tck periods behind an earlier start at tck %.0f ns: %0d of %0d starts lost or wrong, core reset %.1f to %.1f ns after the edge of the start",
                     tck_ns, wait_counts[WAIT_WRONG], points, wait_first_wrong, wait_last_wrong));
    if (tck_ns <= 40.0 && waited_phases == 0)
      fail($sformatf("BIST start five tck periods behind an earlier start at tck %.0f ns: no clk phase made it wait", tck_ns));

    // end the last run
    core_reset(8, 1'b1);
    wait_ports_open();
  endtask

  // FURTHER STEPS
  // Each task below runs after the steps of one of the runs above (see RUN),
  // and alone under its own +test name. Its watchdog counts from the cycle in
  // which it begins.

  // Waits for the first descriptor read since first_descriptor_cycle was cleared.
  task automatic wait_descriptor_read(int limit, output longint at);
    int waited;
    waited = 0;
    while (first_descriptor_cycle < 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (first_descriptor_cycle < 0)
      fail($sformatf("no descriptor read within %0d cycles of a start", limit));
    at = first_descriptor_cycle;
  endtask

  // A SW_START packet, then a one-word packet whose tlast is accepted in the
  // start cycle, the cycle after the SW_START's tlast. The one-word packet is
  // discarded, and it counts in the destage's final record. Returns the cycles
  // from the SW_START's tlast to the first descriptor read.
  task automatic start_with_discard(output longint delay);
    longint start_tlast;
    longint read_cycle;
    int number;
    number = destages_done + 1;
    push_destage(shadow, 2'b10);
    first_descriptor_cycle = -1;
    packet_write(REG_CTRL, {30'd0, 1'b1, shadow_arm});
    cmd_words.push_back(packet[0]);
    cmd_lasts.push_back(1'b0);
    cmd_words.push_back(packet[1]);
    cmd_lasts.push_back(1'b1);
    cmd_words.push_back(32'(REG_LANES));
    cmd_lasts.push_back(1'b1);
    packet.delete();
    wait (cmd_words.size() == 0);
    tick(1);
    start_tlast = tlast_before;
    if (tlast_cycle != start_tlast + 1)
      fail($sformatf("bench: the one-word packet's tlast came %0d cycles after the SW_START's", tlast_cycle - start_tlast));
    count_packet(0, 1'b0);
    wait_descriptor_read(2000, read_cycle);
    delay = read_cycle - start_tlast;
    wait_destages(10000);
    if (final_taken[8] != 32'd1)
      fail($sformatf("discarded packet in the start cycle of destage %0d of the run not counted: final record word 8 is %0d, expected 1",
                     number, final_taken[8]));
  endtask

  // Packets whose tlast is accepted in the start cycle count in the final
  // record, on the first destage after reset and on later ones. The start
  // cycle must fall exactly, so the command stream has no gaps here.
  task automatic test_start_packets();
    int start;
    config_t cfg;
    longint software_delay;
    longint delay;
    longint read_cycle;
    longint fault_cycle;
    longint start_cycle;
    longint latency;
    int number;

    watchdog_cycles = cycle + 60000;
    cmd_gaps = 1'b0;
    new_memory();
    start = full_stripes(1);
    cfg = table_config(start, 8, 4'hF);
    configure(cfg);

    // a software start, which also gives the delay from a start to the first
    // descriptor read
    start_with_discard(software_delay);

    // a fault start, whose start cycle lies as far before its first descriptor
    // read as a software start's
    write_ctrl(1'b1, 1'b0);
    push_destage(shadow, 2'b01);
    first_descriptor_cycle = -1;
    @(posedge clk);
    #0.5;
    power_fault = 1'b1;
    fault_cycle = cycle;
    wait_descriptor_read(2000, read_cycle);
    latency = read_cycle - software_delay + 1 - fault_cycle;
    $display("start_packets: SW_START tlast to the first descriptor read %0d cycles, fault to the start cycle %0d cycles",
             software_delay, latency);
    wait_destages(10000);
    fault_level(1'b0);
    tick(60);

    // the discarded packet on a later destage
    start_with_discard(delay);
    if (delay != software_delay)
      fail($sformatf("bench: SW_START tlast to the first descriptor read %0d cycles, %0d before", delay, software_delay));

    // an ARM write whose tlast is accepted in the start cycle of a fault start
    number = destages_done + 1;
    push_destage(shadow, 2'b01);
    first_descriptor_cycle = -1;
    @(posedge clk);
    #0.5;
    power_fault = 1'b1;
    fault_cycle = cycle;
    while (cycle < fault_cycle + latency - 2)
      @(posedge clk);
    #0.5;
    packet_write(REG_CTRL, {30'd0, 1'b0, 1'b1});
    send_words(0, packet.size());
    void'(apply_packet());
    packet.delete();
    wait_descriptor_read(2000, read_cycle);
    start_cycle = read_cycle - software_delay + 1;
    if (tlast_cycle != start_cycle)
      fail($sformatf("bench: the ARM write's tlast came %0d cycles after the start cycle", tlast_cycle - start_cycle));
    else
      count_packet(0, 1'b1);
    wait_destages(10000);
    if (final_taken[3] != 32'd1)
      fail($sformatf("applied packet in the start cycle of destage %0d of the run not counted: final record word 3 is %0d, expected 1",
                     number, final_taken[3]));
    fault_level(1'b0);
    write_ctrl(1'b0, 1'b0);
    tick(60);
  endtask

  // A BIST start given while rst_n is low starts no run after the reset.
  task automatic test_mbist_reset();
    logic [21:0] status;
    longint released;
    longint started;

    watchdog_cycles = cycle + 50000;
    for (int way = 0; way < 2; way++) begin
      @(posedge clk);
      #0.5;
      rst_n = 1'b0;
      flush();
      shadow = '0;
      shadow_arm = 1'b0;
      tick(8);
      mbist_start();
      // the release comes 60 cycles or about 2 cycles after Update-DR
      if (way == 0)
        tick(60);
      rst_n = 1'b1;
      released = cycle;
      wait_ports_open();
      tick(200);
      mbist_status(status);
      if (status != 22'd0)
        fail($sformatf("BIST start given in core reset: MBIST_STATUS fail %05x aborted %0d running %0d done %0d %0d cycles after the release, expected no run and 0",
                       status[21:3], status[2], status[1], status[0], cycle - released));
      while (cycle < released + 10500)
        @(posedge clk);
      mbist_read(status);
      if (status != 22'd0)
        fail($sformatf("BIST start given in core reset: MBIST_STATUS fail %05x aborted %0d running %0d done %0d %0d cycles after the release, expected no run and 0",
                       status[21:3], status[2], status[1], status[0], cycle - released));
    end

    // a start after the reset runs
    mbist_run_for(2000, started);
    while (cycle < started + 10300)
      @(posedge clk);
    mbist_read(status);
    check_status(status, 1'b1, 1'b0, 1'b0, "start after the core reset");
  endtask

  // A brief form of the reset_release sweep for sign-off's bench: two starts
  // in an 8-cycle reset, ten after its release and one a tck period after the
  // reset began. A run is taken as running and not waited for, because the
  // next point's reset ends it.
  task automatic test_mbist_reset_release_brief();
    real low_ns;
    real offsets[$] = '{-10.0, -1.0, 1.0, 5.0, 9.0, 13.0, 17.0, 25.0, 33.0, 45.0, 60.0, 100.0};
    real lows[$];
    start_read_t reads[$];

    low_ns = 8.0 * period_ns;
    offsets.push_back(tck_ns + 2.0 - low_ns);
    foreach (offsets[i]) begin
      lows.push_back(low_ns);
      reads.push_back(READ_BRIEF);
    end

    watchdog_cycles = cycle + 2000 * offsets.size();
    sweep_release_starts(offsets, lows, reads, " in the brief sweep");

    // end the last run
    core_reset(8, 1'b1);
    wait_ports_open();
  endtask

  // After a finished run, a start with test_mode set runs nothing and reads
  // as aborted with the fail bits of the run before it. The lane monitors of
  // make bench check each lane's mbist_done after that start.
  task automatic test_mbist_test_mode();
    logic [63:0] out;
    logic [21:0] status;
    logic [21:0] finished;
    longint started;

    watchdog_cycles = cycle + 40000;
    mbist_status(finished);
    if (finished[2:0] != 3'b001) begin
      mbist_run_for(2000, started);
      while (cycle < started + 10300)
        @(posedge clk);
      mbist_read(finished);
      check_status(finished, 1'b1, 1'b0, 1'b0, "10300 cycles after the start");
    end

    want_test_mode_start = 1'b1;
    load_ir(IR_SCAN_MODE);
    tap_dr_bits(1, 64'd1, 1'b0, out);
    mbist_start();
    tick(40);
    mbist_status(status);
    if (status != {finished[21:3], 3'b100})
      fail($sformatf("BIST start with test_mode set after a finished run: MBIST_STATUS fail %05x aborted %0d running %0d done %0d, expected fail %05x aborted 1 done 0",
                     status[21:3], status[2], status[1], status[0], finished[21:3]));

    // test_mode cleared, a start runs again
    tap_reset_tms();
    mbist_run_for(2000, started);
    while (cycle < started + 10300)
      @(posedge clk);
    mbist_read(status);
    check_status(status, 1'b1, 1'b0, 1'b0, "run after test mode");
  endtask

  // Descriptor reads of destages that follow one in which every lane ended on
  // its Q segment, where the fetch window checks apply. One stripe in each of
  // three batches keeps lane 0 alone streaming while the next batches are
  // fetched. Two stripes in each of two batches gives lanes 1 to 3 their
  // stripes while descriptor reads wait.
  task automatic test_fetch_window();
    int start;
    config_t cfg;
    int batches[2] = '{3, 2};

    watchdog_cycles = cycle + 80000;
    new_memory();
    start = full_stripes(4);
    cfg = table_config(start, 32, 4'hF);
    configure(cfg);
    software_start();
    wait_destages(20000);

    descriptors_held = 0;
    foreach (batches[i]) begin
      start = sparse_stripes(batches[i], i + 1, 0, batches[i]);
      cfg = table_config(start, 256 * batches[i], 4'hF);
      configure(cfg);
      software_start();
      wait_destages(30000);
    end
    $display("fetch_window: %0d descriptor reads while a lane was seen holding a stripe", descriptors_held);
    if (descriptors_held == 0)
      fail("no descriptor read came while a lane was seen holding a stripe");
  endtask

  // Cycles from a SW_START's tlast to the first descriptor read.
  task automatic start_delay(output longint delay);
    longint start_tlast;
    longint read_cycle;
    first_descriptor_cycle = -1;
    software_start();
    tick(1);
    start_tlast = tlast_cycle;
    wait_descriptor_read(2000, read_cycle);
    delay = read_cycle - start_tlast;
    wait_destages(10000);
  endtask

  // A start condition that meets a BIST run begins its destage at most 8
  // cycles later than with no BIST. The start comes 0 to 26 cycles after the
  // tck edge into a BIST start's Update-DR, which acts half a tck period later,
  // so the sweep covers a start before the BIST start and in each of its
  // first cycles. Then starts in the middle of runs. The table holds only
  // invalid descriptors, so each destage ends soon after its reads.
  task automatic test_abort_delay();
    int start;
    config_t cfg;
    logic [63:0] out;
    longint started;
    longint base;
    longint delay;
    longint worst;
    string late;
    int into_run[3] = '{1500, 4000, 10000};

    watchdog_cycles = cycle + 200000;
    new_memory();
    start = table_start();
    repeat (4)
      table_words.push_back(descriptor(1'b0, fresh_stripe(), $urandom % 8, 25'($urandom)));
    close_table();
    cfg = table_config(start, 4, 4'hF);
    configure(cfg);

    start_delay(base);
    start_delay(delay);
    if (delay != base)
      fail($sformatf("start delay with no BIST %0d cycles, then %0d", base, delay));
    $display("abort_delay: %0d cycles from SW_START tlast to the first descriptor read with no BIST", base);

    worst = 0;
    late = "";
    for (int k = 0; k <= 26; k++) begin
      load_ir(IR_MBIST_CTRL);
      fork
        tap_dr_bits(1, 64'd1, 1'b0, out);
        begin
          @(negedge tck);
          repeat (5)
            @(posedge tck);
          tick(k);
          start_delay(delay);
        end
      join
      $display("abort_delay: start %0d cycles after the tck edge into Update-DR, %0d cycles later than with no BIST",
               k, delay - base);
      if (delay - base > worst)
        worst = delay - base;
      if (delay - base > 8)
        late = {late, $sformatf(" %0d", k)};
    end
    if (late != "")
      late = {late, " cycles after the tck edge into Update-DR"};

    foreach (into_run[i]) begin
      mbist_run_for(into_run[i], started);
      start_delay(delay);
      $display("abort_delay: start %0d cycles into a run, %0d cycles later than with no BIST", into_run[i],
               delay - base);
      if (delay - base > worst)
        worst = delay - base;
      if (delay - base > 8)
        late = {late, late == "" ? "" : ",", $sformatf(" %0d cycles into a run", into_run[i])};
    end
    $display("abort_delay: at most %0d cycles later than with no BIST", worst);
    if (late != "")
      fail($sformatf("a start that meets a BIST run begins the destage up to %0d cycles later than with no BIST, at most 8 allowed (starts%s)",
                     worst, late));
  endtask

  // trst_n asserted at each phase of a BIST start's crossing. The start is
  // taken if the core's first synchronizer stage, on the first clk edge after
  // Update-DR, has sampled the request, and dropped otherwise.
  task automatic test_crossing_trst();
    logic [63:0] out;
    logic [21:0] status;
    config_t idle;
    real update_ns;
    real sample_ns;
    real reset_ns;
    real offset[10] = '{-3.0, -0.75, -0.5, -0.25, -0.1, 0.1, 0.25, 0.5, 1.0, 2.5};
    bit near;
    bit expect_taken;
    int taken;
    int dropped;
    int unclear;

    watchdog_cycles = cycle + 80000;
    new_memory();
    idle = '0;
    taken = 0;
    dropped = 0;
    unclear = 0;
    for (int i = 0; i < 20; i++) begin
      load_ir(IR_MBIST_CTRL);
      fork
        tap_dr_bits(1, 64'd1, 1'b0, out);
        begin
          @(negedge tck);
          repeat (5)
            @(posedge tck);
          #(tck_ns / 2.0);
          update_ns = $realtime;
          near = update_ns - edge_ns < 0.5 || edge_ns + period_ns - update_ns < 0.5;
          sample_ns = edge_ns + period_ns;
          if (sample_ns <= update_ns)
            sample_ns += period_ns;
          reset_ns = sample_ns + period_ns * offset[i % 10];
          if (reset_ns > $realtime)
            #(reset_ns - $realtime);
          else
            reset_ns = $realtime;
          trst_n = 1'b0;
          #(tck_ns);
          trst_n = 1'b1;
        end
      join
      tap_reset_tms();
      mbist_status(status);
      // A clk edge within 0.5 ns of Update-DR may or may not sample the request.
      expect_taken = reset_ns > sample_ns;
      if (near)
        unclear++;
      else if (status[1])
        taken++;
      else
        dropped++;
      if (status[21:3] != 19'd0 || (!near && status[1] != expect_taken))
        fail($sformatf("trst_n %.2f ns from the first clk edge after Update-DR: MBIST_STATUS %06x, expected the start %s",
                       reset_ns - sample_ns, status, expect_taken ? "taken" : "dropped"));
      if (status[1]) begin
        configure(idle);
        software_start();
        wait_destages(2000);
      end
    end
    $display("crossing_trst: %0d starts taken, %0d dropped, %0d with a clk edge within 0.5 ns of Update-DR", taken,
             dropped, unclear);
    if (taken == 0 || dropped == 0)
      fail($sformatf("trst_n across the crossing: %0d starts taken and %0d dropped, both must appear", taken, dropped));
  endtask

  // Descriptor reads of later batches meet the lanes' requests. The lane
  // monitors of make bench check the order, and that a request arrived in the
  // cycle in which a descriptor read was chosen at least once.
  task automatic test_request_order();
    int start;
    config_t cfg;

    watchdog_cycles = cycle + 90000;
    new_memory();
    start = full_stripes(96);
    cfg = table_config(start, 768, 4'hF);
    configure(cfg);
    random_arready = 1'b1;
    want_same_cycle_request = 1'b1;
    software_start();
    wait_destages(80000);
  endtask

  // RUN

  initial begin
    string test;
    int seed;
    int batches;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("batches=%d", batches))
      batches = 2;
    // A longer memory latency stretches the read request loop toward its
    // 29-cycle bound, where the lane's request rule decides the throughput.
    // The stall run takes 21 cycles. In the first window where all four lanes
    // read, the loop then has no cycle to spare, so a lane that requests a
    // cycle after its FIFO has room idles its flash stream.
    if (!$value$plusargs("latency=%d", memory_latency))
      memory_latency = test == "stall" ? 21 : 16;
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    shadow = '0;
    shadow_arm = 1'b0;
    flush();
    clear_figures();

    if (self_check() != 0)
      fail("reference model self check");

    // power-on: both resets, TAP released with tms high
    // The design's own assertions wait for two edges of the reset. Registers
    // start in any state, and where the top's synchronizer starts at 0 the
    // lanes' reset is low from the start, so their registers take it at the
    // first edge, where a gate-level run of T22 sampled a lane assertion on the
    // state from before it.
    $assertoff;
    #1;
    rst_n = 1'b0;
    trst_n = 1'b0;
    tick(2);
    $asserton;
    tick(1);
    port_checks = 1'b1;
    march_checks = 1'b1;
    tick(9);
    rst_n = 1'b1;
    #(tck_ns);
    trst_n = 1'b1;
    wait_ports_open();
    tap_move(1'b1);
    tap_move(1'b0);

    // make bench binds the lane monitors and says so with +lane_monitors
    if ($test$plusargs("lane_monitors") && (lane_monitors != 4 || read_order_monitors != 1 || request_monitors != 1))
      fail($sformatf("%0d lane monitors, %0d read order monitors and %0d request monitors bound, expected 4, 1 and 1",
                     lane_monitors, read_order_monitors, request_monitors));

    case (test)
      "workload":     test_workload(batches, 1'b0);
      "stall":        test_workload(batches, 1'b1);
      "backpressure": test_backpressure();
      "errors":       test_errors();
      "descriptors": begin
        test_descriptors();
        test_fetch_window();
      end
      "config": begin
        test_config();
        test_start_packets();
      end
      "fault":        test_fault();
      "resets": begin
        test_resets();
        test_mbist_reset();
        test_mbist_reset_release_brief();
      end
      "crossing": begin
        test_crossing();
        test_crossing_trst();
      end
      "tap":          test_tap();
      "mbist": begin
        test_mbist();
        test_mbist_test_mode();
        test_abort_delay();
      end
      "lanes": begin
        test_lanes();
        test_request_order();
      end
      "fetch_window":    test_fetch_window();
      "start_packets":   test_start_packets();
      "mbist_reset":     test_mbist_reset();
      "crossing_trst":   test_crossing_trst();
      "mbist_test_mode": test_mbist_test_mode();
      "abort_delay":     test_abort_delay();
      "request_order":   test_request_order();
      "reset_release":   test_mbist_reset_release();
      "reset_release_brief": test_mbist_reset_release_brief();
      "reset_handshake": test_mbist_reset_handshake();
      "reset_wait":      test_mbist_reset_wait();
      default:        fail($sformatf("unknown test %s", test));
    endcase

    run_ended = 1'b1;
    expect_quiet(100);
    report_march();
    if (expected.size() != 0)
      fail($sformatf("%0d destages expected at the end", expected.size()));
    $display("test %s seed %0d: %0d cycles, %0d destages, %0d flash words, %0d records, %0d errors",
             test, seed, cycle, destages_done, words_checked, records_checked, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
