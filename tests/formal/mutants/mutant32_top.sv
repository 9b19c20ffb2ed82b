// The lane with a job entry of mutant 32 beside its own, under the top's job and credit rules.

module formal_top #(
  parameter ENTRY = 2
);

  reg clk = 1'b0;
  always @($global_clock) clk <= !clk;

  (* anyseq *) wire rst_n;
  (* anyseq *) wire test_mode;
  (* anyseq *) wire job_valid;
  (* anyseq *) wire [2:0] job_member;
  (* anyseq *) wire rdat_valid;
  (* anyseq *) wire rdreq_credit;

  wire       lane_ready, rdreq_valid, cpl_valid, flash_tvalid, flash_tlast;
  wire [3:0] cpl_member, flash_tuser;
  wire       entry_differs, job_valid_q, write_slot, active, credit_in;
  wire [2:0] job_member_q, request_member;
  wire [1:0] stripe_written, request_pending, load_pending, credits;
  wire       request_slot, load_slot, load_d0, load_data, slot_after, load_beat_start, load_present;
  wire [5:0] request_beat;
  wire [3:0] reserved, fifo_count, load_member, member_after, word_member, skid_member;
  wire [7:0] load_word, word_index;
  wire       word_valid, skid_valid, skid_last, beat_valid;
  wire [15:0] present;

  // Ports left open here are free inputs of the model.
  destage_lane dut (
    .clk                              (clk),
    .rst_n                            (rst_n),
    .test_mode                        (test_mode),
    .scan_en                          (1'b0),
    .lane_ready                       (lane_ready),
    .rdat_valid                       (rdat_valid),
    .rdreq_valid                      (rdreq_valid),
    .rdreq_credit                     (rdreq_credit),
    .job_valid                        (job_valid),
    .job_member                       (job_member),
    .cpl_valid                        (cpl_valid),
    .cpl_member                       (cpl_member),
    .flash_tvalid                     (flash_tvalid),
    .flash_tlast                      (flash_tlast),
    .flash_tuser                      (flash_tuser),
    .\u_stripe_queue.u_mutant.differs (entry_differs),
    .\u_stripe_queue.job_valid_q      (job_valid_q),
    .\u_stripe_queue.job_member_q     (job_member_q),
    .\u_stripe_queue.write_slot       (write_slot),
    .stripe_written                   (stripe_written),
    .\u_stripe_queue.g_job[0].stored_present  (present[0]),
    .\u_stripe_queue.g_job[1].stored_present  (present[1]),
    .\u_stripe_queue.g_job[2].stored_present  (present[2]),
    .\u_stripe_queue.g_job[3].stored_present  (present[3]),
    .\u_stripe_queue.g_job[4].stored_present  (present[4]),
    .\u_stripe_queue.g_job[5].stored_present  (present[5]),
    .\u_stripe_queue.g_job[6].stored_present  (present[6]),
    .\u_stripe_queue.g_job[7].stored_present  (present[7]),
    .\u_stripe_queue.g_job[8].stored_present  (present[8]),
    .\u_stripe_queue.g_job[9].stored_present  (present[9]),
    .\u_stripe_queue.g_job[10].stored_present (present[10]),
    .\u_stripe_queue.g_job[11].stored_present (present[11]),
    .\u_stripe_queue.g_job[12].stored_present (present[12]),
    .\u_stripe_queue.g_job[13].stored_present (present[13]),
    .\u_stripe_queue.g_job[14].stored_present (present[14]),
    .\u_stripe_queue.g_job[15].stored_present (present[15]),
    .\u_request.pending               (request_pending),
    .\u_request.active                (active),
    .request_slot                     (request_slot),
    .request_member                   (request_member),
    .\u_request.beat                  (request_beat),
    .\u_request.credits               (credits),
    .\u_request.credit_in             (credit_in),
    .\u_request.reserved              (reserved),
    .\u_serializer.pending            (load_pending),
    .\u_serializer.load_slot          (load_slot),
    .\u_serializer.load_member        (load_member),
    .\u_serializer.load_word          (load_word),
    .\u_serializer.load_d0            (load_d0),
    .\u_serializer.load_data          (load_data),
    .\u_serializer.load_beat_start    (load_beat_start),
    .\u_serializer.load_present       (load_present),
    .\u_serializer.slot_after         (slot_after),
    .\u_serializer.member_after       (member_after),
    .\u_flash_out.word_valid          (word_valid),
    .\u_crc.word_member               (word_member),
    .\u_crc.word_index                (word_index),
    .\u_flash_out.skid_valid          (skid_valid),
    .\u_flash_out.skid_last           (skid_last),
    .\u_flash_out.skid_member         (skid_member),
    .\u_fifo.count                    (fifo_count),
    .beat_valid                       (beat_valid)
  );

  // START IN RESET, STATIC TEST MODE
  reg first = 1'b1;
  reg test_mode_start = 1'b0;
  always @($global_clock) begin
    first <= 1'b0;
    if (first)
      test_mode_start <= test_mode;
  end

  // The entry's registers have no reset. Both copies power up alike, as the
  // mutant changes only the clock of the same registers.
  always @* begin
    if (first) begin
      assume (!rst_n);
      assume (!entry_differs);
    end else begin
      assume (test_mode == test_mode_start);
    end
  end

  // JOB AND READ PROTOCOLS OF THE TOP
  reg [1:0] free_slots = 2'd2;
  reg [2:0] next_member = 3'd0;
  reg [2:0] held = 3'd0;
  reg [5:0] beats_owed = 6'd0;
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_slots <= 2'd2;
      next_member <= 3'd0;
      held <= 3'd0;
      beats_owed <= 6'd0;
    end else begin
      free_slots <= free_slots - (job_valid && job_member == 3'd0) + (cpl_valid && cpl_member == 4'd9);
      if (job_valid)
        next_member <= job_member + 3'd1;
      held <= held + rdreq_valid - rdreq_credit;
      beats_owed <= beats_owed + (rdreq_credit ? 6'd2 : 6'd0) - rdat_valid;
    end
  end
  always @* begin
    if (job_valid) begin
      assume (rst_n && lane_ready);
      assume (job_member == next_member);
      if (job_member == 3'd0)
        assume (free_slots != 2'd0);
    end
    if (rdreq_credit)
      assume (rst_n && held != 3'd0);
    if (rdat_valid)
      assume (rst_n && beats_owed != 6'd0);
  end

  // BOOKKEEPING OF THE INVARIANTS
  function automatic [9:0] beats_of(input [15:0] bits, input slot, input [3:0] from, input [3:0] to);
    integer m;
    begin
      beats_of = 10'd0;
      for (m = 0; m < 8; m = m + 1)
        if (m >= from && m < to && bits[8 * slot + m])
          beats_of = beats_of + 10'd64;
    end
  endfunction

  wire [1:0] written   = load_pending | stripe_written;
  wire [1:0] stripes   = {1'b0, written[0]} + {1'b0, written[1]};
  wire       partial   = next_member != 3'd0 || job_valid_q;
  wire       tail_word = word_valid && word_member == 4'd9 && word_index == 8'd255;
  wire       tail_skid = skid_valid && skid_last && skid_member == 4'd9;
  wire       tail_out  = flash_tvalid && flash_tlast && flash_tuser == 4'd9;
  wire       tail_cpl  = cpl_valid && cpl_member == 4'd9;
  wire       tail      = tail_word || tail_skid || tail_out || tail_cpl;

  wire [9:0] requested = beats_of(present, request_slot, 4'd0, {1'b0, request_member})
                         + (present[{request_slot, request_member}] ? {4'd0, request_beat} : 10'd0);
  wire [9:0] taken_now = (load_member < 4'd8 && present[{load_slot, load_member[2:0]}])
                         ? {4'd0, load_word[7:2]} + (load_word[1:0] != 2'd0) : 10'd0;
  wire [9:0] taken     = beats_of(present, load_slot, 4'd0, load_member) + taken_now;
  wire [9:0] left      = beats_of(present, load_slot, 4'd0, 4'd8) - taken;

  // The word stage, the skid and the output register hold the words just
  // before the serializer's position, newest first, and cpl_ reports the
  // segment of the word that left last.
  function automatic [11:0] back(input [11:0] position, input [2:0] count);
    back = (position >= {9'd0, count}) ? position - {9'd0, count} : position + 12'd2560 - {9'd0, count};
  endfunction
  wire [11:0] load_position  = {load_member, load_word};
  wire [11:0] word_position  = back(load_position, 3'd1);
  wire [11:0] skid_position  = back(load_position, 3'd1 + word_valid);
  wire [11:0] out_position   = back(load_position, 3'd1 + word_valid + skid_valid);
  wire [11:0] gone_position  = back(load_position, 3'd1 + word_valid + skid_valid + flash_tvalid);

  // The request logic and the serializer's two look-ups are the only readers.
  wire reads_entry =
      (active && {request_slot, request_member} == 4'(ENTRY))
      || {load_slot, load_member[2:0]} == 4'(ENTRY)
      || {slot_after, member_after[2:0]} == 4'(ENTRY);
  wire window = !clk && job_valid_q && {write_slot, job_member_q} == 4'(ENTRY);

  always @* begin
    same_entry: assert (!(entry_differs && reads_entry));

    if (!first) begin
      // serializer
      assert (load_member <= 4'd9);
      assert (load_d0 == (load_member == 4'd0));
      assert (load_data == (load_member < 4'd8));
      assert (load_pending[load_slot] || (load_member == 4'd0 && load_word == 8'd0));
      assert (load_beat_start == (load_word[1:0] == 2'd0));
      if (load_pending[load_slot] && load_member < 4'd8)
        assert (load_present == present[{load_slot, load_member[2:0]}]);

      // jobs
      if (job_valid_q)
        assert (job_member_q + 3'd1 == next_member);

      // slots: the top's count, the order of the slots, one tail at most
      assert ((load_pending & stripe_written) == 2'b00);
      assert (free_slots <= 2'd2);
      assert (3'd2 - {1'b0, free_slots} == {1'b0, stripes} + tail + partial);
      assert (write_slot == (load_slot ^ (stripes == 2'd1)));
      if (stripes != 2'd0)
        assert (written[load_slot]);
      if (tail)
        assert (!written[!load_slot]);
      if (word_valid)
        assert ({word_member, word_index} == word_position);
      if (skid_valid)
        assert (flash_tvalid && skid_last == (skid_position[7:0] == 8'hFF) && skid_member == skid_position[11:8]);
      if (flash_tvalid)
        assert (flash_tlast == (out_position[7:0] == 8'hFF) && flash_tuser == out_position[11:8]);
      if (cpl_valid)
        assert (gone_position[7:0] == 8'hFF && cpl_member == gone_position[11:8]);
      if (flash_tvalid && flash_tlast)
        assert (cpl_member == flash_tuser);
      if (skid_valid && skid_last)
        assert (cpl_member == skid_member);

      // requests: credits, beats in flight, and the beats left in the stripes
      assert ({2'd0, credits} + {1'b0, held} + rdreq_valid + credit_in == 4'd2);
      assert (reserved <= 4'd10 && fifo_count <= 4'd10 && beats_owed <= 6'd10 && held <= 3'd2);
      assert ({6'd0, reserved} == {6'd0, fifo_count} + beat_valid + {4'd0, beats_owed} + {6'd0, held, 1'b0} + {8'd0, rdreq_valid, 1'b0});
      assert (request_beat[0] == 1'b0);
      if (request_pending[0])
        assert (load_pending[0]);
      if (request_pending[1])
        assert (load_pending[1]);
      if (!active)
        assert (request_member == 3'd0 && request_beat == 6'd0);
      // The requests run ahead of the serializer, by up to two stripes when
      // the stripe after the serializer's has no segment left to read.
      if (request_slot == load_slot) begin
        if (active)
          assert ({6'd0, reserved} == requested - taken && load_member <= {1'b0, request_member}
                  && request_pending[!load_slot] == load_pending[!load_slot]);
        else
          assert ((load_pending == 2'b00 && reserved == 4'd0)
                  || (load_pending == 2'b11 && request_pending == 2'b00
                      && {6'd0, reserved} == left + beats_of(present, !load_slot, 4'd0, 4'd8)));
      end else begin
        assert (load_pending[load_slot] && !request_pending[load_slot]);
        if (active)
          assert ({6'd0, reserved} == left + requested);
        else
          assert (!load_pending[request_slot] && {6'd0, reserved} == left);
      end

      // The two copies of the entry differ only while it is written, or
      // after a reset cut such a write short, before slot 0 is used again.
      if (entry_differs && !window)
        assert (write_slot == 1'b0 && stripes == 2'd0 && !tail && request_pending == 2'b00
                && request_slot == 1'b0 && load_slot == 1'b0 && load_member == 4'd0 && load_word == 8'd0
                && (next_member <= 3'(ENTRY) || (next_member == 3'(ENTRY + 1) && job_valid_q)));
    end
  end
endmodule
