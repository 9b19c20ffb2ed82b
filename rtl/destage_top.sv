// Destage engine top level: control, read port, log, test access and four lanes.

module destage_top #(
  parameter logic [31:0] IDCODE = 32'h20001001
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         power_fault,

  // READ PORT
  output logic         rd_arvalid,
  input  logic         rd_arready,
  output logic [39:0]  rd_araddr,
  output logic [3:0]   rd_arid,
  output logic [7:0]   rd_arlen,
  output logic [2:0]   rd_arsize,
  output logic [1:0]   rd_arburst,
  input  logic         rd_rvalid,
  output logic         rd_rready,
  input  logic [255:0] rd_rdata,
  input  logic [3:0]   rd_rid,
  input  logic [1:0]   rd_rresp,
  input  logic         rd_rlast,

  // COMMAND STREAM
  input  logic         cmd_tvalid,
  output logic         cmd_tready,
  input  logic [31:0]  cmd_tdata,
  input  logic         cmd_tlast,

  // LOG STREAM
  output logic         log_tvalid,
  input  logic         log_tready,
  output logic [31:0]  log_tdata,
  output logic         log_tlast,

  // FLASH STREAMS
  output logic         flash0_tvalid,
  input  logic         flash0_tready,
  output logic [63:0]  flash0_tdata,
  output logic         flash0_tlast,
  output logic [3:0]   flash0_tuser,
  output logic         flash1_tvalid,
  input  logic         flash1_tready,
  output logic [63:0]  flash1_tdata,
  output logic         flash1_tlast,
  output logic [3:0]   flash1_tuser,
  output logic         flash2_tvalid,
  input  logic         flash2_tready,
  output logic [63:0]  flash2_tdata,
  output logic         flash2_tlast,
  output logic [3:0]   flash2_tuser,
  output logic         flash3_tvalid,
  input  logic         flash3_tready,
  output logic [63:0]  flash3_tdata,
  output logic         flash3_tlast,
  output logic [3:0]   flash3_tuser,

  // TAP
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  input  logic         trst_n,
  output logic         tdo,
  output logic         tdo_en,
  output logic         bsr_select,
  output logic         bsr_mode,
  output logic         bsr_capture,
  output logic         bsr_shift,
  output logic         bsr_update,
  input  logic         bsr_tdo,

  // SCAN
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // RESET AND TEST
  logic              core_rst_n;
  logic              test_mode;
  logic              system_ready;

  // LANE PORTS
  logic [3:0]        lane_ready;
  logic [3:0]        lane_rdreq_valid;
  logic [3:0][34:0]  lane_rdreq_addr;
  logic [3:0]        lane_rdreq_len;
  logic [3:0]        lane_rdreq_credit;
  logic [3:0]        lane_cpl_valid;
  logic [3:0][3:0]   lane_cpl_member;
  logic [3:0][31:0]  lane_cpl_crc;
  logic [3:0]        lane_cpl_error;
  logic [3:0]        lane_mbist_running;
  logic [3:0]        lane_mbist_done;
  logic [3:0][3:0]   lane_mbist_fail;
  logic              lane_mbist_start;
  logic              lane_mbist_abort;
  logic [3:0]        lane_flash_tvalid;
  logic [3:0][3:0]   lane_flash_tuser;

  // LANE BOUNDARY REGISTERS
  logic [3:0]        lane_ready_q;
  logic [3:0]        rdreq_valid_q;
  logic [3:0][34:0]  rdreq_addr_q;
  logic [3:0]        rdreq_len_q;
  logic [3:0]        mbist_running_q;
  logic [3:0]        mbist_done_q;
  logic [3:0][3:0]   mbist_fail_q;
  logic [3:0]        job_valid_q;
  logic              job_present_q;
  logic [2:0]        job_member_q;
  logic [28:0]       job_addr_q;

  // BROADCAST BUS
  logic [3:0]        rdat_valid;
  logic [255:0]      rdat_data;
  logic              rdat_error;
  logic              ddat_valid;

  // CONTROL
  logic              arm;
  logic              software_pending;
  logic              start_now;
  logic              destage_start;
  logic              destage_end;
  logic              running;
  logic [1:0]        start_cause;
  logic              final_queued;
  logic              count_enable;
  logic [28:0]       active_cache_base;
  logic [31:0]       active_desc_base;
  logic [15:0]       active_desc_count;
  logic [3:0]        active_lane_enable;
  logic [31:0]       active_log_seq_start;
  logic [31:0]       packets_applied;
  logic [31:0]       packets_discarded;

  // BIST
  logic              mbist_request;
  logic              mbist_acknowledge;
  logic [21:0]       mbist_status;
  logic              bist_busy;
  logic              bist_abort_request;
  logic              destage_pending;
  logic              bist_en;
  logic              bist_men;
  logic              bist_wen;
  logic              bist_ren;
  logic [7:0]        bist_addr;
  logic [47:0]       bist_din;
  logic [47:0]       sort_a_dout;
  logic [47:0]       sort_b_dout;
  logic [31:0]       log_dout;

  // SORTER
  logic              dispatch_done;
  logic [31:0]       stat_stripes;
  logic [31:0]       stat_invalid;
  logic [31:0]       stat_duplicates;
  logic [31:0]       stat_desc_errors;
  logic [3:0]        lane_busy;
  logic              dreq_valid;
  logic              dreq_ready;
  logic [34:0]       dreq_addr;
  logic              dreq_len;
  logic [3:0]        job_valid;
  logic              job_present;
  logic [2:0]        job_member;
  logic [28:0]       job_addr;
  logic [3:0]        stripe_done;
  logic              rsv_valid;
  logic              rsv_ready;
  logic [1:0]        rsv_lane;
  logic [19:0]       rsv_stripe;
  logic [7:0]        rsv_present;
  logic [7:0]        rsv_duplicates;
  logic [31:0]       rsv_dispatch;
  logic [31:0]       rsv_batch;

  // CORE RESET
  reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // Command and read ports stay closed until every lane has left its own reset.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      system_ready <= 1'b0;
    end else begin
      system_ready <= (lane_ready_q == 4'hF);
    end
  end

  // TEST ACCESS PORT
  top_tap #(
    .IDCODE (IDCODE)
  ) u_tap (
    .tck               (tck),
    .trst_n            (trst_n),
    .rst_n             (rst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .tdo_en            (tdo_en),
    .bsr_select        (bsr_select),
    .bsr_mode          (bsr_mode),
    .bsr_capture       (bsr_capture),
    .bsr_shift         (bsr_shift),
    .bsr_update        (bsr_update),
    .bsr_tdo           (bsr_tdo),
    .test_mode         (test_mode),
    .mbist_request     (mbist_request),
    .mbist_acknowledge (mbist_acknowledge),
    .mbist_status      (mbist_status)
  );

  // MEMORY BIST
  top_mbist_ctrl u_mbist_ctrl (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .mbist_request      (mbist_request),
    .mbist_acknowledge  (mbist_acknowledge),
    .mbist_status       (mbist_status),
    .system_ready       (system_ready),
    .destage_pending    (destage_pending),
    .abort_request      (bist_abort_request),
    .bist_busy          (bist_busy),
    .lane_mbist_start   (lane_mbist_start),
    .lane_mbist_abort   (lane_mbist_abort),
    .lane_mbist_running (mbist_running_q),
    .lane_mbist_done    (mbist_done_q),
    .lane_mbist_fail    (mbist_fail_q),
    .bist_en            (bist_en),
    .bist_men           (bist_men),
    .bist_wen           (bist_wen),
    .bist_ren           (bist_ren),
    .bist_addr          (bist_addr),
    .bist_din           (bist_din),
    .sort_a_dout        (sort_a_dout),
    .sort_b_dout        (sort_b_dout),
    .log_dout           (log_dout)
  );

  // CONFIGURATION
  // The last destage's final record is marked queued until destage_start, so the
  // start window counts on its own.
  assign count_enable = running && (!final_queued || destage_start);

  top_cmd_parser u_cmd_parser (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .system_ready         (system_ready),
    .cmd_tvalid           (cmd_tvalid),
    .cmd_tready           (cmd_tready),
    .cmd_tdata            (cmd_tdata),
    .cmd_tlast            (cmd_tlast),
    .arm                  (arm),
    .software_pending     (software_pending),
    .start_now            (start_now),
    .running              (running),
    .count_enable         (count_enable),
    .active_cache_base    (active_cache_base),
    .active_desc_base     (active_desc_base),
    .active_desc_count    (active_desc_count),
    .active_lane_enable   (active_lane_enable),
    .active_log_seq_start (active_log_seq_start),
    .packets_applied      (packets_applied),
    .packets_discarded    (packets_discarded)
  );

  // START AND SEQUENCING
  top_trigger u_trigger (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .system_ready       (system_ready),
    .power_fault        (power_fault),
    .arm                (arm),
    .software_pending   (software_pending),
    .bist_busy          (bist_busy),
    .bist_abort_request (bist_abort_request),
    .destage_pending    (destage_pending),
    .start_now          (start_now),
    .destage_start      (destage_start),
    .running            (running),
    .start_cause        (start_cause),
    .destage_end        (destage_end)
  );

  // READ PORT
  assign lane_flash_tvalid = {flash3_tvalid, flash2_tvalid, flash1_tvalid, flash0_tvalid};
  assign lane_flash_tuser  = {flash3_tuser, flash2_tuser, flash1_tuser, flash0_tuser};

  top_read_arbiter u_read_arbiter (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .lane_rdreq_valid  (rdreq_valid_q),
    .lane_rdreq_addr   (rdreq_addr_q),
    .lane_rdreq_len    (rdreq_len_q),
    .lane_rdreq_credit (lane_rdreq_credit),
    .dreq_valid        (dreq_valid),
    .dreq_ready        (dreq_ready),
    .dreq_addr         (dreq_addr),
    .dreq_len          (dreq_len),
    .lane_enable       (active_lane_enable),
    .lane_busy         (lane_busy),
    .flash_tvalid      (lane_flash_tvalid),
    .flash_tuser       (lane_flash_tuser),
    .rd_arvalid        (rd_arvalid),
    .rd_arready        (rd_arready),
    .rd_araddr         (rd_araddr),
    .rd_arid           (rd_arid),
    .rd_arlen          (rd_arlen),
    .rd_arsize         (rd_arsize),
    .rd_arburst        (rd_arburst)
  );

  top_read_return u_read_return (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .system_ready (system_ready),
    .rd_rvalid    (rd_rvalid),
    .rd_rready    (rd_rready),
    .rd_rdata     (rd_rdata),
    .rd_rid       (rd_rid),
    .rd_rresp     (rd_rresp),
    .rdat_valid   (rdat_valid),
    .ddat_valid   (ddat_valid),
    .rdat_data    (rdat_data),
    .rdat_error   (rdat_error)
  );

  // SORT PATH
  destage_sorter u_sorter (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .cfg_desc_base    (active_desc_base),
    .cfg_desc_count   (active_desc_count),
    .cfg_cache_base   (active_cache_base),
    .cfg_lane_enable  (active_lane_enable),
    .start            (destage_start),
    .dispatch_done    (dispatch_done),
    .stat_stripes     (stat_stripes),
    .stat_invalid     (stat_invalid),
    .stat_duplicates  (stat_duplicates),
    .stat_desc_errors (stat_desc_errors),
    .lane_busy        (lane_busy),
    .dreq_valid       (dreq_valid),
    .dreq_ready       (dreq_ready),
    .dreq_addr        (dreq_addr),
    .dreq_len         (dreq_len),
    .ddat_valid       (ddat_valid),
    .ddat_data        (rdat_data),
    .ddat_error       (rdat_error),
    .job_valid        (job_valid),
    .job_present      (job_present),
    .job_member       (job_member),
    .job_addr         (job_addr),
    .stripe_done      (stripe_done),
    .rsv_valid        (rsv_valid),
    .rsv_ready        (rsv_ready),
    .rsv_lane         (rsv_lane),
    .rsv_stripe       (rsv_stripe),
    .rsv_present      (rsv_present),
    .rsv_duplicates   (rsv_duplicates),
    .rsv_dispatch     (rsv_dispatch),
    .rsv_batch        (rsv_batch),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_din         (bist_din),
    .bist_dout_a      (sort_a_dout),
    .bist_dout_b      (sort_b_dout)
  );

  // LOG
  top_log_stager u_log_stager (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .destage_start     (destage_start),
    .log_seq_start     (active_log_seq_start),
    .start_cause       (start_cause),
    .packets_applied   (packets_applied),
    .packets_discarded (packets_discarded),
    .final_queued      (final_queued),
    .destage_end       (destage_end),
    .dispatch_done     (dispatch_done),
    .stat_stripes      (stat_stripes),
    .stat_invalid      (stat_invalid),
    .stat_duplicates   (stat_duplicates),
    .stat_desc_errors  (stat_desc_errors),
    .stripe_done       (stripe_done),
    .rsv_valid         (rsv_valid),
    .rsv_ready         (rsv_ready),
    .rsv_lane          (rsv_lane),
    .rsv_stripe        (rsv_stripe),
    .rsv_present       (rsv_present),
    .rsv_duplicates    (rsv_duplicates),
    .rsv_dispatch      (rsv_dispatch),
    .rsv_batch         (rsv_batch),
    .cpl_valid         (lane_cpl_valid),
    .cpl_member        (lane_cpl_member),
    .cpl_crc           (lane_cpl_crc),
    .cpl_error         (lane_cpl_error),
    .log_tvalid        (log_tvalid),
    .log_tready        (log_tready),
    .log_tdata         (log_tdata),
    .log_tlast         (log_tlast),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_din          (bist_din[31:0]),
    .log_dout          (log_dout)
  );

  // LANE BOUNDARY
  // Every lane port except the flash stream is registered here as well as in the
  // lane. The job payload is one register for all four lanes. The registers on
  // cpl_ are the log stager's held completions, and those on rdreq_credit and
  // mbist_start and mbist_abort belong to the arbiter and the BIST control.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      job_valid_q     <= '0;
      lane_ready_q    <= '0;
      rdreq_valid_q   <= '0;
      mbist_running_q <= '0;
      mbist_done_q    <= '0;
      mbist_fail_q    <= '0;
    end else begin
      job_valid_q     <= job_valid;
      lane_ready_q    <= lane_ready;
      rdreq_valid_q   <= lane_rdreq_valid;
      mbist_running_q <= lane_mbist_running;
      mbist_done_q    <= lane_mbist_done;
      mbist_fail_q    <= lane_mbist_fail;
    end
  end

  always_ff @(posedge clk) begin
    job_present_q <= job_present;
    job_member_q  <= job_member;
    job_addr_q    <= job_addr;
  end

  // A lane's request address changes only with its request valid, once the lane
  // is out of reset, so these registers load then and while the lane is in reset.
  for (genvar l = 0; l < 4; l++) begin : g_request
    logic request_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_rdreq_valid[l] || !lane_ready[l]),
      .test_enable (scan_en),
      .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
      rdreq_addr_q[l] <= lane_rdreq_addr[l];
      rdreq_len_q[l]  <= lane_rdreq_len[l];
    end
  end

  // LANES
  destage_lane u_lane0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0]),
    .lane_ready    (lane_ready[0]),
    .rdat_valid    (rdat_valid[0]),
    .rdat_data     (rdat_data),
    .rdat_error    (rdat_error),
    .rdreq_valid   (lane_rdreq_valid[0]),
    .rdreq_addr    (lane_rdreq_addr[0]),
    .rdreq_len     (lane_rdreq_len[0]),
    .rdreq_credit  (lane_rdreq_credit[0]),
    .job_valid     (job_valid_q[0]),
    .job_present   (job_present_q),
    .job_member    (job_member_q),
    .job_addr      (job_addr_q),
    .cpl_valid     (lane_cpl_valid[0]),
    .cpl_member    (lane_cpl_member[0]),
    .cpl_crc       (lane_cpl_crc[0]),
    .cpl_error     (lane_cpl_error[0]),
    .flash_tvalid  (flash0_tvalid),
    .flash_tready  (flash0_tready),
    .flash_tdata   (flash0_tdata),
    .flash_tlast   (flash0_tlast),
    .flash_tuser   (flash0_tuser),
    .mbist_start   (lane_mbist_start),
    .mbist_abort   (lane_mbist_abort),
    .mbist_running (lane_mbist_running[0]),
    .mbist_done    (lane_mbist_done[0]),
    .mbist_fail    (lane_mbist_fail[0])
  );

  destage_lane u_lane1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8]),
    .lane_ready    (lane_ready[1]),
    .rdat_valid    (rdat_valid[1]),
    .rdat_data     (rdat_data),
    .rdat_error    (rdat_error),
    .rdreq_valid   (lane_rdreq_valid[1]),
    .rdreq_addr    (lane_rdreq_addr[1]),
    .rdreq_len     (lane_rdreq_len[1]),
    .rdreq_credit  (lane_rdreq_credit[1]),
    .job_valid     (job_valid_q[1]),
    .job_present   (job_present_q),
    .job_member    (job_member_q),
    .job_addr      (job_addr_q),
    .cpl_valid     (lane_cpl_valid[1]),
    .cpl_member    (lane_cpl_member[1]),
    .cpl_crc       (lane_cpl_crc[1]),
    .cpl_error     (lane_cpl_error[1]),
    .flash_tvalid  (flash1_tvalid),
    .flash_tready  (flash1_tready),
    .flash_tdata   (flash1_tdata),
    .flash_tlast   (flash1_tlast),
    .flash_tuser   (flash1_tuser),
    .mbist_start   (lane_mbist_start),
    .mbist_abort   (lane_mbist_abort),
    .mbist_running (lane_mbist_running[1]),
    .mbist_done    (lane_mbist_done[1]),
    .mbist_fail    (lane_mbist_fail[1])
  );

  destage_lane u_lane2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16]),
    .lane_ready    (lane_ready[2]),
    .rdat_valid    (rdat_valid[2]),
    .rdat_data     (rdat_data),
    .rdat_error    (rdat_error),
    .rdreq_valid   (lane_rdreq_valid[2]),
    .rdreq_addr    (lane_rdreq_addr[2]),
    .rdreq_len     (lane_rdreq_len[2]),
    .rdreq_credit  (lane_rdreq_credit[2]),
    .job_valid     (job_valid_q[2]),
    .job_present   (job_present_q),
    .job_member    (job_member_q),
    .job_addr      (job_addr_q),
    .cpl_valid     (lane_cpl_valid[2]),
    .cpl_member    (lane_cpl_member[2]),
    .cpl_crc       (lane_cpl_crc[2]),
    .cpl_error     (lane_cpl_error[2]),
    .flash_tvalid  (flash2_tvalid),
    .flash_tready  (flash2_tready),
    .flash_tdata   (flash2_tdata),
    .flash_tlast   (flash2_tlast),
    .flash_tuser   (flash2_tuser),
    .mbist_start   (lane_mbist_start),
    .mbist_abort   (lane_mbist_abort),
    .mbist_running (lane_mbist_running[2]),
    .mbist_done    (lane_mbist_done[2]),
    .mbist_fail    (lane_mbist_fail[2])
  );

  destage_lane u_lane3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24]),
    .lane_ready    (lane_ready[3]),
    .rdat_valid    (rdat_valid[3]),
    .rdat_data     (rdat_data),
    .rdat_error    (rdat_error),
    .rdreq_valid   (lane_rdreq_valid[3]),
    .rdreq_addr    (lane_rdreq_addr[3]),
    .rdreq_len     (lane_rdreq_len[3]),
    .rdreq_credit  (lane_rdreq_credit[3]),
    .job_valid     (job_valid_q[3]),
    .job_present   (job_present_q),
    .job_member    (job_member_q),
    .job_addr      (job_addr_q),
    .cpl_valid     (lane_cpl_valid[3]),
    .cpl_member    (lane_cpl_member[3]),
    .cpl_crc       (lane_cpl_crc[3]),
    .cpl_error     (lane_cpl_error[3]),
    .flash_tvalid  (flash3_tvalid),
    .flash_tready  (flash3_tready),
    .flash_tdata   (flash3_tdata),
    .flash_tlast   (flash3_tlast),
    .flash_tuser   (flash3_tuser),
    .mbist_start   (lane_mbist_start),
    .mbist_abort   (lane_mbist_abort),
    .mbist_running (lane_mbist_running[3]),
    .mbist_done    (lane_mbist_done[3]),
    .mbist_fail    (lane_mbist_fail[3])
  );

endmodule
