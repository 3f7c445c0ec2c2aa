// Lane beat aligner

module hfc_aligner (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         hold,
  input  logic         context_ready,

  input  logic         bt_valid,
  output logic         bt_ready,
  input  logic [127:0] bt_data,
  input  logic [4:0]   bt_bytes,
  input  logic [8:0]   bt_flow,
  input  logic         bt_sos,
  input  logic         bt_eos,
  input  logic         bt_new,
  input  logic [31:0]  bt_src,

  output logic         head_valid,
  output logic [127:0] head_data,
  output logic [4:0]   head_bytes,
  output logic [8:0]   head_flow,
  output logic         head_sos,
  output logic         head_eos,
  output logic         head_new,
  output logic [31:0]  head_src,
  input  logic         head_pop
);

  localparam int DEPTH = 2;

  typedef struct packed {
    logic [127:0] data;
    logic [4:0]   bytes;
    logic [8:0]   flow;
    logic         sos;
    logic         eos;
    logic         new_flow;
    logic [31:0]  src;
  } beat_t;

  beat_t       entry [DEPTH];
  logic [1:0]  read_index;
  logic [1:0]  write_index;
  logic [1:0]  count;
  logic        push;
  logic        pop;
  logic [127:0] valid_data;

  // Accept while an entry is free
  assign bt_ready = rst_n && !hold && context_ready && count != 2'(DEPTH);
  assign push     = bt_valid && bt_ready;
  assign pop      = head_pop && head_valid;

  // Clear the bytes past the count
  always_comb begin
    for (int j = 0; j < 16; j++)
      valid_data[8*j +: 8] = 5'(j) < bt_bytes ? bt_data[8*j +: 8] : 8'h00;
  end

  always_ff @(posedge clk) begin
    if (push)
      entry[write_index] <= '{data: valid_data, bytes: bt_bytes, flow: bt_flow, sos: bt_sos,
                              eos: bt_eos, new_flow: bt_new, src: bt_src};
  end

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index  <= 2'd0;
      write_index <= 2'd0;
      count       <= 2'd0;
    end else begin
      if (push)
        write_index <= write_index == 2'(DEPTH - 1) ? 2'd0 : write_index + 2'd1;
      if (pop)
        read_index <= read_index == 2'(DEPTH - 1) ? 2'd0 : read_index + 2'd1;
      count <= count + 2'(push) - 2'(pop);
    end
  end

  assign head_valid = count != 2'd0;
  assign head_data  = entry[read_index].data;
  assign head_bytes = entry[read_index].bytes;
  assign head_flow  = entry[read_index].flow;
  assign head_sos   = entry[read_index].sos;
  assign head_eos   = entry[read_index].eos;
  assign head_new   = entry[read_index].new_flow;
  assign head_src   = entry[read_index].src;

endmodule
