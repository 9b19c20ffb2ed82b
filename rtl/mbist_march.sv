// March C- test engine for a group of RAMs that are tested in parallel.

module mbist_march #(
  parameter int RAMS       = 4,
  parameter int PORTS      = 2,
  parameter int ADDR_WIDTH = 9,
  parameter int DATA_WIDTH = 32,
  parameter logic [RAMS*DATA_WIDTH-1:0] DATA_MASK = '1
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         hold,         // test_mode
  input  logic                         start,
  input  logic                         abort,
  output logic                         running,
  output logic                         active,       // clock enable: a register may change
  output logic                         done,
  output logic                         aborted,
  output logic [RAMS-1:0]              fail,
  output logic                         bist_en,
  output logic                         bist_port_b,
  output logic                         bist_men,
  output logic                         bist_wen,
  output logic                         bist_ren,
  output logic [ADDR_WIDTH-1:0]        bist_addr,
  output logic [DATA_WIDTH-1:0]        bist_din,
  input  logic [RAMS*DATA_WIDTH-1:0]   bist_dout
);

  localparam logic [ADDR_WIDTH-1:0] LAST_ADDR = '1;
  localparam logic [2:0]            LAST_ELEMENT = 3'd5;

  logic                  issuing;       // an operation is sent in this cycle
  logic [1:0]            drain;         // cycles left for the last reads to return
  logic [2:0]            element;
  logic                  second;        // second operation of a two-operation element
  logic [ADDR_WIDTH-1:0] count;

  logic                  op_read;
  logic                  op_value;
  logic                  element_end;
  logic                  pass_end;
  logic                  stop;

  logic [1:0]            check;         // a read is on its way back
  logic [1:0]            expect_ones;

  // MARCH C- ELEMENTS
  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  always_comb begin
    op_read  = (element != 3'd0) && !second;
    op_value = 1'b0;
    case (element)
      3'd1, 3'd3: op_value = second;
      3'd2, 3'd4: op_value = !second;
      default:    op_value = 1'b0;
    endcase
  end

  assign element_end = (element == 3'd0) || (element == LAST_ELEMENT) || second;
  assign pass_end    = element_end && (element == LAST_ELEMENT) && (count == LAST_ADDR);
  assign stop        = abort || hold;

  // CLOCK ENABLE
  // Outside a run and its last checks only expect_ones would move. A run
  // refills it before its first check.
  assign active = start || running || (check != 2'b00);

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      done        <= 1'b0;
      aborted     <= 1'b0;
      issuing     <= 1'b0;
      drain       <= 2'd0;
      element     <= 3'd0;
      second      <= 1'b0;
      count       <= '0;
      bist_en     <= 1'b0;
      bist_port_b <= 1'b0;
    end else if (stop) begin
      if (running) begin
        aborted <= 1'b1;
      end
      // A start held off by test mode or an abort still clears the last result.
      if (start) begin
        done <= 1'b0;
      end
      running <= 1'b0;
      issuing <= 1'b0;
      drain   <= 2'd0;
      bist_en <= 1'b0;
    end else if (start) begin
      running     <= 1'b1;
      done        <= 1'b0;
      aborted     <= 1'b0;
      issuing     <= 1'b1;
      drain       <= 2'd0;
      element     <= 3'd0;
      second      <= 1'b0;
      count       <= '0;
      bist_en     <= 1'b1;
      bist_port_b <= 1'b0;
    end else if (issuing) begin
      if (pass_end) begin
        issuing <= 1'b0;
        drain   <= 2'd3;
      end
      if (element_end) begin
        second <= 1'b0;
        count  <= count + 1'b1;
        if (count == LAST_ADDR) begin
          element <= (element == LAST_ELEMENT) ? 3'd0 : element + 1'b1;
        end
      end else begin
        second <= 1'b1;
      end
    end else if (drain != 2'd0) begin
      drain <= drain - 1'b1;
      if (drain == 2'd1) begin
        // Port B is switched in only after port A's last read has been checked.
        if (PORTS == 2 && !bist_port_b) begin
          bist_port_b <= 1'b1;
          issuing     <= 1'b1;
        end else begin
          running <= 1'b0;
          done    <= 1'b1;
          bist_en <= 1'b0;
        end
      end
    end
  end

  // RAM OPERATIONS
  // A read also drives its expected value on bist_din, where the check below
  // picks it up.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men  <= 1'b0;
      bist_wen  <= 1'b0;
      bist_ren  <= 1'b0;
      bist_addr <= '0;
      bist_din  <= '0;
    end else begin
      bist_men <= issuing && !stop;
      bist_wen <= issuing && !stop && !op_read;
      bist_ren <= issuing && !stop && op_read;
      if (issuing) begin
        bist_addr <= (element == 3'd3 || element == 3'd4) ? ~count : count;
        bist_din  <= {DATA_WIDTH{op_value}};
      end
    end
  end

  // READ CHECK
  // Read data returns two cycles after bist_ren.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check       <= 2'b00;
      expect_ones <= 2'b00;
      fail        <= '0;
    end else begin
      check       <= {check[0], bist_ren && !stop};
      expect_ones <= {expect_ones[0], bist_din[0]};
      if (start && !stop) begin
        fail <= '0;
      end else if (check[1]) begin
        for (int r = 0; r < RAMS; r++) begin
          if (((bist_dout[r*DATA_WIDTH +: DATA_WIDTH] ^ {DATA_WIDTH{expect_ones[1]}})
               & DATA_MASK[r*DATA_WIDTH +: DATA_WIDTH]) != '0) begin
            fail[r] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
