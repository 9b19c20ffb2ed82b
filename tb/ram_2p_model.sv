module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  import tb_env_pkg::*;

  logic [31:0] memory [512];
  int          number = -1;     // 4 * lane + RAM, from the instance path

  initial begin
    int lane;
    int ram;
    lane = digit_after($sformatf("%m"), "u_lane");
    ram = digit_after($sformatf("%m"), "u_ram");
    if (lane >= 0 && lane < 4 && ram >= 0 && ram < 4) begin
      number = 4 * lane + ram;
      fault_rams++;
    end
  end

  // PORT A
  logic        a_clk;
  logic        a_men;
  logic        a_wen;
  logic        a_ren;
  logic [8:0]  a_addr;
  logic [31:0] a_din;
  logic [31:0] a_bm;

  assign a_clk  = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign a_men  = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign a_wen  = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign a_ren  = A_BIST_EN ? A_BIST_REN : A_REN;
  assign a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign a_din  = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign a_bm   = A_BIST_EN ? A_BIST_BM : A_BM;

  // A write with the read enable also high returns the word written.
  always @(posedge a_clk) begin
    if (a_men && a_wen) begin
      memory[a_addr] <= (memory[a_addr] & ~a_bm) | (a_din & a_bm);
      if (a_ren)
        A_DOUT <= (memory[a_addr] & ~a_bm) | (a_din & a_bm);
    end else if (a_men && a_ren) begin
      A_DOUT <= memory[a_addr];
    end
  end

  // PORT B
  logic        b_clk;
  logic        b_men;
  logic        b_wen;
  logic        b_ren;
  logic [8:0]  b_addr;
  logic [31:0] b_din;
  logic [31:0] b_bm;

  assign b_clk  = B_BIST_EN ? B_BIST_CLK : B_CLK;
  assign b_men  = B_BIST_EN ? B_BIST_MEN : B_MEN;
  assign b_wen  = B_BIST_EN ? B_BIST_WEN : B_WEN;
  assign b_ren  = B_BIST_EN ? B_BIST_REN : B_REN;
  assign b_din  = B_BIST_EN ? B_BIST_DIN : B_DIN;
  assign b_bm   = B_BIST_EN ? B_BIST_BM : B_BM;

  // A fault planted by the bench holds port B's address bit 0 low, so that
  // port B reaches only the even words while port A still reaches them all.
  assign b_addr = (B_BIST_EN ? B_BIST_ADDR : B_ADDR)
                  & ~{8'd0, number >= 0 && port_b_fault[number[3:0]]};

  always @(posedge b_clk) begin
    if (b_men && b_wen) begin
      memory[b_addr] <= (memory[b_addr] & ~b_bm) | (b_din & b_bm);
      if (b_ren)
        B_DOUT <= (memory[b_addr] & ~b_bm) | (b_din & b_bm);
    end else if (b_men && b_ren) begin
      B_DOUT <= memory[b_addr];
    end
  end

endmodule
