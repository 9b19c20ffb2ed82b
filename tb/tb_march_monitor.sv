module tb_march_monitor #(
  parameter int WORDS      = 512,
  parameter int DATA_WIDTH = 32,
  parameter int PORT       = 0     // 0 for port A, 1 for port B
) (
  input logic                     clk,
  input logic                     bist_en,
  input logic                     men,
  input logic                     wen,
  input logic                     ren,
  input logic [$clog2(WORDS)-1:0] addr,
  input logic [DATA_WIDTH-1:0]    din
);

  import tb_env_pkg::*;

  int macro = -1;
  bit in_run = 1'b0;
  bit departed = 1'b0;

  initial begin
    macro = macro_number($sformatf("%m"));
    if (macro < 0)
      fail($sformatf("no RAM macro number in the path %m"));
    else
      march_ports++;
  end

  function automatic string operation(bit read, int address, logic [DATA_WIDTH-1:0] data);
    if (!read && data == '0)
      return $sformatf("a write of 0s at word %0d", address);
    if (!read && data == '1)
      return $sformatf("a write of 1s at word %0d", address);
    if (!read)
      return $sformatf("a write of %0x at word %0d", data, address);
    return $sformatf("a read at word %0d", address);
  endfunction

  function automatic void depart(string message);
    departed = 1'b1;
    if (march_departure[macro] == "")
      march_departure[macro] = $sformatf("port %s: %s (cycle %0d)", PORT == 0 ? "A" : "B", message, cycle);
  endfunction

  // ONE OPERATION PER CYCLE
  // Port B's pass may begin only after port A has made its whole pass.
  always @(posedge clk) begin
    int  step;
    bit  read;
    int  address;
    bit  value;
    if (!march_checks || macro < 0 || !bist_en) begin
      in_run = 1'b0;
    end else begin
      if (!in_run) begin
        in_run = 1'b1;
        departed = 1'b0;
        march_operations[macro][PORT] = 0;
      end
      if (men) begin
        step = march_operations[macro][PORT];
        march_operations[macro][PORT]++;
        if (!departed) begin
          march_step(step, WORDS, read, address, value);
          if (PORT == 1 && step == 0 && march_operations[macro][0] != 10 * WORDS)
            depart($sformatf("the pass began after %0d operations of port A", march_operations[macro][0]));
          else if (step >= 10 * WORDS)
            depart($sformatf("operation %0d, past the end of the pass", step));
          else if (ren == wen)
            depart($sformatf("operation %0d has wen %0b and ren %0b, expected %s", step, wen, ren,
                             operation(read, address, {DATA_WIDTH{value}})));
          else if (ren != read || addr != address || (!read && din != {DATA_WIDTH{value}}))
            depart($sformatf("operation %0d is %s, expected %s", step, operation(ren, addr, din),
                             operation(read, address, {DATA_WIDTH{value}})));
        end
      end
    end
  end

endmodule

// BINDINGS
// One monitor on each BIST port of every RAM macro, bound by the macro's name
// so that it stands in the RTL and in flattened netlists alike.

bind RM_IHPSG13_2P_512x32_c2_bm_bist tb_march_monitor #(.WORDS(512), .DATA_WIDTH(32), .PORT(0)) u_march_a (
  .clk     (A_BIST_CLK),
  .bist_en (A_BIST_EN),
  .men     (A_BIST_MEN),
  .wen     (A_BIST_WEN),
  .ren     (A_BIST_REN),
  .addr    (A_BIST_ADDR),
  .din     (A_BIST_DIN)
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist tb_march_monitor #(.WORDS(512), .DATA_WIDTH(32), .PORT(1)) u_march_b (
  .clk     (B_BIST_CLK),
  .bist_en (B_BIST_EN),
  .men     (B_BIST_MEN),
  .wen     (B_BIST_WEN),
  .ren     (B_BIST_REN),
  .addr    (B_BIST_ADDR),
  .din     (B_BIST_DIN)
);

bind RM_IHPSG13_1P_256x48_c2_bm_bist tb_march_monitor #(.WORDS(256), .DATA_WIDTH(48), .PORT(0)) u_march_a (
  .clk     (A_BIST_CLK),
  .bist_en (A_BIST_EN),
  .men     (A_BIST_MEN),
  .wen     (A_BIST_WEN),
  .ren     (A_BIST_REN),
  .addr    (A_BIST_ADDR),
  .din     (A_BIST_DIN)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist tb_march_monitor #(.WORDS(256), .DATA_WIDTH(32), .PORT(0)) u_march_a (
  .clk     (A_BIST_CLK),
  .bist_en (A_BIST_EN),
  .men     (A_BIST_MEN),
  .wen     (A_BIST_WEN),
  .ren     (A_BIST_REN),
  .addr    (A_BIST_ADDR),
  .din     (A_BIST_DIN)
);
