// URI counter bank

module hfc_uri_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        mbist_en,

  // configuration and time
  input  logic [5:0]  half_life,
  input  logic [31:0] tm_time,

  // grant from the crossbar
  input  logic        pending,
  output logic        available,
  input  logic        grant_valid,
  input  logic [3:0]  grant_lanes,
  input  logic [1:0]  grant_pointer,
  input  logic [31:0] grant_hash,

  // result to the crossbar
  output logic [3:0]  result_lanes,
  output logic [15:0] result_base,
  output logic [7:0]  result_rank,

  // memory BIST port
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  output logic [63:0] bist_rdata
);

  logic        engine_clk;
  logic        engine_enable;
  logic        test_select;

  logic        sweep_active;
  logic [7:0]  sweep_address;

  logic        scrub_pass;
  logic [7:0]  scrub_address;
  logic [5:0]  scrub_wait;
  logic        scrub_window;
  logic        scrub_force;
  logic        scrub_take;

  logic        idle_slot;
  logic        read_now;
  logic        port_busy;

  logic [3:0]  slot_valid;
  logic [7:0]  slot_index [4];
  logic [62:0] slot_word [4];
  logic [1:0]  slot_age [4];
  logic [3:0]  grant_match;
  logic [3:0]  scrub_match;
  logic [3:0]  lookup_match;
  logic [62:0] cached_word;
  logic [3:0]  victim_slot;
  logic        victim_valid;
  logic [7:0]  victim_index;
  logic [62:0] victim_word;
  logic [3:0]  touched_slot;
  logic [1:0]  touched_age;
  logic        write_back;

  logic        rmw_active;
  logic        rmw_scrub;
  logic        rmw_miss;
  logic [3:0]  rmw_match;
  logic [3:0]  rmw_lanes;
  logic [1:0]  rmw_pointer;
  logic [7:0]  rmw_index;
  logic [21:0] rmw_tag;

  logic [4:0]  shift_base;
  logic [31:0] back_time;
  logic [31:0] above_mask;
  logic [7:0]  previous_high;

  logic [23:0] now_low;
  logic [23:0] back_low;
  logic [23:0] compare_mask;
  logic        high_match_previous;
  logic [1:0]  high_match_back;
  logic [3:0]  now_epoch_low;
  logic [3:0]  high_epoch_low [2];
  logic [4:0]  rmw_shift_base;

  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;

  logic [63:0] entry_word;
  logic        entry_valid;
  logic [21:0] entry_tag;
  logic [15:0] entry_count;
  logic [23:0] entry_stamp;
  logic        borrow;
  logic        low_match_now;
  logic        low_match_back;
  logic [3:0]  stamp_epoch_low;
  logic [15:0] decayed_by [2];
  logic [1:0]  unchanged_by;
  logic [15:0] decayed;
  logic        unchanged;
  logic        hit;
  logic [15:0] base;
  logic [2:0]  joined_count;
  logic [16:0] undecayed_sum;
  logic        saturate;
  logic [15:0] new_count;
  logic [63:0] write_word;
  logic [7:0]  rank;

  // Gate the engine clock
  assign scrub_window  = tm_time[15:0] == 16'd0;
  assign engine_enable = !rst_n || test_mode || mbist_en || test_select || sweep_active || pending
                      || rmw_active || (|result_lanes) || scrub_pass || scrub_window;

  hfc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // Register the BIST select near the wrapper, which fans it out to every macro pin
  always_ff @(posedge engine_clk) begin
    if (!rst_n)
      test_select <= 1'b0;
    else
      test_select <= mbist_en;
  end

  // Clear every word after reset and after a test, which may have stopped part way. A sweep still
  // running when a new test begins ends as mbist_en rises, because the wrapper takes the BIST port
  // at that edge and the test's own end starts a full sweep again.
  always_ff @(posedge engine_clk) begin
    if (!rst_n || (test_select && !mbist_en)) begin
      sweep_active  <= 1'b1;
      sweep_address <= '0;
    end else if (mbist_en) begin
      sweep_active <= 1'b0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'hFF)
        sweep_active <= 1'b0;
    end
  end

  // Decide the slot
  assign port_busy   = rmw_active && rmw_miss;
  assign idle_slot   = rst_n && !sweep_active && !port_busy && !mbist_en && !test_select;
  assign scrub_force = scrub_wait == 6'h3F;
  assign available   = idle_slot && !scrub_force;
  assign scrub_take  = scrub_pass && idle_slot && !grant_valid;
  assign read_now    = grant_valid || scrub_take;

  // Scrub one pass after each wake-up
  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      scrub_pass    <= 1'b0;
      scrub_address <= '0;
      scrub_wait    <= '0;
    end else if (!scrub_pass) begin
      if (scrub_window && !sweep_active) begin
        scrub_pass    <= 1'b1;
        scrub_address <= '0;
        scrub_wait    <= '0;
      end
    end else if (scrub_take) begin
      scrub_address <= scrub_address + 8'd1;
      scrub_wait    <= '0;
      if (scrub_address == 8'hFF)
        scrub_pass <= 1'b0;
    end else if (!scrub_force) begin
      scrub_wait <= scrub_wait + 6'd1;
    end
  end

  // Prepare the epoch comparison for this read
  always_comb begin
    shift_base    = 5'(half_life - 6'd8);
    back_time     = tm_time - (32'd16 << shift_base);
    above_mask    = ~((32'd1 << (shift_base + 5'd4)) - 32'd1);
    previous_high = tm_time[31:24] - 8'd1;
  end

  // Look up the cached entries
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      grant_match[s] = slot_valid[s] && slot_index[s] == grant_hash[9:2];
      scrub_match[s] = slot_valid[s] && slot_index[s] == scrub_address;
    end
    lookup_match = grant_valid ? grant_match : scrub_match;
  end

  // Capture the access at the read edge
  always_ff @(posedge engine_clk) begin
    if (!rst_n)
      rmw_active <= 1'b0;
    else
      rmw_active <= read_now;
  end

  always_ff @(posedge engine_clk) begin
    if (read_now) begin
      rmw_scrub           <= !grant_valid;
      rmw_miss            <= lookup_match == 4'd0;
      rmw_match           <= lookup_match;
      rmw_lanes           <= grant_valid ? grant_lanes : 4'd0;
      rmw_pointer         <= grant_pointer;
      rmw_index           <= grant_valid ? grant_hash[9:2] : scrub_address;
      rmw_tag             <= grant_hash[31:10];
      rmw_shift_base      <= shift_base;
      now_low             <= tm_time[23:0];
      back_low            <= back_time[23:0];
      compare_mask        <= above_mask[23:0];
      high_match_previous <= ((previous_high ^ tm_time[31:24]) & above_mask[31:24]) == 8'd0;
      high_match_back[0]  <= ((tm_time[31:24] ^ back_time[31:24]) & above_mask[31:24]) == 8'd0;
      high_match_back[1]  <= ((previous_high ^ back_time[31:24]) & above_mask[31:24]) == 8'd0;
      now_epoch_low       <= 4'(tm_time >> shift_base);
      high_epoch_low[0]   <= 4'({tm_time[31:24], 24'd0} >> shift_base);
      high_epoch_low[1]   <= 4'({previous_high, 24'd0} >> shift_base);
    end
  end

  // Take the entry from its slot or the SRAM
  always_comb begin
    cached_word = '0;
    for (int s = 0; s < 4; s++) begin
      if (rmw_match[s])
        cached_word = cached_word | slot_word[s];
    end
    entry_word = rmw_miss ? sram_rdata : {cached_word[62:40], 1'b0, cached_word[39:0]};
  end

  // Split the entry
  assign entry_valid = entry_word[63];
  assign entry_tag   = entry_word[62:41];
  assign entry_count = entry_word[39:24];
  assign entry_stamp = entry_word[23:0];

  // Decay by the epochs since the stamp
  always_comb begin
    borrow          = entry_stamp > now_low;
    low_match_now   = ((entry_stamp ^ now_low) & compare_mask) == 24'd0;
    low_match_back  = ((entry_stamp ^ back_low) & compare_mask) == 24'd0;
    stamp_epoch_low = 4'(entry_stamp >> rmw_shift_base);

    // Work out both values of the borrow, which arrives late, and pick one at the end
    for (int c = 0; c < 2; c++) begin
      logic [3:0] then_epoch_low;
      logic       near;
      logic [3:0] epochs;

      then_epoch_low  = stamp_epoch_low | high_epoch_low[c];
      epochs          = now_epoch_low - then_epoch_low;
      if (now_epoch_low >= then_epoch_low)
        near = low_match_now && (c == 0 || high_match_previous);
      else
        near = low_match_back && high_match_back[c];
      decayed_by[c]   = near ? entry_count >> epochs : 16'd0;
      unchanged_by[c] = near && epochs == 4'd0;
    end

    decayed   = borrow ? decayed_by[1] : decayed_by[0];
    unchanged = borrow ? unchanged_by[1] : unchanged_by[0];
  end

  // Add the joined requests
  always_comb begin
    joined_count  = 3'(rmw_lanes[0]) + 3'(rmw_lanes[1]) + 3'(rmw_lanes[2]) + 3'(rmw_lanes[3]);
    hit           = entry_valid && (rmw_scrub || entry_tag == rmw_tag);
    base          = hit ? decayed : 16'd0;

    // Only an undecayed count can overflow, so test that sum ahead of the shift
    undecayed_sum = {1'b0, entry_count} + {14'd0, joined_count};
    saturate      = hit && unchanged && undecayed_sum[16];
    new_count     = (base + 16'(joined_count)) | {16{saturate}};
  end

  // Build the word to write back
  always_comb begin
    if (rmw_scrub)
      write_word = {base != 16'd0, entry_tag, 1'b0, base, now_low};
    else
      write_word = {1'b1, rmw_tag, 1'b0, new_count, now_low};
  end

  // Rank joined lanes from the pointer on
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [1:0] position;
      logic [1:0] ahead;

      position = 2'(lane) - rmw_pointer;
      ahead    = '0;
      for (int other = 0; other < 4; other++) begin
        logic [1:0] other_position;

        other_position = 2'(other) - rmw_pointer;
        if (rmw_lanes[other] && other_position < position)
          ahead = ahead + 2'd1;
      end
      rank[2*lane +: 2] = ahead;
    end
  end

  // Register the results at the write edge
  always_ff @(posedge engine_clk) begin
    if (!rst_n)
      result_lanes <= '0;
    else if (rmw_active)
      result_lanes <= rmw_lanes;
    else
      result_lanes <= '0;
  end

  always_ff @(posedge engine_clk) begin
    if (rmw_active) begin
      result_base <= base;
      result_rank <= rank;
    end
  end

  // Pick the least recently used slot
  always_comb begin
    victim_valid = 1'b0;
    victim_index = '0;
    victim_word  = '0;
    for (int s = 0; s < 4; s++) begin
      victim_slot[s] = slot_age[s] == 2'd3;
      if (victim_slot[s]) begin
        victim_valid = slot_valid[s];
        victim_index = slot_index[s];
        victim_word  = slot_word[s];
      end
    end
  end

  // Find the slot this access writes
  always_comb begin
    touched_slot = rmw_miss ? victim_slot : rmw_match;
    touched_age  = 2'd0;
    for (int s = 0; s < 4; s++) begin
      if (touched_slot[s])
        touched_age = slot_age[s];
    end
  end

  // Write every access into its slot, never into the SRAM
  always_ff @(posedge engine_clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!rst_n || sweep_active)
        slot_valid[s] <= 1'b0;
      else if (rmw_active && touched_slot[s])
        slot_valid[s] <= 1'b1;
    end
  end

  always_ff @(posedge engine_clk) begin
    for (int s = 0; s < 4; s++) begin
      if (rmw_active && touched_slot[s]) begin
        slot_index[s] <= rmw_index;
        slot_word[s]  <= {write_word[63:41], write_word[39:0]};
      end
    end
  end

  // Age the slots on each lane access
  // A scrub leaves the ages alone, so a pass replaces only the least recently used slot.
  always_ff @(posedge engine_clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!rst_n || sweep_active)
        slot_age[s] <= 2'(s);
      else if (rmw_active && !rmw_scrub) begin
        if (touched_slot[s])
          slot_age[s] <= 2'd0;
        else if (slot_age[s] < touched_age)
          slot_age[s] <= slot_age[s] + 2'd1;
      end
    end
  end

  // Write the victim back in the slot after a miss
  // A miss keeps the bank unavailable for that slot, so the port is free and the next lookup sees the new entry.
  assign write_back = port_busy && victim_valid;

  // Drive the SRAM
  always_comb begin
    sram_ce    = rst_n && (sweep_active || write_back || read_now);
    sram_we    = sweep_active || write_back;
    sram_wdata = sweep_active ? 64'd0 : {victim_word[62:40], 1'b0, victim_word[39:0]};
    if (sweep_active)
      sram_addr = sweep_address;
    else if (write_back)
      sram_addr = victim_index;
    else if (grant_valid)
      sram_addr = grant_hash[9:2];
    else
      sram_addr = scrub_address;
  end

  hfc_sram_256x64 u_sram (
    .clk        (engine_clk),
    .mbist_en   (test_select),
    .ce         (sram_ce),
    .we         (sram_we),
    .addr       (sram_addr),
    .wdata      (sram_wdata),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (sram_rdata)
  );

  assign bist_rdata = sram_rdata;

endmodule
