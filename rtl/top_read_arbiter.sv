// Read request queues, arbiter and AXI4 read address channel.

module top_read_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // LANE REQUESTS (registered at the lane boundary)
  input  logic [3:0]       lane_rdreq_valid,
  input  logic [3:0][34:0] lane_rdreq_addr,
  input  logic [3:0]       lane_rdreq_len,
  output logic [3:0]       lane_rdreq_credit,

  // DESCRIPTOR FETCH
  input  logic             dreq_valid,
  output logic             dreq_ready,
  input  logic [34:0]      dreq_addr,
  input  logic             dreq_len,

  // FETCH WINDOW
  input  logic [3:0]       lane_enable,
  input  logic [3:0]       lane_busy,
  input  logic [3:0]       flash_tvalid,
  input  logic [3:0][3:0]  flash_tuser,

  // READ ADDRESS CHANNEL
  output logic             rd_arvalid,
  input  logic             rd_arready,
  output logic [39:0]      rd_araddr,
  output logic [3:0]       rd_arid,
  output logic [7:0]       rd_arlen,
  output logic [2:0]       rd_arsize,
  output logic [1:0]       rd_arburst
);

  localparam logic [2:0] DESCRIPTOR_ID = 3'd4;

  logic [34:0]           queue_addr [4][2];
  logic                  queue_len [4][2];
  logic [3:0]            queue_write;
  logic [3:0]            queue_read;
  logic [3:0][1:0]       queue_count;

  logic [3:0]            waiting;            // a request not yet selected
  logic [3:0]            grant;
  logic [1:0]            next_lane;
  logic                  next_found;
  logic [1:0]            first_lane;         // round robin starts after it
  logic [1:0]            last_lane;
  logic                  selected;
  logic [1:0]            selected_lane;
  logic                  load;
  logic                  lane_issue;
  logic [3:0]            parity_phase;
  logic                  fetch_window;

  logic [34:0]           ar_addr;
  logic                  ar_len;
  logic [2:0]            ar_id;
  logic                  address_load;
  logic                  address_clk;

  // LANE QUEUES
  // Two entries per lane, matching the lane's two request credits.
  for (genvar l = 0; l < 4; l++) begin : g_queue
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_write[l] <= 1'b0;
        queue_read[l]  <= 1'b0;
        queue_count[l] <= '0;
      end else begin
        if (lane_rdreq_valid[l]) begin
          queue_write[l] <= !queue_write[l];
        end
        if (grant[l]) begin
          queue_read[l] <= !queue_read[l];
        end
        queue_count[l] <= queue_count[l] + {1'b0, lane_rdreq_valid[l]} - {1'b0, grant[l]};
      end
    end

    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic        entry_clk;
      logic [34:0] entry_addr;
      logic        entry_len;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (lane_rdreq_valid[l] && queue_write[l] == 1'(e)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_addr <= lane_rdreq_addr[l];
        entry_len  <= lane_rdreq_len[l];
      end

      assign queue_addr[l][e] = entry_addr;
      assign queue_len[l][e]  = entry_len;
    end

    // A request written in this cycle can be selected in this cycle too.
    assign waiting[l] = ({1'b0, queue_count[l]} + {2'd0, lane_rdreq_valid[l]})
                        > {2'd0, selected && selected_lane == 2'(l)};

    always @(posedge clk) begin
      assert (!rst_n || !lane_rdreq_valid[l] || queue_count[l] != 2'd2 || grant[l])
        else $error("top_read_arbiter: lane %0d request queue overflow", l);
    end
  end

  // FETCH WINDOW
  // Descriptor reads stay out of the cycles in which every lane draws data: a lane
  // counts as in its P or Q phase when the last tuser seen on its port was 8 or 9.
  for (genvar l = 0; l < 4; l++) begin : g_phase
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        parity_phase[l] <= 1'b0;
      end else if (flash_tvalid[l]) begin
        parity_phase[l] <= flash_tuser[l][3];
      end
    end
  end

  // A lane that holds no stripe keeps the phase of its last Q segment, which
  // must not open the window.
  assign fetch_window = ((parity_phase & lane_enable & lane_busy) != 4'd0) || (lane_busy == 4'd0);

  // ARBITER
  // Round robin over the lanes starting after the last one served; descriptor
  // fetch only when no lane requests. The next lane is selected a cycle ahead
  // and held in a register, so that the address register loads from the queue
  // entries through the mux alone. Only the issue waits for rd_arready.
  assign load       = !rd_arvalid || rd_arready;
  assign lane_issue = selected && load;
  assign first_lane = selected ? selected_lane : last_lane;

  always_comb begin
    logic [1:0] candidate;
    next_found = 1'b0;
    next_lane  = first_lane;
    for (int k = 1; k <= 4; k++) begin
      candidate = first_lane + 2'(k);
      if (!next_found && waiting[candidate]) begin
        next_found = 1'b1;
        next_lane  = candidate;
      end
    end
  end

  always_comb begin
    grant = '0;
    if (lane_issue) begin
      grant[selected_lane] = 1'b1;
    end
  end

  // With no lane selected every lane queue is empty, so descriptor reads stay
  // below the lanes.
  assign dreq_ready = load && !selected && dreq_valid && fetch_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selected          <= 1'b0;
      selected_lane     <= '0;
      last_lane         <= '0;
      lane_rdreq_credit <= '0;
    end else begin
      if (!selected || load) begin
        selected      <= next_found;
        selected_lane <= next_lane;
      end
      if (lane_issue) begin
        last_lane <= selected_lane;
      end
      lane_rdreq_credit <= grant;
    end
  end

  always @(posedge clk) begin
    assert (!rst_n || selected || queue_count == '0)
      else $error("top_read_arbiter: a queued request is not selected");
  end

  // READ ADDRESS REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_arvalid <= 1'b0;
    end else if (load) begin
      rd_arvalid <= lane_issue || dreq_ready;
    end
  end

  // The gate opens on any load with a lane selected or a descriptor read waiting,
  // which covers both issues without the fetch window's logic. It also opens
  // during reset, because a simulation that starts with rst_n already low has no
  // falling edge to reset the address register.
  assign address_load = (load && (selected || dreq_valid)) || !rst_n;

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_load),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_id   <= '0;
      ar_len  <= 1'b0;
      ar_addr <= '0;
    end else if (lane_issue) begin
      ar_id   <= {1'b0, selected_lane};
      ar_len  <= queue_len[selected_lane][queue_read[selected_lane]];
      ar_addr <= queue_addr[selected_lane][queue_read[selected_lane]];
    end else if (dreq_ready) begin
      ar_id   <= DESCRIPTOR_ID;
      ar_len  <= dreq_len;
      ar_addr <= dreq_addr;
    end
  end

  assign rd_araddr  = {ar_addr, 5'd0};
  assign rd_arid    = {1'b0, ar_id};
  assign rd_arlen   = {7'd0, ar_len};
  assign rd_arsize  = 3'd5;
  assign rd_arburst = 2'd1;

endmodule
