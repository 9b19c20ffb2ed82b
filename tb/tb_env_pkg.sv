package tb_env_pkg;

  import destage_ref_pkg::*;

  // RUN STATE

  int          errors = 0;
  longint      cycle = 0;          // index of the clk cycle, advanced at the falling edge
  real         period_ns = 8.333;
  localparam int ERROR_LIMIT = 12;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR: %0t ns cycle %0d: %s", $time, cycle, message);
  endfunction

  // KNOBS
  // Modes of the bench's flash and log tready: 0 always high, 1 random mix,
  // 2 hold every tlast word until all lanes hold one, then release together,
  // 3 random mix but only in a cycle after one with tvalid high. Mode 3 stalls
  // a source that waits for tready before it raises tvalid, which AXI4-Stream
  // forbids.

  int flash_mode[4] = '{0, 0, 0, 0};
  bit flash_stall[4] = '{0, 0, 0, 0};  // forces tready low
  int log_mode = 0;
  bit log_stall = 1'b0;
  bit q_hold = 1'b0;                    // random hold at every Q tlast word
  int memory_latency = 16;
  bit random_arready = 1'b0;
  bit random_order = 1'b0;              // interleave beats of different IDs at random
  int stray_permille = 0;               // unsolicited beats with an ID above 4
  bit random_resp = 1'b0;               // use both codes of good and bad responses
  bit stray_after_reset = 1'b0;         // a beat with ID 7 in the first cycle after reset
  int memory_outstanding = 0;           // bursts accepted and not yet returned

  // PLANTED RAM FAULTS
  // Bit 4 * lane + r gives parity RAM r of that lane a port-B address line
  // stuck at 0 (tb/ram_2p_model.sv). Each RAM model that can take the fault
  // counts itself in fault_rams.
  logic [15:0] port_b_fault = '0;
  int          fault_rams = 0;

  // MARCH C- AT THE RAM PINS
  // A monitor on each BIST port of every RAM macro follows the run in progress
  // (tb_march_monitor). Macros are numbered as the fail bits of MBIST_STATUS:
  // sort RAMs A and B, the log RAM, then 3 + 4 * lane + r for parity RAM r.
  localparam int MACROS = 19;
  localparam int MARCH_PORTS = 35;       // 16 two-port and 3 one-port macros

  bit    march_checks = 1'b0;            // set once the power-on reset has acted
  int    march_ports = 0;                // BIST ports with a monitor
  int    march_operations[MACROS][2];    // accesses of the run in progress, by port
  string march_departure[MACROS];        // first departure since the last report

  // The lane and RAM digits follow u_lane and u_ram in an instance path, in
  // the RTL and in the flattened netlists alike.
  function automatic int digit_after(string path, string key);
    byte value;
    for (int i = 0; i + key.len() < path.len(); i++) begin
      value = path[i + key.len()];
      if (path.substr(i, i + key.len() - 1) == key && value >= "0" && value <= "9")
        return int'(value - "0");
    end
    return -1;
  endfunction

  function automatic bit path_holds(string path, string key);
    for (int i = 0; i + key.len() <= path.len(); i++)
      if (path.substr(i, i + key.len() - 1) == key)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int macro_number(string path);
    int lane;
    int ram;
    lane = digit_after(path, "u_lane");
    ram = digit_after(path, "u_ram");
    if (lane >= 0 && lane < 4 && ram >= 0 && ram < 4)
      return 3 + 4 * lane + ram;
    if (path_holds(path, "u_ram_a"))
      return 0;
    if (path_holds(path, "u_ram_b"))
      return 1;
    if (path_holds(path, "u_log_ram"))
      return 2;
    return -1;
  endfunction

  function automatic string macro_name(int number);
    case (number)
      0:       return "sort RAM A";
      1:       return "sort RAM B";
      2:       return "log RAM";
      default: return $sformatf("lane %0d parity RAM %0d", (number - 3) / 4, (number - 3) % 4);
    endcase
  endfunction

  // Operation k of one pass over a port of the given number of words:
  // up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0).
  function automatic void march_step(int k, int words, output bit read, output int address, output bit value);
    int element;
    int word;
    if (k < words) begin
      element = 0;
      word = k;
      read = 1'b0;
    end else if (k < 9 * words) begin
      element = 1 + (k - words) / (2 * words);
      word = ((k - words) % (2 * words)) / 2;
      read = (k - words) % 2 == 0;
    end else begin
      element = 5;
      word = k - 9 * words;
      read = 1'b1;
    end
    address = (element == 3 || element == 4) ? words - 1 - word : word;
    case (element)
      1, 3:    value = !read;
      2, 4:    value = read;
      default: value = 1'b0;
    endcase
  endfunction

  // LANE MONITORS
  // make bench binds monitors to the lanes' ports and to the TAP's BIST
  // request (tb_lane_monitor.sv), which sign-off's bench may not reach. A step
  // that needs a case of theirs sets its flag, and at the end of the run each
  // monitor checks that the case happened.
  int lane_monitors = 0;
  int read_order_monitors = 0;
  int request_monitors = 0;
  real request_rise_ns = -1.0;           // last rise of the TAP's mbist_request
  int request_rises = 0;
  bit run_ended = 1'b0;
  bit want_test_mode_start = 1'b0;       // a BIST start at each lane with test_mode set
  bit want_same_cycle_request = 1'b0;    // a lane request in the cycle in which a descriptor read is chosen

  // EXPECTED DESTAGES

  typedef struct packed {
    config_t    cfg;
    logic [1:0] cause;                  // bit 0 power fault, bit 1 software
    int         applied;                // packets applied during the destage
    int         discarded;              // packets discarded during the destage
  } destage_t;

  destage_t expected[$];
  bit       active = 1'b0;
  int       destages_done = 0;
  longint   words_checked = 0;
  int       records_checked = 0;

  // progress of the active destage, by lane
  int          lane_plan[4][$];         // plan indices in dispatch order
  int          flash_stripe[4];
  int          flash_segment[4];
  int          flash_word[4];
  int          read_stripe[4];
  int          read_member[4];
  int          read_beat[4];
  int          table_beats_read;
  longint      done_cycle[$];           // Q tlast transfer per plan index, -1 before
  bit          logged[$];
  logic [31:0] next_sequence;

  // figures, kept until a test clears them
  longint first_valid_cycle[4];
  real    first_valid_ns[4];
  longint first_rid0_cycle;
  longint q_cycles[4][$];
  real    last_q_ns[4];
  longint idle_cycles[4];         // tready high and tvalid low while the lane has words left

  function automatic void clear_progress();
    for (int l = 0; l < 4; l++) begin
      lane_plan[l].delete();
      flash_stripe[l] = 0;
      flash_segment[l] = 0;
      flash_word[l] = 0;
      read_stripe[l] = 0;
      read_member[l] = 0;
      read_beat[l] = 0;
    end
    table_beats_read = 0;
    done_cycle.delete();
    logged.delete();
  endfunction

  function automatic void clear_figures();
    for (int l = 0; l < 4; l++) begin
      first_valid_cycle[l] = -1;
      first_valid_ns[l] = 0.0;
      q_cycles[l].delete();
      last_q_ns[l] = 0.0;
      idle_cycles[l] = 0;
    end
    first_rid0_cycle = -1;
  endfunction

  // Skips absent members, which are never read.
  function automatic void settle_read_pointer(int lane);
    int idx;
    while (read_stripe[lane] < lane_plan[lane].size()) begin
      idx = lane_plan[lane][read_stripe[lane]];
      if (read_member[lane] < 8 && plan[idx].present[read_member[lane]])
        return;
      if (read_member[lane] < 8) begin
        read_member[lane]++;
      end else begin
        read_member[lane] = 0;
        read_stripe[lane]++;
      end
    end
  endfunction

  // The plan is built by one process of the bench at the next clock edge,
  // so that the model's code is instantiated once.
  bit activate_pending = 1'b0;

  function automatic void activate();
    activate_pending = 1'b0;
    clear_progress();
    active = expected.size() > 0;
    if (!active)
      return;
    build_plan(expected[0].cfg);
    foreach (plan[i]) begin
      lane_plan[plan[i].lane].push_back(i);
      done_cycle.push_back(-1);
      logged.push_back(1'b0);
    end
    for (int l = 0; l < 4; l++)
      settle_read_pointer(l);
    next_sequence = expected[0].cfg.log_seq_start;
  endfunction

  function automatic void push_destage(config_t cfg, logic [1:0] cause);
    destage_t d;
    d.cfg = cfg;
    d.cause = cause;
    d.applied = 0;
    d.discarded = 0;
    expected.push_back(d);
    if (!active)
      activate_pending = 1'b1;
  endfunction

  // The destage number n from now: 0 is the active one.
  function automatic void count_packet(int n, bit applied);
    if (n >= expected.size()) begin
      fail("bench: packet counted for a destage that is not expected");
      return;
    end
    if (applied)
      expected[n].applied++;
    else
      expected[n].discarded++;
  endfunction

  function automatic void finish_destage();
    void'(expected.pop_front());
    destages_done++;
    active = 1'b0;
    activate_pending = 1'b1;
  endfunction

  // A core reset drops every destage in flight.
  function automatic void flush();
    expected.delete();
    clear_progress();
    active = 1'b0;
    activate_pending = 1'b0;
  endfunction

  // Next beat a lane must read, or all ones when it has read everything.
  function automatic logic [39:0] next_read_addr(int lane);
    int idx;
    settle_read_pointer(lane);
    if (read_stripe[lane] >= lane_plan[lane].size())
      return '1;
    idx = lane_plan[lane][read_stripe[lane]];
    return page_addr(plan[idx].page[read_member[lane]]) + 40'(32 * read_beat[lane]);
  endfunction

  function automatic void advance_read(int lane);
    read_beat[lane]++;
    if (read_beat[lane] == 64) begin
      read_beat[lane] = 0;
      read_member[lane]++;
    end
    settle_read_pointer(lane);
  endfunction

  function automatic bit reads_complete();
    for (int l = 0; l < 4; l++)
      if (next_read_addr(l) != '1)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit streams_complete();
    for (int l = 0; l < 4; l++)
      if (flash_stripe[l] != lane_plan[l].size())
        return 1'b0;
    return 1'b1;
  endfunction

  // Longest interval between Q completions of one lane, counting only
  // intervals that begin at or after the given cycle.
  function automatic longint stripe_interval(longint from_cycle);
    longint worst;
    worst = 0;
    for (int l = 0; l < 4; l++)
      for (int i = 1; i < q_cycles[l].size(); i++)
        if (q_cycles[l][i - 1] >= from_cycle && q_cycles[l][i] - q_cycles[l][i - 1] > worst)
          worst = q_cycles[l][i] - q_cycles[l][i - 1];
    return worst;
  endfunction

endpackage
