module tb_ready_driver (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] flash_tvalid,
  output logic [3:0] flash_tready,
  input  logic       log_tvalid,
  output logic       log_tready
);

  import tb_env_pkg::*;

  typedef enum int {HIGH, LOW, PULSE, COIN} pattern_t;

  pattern_t pattern[5];
  int       run_left[5];
  int       words[4];          // transfers of the lane modulo one stripe
  int       q_wait[4];
  bit       q_done[4];
  bit       holding[4];
  int       hold_cycles;

  initial begin
    flash_tready = '0;
    log_tready = 1'b0;
    for (int i = 0; i < 5; i++) begin
      pattern[i] = HIGH;
      run_left[i] = 0;
    end
    for (int l = 0; l < 4; l++) begin
      words[l] = 0;
      q_wait[l] = 0;
      q_done[l] = 1'b0;
      holding[l] = 1'b0;
    end
    hold_cycles = 0;
  end

  // Random mix of single-cycle pulses, long holds and runs.
  function automatic bit random_ready(int port);
    if (run_left[port] == 0) begin
      case ($urandom % 8)
        0, 1:    begin pattern[port] = HIGH;  run_left[port] = 1 + $urandom % 200; end
        2:       begin pattern[port] = LOW;   run_left[port] = 20 + $urandom % 300; end
        3:       begin pattern[port] = LOW;   run_left[port] = 1 + $urandom % 6; end
        4, 5:    begin pattern[port] = PULSE; run_left[port] = 2 + $urandom % 80; end
        default: begin pattern[port] = COIN;  run_left[port] = 1 + $urandom % 120; end
      endcase
    end
    run_left[port]--;
    case (pattern[port])
      HIGH:    return 1'b1;
      LOW:     return 1'b0;
      PULSE:   return run_left[port] % 3 == 0;
      default: return $urandom % 2 == 1;
    endcase
  endfunction

  always @(posedge clk) begin
    bit ready[4];
    bit release_all;
    bit all_held;

    // position in the lane's stream of stripes
    for (int l = 0; l < 4; l++) begin
      if (!rst_n)
        words[l] = 0;
      else if (flash_tvalid[l] && flash_tready[l])
        words[l] = (words[l] + 1) % 2560;
    end

    for (int l = 0; l < 4; l++) begin
      case (flash_mode[l])
        1:       ready[l] = random_ready(l);
        3:       ready[l] = random_ready(l) && flash_tvalid[l];
        default: ready[l] = 1'b1;
      endcase

      // one hold at every Q tlast word
      if (words[l] != 2559)
        q_done[l] = 1'b0;
      if (q_hold && words[l] == 2559 && !q_done[l]) begin
        q_done[l] = 1'b1;
        q_wait[l] = 1 + $urandom % 60;
      end
      if (q_wait[l] > 0) begin
        q_wait[l]--;
        ready[l] = 1'b0;
      end
    end

    // tlast words held until every streaming lane presents one
    all_held = 1'b0;
    for (int l = 0; l < 4; l++) begin
      if (flash_mode[l] == 2) begin
        if (words[l] % 256 == 255)
          holding[l] = 1'b1;
        if (holding[l] && flash_tvalid[l])
          all_held = 1'b1;
      end
    end
    for (int l = 0; l < 4; l++)
      if (flash_mode[l] == 2 && holding[l] != flash_tvalid[l])
        all_held = 1'b0;
    hold_cycles = (holding[0] || holding[1] || holding[2] || holding[3]) ? hold_cycles + 1 : 0;
    release_all = all_held || hold_cycles > 600;
    for (int l = 0; l < 4; l++) begin
      if (flash_mode[l] == 2) begin
        if (release_all && holding[l]) begin
          holding[l] = 1'b0;
          ready[l] = 1'b1;
        end else begin
          ready[l] = !holding[l];
        end
      end
      if (flash_stall[l])
        ready[l] = 1'b0;
    end
    if (release_all)
      hold_cycles = 0;

    for (int l = 0; l < 4; l++)
      flash_tready[l] <= ready[l];

    if (log_stall)
      log_tready <= 1'b0;
    else if (log_mode == 1)
      log_tready <= random_ready(4);
    else if (log_mode == 3)
      log_tready <= random_ready(4) && log_tvalid;
    else
      log_tready <= 1'b1;
  end

endmodule
