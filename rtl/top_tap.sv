// IEEE 1149.1 test access port with the private scan and memory BIST registers.

module top_tap #(
  parameter logic [31:0] IDCODE = 32'h20001001
) (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        rst_n,              // core reset, asynchronous to tck
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,

  // BOUNDARY REGISTER
  output logic        bsr_select,
  output logic        bsr_mode,
  output logic        bsr_capture,
  output logic        bsr_shift,
  output logic        bsr_update,
  input  logic        bsr_tdo,

  // TEST CONTROL
  output logic        test_mode,
  output logic        mbist_request,      // level, cleared once acknowledged
  input  logic        mbist_acknowledge,  // clk domain
  input  logic [21:0] mbist_status        // clk domain, held in a register there
);

  // CONTROLLER STATES
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR        = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR        = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  localparam logic [3:0] EXTEST       = 4'b0000;
  localparam logic [3:0] IDCODE_CODE  = 4'b0001;
  localparam logic [3:0] SAMPLE       = 4'b0010;
  localparam logic [3:0] SCAN_MODE    = 4'b1000;
  localparam logic [3:0] MBIST_CTRL   = 4'b1001;
  localparam logic [3:0] MBIST_STATUS = 4'b1010;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic        bypass_shift;
  logic [31:0] idcode_shift;
  logic [31:0] idcode_value;
  logic        scan_shift;
  logic        mbist_shift;
  logic [21:0] status_shift;
  logic        dr_serial;

  logic        select_bsr;
  logic [3:0]  instruction_next;
  logic        select_bsr_next;
  logic        select_idcode;
  logic        select_scan;
  logic        select_mbist_ctrl;
  logic        select_mbist_status;

  logic        mbist_wanted;
  logic        request_seen;                 // a request of ours not yet fully acknowledged
  logic        reset_meta;
  logic        reset_clear;                  // rst_n high at the last falling tck edge, and since
  logic        reset_both_n;
  logic        start_now;
  logic        start_held;                   // a start waiting one cycle for reset_clear
  logic        start_kept;
  logic        start_update;
  logic        handshake_busy;
  logic        acknowledge_sync;
  logic [21:0] status_sync;
  logic [21:0] status_previous;
  logic [21:0] status_stable;

  // STATE MACHINE
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  // The instruction returns to IDCODE on the edge that enters Test-Logic-Reset.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift    <= IDCODE_CODE;
      instruction <= IDCODE_CODE;
    end else begin
      if (state == CAPTURE_IR) begin
        ir_shift <= IDCODE_CODE;
      end else if (state == SHIFT_IR) begin
        ir_shift <= {tdi, ir_shift[3:1]};
      end

      if (state_next == TEST_LOGIC_RESET) begin
        instruction <= IDCODE_CODE;
      end else if (state == UPDATE_IR) begin
        instruction <= ir_shift;
      end
    end
  end

  // INSTRUCTION DECODE
  assign select_bsr          = (instruction == EXTEST) || (instruction == SAMPLE);
  assign select_idcode       = (instruction == IDCODE_CODE);
  assign select_scan         = (instruction == SCAN_MODE);
  assign select_mbist_ctrl   = (instruction == MBIST_CTRL);
  assign select_mbist_status = (instruction == MBIST_STATUS);

  // IDCODE
  // Bits 31 to 1 come from tie cells that a metal revision can swap, so the
  // version and manufacturer fields can change without new base layers.
  assign idcode_value[0] = 1'b1;

  for (genvar bit_index = 1; bit_index < 32; bit_index++) begin : g_idcode
    metal_bit #(.VALUE(IDCODE[bit_index])) u_bit (.value(idcode_value[bit_index]));
  end

  // DATA REGISTERS
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bypass_shift <= 1'b0;
      idcode_shift <= '0;
      scan_shift   <= 1'b0;
      mbist_shift  <= 1'b0;
      status_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      bypass_shift <= 1'b0;
      idcode_shift <= idcode_value;
      scan_shift   <= test_mode;
      mbist_shift  <= 1'b0;
      status_shift <= status_stable;
    end else if (state == SHIFT_DR) begin
      bypass_shift <= tdi;
      if (select_idcode) begin
        idcode_shift <= {tdi, idcode_shift[31:1]};
      end
      if (select_scan) begin
        scan_shift <= tdi;
      end
      if (select_mbist_ctrl) begin
        mbist_shift <= tdi;
      end
      if (select_mbist_status) begin
        status_shift <= {tdi, status_shift[21:1]};
      end
    end
  end

  always_comb begin
    if (select_bsr) begin
      dr_serial = bsr_tdo;
    end else if (select_idcode) begin
      dr_serial = idcode_shift[0];
    end else if (select_scan) begin
      dr_serial = scan_shift;
    end else if (select_mbist_ctrl) begin
      dr_serial = mbist_shift;
    end else if (select_mbist_status) begin
      dr_serial = status_shift[0];
    end else begin
      dr_serial = bypass_shift;
    end
  end

  // SCAN MODE
  // Update registers change on the falling edge in Update-DR.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      test_mode <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      test_mode <= 1'b0;
    end else if (state == UPDATE_DR && select_scan) begin
      test_mode <= scan_shift;
    end
  end

  // FALLING-EDGE OUTPUTS
  // The boundary register controls take a new instruction from the falling edge in
  // Update-IR, half a cycle before the instruction register itself.
  assign instruction_next = (state == TEST_LOGIC_RESET) ? IDCODE_CODE
                          : (state == UPDATE_IR)        ? ir_shift
                          : instruction;
  assign select_bsr_next  = (instruction_next == EXTEST) || (instruction_next == SAMPLE);

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo         <= 1'b0;
      tdo_en      <= 1'b0;
      bsr_select  <= 1'b0;
      bsr_mode    <= 1'b0;
      bsr_capture <= 1'b0;
      bsr_shift   <= 1'b0;
      bsr_update  <= 1'b0;
    end else begin
      tdo         <= (state == SHIFT_IR) ? ir_shift[0] : dr_serial;
      tdo_en      <= (state == SHIFT_IR) || (state == SHIFT_DR);
      bsr_select  <= select_bsr_next;
      bsr_mode    <= (instruction_next == EXTEST);
      bsr_capture <= select_bsr_next && (state == CAPTURE_DR);
      bsr_shift   <= select_bsr_next && (state == SHIFT_DR);
      bsr_update  <= select_bsr_next && (state == UPDATE_DR);
    end
  end

  // MBIST START HANDSHAKE
  // Four-phase request and acknowledge, so that a reset on either side can drop a
  // start but never invent one. The request rises on the falling edge in
  // Update-DR, and a start that arrives while a handshake is busy waits for it.
  sync_2ff u_acknowledge_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (mbist_acknowledge),
    .q     (acknowledge_sync)
  );

  assign start_update   = (state == UPDATE_DR) && select_mbist_ctrl && mbist_shift;
  assign handshake_busy = mbist_request || acknowledge_sync;

  // The core's acknowledge is high through its own reset and for a few cycles
  // after it. request_seen tells a request of ours still in the handshake from
  // an acknowledge that a core reset left.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= mbist_request || (request_seen && acknowledge_sync);
    end
  end

  // rst_n as the falling tck edge sees it: a reset synchronizer whose first
  // stage samples on the falling edge, where a start is given, and whose second
  // stage follows half a cycle later. Any assertion clears both at once, so
  // reset_clear read on the next falling edge says that rst_n was high at the
  // start's edge and has stayed high since.
  assign reset_both_n = rst_n && trst_n;

  always_ff @(negedge tck or negedge reset_both_n) begin
    if (!reset_both_n) begin
      reset_meta <= 1'b0;
    end else begin
      reset_meta <= 1'b1;
    end
  end

  always_ff @(posedge tck or negedge reset_both_n) begin
    if (!reset_both_n) begin
      reset_clear <= 1'b0;
    end else begin
      reset_clear <= reset_meta;
    end
  end

  // A start is taken at once only with no core reset in the last cycle: it is
  // sent if the handshake is free, and it waits for a busy handshake if a
  // request of ours is behind it. Any other start is held one cycle, until
  // reset_clear tells whether rst_n was high at its edge and has stayed high:
  // then it is kept and sent once the handshake is free, since an acknowledge
  // that is still high is the one that a reset left, and otherwise it is
  // dropped. A request of ours that a core reset met does not keep a start
  // given during that reset. A start is sent only with reset_clear set, so
  // that one that waits stays in mbist_wanted through a core reset asserted
  // while it waits and is sent after it.
  assign start_now  = start_update && reset_clear;
  assign start_kept = start_held && reset_clear;

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_wanted  <= 1'b0;
      mbist_request <= 1'b0;
      start_held    <= 1'b0;
    end else begin
      start_held <= start_update && (!reset_clear || (handshake_busy && !(mbist_request || request_seen)));
      if (!handshake_busy && reset_clear && (start_now || mbist_wanted || start_kept)) begin
        mbist_wanted  <= 1'b0;
        mbist_request <= 1'b1;
      end else begin
        if ((start_now && (mbist_request || request_seen)) || start_kept) begin
          mbist_wanted <= 1'b1;
        end
        if (acknowledge_sync) begin
          mbist_request <= 1'b0;
        end
      end
    end
  end

  // MBIST STATUS
  // Each bit is synchronized alone. A value is captured only after two equal
  // samples, so that bits that changed together are never seen half updated.
  for (genvar i = 0; i < 22; i++) begin : g_status_sync
    sync_2ff u_sync (
      .clk   (tck),
      .rst_n (trst_n),
      .d     (mbist_status[i]),
      .q     (status_sync[i])
    );
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_previous <= '0;
      status_stable   <= '0;
    end else begin
      status_previous <= status_sync;
      if (status_sync == status_previous) begin
        status_stable <= status_sync;
      end
    end
  end

endmodule
