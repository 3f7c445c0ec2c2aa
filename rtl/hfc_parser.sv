// Lane parser

module hfc_parser (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,

  input  logic         head_valid,
  input  logic [127:0] head_data,
  input  logic [4:0]   head_bytes,
  input  logic [8:0]   head_flow,
  input  logic         head_sos,
  input  logic         head_eos,
  input  logic         head_new,
  input  logic [31:0]  head_src,
  output logic         head_pop,

  input  logic         context_valid,
  input  logic [127:0] context_data,
  output logic         context_pop,
  output logic         evict_valid,
  output logic [8:0]   evict_flow,
  output logic [127:0] evict_data,

  output logic         req_valid,
  output logic [8:0]   req_flow,
  output logic [4:0]   req_seq,
  output logic [31:0]  req_uri_hash,
  output logic [31:0]  req_host_hash,
  output logic [15:0]  req_ua_hash,
  output logic [31:0]  req_src,
  input  logic         req_stall,
  output logic         req_done_early,
  output logic         beat_retired,
  output logic         beat_step,
  output logic         chunks_done,
  output logic [8:0]   chunks_done_flow,
  output logic         segment_done,
  output logic [3:0]   data_beats,
  output logic         parser_busy
);

  logic         take;
  logic         loop_busy;
  logic         loop_step;
  logic         req_pending;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [4:0]   beat_bytes;
  logic [8:0]   beat_flow;
  logic         beat_sos;
  logic         beat_eos;
  logic         beat_new;
  logic         beat_same;
  logic         beat_prior;
  logic [31:0]  beat_src;
  logic [15:0]  line_feed;
  logic [15:0]  carriage_return;
  logic [63:0]  hex_value;
  logic [79:0]  size_count;
  logic [47:0]  size_kind;
  logic [63:0]  size_end;
  logic [15:0]  size_found;
  logic [15:0]  line_empty;
  logic [15:0]  line_all_cr;
  logic [15:0]  empty_from;
  logic [15:0]  other_to_lf;
  logic [15:0]  all_cr_from;
  logic [4:0]   tail_start;
  logic         tail_empty;
  logic         tail_cr;
  logic         tail_all_cr;
  logic         tail_length_name;
  logic         tail_chunked_name;
  logic         length_name_first;
  logic         length_name_second;
  logic [17:0]  length_done;
  logic [17:0]  length_part;
  logic [17:0]  chunked_done;
  logic [17:0]  chunked_part;

  logic [6:0]   field_mode;
  logic [31:0]  field_uri;
  logic [31:0]  field_host;
  logic [15:0]  field_agent;
  logic         field_chunked;
  logic         end_chunked;

  logic         pass_valid;
  logic         pass_header;
  logic         pass_enter;
  logic         pass_new;
  logic [127:0] pass_context;
  logic [2:0]   pass_phase;
  logic [4:0]   pass_bytes;
  logic [15:0]  pass_window;
  logic [15:0]  pass_first_region;
  logic [15:0]  pass_first;
  logic [15:0]  pass_last;
  logic         pass_eoh;
  logic [15:0]  pass_phase_after;
  logic [127:0] pass_data;
  logic [8:0]   pass_flow;
  logic [4:0]   pass_seq;
  logic [31:0]  pass_src;
  logic [6:0]   pass_length_state;
  logic         opened;
  logic         loose;

  // Start a flow of its own for a beat without in_sos that finds no flow held, which is the rest
  // of a segment cut by rst_n or a memory test. It is entered as a new connection's first beat, so
  // it needs no context read and starts at REQ_START with sequence number 0.
  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      opened <= 1'b0;
    else if (head_pop)
      opened <= 1'b1;
  end

  assign loose = !opened && !head_sos;

  hfc_parser_classes u_classes (
    .clk, .rst_n, .flush,
    .head_valid, .head_data, .head_bytes, .head_flow,
    .head_sos (head_sos || loose),
    .head_eos,
    .head_new (head_new || loose),
    .head_src, .head_pop,
    .take,
    .beat_valid, .beat_data, .beat_bytes, .beat_flow, .beat_sos, .beat_eos, .beat_new, .beat_same, .beat_prior, .beat_src,
    .line_feed, .carriage_return, .hex_value, .size_count, .size_kind, .size_end, .size_found,
    .line_empty, .line_all_cr,
    .empty_from, .other_to_lf, .all_cr_from, .tail_start, .tail_empty, .tail_cr, .tail_all_cr,
    .tail_length_name, .tail_chunked_name, .length_name_first, .length_name_second,
    .length_done, .length_part, .chunked_done, .chunked_part
  );

  hfc_parser_loop u_loop (
    .clk, .rst_n, .flush, .req_stall,
    .beat_valid, .beat_data, .beat_bytes, .beat_flow, .beat_sos, .beat_eos, .beat_new, .beat_same, .beat_prior, .beat_src,
    .line_feed, .carriage_return, .hex_value, .size_count, .size_kind, .size_end, .size_found,
    .line_empty, .line_all_cr,
    .empty_from, .other_to_lf, .all_cr_from, .tail_start, .tail_empty, .tail_cr, .tail_all_cr,
    .tail_length_name, .tail_chunked_name, .length_name_first, .length_name_second,
    .length_done, .length_part, .chunked_done, .chunked_part,
    .take,
    .context_valid, .context_data, .context_pop,
    .field_mode, .field_uri, .field_host, .field_agent, .field_chunked,
    .end_chunked,
    .evict_valid, .evict_flow, .evict_data,
    .pass_valid, .pass_header, .pass_enter, .pass_new, .pass_context, .pass_phase, .pass_bytes,
    .pass_window, .pass_first_region, .pass_first, .pass_last, .pass_eoh, .pass_phase_after,
    .pass_data, .pass_flow, .pass_seq, .pass_src, .pass_length_state,
    .loop_busy,
    .loop_step,
    .chunks_done,
    .chunks_done_flow,
    .segment_done,
    .data_beats
  );

  hfc_parser_fields u_fields (
    .clk, .rst_n,
    .beat_data, .beat_bytes,
    .pass_valid, .pass_header, .pass_enter, .pass_new, .pass_context, .pass_phase, .pass_bytes,
    .pass_window, .pass_first_region, .pass_first, .pass_last, .pass_eoh, .pass_phase_after,
    .pass_data, .pass_flow, .pass_seq, .pass_src, .pass_length_state,
    .field_mode, .field_uri, .field_host, .field_agent, .field_chunked,
    .end_chunked,
    .req_pending,
    .req_stall,
    .req_valid, .req_flow, .req_seq, .req_uri_hash, .req_host_hash, .req_ua_hash, .req_src
  );

  assign req_done_early = pass_eoh;

  // Retire a beat at the loop edge that finished it, and report each loop cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_retired <= 1'b0;
      beat_step    <= 1'b0;
    end else begin
      beat_retired <= take;
      beat_step    <= loop_step;
    end
  end

  assign parser_busy = beat_valid || pass_valid || req_pending || loop_busy;

endmodule
