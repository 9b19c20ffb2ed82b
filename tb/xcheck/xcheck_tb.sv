`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_HALF_NS    = 4.1665;
  localparam real TCK_HALF_NS    = 20.0;
  localparam int  RESET_CYCLES   = 8;       // the minimum of the rst_n rule
  localparam int  IDLE_CYCLES    = 200;
  localparam int  LIMIT_CYCLES   = 20000;
  localparam int  MEMORY_LATENCY = 16;
  localparam int  PROBES         = 35;

  localparam logic [31:0] IDCODE_VALUE = 32'h2000_1001;
  localparam logic [3:0]  IR_EXTEST       = 4'b0000;
  localparam logic [3:0]  IR_SAMPLE       = 4'b0010;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1010;

  localparam logic [7:0]  REG_CTRL          = 8'd0;
  localparam logic [7:0]  REG_CACHE_BASE    = 8'd1;
  localparam logic [7:0]  REG_DESC_BASE     = 8'd2;
  localparam logic [7:0]  REG_DESC_COUNT    = 8'd3;
  localparam logic [7:0]  REG_LANE_ENABLE   = 8'd4;
  localparam logic [7:0]  REG_LOG_SEQ_START = 8'd5;

  // One descriptor per lane: stripe d + 1, member 0 only, segment d.
  localparam int          DESCRIPTORS = 4;
  localparam logic [31:0] CACHE_BASE  = 32'h0000_0100;
  localparam logic [31:0] DESC_BASE   = 32'h0000_0010;
  localparam logic [39:0] DESC_BYTES  = {DESC_BASE, 8'd0};

  // CLOCKS
  logic clk = 1'b0;
  logic tck = 1'b0;

  always #(CLK_HALF_NS) clk = ~clk;

  // tck has no phase relation to clk.
  initial begin
    #3;
    forever #(TCK_HALF_NS) tck = ~tck;
  end

  // INPUTS
  logic         rst_n         = 1'b1;
  logic         trst_n        = 1'b1;
  logic         power_fault   = 1'b0;
  logic         rd_arready    = 1'b1;
  logic         rd_rvalid     = 1'b0;
  logic [255:0] rd_rdata      = '0;
  logic [3:0]   rd_rid        = '0;
  logic [1:0]   rd_rresp      = '0;
  logic         rd_rlast      = 1'b0;
  logic         cmd_tvalid    = 1'b0;
  logic [31:0]  cmd_tdata     = '0;
  logic         cmd_tlast     = 1'b0;
  logic         log_tready    = 1'b1;
  logic [3:0]   flash_tready  = 4'hF;
  logic         tms           = 1'b1;
  logic         tdi           = 1'b0;
  logic         bsr_tdo       = 1'b0;
  logic         scan_en       = 1'b0;
  logic [31:0]  scan_in       = '0;

  // OUTPUTS
  logic             rd_arvalid;
  logic [39:0]      rd_araddr;
  logic [3:0]       rd_arid;
  logic [7:0]       rd_arlen;
  logic [2:0]       rd_arsize;
  logic [1:0]       rd_arburst;
  logic             rd_rready;
  logic             cmd_tready;
  logic             log_tvalid;
  logic [31:0]      log_tdata;
  logic             log_tlast;
  logic [3:0]       flash_tvalid;
  logic [3:0][63:0] flash_tdata;
  logic [3:0]       flash_tlast;
  logic [3:0][3:0]  flash_tuser;
  logic             tdo;
  logic             tdo_en;
  logic             bsr_select;
  logic             bsr_mode;
  logic             bsr_capture;
  logic             bsr_shift;
  logic             bsr_update;
  logic [31:0]      scan_out;

  destage_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .power_fault   (power_fault),
    .rd_arvalid    (rd_arvalid),
    .rd_arready    (rd_arready),
    .rd_araddr     (rd_araddr),
    .rd_arid       (rd_arid),
    .rd_arlen      (rd_arlen),
    .rd_arsize     (rd_arsize),
    .rd_arburst    (rd_arburst),
    .rd_rvalid     (rd_rvalid),
    .rd_rready     (rd_rready),
    .rd_rdata      (rd_rdata),
    .rd_rid        (rd_rid),
    .rd_rresp      (rd_rresp),
    .rd_rlast      (rd_rlast),
    .cmd_tvalid    (cmd_tvalid),
    .cmd_tready    (cmd_tready),
    .cmd_tdata     (cmd_tdata),
    .cmd_tlast     (cmd_tlast),
    .log_tvalid    (log_tvalid),
    .log_tready    (log_tready),
    .log_tdata     (log_tdata),
    .log_tlast     (log_tlast),
    .flash0_tvalid (flash_tvalid[0]),
    .flash0_tready (flash_tready[0]),
    .flash0_tdata  (flash_tdata[0]),
    .flash0_tlast  (flash_tlast[0]),
    .flash0_tuser  (flash_tuser[0]),
    .flash1_tvalid (flash_tvalid[1]),
    .flash1_tready (flash_tready[1]),
    .flash1_tdata  (flash_tdata[1]),
    .flash1_tlast  (flash_tlast[1]),
    .flash1_tuser  (flash_tuser[1]),
    .flash2_tvalid (flash_tvalid[2]),
    .flash2_tready (flash_tready[2]),
    .flash2_tdata  (flash_tdata[2]),
    .flash2_tlast  (flash_tlast[2]),
    .flash2_tuser  (flash_tuser[2]),
    .flash3_tvalid (flash_tvalid[3]),
    .flash3_tready (flash_tready[3]),
    .flash3_tdata  (flash_tdata[3]),
    .flash3_tlast  (flash_tlast[3]),
    .flash3_tuser  (flash_tuser[3]),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .trst_n        (trst_n),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .bsr_select    (bsr_select),
    .bsr_mode      (bsr_mode),
    .bsr_capture   (bsr_capture),
    .bsr_shift     (bsr_shift),
    .bsr_update    (bsr_update),
    .bsr_tdo       (bsr_tdo),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // PROBES
  logic              checking = 1'b0;
  logic              released = 1'b0;
  logic              report   = 1'b0;
  logic [PROBES-1:0] failed;
  int                errors   = 0;      // failures outside the probes

  xcheck_probe #(.NAME("rd_arvalid"), .ORDER(0)) u_rd_arvalid (
    .clk(clk), .checking(checking), .released(released), .qualifier(1'b1), .value(rd_arvalid),
    .report(report), .failed(failed[0]));
  xcheck_probe #(.NAME("rd_araddr"), .WIDTH(40), .ORDER(1)) u_rd_araddr (
    .clk(clk), .checking(checking), .released(released), .qualifier(1'b1), .value(rd_araddr),
    .report(report), .failed(failed[1]));
  xcheck_probe #(.NAME("rd_arid"), .WIDTH(4), .ORDER(2)) u_rd_arid (
    .clk(clk), .checking(checking), .released(released), .qualifier(1'b1), .value(rd_arid),
    .report(report), .failed(failed[2]));
  xcheck_probe #(.NAME("rd_arlen"), .WIDTH(8), .ORDER(3)) u_rd_arlen (
    .clk(clk), .checking(checking), .released(released), .qualifier(1'b1), .value(rd_arlen),
    .report(report), .failed(failed[3]));
  xcheck_probe #(.NAME("rd_arsize"), .RULE("every cycle, constant"), .WIDTH(3), .MOVES(0), .ORDER(4)) u_rd_arsize (
    .clk(clk), .checking(checking), .released(released), .qualifier(1'b1), .value(rd_arsize),
    .report(report), .failed(failed[4]));
  xcheck_probe #(.NAME("rd_arburst"), .RULE("every cycle, constant"), .WIDTH(2), .MOVES(0), .ORDER(5)) u_rd_arburst (
    .clk(clk), .checking(checking), .released(released), .qualifier(1'b1), .value(rd_arburst),
    .report(report), .failed(failed[5]));
  xcheck_probe #(.NAME("rd_rready"), .ORDER(6)) u_rd_rready (
    .clk(clk), .checking(checking), .released(released), .qualifier(1'b1), .value(rd_rready),
    .report(report), .failed(failed[6]));
  xcheck_probe #(.NAME("cmd_tready"), .ORDER(7)) u_cmd_tready (
    .clk(clk), .checking(checking), .released(released), .qualifier(1'b1), .value(cmd_tready),
    .report(report), .failed(failed[7]));
  xcheck_probe #(.NAME("log_tvalid"), .ORDER(8)) u_log_tvalid (
    .clk(clk), .checking(checking), .released(released), .qualifier(1'b1), .value(log_tvalid),
    .report(report), .failed(failed[8]));
  xcheck_probe #(.NAME("log_tlast"), .ORDER(9)) u_log_tlast (
    .clk(clk), .checking(checking), .released(released), .qualifier(1'b1), .value(log_tlast),
    .report(report), .failed(failed[9]));
  xcheck_probe #(.NAME("log_tdata"), .RULE("while log_tvalid"), .WIDTH(32), .ORDER(10)) u_log_tdata (
    .clk(clk), .checking(checking), .released(released), .qualifier(log_tvalid), .value(log_tdata),
    .report(report), .failed(failed[10]));

  xcheck_probe #(.NAME("flash0_tvalid"), .ORDER(11)) u_flash0_tvalid (
    .clk(clk), .checking(checking), .released(released), .qualifier(1'b1), .value(flash_tvalid[0]),
    .report(report), .failed(failed[11]));
  xcheck_probe #(.NAME("flash0_tlast"), .ORDER(12)) u_flash0_tlast (
    .clk(clk), .checking(checking), .released(released), .qualifier(1'b1), .value(flash_tlast[0]),
    .report(report), .failed(failed[12]));
  xcheck_probe #(.NAME("flash0_tdata"), .RULE("while flash0_tvalid"), .WIDTH(64), .ORDER(13)) u_flash0_tdata (
    .clk(clk), .checking(checking), .released(released), .qualifier(flash_tvalid[0]), .value(flash_tdata[0]),
    .report(report), .failed(failed[13]));
  xcheck_probe #(.NAME("flash0_tuser"), .RULE("while flash0_tvalid"), .WIDTH(4), .ORDER(14)) u_flash0_tuser (
    .clk(clk), .checking(checking), .released(released), .qualifier(flash_tvalid[0]), .value(flash_tuser[0]),
    .report(report), .failed(failed[14]));
  xcheck_probe #(.NAME("flash1_tvalid"), .ORDER(15)) u_flash1_tvalid (
    .clk(clk), .checking(checking), .released(released), .qualifier(1'b1), .value(flash_tvalid[1]),
    .report(report), .failed(failed[15]));
  xcheck_probe #(.NAME("flash1_tlast"), .ORDER(16)) u_flash1_tlast (
    .clk(clk), .checking(checking), .released(released), .qualifier(1'b1), .value(flash_tlast[1]),
    .report(report), .failed(failed[16]));
  xcheck_probe #(.NAME("flash1_tdata"), .RULE("while flash1_tvalid"), .WIDTH(64), .ORDER(17)) u_flash1_tdata (
    .clk(clk), .checking(checking), .released(released), .qualifier(flash_tvalid[1]), .value(flash_tdata[1]),
    .report(report), .failed(failed[17]));
  xcheck_probe #(.NAME("flash1_tuser"), .RULE("while flash1_tvalid"), .WIDTH(4), .ORDER(18)) u_flash1_tuser (
    .clk(clk), .checking(checking), .released(released), .qualifier(flash_tvalid[1]), .value(flash_tuser[1]),
    .report(report), .failed(failed[18]));
  xcheck_probe #(.NAME("flash2_tvalid"), .ORDER(19)) u_flash2_tvalid (
    .clk(clk), .checking(checking), .released(released), .qualifier(1'b1), .value(flash_tvalid[2]),
    .report(report), .failed(failed[19]));
  xcheck_probe #(.NAME("flash2_tlast"), .ORDER(20)) u_flash2_tlast (
    .clk(clk), .checking(checking), .released(released), .qualifier(1'b1), .value(flash_tlast[2]),
    .report(report), .failed(failed[20]));
  xcheck_probe #(.NAME("flash2_tdata"), .RULE("while flash2_tvalid"), .WIDTH(64), .ORDER(21)) u_flash2_tdata (
    .clk(clk), .checking(checking), .released(released), .qualifier(flash_tvalid[2]), .value(flash_tdata[2]),
    .report(report), .failed(failed[21]));
  xcheck_probe #(.NAME("flash2_tuser"), .RULE("while flash2_tvalid"), .WIDTH(4), .ORDER(22)) u_flash2_tuser (
    .clk(clk), .checking(checking), .released(released), .qualifier(flash_tvalid[2]), .value(flash_tuser[2]),
    .report(report), .failed(failed[22]));
  xcheck_probe #(.NAME("flash3_tvalid"), .ORDER(23)) u_flash3_tvalid (
    .clk(clk), .checking(checking), .released(released), .qualifier(1'b1), .value(flash_tvalid[3]),
    .report(report), .failed(failed[23]));
  xcheck_probe #(.NAME("flash3_tlast"), .ORDER(24)) u_flash3_tlast (
    .clk(clk), .checking(checking), .released(released), .qualifier(1'b1), .value(flash_tlast[3]),
    .report(report), .failed(failed[24]));
  xcheck_probe #(.NAME("flash3_tdata"), .RULE("while flash3_tvalid"), .WIDTH(64), .ORDER(25)) u_flash3_tdata (
    .clk(clk), .checking(checking), .released(released), .qualifier(flash_tvalid[3]), .value(flash_tdata[3]),
    .report(report), .failed(failed[25]));
  xcheck_probe #(.NAME("flash3_tuser"), .RULE("while flash3_tvalid"), .WIDTH(4), .ORDER(26)) u_flash3_tuser (
    .clk(clk), .checking(checking), .released(released), .qualifier(flash_tvalid[3]), .value(flash_tuser[3]),
    .report(report), .failed(failed[26]));

  xcheck_probe #(.NAME("tdo_en"), .ORDER(27)) u_tdo_en (
    .clk(clk), .checking(checking), .released(released), .qualifier(1'b1), .value(tdo_en),
    .report(report), .failed(failed[27]));
  xcheck_probe #(.NAME("tdo"), .RULE("while tdo_en"), .ORDER(28)) u_tdo (
    .clk(clk), .checking(checking), .released(released), .qualifier(tdo_en), .value(tdo),
    .report(report), .failed(failed[28]));
  xcheck_probe #(.NAME("bsr_select"), .ORDER(29)) u_bsr_select (
    .clk(clk), .checking(checking), .released(released), .qualifier(1'b1), .value(bsr_select),
    .report(report), .failed(failed[29]));
  xcheck_probe #(.NAME("bsr_mode"), .ORDER(30)) u_bsr_mode (
    .clk(clk), .checking(checking), .released(released), .qualifier(1'b1), .value(bsr_mode),
    .report(report), .failed(failed[30]));
  xcheck_probe #(.NAME("bsr_capture"), .ORDER(31)) u_bsr_capture (
    .clk(clk), .checking(checking), .released(released), .qualifier(1'b1), .value(bsr_capture),
    .report(report), .failed(failed[31]));
  xcheck_probe #(.NAME("bsr_shift"), .ORDER(32)) u_bsr_shift (
    .clk(clk), .checking(checking), .released(released), .qualifier(1'b1), .value(bsr_shift),
    .report(report), .failed(failed[32]));
  xcheck_probe #(.NAME("bsr_update"), .ORDER(33)) u_bsr_update (
    .clk(clk), .checking(checking), .released(released), .qualifier(1'b1), .value(bsr_update),
    .report(report), .failed(failed[33]));

  // The lanes tie scan_out to 0 until the scan flow stitches the chains.
  xcheck_probe #(.NAME("scan_out"), .RULE("every cycle, tied 0"), .WIDTH(32), .MOVES(0), .ORDER(34)) u_scan_out (
    .clk(clk), .checking(checking), .released(released), .qualifier(1'b1), .value(scan_out),
    .report(report), .failed(failed[34]));

  // READ MEMORY
  // Each burst returns its beats back to back, MEMORY_LATENCY cycles after its
  // address was taken. rd_rready is high whenever a beat is presented, because
  // bursts are only issued once the port has left reset.
  int          cycle = 0;
  int          burst_head = 0;
  int          burst_tail = 0;
  int          beat_index = 0;
  logic [39:0] burst_addr [64];
  logic [3:0]  burst_id [64];
  logic [7:0]  burst_len [64];
  int          burst_due [64];

  function automatic logic [255:0] memory_beat(input logic [3:0] id, input logic [39:0] addr);
    logic [255:0] beat;
    int           first;
    beat = '0;
    if (id == 4'd4) begin
      first = int'((addr - DESC_BYTES) >> 3);
      for (int j = 0; j < 4; j++) begin
        if (first + j < DESCRIPTORS) begin
          beat[64 * j +: 64] = {1'b1, 15'd0, 20'(first + j + 1), 3'd0, 25'(first + j)};
        end
      end
    end else begin
      for (int w = 0; w < 8; w++) begin
        beat[32 * w +: 32] = addr[31:0] ^ {8'(w), 24'h5A_C3E1};
      end
    end
    return beat;
  endfunction

  always @(posedge clk) begin
    if (rd_arvalid && rd_arready) begin
      burst_addr[burst_tail % 64] = rd_araddr;
      burst_id[burst_tail % 64]   = rd_arid;
      burst_len[burst_tail % 64]  = rd_arlen;
      burst_due[burst_tail % 64]  = cycle + MEMORY_LATENCY;
      burst_tail++;
    end

    if (rd_rvalid && rd_rready) begin
      if (beat_index == int'(burst_len[burst_head % 64])) begin
        burst_head++;
        beat_index = 0;
      end else begin
        beat_index++;
      end
    end

    if (burst_head != burst_tail && burst_due[burst_head % 64] <= cycle) begin
      rd_rvalid <= 1'b1;
      rd_rid    <= burst_id[burst_head % 64];
      rd_rdata  <= memory_beat(burst_id[burst_head % 64], burst_addr[burst_head % 64] + 40'(32 * beat_index));
      rd_rlast  <= beat_index == int'(burst_len[burst_head % 64]);
    end else begin
      rd_rvalid <= 1'b0;
      rd_rid    <= '0;
      rd_rdata  <= '0;
      rd_rlast  <= 1'b0;
    end
    cycle++;
  end

  // STREAM SINKS
  // Lane 2 and the log stream see some backpressure, so that the skid buffer
  // and the log output buffer hold words.
  int   flash_words [4] = '{0, 0, 0, 0};
  int   log_words       = 0;
  int   stripe_records  = 0;
  int   final_records   = 0;
  logic [7:0] record_type;

  always @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (flash_tvalid[l] === 1'b1 && flash_tready[l]) begin
        flash_words[l]++;
      end
    end
    if (log_tvalid === 1'b1 && log_tready) begin
      if (log_words % 16 == 0) begin
        record_type = log_tdata[31:24];
      end
      log_words++;
      if (log_tlast === 1'b1) begin
        if (record_type == 8'h01) begin
          stripe_records++;
        end else if (record_type == 8'h02) begin
          final_records++;
        end
      end
    end
    if (released) begin
      flash_tready[2] <= (cycle % 5) != 0;
      log_tready      <= (cycle % 4) != 3;
    end
  end

  // COMMAND PACKETS
  task automatic send_word(input logic [31:0] data, input logic last);
    cmd_tvalid <= 1'b1;
    cmd_tdata  <= data;
    cmd_tlast  <= last;
    do begin
      @(posedge clk);
    end while (cmd_tready !== 1'b1);
    cmd_tvalid <= 1'b0;
    cmd_tdata  <= '0;
    cmd_tlast  <= 1'b0;
  endtask

  task automatic send_write(input logic [7:0] index, input logic [31:0] data, input logic last);
    send_word({24'd0, index}, 1'b0);
    send_word(data, last);
  endtask

  // TAP
  // The bench drives tms and tdi on the falling edge of tck and reads tdo on the
  // rising edge, where the TAP samples.
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_ir(input logic [3:0] code);
    logic unused;

    // Run-Test/Idle to Shift-IR
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);

    // shift, Update-IR, Run-Test/Idle
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], unused);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_dr(input int length, output logic [31:0] shifted);
    logic unused;
    logic bit_out;
    shifted = '0;

    // Run-Test/Idle to Shift-DR
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);

    // shift, Update-DR, Run-Test/Idle
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, i[0], bit_out);
      shifted[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  always @(negedge tck) begin
    bsr_tdo <= !bsr_tdo;
  end

  task automatic tap_sequence();
    logic        unused;
    logic [31:0] shifted;

    tap_step(1'b0, 1'b0, unused);
    tap_dr(32, shifted);
    $display("XCHECK IDCODE read %08h", shifted);
    if (shifted !== IDCODE_VALUE) begin
      $display("XCHECK IDCODE expected %08h", IDCODE_VALUE);
      errors++;
    end

    tap_ir(IR_SAMPLE);
    tap_dr(8, shifted);
    tap_ir(IR_EXTEST);
    tap_dr(8, shifted);
    tap_ir(IR_MBIST_STATUS);
    tap_dr(22, shifted);
    $display("XCHECK MBIST_STATUS read %06h", shifted[21:0]);

    // Test-Logic-Reset
    for (int i = 0; i < 5; i++) begin
      tap_step(1'b1, 1'b0, unused);
    end
  endtask

  // DESTAGE
  // A software start with four lanes and one descriptor per lane: every stream
  // carries a stripe and the log stream its four records and the final one.
  task automatic destage_sequence();
    send_write(REG_CACHE_BASE, CACHE_BASE, 1'b0);
    send_write(REG_DESC_BASE, DESC_BASE, 1'b0);
    send_write(REG_DESC_COUNT, DESCRIPTORS, 1'b0);
    send_write(REG_LANE_ENABLE, 32'hF, 1'b0);
    send_write(REG_LOG_SEQ_START, 32'h100, 1'b0);
    send_write(REG_CTRL, 32'h2, 1'b1);

    while (final_records == 0 && cycle < LIMIT_CYCLES) begin
      @(posedge clk);
    end
    if (final_records == 0) begin
      $display("XCHECK no final record by cycle %0d", LIMIT_CYCLES);
      errors++;
    end
  endtask

  // TAP RESET
  // tms is high at the release, as the trst_n rule requires.
  initial begin
    #2;
    trst_n = 1'b0;
    #(2 * TCK_HALF_NS);
    trst_n = 1'b1;
  end

  // SEQUENCE
  initial begin
    $display("XCHECK destage_top RTL, four-state check in Icarus Verilog");
    $display("XCHECK resets asserted at 2 ns, trst_n for one tck cycle, rst_n for %0d clk cycles",
             RESET_CYCLES);
    $display("XCHECK outputs sampled at every rising clk edge from the reset assertion on");

    #2;
    rst_n    = 1'b0;
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n    = 1'b1;
    released = 1'b1;
    $display("XCHECK rst_n released at %0.3f ns", $realtime);

    repeat (IDLE_CYCLES) @(posedge clk);
    fork
      tap_sequence();
      destage_sequence();
    join
    repeat (IDLE_CYCLES) @(posedge clk);

    @(negedge clk);
    checking = 1'b0;
    $display("XCHECK %0d cycles, flash words %0d %0d %0d %0d, log records %0d stripe and %0d final",
             cycle, flash_words[0], flash_words[1], flash_words[2], flash_words[3],
             stripe_records, final_records);

    $display("XCHECK X reset and X run count unknown samples where checked, X idle counts");
    $display("XCHECK unknown data while its valid is low, which is allowed. Every output");
    $display("XCHECK that is not constant must change at least once.");
    $display("  %-14s %-22s %7s %7s %7s %7s %7s  %s", "output", "checked", "samples", "changes",
             "X reset", "X run", "X idle", "result");
    report = 1'b1;
    #(PROBES + 1);
    if (errors == 0 && failed == '0) begin
      $display("XCHECK PASS");
      $finish(0);
    end else begin
      $display("XCHECK FAIL");
      $stop(0);
    end
  end

endmodule
