module tb_flash_sink #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tvalid,
  input  logic        tready,
  input  logic [63:0] tdata,
  input  logic        tlast,
  input  logic [3:0]  tuser
);

  import destage_ref_pkg::*;
  import tb_env_pkg::*;

  logic        stalled;
  logic [63:0] stalled_data;
  logic        stalled_last;
  logic [3:0]  stalled_user;

  initial begin
    stalled = 1'b0;
    stalled_data = '0;
    stalled_last = 1'b0;
    stalled_user = '0;
  end

  function automatic void take_word();
    int idx;
    int segment;
    int word;
    logic [63:0] expect_data;

    if (!active) begin
      fail($sformatf("flash%0d word %016x with no destage running", LANE, tdata));
      return;
    end
    if (flash_stripe[LANE] >= lane_plan[LANE].size()) begin
      fail($sformatf("flash%0d word %016x after the lane's last stripe", LANE, tdata));
      return;
    end
    idx = lane_plan[LANE][flash_stripe[LANE]];
    segment = flash_segment[LANE];
    word = flash_word[LANE];
    expect_data = stream_word(plan[idx], segment, word);
    if (tdata != expect_data || tuser != 4'(segment) || tlast != (word == 255))
      fail($sformatf("flash%0d dispatch %0d segment %0d word %0d: data %016x user %0d last %0d, expected %016x %0d %0d",
                     LANE, plan[idx].dispatch, segment, word, tdata, tuser, tlast,
                     expect_data, segment, word == 255));

    words_checked++;
    flash_word[LANE]++;
    if (flash_word[LANE] == 256) begin
      flash_word[LANE] = 0;
      flash_segment[LANE]++;
    end
    if (flash_segment[LANE] == 10) begin
      flash_segment[LANE] = 0;
      flash_stripe[LANE]++;
      done_cycle[idx] = cycle;
      q_cycles[LANE].push_back(cycle);
      last_q_ns[LANE] = $realtime;
    end
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stalled <= 1'b0;
    end else begin
      // AXI4-Stream source rules, checked in every cycle
      if (stalled) begin
        if (!tvalid)
          fail($sformatf("flash%0d_tvalid withdrawn before tready", LANE));
        else if (tdata != stalled_data || tlast != stalled_last || tuser != stalled_user)
          fail($sformatf("flash%0d payload changed while stalled", LANE));
      end
      stalled <= tvalid && !tready;
      stalled_data <= tdata;
      stalled_last <= tlast;
      stalled_user <= tuser;

      if (tvalid && active && first_valid_cycle[LANE] < 0) begin
        first_valid_cycle[LANE] = cycle;
        first_valid_ns[LANE] = $realtime;
      end
      if (tready && !tvalid && active && first_valid_cycle[LANE] >= 0
          && flash_stripe[LANE] < lane_plan[LANE].size())
        idle_cycles[LANE]++;

      if (tvalid && tready)
        take_word();
    end
  end

endmodule
