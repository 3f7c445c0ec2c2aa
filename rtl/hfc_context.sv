// Flow context store

module hfc_context #(
  parameter int BACK_DEPTH = 4
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           mbist_en,
  output logic           sweep_busy,
  output logic           context_busy,

  input  logic           bt_valid,
  input  logic           bt_ready,
  input  logic [8:0]     bt_flow,
  input  logic           bt_sos,
  input  logic           bt_new,
  output logic           context_ready,

  output logic           context_valid,
  output logic [127:0]   context_data,
  input  logic           context_pop,

  input  logic           evict_valid,
  input  logic [8:0]     evict_flow,
  input  logic [127:0]   evict_data,

  input  logic [1:0]     ctx_bist_ce,
  input  logic [1:0]     ctx_bist_we,
  input  logic [15:0]    ctx_bist_addr,
  input  logic [255:0]   ctx_bist_wdata,
  output logic [255:0]   ctx_bist_rdata
);

  localparam int BACK_INDEX = $clog2(BACK_DEPTH);

  logic [7:0]   sweep_address;
  logic         read;
  logic         capture;
  logic         capture_slot;
  logic [8:0]   capture_flow;
  logic [127:0] read_data;

  logic         write_index;
  logic         read_index;
  logic [8:0]   slot_flow  [2];
  logic [127:0] slot_data  [2];
  logic [1:0]   slot_ready;
  logic         slot_read;
  logic [1:0]   slot_count;

  logic [BACK_DEPTH-1:0] back_valid;
  logic [8:0]   back_flow [BACK_DEPTH];
  logic [127:0] back_data [BACK_DEPTH];
  logic [BACK_DEPTH-1:0] back_hit;
  logic [BACK_DEPTH-1:0] back_free;
  logic [BACK_DEPTH-1:0] back_fill;
  logic [BACK_DEPTH-1:0] back_written;
  logic [1:0]   back_write;
  logic [BACK_INDEX-1:0] back_pick [2];

  logic [1:0]   macro_read;
  logic [1:0]   macro_ce;
  logic [1:0]   macro_we;
  logic [7:0]   macro_address [2];
  logic [127:0] macro_wdata [2];
  logic [127:0] macro_rdata [2];

  // Clear every context after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_busy    <= 1'b1;
      sweep_address <= 8'd0;
    end else if (sweep_busy) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'hFF)
        sweep_busy <= 1'b0;
    end
  end

  // Read a context when its first beat is accepted
  assign read = bt_valid && bt_ready && bt_sos && !bt_new;

  // Hold back beats during the sweep, and a first beat while both slots are taken
  assign context_ready = !sweep_busy && !(bt_sos && !bt_new && slot_count == 2'd2);

  // Give reads the macro, and write one waiting entry of each macro otherwise
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      macro_read[m] = read && bt_flow[8] == m[0];
      back_write[m] = 1'b0;
      back_pick[m]  = '0;
      for (int k = BACK_DEPTH - 1; k >= 0; k--) begin
        if (back_valid[k] && back_flow[k][8] == m[0]) begin
          back_write[m] = !mbist_en && !macro_read[m];
          back_pick[m]  = BACK_INDEX'(k);
        end
      end
      macro_ce[m]      = sweep_busy || macro_read[m] || back_write[m];
      macro_we[m]      = sweep_busy || !macro_read[m];
      macro_address[m] = sweep_busy ? sweep_address : macro_read[m] ? bt_flow[7:0] : back_flow[back_pick[m]][7:0];
      macro_wdata[m]   = sweep_busy ? 128'd0 : back_data[back_pick[m]];
    end
  end

  hfc_sram_256x128 u_context0 (
    .clk, .mbist_en,
    .ce (macro_ce[0]), .we (macro_we[0]), .addr (macro_address[0]), .wdata (macro_wdata[0]),
    .bist_ce (ctx_bist_ce[0]), .bist_we (ctx_bist_we[0]), .bist_addr (ctx_bist_addr[7:0]),
    .bist_wdata (ctx_bist_wdata[127:0]), .rdata (macro_rdata[0])
  );

  hfc_sram_256x128 u_context1 (
    .clk, .mbist_en,
    .ce (macro_ce[1]), .we (macro_we[1]), .addr (macro_address[1]), .wdata (macro_wdata[1]),
    .bist_ce (ctx_bist_ce[1]), .bist_we (ctx_bist_we[1]), .bist_addr (ctx_bist_addr[15:8]),
    .bist_wdata (ctx_bist_wdata[255:128]), .rdata (macro_rdata[1])
  );

  assign ctx_bist_rdata = {macro_rdata[1], macro_rdata[0]};

  // Take the newest copy of the flow that was read
  always_comb begin
    read_data = macro_rdata[capture_flow[8]];
    for (int k = 0; k < BACK_DEPTH; k++)
      if (back_valid[k] && back_flow[k] == capture_flow)
        read_data = back_data[k];
    if (evict_valid && evict_flow == capture_flow)
      read_data = evict_data;
  end

  assign slot_read     = context_pop && context_valid;
  assign context_valid = slot_count != 2'd0 && slot_ready[read_index];
  assign context_data  = slot_data[read_index];

  // Track the slots in arrival order
  always_ff @(posedge clk) begin
    if (!rst_n || mbist_en) begin
      capture      <= 1'b0;
      capture_slot <= 1'b0;
      write_index  <= 1'b0;
      read_index   <= 1'b0;
      slot_ready   <= 2'b00;
      slot_count   <= 2'd0;
    end else begin
      capture <= read;
      if (read) begin
        capture_slot            <= write_index;
        slot_ready[write_index] <= 1'b0;
        write_index             <= !write_index;
      end
      if (capture)
        slot_ready[capture_slot] <= 1'b1;
      if (slot_read)
        read_index <= !read_index;
      slot_count <= slot_count + 2'(read) - 2'(slot_read);
    end
  end

  // Fill a slot and follow later evictions of its flow
  always_ff @(posedge clk) begin
    if (read)
      slot_flow[write_index] <= bt_flow;
    for (int k = 0; k < 2; k++) begin
      if (capture && capture_slot == k[0])
        slot_data[k] <= read_data;
      else if (evict_valid && slot_flow[k] == evict_flow)
        slot_data[k] <= evict_data;
    end
  end

  assign capture_flow = slot_flow[capture_slot];

  assign context_busy = capture || slot_count != 2'd0 || back_valid != '0;

  // Keep one entry per flow, an eviction of a waiting flow replaces its entry
  always_comb begin
    for (int k = 0; k < BACK_DEPTH; k++) begin
      back_hit[k]     = back_valid[k] && back_flow[k] == evict_flow;
      back_free[k]    = !back_valid[k];
      back_written[k] = (back_write[0] && back_pick[0] == BACK_INDEX'(k))
                        || (back_write[1] && back_pick[1] == BACK_INDEX'(k));
    end
    back_fill = '0;
    if (evict_valid) begin
      if (back_hit != '0)
        back_fill = back_hit;
      else
        back_fill = back_free & ~(back_free - 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || mbist_en)
      back_valid <= '0;
    else
      back_valid <= (back_valid & ~back_written) | back_fill;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < BACK_DEPTH; k++) begin
      if (back_fill[k]) begin
        back_flow[k] <= evict_flow;
        back_data[k] <= evict_data;
      end
    end
  end

endmodule
