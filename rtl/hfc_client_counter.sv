// Client rate counter

module hfc_client_counter (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        scrub_hold,
  input  logic        request_soon,
  input  logic [5:0]  cfg_half_life,
  input  logic [31:0] tm_time,

  input  logic        req_valid,
  input  logic [8:0]  req_flow,
  input  logic [4:0]  req_seq,
  input  logic [31:0] req_host_hash,
  input  logic [15:0] req_ua_hash,
  input  logic [31:0] req_src,

  output logic        result_valid,
  output logic [8:0]  result_flow,
  output logic [4:0]  result_seq,
  output logic [15:0] result_ua,
  output logic [15:0] result_rate,

  output logic        scrub_stall,
  output logic        sweep_active,
  output logic        counter_busy,
  output logic        scrub_pass,

  input  logic        bist_select,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  output logic [63:0] way_rdata [2]
);

  localparam int STEPS = 16;

  typedef struct packed {
    logic        valid;
    logic [22:0] tag;
    logic [15:0] count;
    logic [23:0] stamp;
  } entry_t;

  typedef struct packed {
    logic        scrub;
    logic [7:0]  set;
    logic [22:0] tag;
    logic [8:0]  flow;
    logic [4:0]  seq;
    logic [15:0] ua;
  } operation_t;

  // Decay thresholds
  logic [31:0] time_now;
  logic [4:0]  shift_k;
  logic [31:0] low_mask;
  logic [31:0] reach [STEPS];
  logic [23:0] now_stamp;
  logic [23:0] window_start [STEPS];
  logic        window_wrap [STEPS];
  logic        window_full [STEPS];

  // Slots and requests
  logic        read_allowed;
  logic [31:0] incoming_key;
  operation_t  incoming;
  logic        held_valid;
  operation_t  held;
  logic        take_held;
  logic        take_incoming;
  logic        take_scrub;
  logic        read_valid;
  operation_t  read_operation;

  // Scrub and sweep
  logic [7:0]  sweep_address;
  logic [7:0]  scrub_set;
  logic [6:0]  scrub_timer;
  logic        scrub_due;
  logic        pass_active;
  logic [8:0]  pass_left;
  logic        wake_seen;
  logic        wake;

  // Pipeline
  logic        first_valid;
  operation_t  first;
  logic        first_same_set;
  logic [23:0] first_now;
  entry_t      first_entry [2];
  logic        before_now [2];
  logic [STEPS:1] after_start [2];
  logic [STEPS:1] in_window [2];
  logic [STEPS:1] older [2];
  logic [15:0] decayed [2];
  logic        live [2];
  logic        tag_hit [2];

  logic        second_valid;
  operation_t  second;
  logic [23:0] second_now;
  logic        second_entry_valid [2];
  logic        second_live [2];
  logic [22:0] second_tag [2];
  logic [15:0] second_count [2];
  logic        second_hit [2];

  logic        use_way1;
  logic        any_hit;
  logic [15:0] base_count;
  logic [15:0] new_count;
  logic [1:0]  write_enable;
  entry_t      write_entry [2];

  logic [1:0]  pending_we;
  logic [7:0]  pending_set;
  entry_t      pending_entry [2];

  // Macro ports
  logic        sram_ce [2];
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [63:0] sram_wdata [2];

  // Register time and half-life first
  always_ff @(posedge clk) begin
    time_now <= tm_time;
    shift_k  <= 5'(cfg_half_life - 6'd8);
  end

  // Derive decay thresholds from the registered time
  assign low_mask = (32'd1 << shift_k) - 32'd1;

  always_comb begin
    for (int j = 0; j < STEPS; j++)
      reach[j] = (time_now & low_mask) | (32'(j) << shift_k);
  end

  always_ff @(posedge clk) begin
    now_stamp <= time_now[23:0];
    for (int j = 0; j < STEPS; j++) begin
      window_start[j] <= time_now[23:0] - reach[j][23:0];
      window_wrap[j]  <= reach[j][23:0] > time_now[23:0];
      window_full[j]  <= (|reach[j][31:24]) || (&reach[j][23:0]);
    end
  end

  // Form set and tag from the client key
  assign incoming_key   = req_src ^ {req_host_hash[15:0], req_host_hash[31:16]};
  assign incoming.scrub = 1'b0;
  assign incoming.set   = incoming_key[7:0] ^ incoming_key[15:8];
  assign incoming.tag   = incoming_key[31:9];
  assign incoming.flow  = req_flow;
  assign incoming.seq   = req_seq;
  assign incoming.ua    = req_ua_hash;

  // Read unless a write is due or the previous edge read
  assign read_allowed = !first_valid && pending_we == 2'b00 && !sweep_active;

  // Keep the scrub out of the way of a request that is about to arrive
  assign scrub_due     = pass_active || (scrub_timer[6] && (!request_soon || scrub_timer == 7'd127));
  assign take_held     = read_allowed && held_valid;
  assign take_incoming = read_allowed && !held_valid && req_valid;
  assign take_scrub    = read_allowed && !held_valid && !req_valid && scrub_due && !scrub_hold;
  assign read_valid    = take_held || take_incoming || take_scrub;

  always_comb begin
    read_operation = incoming;
    if (held_valid)
      read_operation = held;
    else if (!req_valid) begin
      read_operation       = '0;
      read_operation.scrub = 1'b1;
      read_operation.set   = scrub_set;
    end
  end

  // Hold a request that arrives while a write is due
  always_ff @(posedge clk) begin
    if (!rst_n)
      held_valid <= 1'b0;
    else
      held_valid <= (req_valid && !take_incoming) || (held_valid && !take_held);
  end

  always_ff @(posedge clk) begin
    if (req_valid && !take_incoming)
      held <= incoming;
  end

  // Sweep every word after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active  <= 1'b1;
      sweep_address <= 8'd0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'd255)
        sweep_active <= 1'b0;
    end
  end

  // Pace the background scrub
  assign wake = tm_time[15:0] == 16'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_set   <= 8'd0;
      scrub_timer <= 7'd0;
      pass_active <= 1'b0;
      pass_left   <= 9'd0;
      wake_seen   <= 1'b0;
    end else begin
      wake_seen <= wake;
      if (take_scrub) begin
        scrub_set   <= scrub_set + 8'd1;
        scrub_timer <= 7'd0;
      end else if (scrub_timer != 7'd127) begin
        scrub_timer <= scrub_timer + 7'd1;
      end
      if (wake && !wake_seen && !sweep_active) begin
        pass_active <= 1'b1;
        pass_left   <= 9'd256;
      end else if (take_scrub && pass_active) begin
        pass_left <= pass_left - 9'd1;
        if (pass_left == 9'd1)
          pass_active <= 1'b0;
      end
    end
  end

  // Stop new requests when the scrub found no free slot for long
  assign scrub_stall = scrub_timer == 7'd127;

  // Read stage
  always_ff @(posedge clk) begin
    if (!rst_n)
      first_valid <= 1'b0;
    else
      first_valid <= read_valid;
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      first          <= read_operation;
      first_now      <= time_now[23:0];
      first_same_set <= second_valid && read_operation.set == second.set;
    end
  end

  // Take the entry being written by the operation ahead
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      if (first_same_set && pending_we[w])
        first_entry[w] = pending_entry[w];
      else
        first_entry[w] = way_rdata[w];
      before_now[w] = first_entry[w].stamp <= now_stamp;
    end
  end

  // Decay both ways
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      for (int j = 1; j <= STEPS; j++) begin
        after_start[w][j] = first_entry[w].stamp >= window_start[j-1];
        in_window[w][j]      = window_wrap[j-1] ? (after_start[w][j] || before_now[w])
                                             : (after_start[w][j] && before_now[w]);
        older[w][j]       = !window_full[j-1] && !in_window[w][j];
      end
    end
  end

  // Shift by the number of elapsed half-lives
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      decayed[w] = older[w][1] ? 16'd0 : first_entry[w].count;
      for (int s = 1; s < STEPS; s++) begin
        if (older[w][s] && !older[w][s+1])
          decayed[w] = decayed[w] | (first_entry[w].count >> s);
      end
      live[w]    = first_entry[w].valid && decayed[w] != 16'd0;
      tag_hit[w] = live[w] && first_entry[w].tag == first.tag;
    end
  end

  // Modify stage
  always_ff @(posedge clk) begin
    if (!rst_n)
      second_valid <= 1'b0;
    else
      second_valid <= first_valid;
  end

  always_ff @(posedge clk) begin
    if (first_valid) begin
      second     <= first;
      second_now <= first_now;
      for (int w = 0; w < 2; w++) begin
        second_entry_valid[w] <= first_entry[w].valid;
        second_live[w]        <= live[w];
        second_tag[w]         <= first_entry[w].tag;
        second_count[w]       <= decayed[w];
        second_hit[w]         <= tag_hit[w];
      end
    end
  end

  // Pick the way to update, treating a count of zero as empty so that the scrub cannot change a choice
  always_comb begin
    if (second_hit[0])
      use_way1 = 1'b0;
    else if (second_hit[1])
      use_way1 = 1'b1;
    else if (!second_live[0])
      use_way1 = 1'b0;
    else if (!second_live[1])
      use_way1 = 1'b1;
    else
      use_way1 = second_count[1] < second_count[0];
  end

  assign any_hit    = second_hit[0] || second_hit[1];
  assign base_count = use_way1 ? second_count[1] : second_count[0];

  // Count with saturation
  always_comb begin
    if (!any_hit)
      new_count = 16'd1;
    else if (base_count == 16'hFFFF)
      new_count = 16'hFFFF;
    else
      new_count = base_count + 16'd1;
  end

  // Build the entries to write
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      if (second.scrub) begin
        write_enable[w]      = second_valid && second_entry_valid[w];
        write_entry[w].valid = second_count[w] != 16'd0;
        write_entry[w].tag   = second_count[w] != 16'd0 ? second_tag[w] : 23'd0;
        write_entry[w].count = second_count[w];
        write_entry[w].stamp = second_count[w] != 16'd0 ? second_now : 24'd0;
      end else begin
        write_enable[w]      = second_valid && (use_way1 == w[0]);
        write_entry[w].valid = 1'b1;
        write_entry[w].tag   = second.tag;
        write_entry[w].count = new_count;
        write_entry[w].stamp = second_now;
      end
    end
  end

  // Register the write for the next write slot
  always_ff @(posedge clk) begin
    if (!rst_n)
      pending_we <= 2'b00;
    else
      pending_we <= write_enable;
  end

  always_ff @(posedge clk) begin
    if (second_valid) begin
      pending_set      <= second.set;
      pending_entry[0] <= write_entry[0];
      pending_entry[1] <= write_entry[1];
    end
  end

  // Report the rate after the increment
  assign result_valid = second_valid && !second.scrub;
  assign result_flow  = second.flow;
  assign result_seq   = second.seq;
  assign result_ua    = second.ua;
  assign result_rate  = new_count;

  assign counter_busy = held_valid || first_valid || second_valid || pending_we != 2'b00 || sweep_active;
  assign scrub_pass   = pass_active;

  // Drive the macro ports
  always_comb begin
    sram_we   = 1'b0;
    sram_addr = read_operation.set;
    for (int w = 0; w < 2; w++) begin
      sram_ce[w]    = read_valid;
      sram_wdata[w] = pending_entry[w];
    end
    if (sweep_active) begin
      sram_we   = 1'b1;
      sram_addr = sweep_address;
      for (int w = 0; w < 2; w++) begin
        sram_ce[w]    = 1'b1;
        sram_wdata[w] = 64'd0;
      end
    end else if (pending_we != 2'b00) begin
      sram_we   = 1'b1;
      sram_addr = pending_set;
      for (int w = 0; w < 2; w++)
        sram_ce[w] = pending_we[w];
    end
  end

  hfc_sram_256x64 u_way0 (
    .clk        (clk),
    .mbist_en   (bist_select),
    .ce         (sram_ce[0]),
    .we         (sram_we),
    .addr       (sram_addr),
    .wdata      (sram_wdata[0]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (way_rdata[0])
  );

  hfc_sram_256x64 u_way1 (
    .clk        (clk),
    .mbist_en   (bist_select),
    .ce         (sram_ce[1]),
    .we         (sram_we),
    .addr       (sram_addr),
    .wdata      (sram_wdata[1]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (way_rdata[1])
  );

endmodule
