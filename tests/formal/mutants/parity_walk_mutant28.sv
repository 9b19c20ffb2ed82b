// Read walk of lane_parity as mutant 28 changes it, bound beside the original walk.

module parity_walk_mutant28 #(
  parameter int AHEAD         = 5,
  parameter int UNREAD_MEMBER = 0    // member besides P whose words read no P
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] stripe_written,
  input  logic       word_load,
  input  logic       rd_en_p,        // the original walk's read port registers
  input  logic       rd_en_q,
  input  logic [8:0] rd_addr,
  output logic       differs
);

  localparam int CW = $clog2(AHEAD + 1);

  logic [1:0]    pending;
  logic          seq_slot;
  logic          seq_context;
  logic [3:0]    seq_member;
  logic [7:0]    seq_word;
  logic [CW-1:0] words_ahead;
  logic [CW:0]   room;
  logic          advance;
  logic          double;
  logic [8:0]    word_sum;
  logic          walk_rd_en_p;
  logic          walk_rd_en_q;
  logic [8:0]    walk_rd_addr;

  assign room     = (CW+1)'(AHEAD) - (CW+1)'(words_ahead) + (CW+1)'(word_load);
  assign advance  = pending[seq_slot] && (room != '0);
  assign double   = advance && (room > (CW+1)'(1)) && (seq_member == 4'd0) && (seq_word != 8'd255);
  assign word_sum = {1'b0, seq_word} + (double ? 9'd2 : 9'd1);

  // The mutant keeps pending[0] set once a stripe of slot 0 is written, so
  // only the end of a slot 1 stripe clears its bit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending     <= 2'b00;
      seq_slot    <= 1'b0;
      seq_context <= 1'b0;
      seq_member  <= 4'd0;
      seq_word    <= 8'd0;
      words_ahead <= '0;
    end else begin
      pending     <= pending | stripe_written;
      words_ahead <= words_ahead + CW'(advance) + CW'(double) - CW'(word_load);
      if (advance) begin
        seq_word <= word_sum[7:0];
        if (word_sum[8]) begin
          seq_member <= seq_member + 1'b1;
          if (seq_member == 4'd9) begin
            seq_member  <= 4'd0;
            seq_slot    <= !seq_slot;
            seq_context <= !seq_context;
            if (seq_slot) begin
              pending[1] <= 1'b0;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_rd_en_p <= 1'b0;
      walk_rd_en_q <= 1'b0;
    end else begin
      walk_rd_en_p <= advance && seq_member != 4'(UNREAD_MEMBER) && seq_member != 4'd9;
      walk_rd_en_q <= advance && seq_member != 4'd0 && seq_member != 4'd8;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      walk_rd_addr <= {seq_context, seq_word};
    end
  end

  // The rest of the lane reads the walk only through the read port registers,
  // and the RAMs take the address only with an enable.
  assign differs = walk_rd_en_p != rd_en_p
                   || walk_rd_en_q != rd_en_q
                   || ((rd_en_p || rd_en_q) && walk_rd_addr != rd_addr);

endmodule

// The control binds a walk whose P reads skip D1 instead of D0, a change
// that the RAMs see, so its run must fail.
`ifdef CONTROL
bind lane_parity parity_walk_mutant28 #(.AHEAD(AHEAD), .UNREAD_MEMBER(1)) u_mutant (
`else
bind lane_parity parity_walk_mutant28 #(.AHEAD(AHEAD)) u_mutant (
`endif
  .clk            (clk),
  .rst_n          (rst_n),
  .stripe_written (stripe_written),
  .word_load      (word_load),
  .rd_en_p        (rd_en_p),
  .rd_en_q        (rd_en_q),
  .rd_addr        (rd_addr),
  .differs        ()
);
