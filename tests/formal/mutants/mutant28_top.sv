// The lane with the walk of mutant 28 beside its own, all inputs free after a reset.

module formal_top;

  reg clk = 1'b0;
  always @($global_clock) clk <= !clk;

  // START IN RESET
  (* anyseq *) wire rst_n;
  reg first = 1'b1;
  always @($global_clock) first <= 1'b0;
  always @* if (first) assume (!rst_n);

  wire       differs;
  wire [1:0] pending, m_pending, s_pending;
  wire       seq_slot, seq_context, m_seq_slot, m_seq_context, load_slot, load_context;
  wire [3:0] seq_member, m_seq_member, load_member;
  wire [7:0] seq_word, m_seq_word, load_word;
  wire [2:0] words_ahead, m_words_ahead;
  wire       rd_en_p, rd_en_q, m_rd_en_p, m_rd_en_q, load_d0, load_data;
  wire [8:0] rd_addr, m_rd_addr;

  // Ports left open here are free inputs of the model.
  destage_lane dut (
    .clk                                (clk),
    .rst_n                              (rst_n),
    .\u_parity.u_mutant.differs         (differs),
    .\u_parity.pending                  (pending),
    .\u_parity.seq_slot                 (seq_slot),
    .\u_parity.seq_context              (seq_context),
    .\u_parity.seq_member               (seq_member),
    .\u_parity.seq_word                 (seq_word),
    .\u_parity.words_ahead              (words_ahead),
    .\u_parity.u_mutant.pending         (m_pending),
    .\u_parity.u_mutant.seq_slot        (m_seq_slot),
    .\u_parity.u_mutant.seq_context     (m_seq_context),
    .\u_parity.u_mutant.seq_member      (m_seq_member),
    .\u_parity.u_mutant.seq_word        (m_seq_word),
    .\u_parity.u_mutant.words_ahead     (m_words_ahead),
    .\u_parity.u_mutant.walk_rd_addr    (m_rd_addr),
    .\u_parity.u_mutant.walk_rd_en_p    (m_rd_en_p),
    .\u_parity.u_mutant.walk_rd_en_q    (m_rd_en_q),
    .rd_en_p                            (rd_en_p),
    .rd_en_q                            (rd_en_q),
    .rd_addr                            (rd_addr),
    .\u_serializer.pending              (s_pending),
    .\u_serializer.load_slot            (load_slot),
    .\u_serializer.load_context         (load_context),
    .\u_serializer.load_member          (load_member),
    .\u_serializer.load_word            (load_word),
    .\u_serializer.load_d0              (load_d0),
    .\u_serializer.load_data            (load_data)
  );

  // STREAM POSITIONS WITHIN A STRIPE
  wire [12:0] walk_position   = {1'b0, seq_member, seq_word};
  wire [12:0] mutant_position = {1'b0, m_seq_member, m_seq_word};
  wire [12:0] load_position   = {1'b0, load_member, load_word};
  wire [12:0] walk_distance   = walk_position + (seq_slot == load_slot ? 13'd0 : 13'd2560) - load_position;
  wire [12:0] mutant_distance = mutant_position + (m_seq_slot == load_slot ? 13'd0 : 13'd2560) - load_position;

  always @* begin
    same_reads: assert (!differs);

    // serializer
    assert (load_member <= 4'd9);
    assert (load_context == load_slot);
    assert (load_d0 == (load_member == 4'd0));
    assert (load_data == (load_member < 4'd8));
    assert (s_pending[load_slot] || (load_member == 4'd0 && load_word == 8'd0));

    // The original walk runs at most five words ahead of the serializer.
    // Both take each stripe_written pulse, and the walk clears a slot first.
    assert (seq_member <= 4'd9);
    assert (seq_context == seq_slot);
    assert (words_ahead <= 3'd5);
    assert (walk_distance == {10'd0, words_ahead});
    assert (!s_pending[seq_slot] || pending[seq_slot]);
    if (seq_slot == load_slot)
      assert (!s_pending[!seq_slot] || pending[!seq_slot]);
    assert (pending[seq_slot] || (seq_member == 4'd0 && seq_word == 8'd0));

    // the mutant's walk alike
    assert (m_seq_member <= 4'd9);
    assert (m_seq_context == m_seq_slot);
    assert (m_words_ahead <= 3'd5);
    assert (mutant_distance == {10'd0, m_words_ahead});
    assert (!s_pending[m_seq_slot] || m_pending[m_seq_slot]);
    if (m_seq_slot == load_slot)
      assert (!s_pending[!m_seq_slot] || m_pending[!m_seq_slot]);
    assert (m_pending[m_seq_slot] || (m_seq_member == 4'd0 && m_seq_word == 8'd0));

    // The two walks differ only in the first words of a D0 of slot 0, and
    // the original catches up by at least a word a cycle once it may go.
    assert (m_seq_slot == seq_slot);
    assert (m_pending[1] == pending[1]);
    assert (!pending[0] || m_pending[0]);
    if (mutant_position != walk_position) begin
      assert (seq_slot == 1'b0 && seq_member == 4'd0 && m_seq_member == 4'd0);
      assert (m_seq_word > seq_word);
      assert (pending[0] ? {1'b0, seq_word} <= {5'd0, words_ahead, 1'b0} : seq_word == 8'd0);
    end
    if (m_rd_addr != rd_addr)
      assert (!rd_en_p && !rd_en_q && seq_slot == 1'b0 && seq_member == 4'd0 && m_seq_member == 4'd0);
  end

endmodule
