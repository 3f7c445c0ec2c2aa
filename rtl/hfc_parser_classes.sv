// Parser byte classes

module hfc_parser_classes
  import hfc_parser_pkg::*;
(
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

  input  logic         take,

  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic [4:0]   beat_bytes,
  output logic [8:0]   beat_flow,
  output logic         beat_sos,
  output logic         beat_eos,
  output logic         beat_new,
  output logic         beat_same,
  output logic         beat_prior,
  output logic [31:0]  beat_src,

  output logic [15:0]  line_feed,
  output logic [15:0]  carriage_return,
  output logic [63:0]  hex_value,
  output logic [79:0]  size_count,
  output logic [47:0]  size_kind,
  output logic [63:0]  size_end,
  output logic [15:0]  size_found,
  output logic [15:0]  line_empty,
  output logic [15:0]  line_all_cr,
  output logic [15:0]  empty_from,
  output logic [15:0]  other_to_lf,
  output logic [15:0]  all_cr_from,
  output logic [4:0]   tail_start,
  output logic         tail_empty,
  output logic         tail_cr,
  output logic         tail_all_cr,
  output logic         tail_length_name,
  output logic         tail_chunked_name,
  output logic         length_name_first,
  output logic         length_name_second,
  output logic [17:0]  length_done,
  output logic [17:0]  length_part,
  output logic [17:0]  chunked_done,
  output logic [17:0]  chunked_part
);

  localparam logic [8*14-1:0] LENGTH_NAME  = "content-length";
  localparam logic [8*17-1:0] CHUNKED_NAME = "transfer-encoding";

  logic        load;
  logic [7:0]  value [16];
  logic [15:0] valid;
  logic [15:0] is_lf;
  logic [15:0] is_cr;
  logic [15:0] is_hex;
  logic [15:0] is_semicolon;
  logic [79:0] run_count;
  logic [47:0] run_kind;
  logic [63:0] run_end;
  logic [15:0] run_found;
  logic [15:0] cr_run;
  logic [15:0] is_empty;
  logic [15:0] is_all_cr;
  logic [15:0] from_empty;
  logic [15:0] other_before_lf;
  logic [15:0] not_cr_from;
  logic [15:0] last_lf;
  logic [4:0]  start;
  logic [15:0] length_prefix;
  logic [15:0] chunked_prefix;
  logic [17:0] length_complete;
  logic [17:0] length_partial;
  logic [17:0] chunked_complete;
  logic [17:0] chunked_partial;
  logic        length_at_first;
  logic        length_at_second;

  // Character of a name, first character at index 0
  function automatic logic [7:0] length_char(input int index);
    return LENGTH_NAME[8*(13 - index) +: 8];
  endfunction

  function automatic logic [7:0] chunked_char(input int index);
    return CHUNKED_NAME[8*(16 - index) +: 8];
  endfunction


  // Classify each byte
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      value[p]        = head_data[8*p +: 8];
      valid[p]        = 5'(p) < head_bytes;
      is_lf[p]        = valid[p] && value[p] == 8'h0A;
      is_cr[p]        = valid[p] && value[p] == 8'h0D;
      is_semicolon[p] = valid[p] && value[p] == 8'h3B;
      is_hex[p]       = 1'b0;
      if (value[p] >= 8'h30 && value[p] <= 8'h39)
        is_hex[p] = valid[p];
      else if ((value[p] | 8'h20) >= 8'h61 && (value[p] | 8'h20) <= 8'h66)
        is_hex[p] = valid[p];
    end
  end

  // Type the line ending at each LF
  always_comb begin
    logic [15:0] line_begin;
    line_begin = {is_lf[14:0], 1'b1};
    cr_run     = carry_scan(is_cr & line_begin, is_cr);
    is_empty   = is_lf & (line_begin | ({is_cr[14:0], 1'b0} & {line_begin[14:0], 1'b0}));
    is_all_cr  = is_lf & {cr_run[14:0], 1'b0} & ~is_empty;
  end

  // Look ahead from every start offset
  always_comb begin
    logic [15:0] other;
    logic [15:0] reversed_set;
    logic [15:0] reversed_keep;
    logic [15:0] reversed_out;
    from_empty = is_lf | (is_cr & {1'b0, is_lf[15:1]});
    other      = valid & ~is_cr & ~is_lf;
    for (int p = 0; p < 16; p++) begin
      reversed_set[p]  = other[15-p];
      reversed_keep[p] = !is_lf[15-p];
    end
    reversed_out = carry_scan(reversed_set, reversed_keep);
    for (int p = 0; p < 16; p++)
      other_before_lf[p] = reversed_out[15-p];
    for (int p = 0; p < 16; p++) begin
      reversed_set[p]  = valid[15-p] && !is_cr[15-p];
      reversed_keep[p] = 1'b1;
    end
    reversed_out = carry_scan(reversed_set, reversed_keep);
    for (int p = 0; p < 16; p++)
      not_cr_from[p] = reversed_out[15-p];
  end

  // Measure a chunk size line from every start offset
  always_comb begin
    logic [15:0] non_hex;
    logic [4:0]  stop;
    logic [15:0] after_stop;
    logic [4:0]  line_end;
    for (int q = 0; q < 16; q++) begin
      non_hex  = ~is_hex & valid & ~((16'd1 << q) - 16'd1);
      stop     = |non_hex ? 5'(encode(lowest_one(non_hex))) : head_bytes;
      run_count[5*q +: 5] = stop - 5'(q);
      after_stop = is_lf & ~((16'd1 << stop[3:0]) - 16'd1) & {16{!stop[4]}};
      line_end   = 5'(encode(lowest_one(after_stop)));
      run_found[q]        = 1'b0;
      run_end[4*q +: 4]   = line_end[3:0];
      if (stop == head_bytes)
        run_kind[3*q +: 3] = SIZE_OPEN;
      else if (is_semicolon[stop[3:0]]) begin
        run_kind[3*q +: 3] = SIZE_EXTENSION;
        run_found[q]       = |after_stop;
      end else if (is_lf[stop[3:0]]) begin
        run_kind[3*q +: 3] = SIZE_LINE;
        run_found[q]       = 1'b1;
      end else if (is_cr[stop[3:0]] && stop + 5'd1 == head_bytes)
        run_kind[3*q +: 3] = SIZE_CR;
      else if (is_cr[stop[3:0]] && is_lf[4'(stop[3:0] + 4'd1)]) begin
        run_kind[3*q +: 3] = SIZE_LINE;
        run_found[q]       = 1'b1;
      end else
        run_kind[3*q +: 3] = SIZE_BAD;
    end
  end

  // Find the partial line after the last LF
  assign last_lf = highest_one(is_lf);
  assign start   = |is_lf ? 5'(encode(last_lf)) + 5'd1 : 5'd0;

  // Match name prefixes that run to the end of the beat
  always_comb begin
    for (int q = 0; q < 16; q++) begin
      length_prefix[q]  = 5'(q) < head_bytes && head_bytes - 5'(q) <= 5'd14;
      chunked_prefix[q] = 5'(q) < head_bytes;
      for (int i = 0; i < 17; i++) begin
        if (q + i < 16 && 5'(q + i) < head_bytes) begin
          if (i < 14 && !name_byte(value[q+i], length_char(i)))
            length_prefix[q] = 1'b0;
          if (!name_byte(value[q+i], chunked_char(i)))
            chunked_prefix[q] = 1'b0;
        end
      end
    end
  end

  // Continue a name carried from the previous beat
  always_comb begin
    for (int k = 0; k < 18; k++) begin
      length_complete[k]  = 1'b0;
      length_partial[k]   = 1'b0;
      chunked_complete[k] = 1'b0;
      chunked_partial[k]  = 1'b0;
      if (k >= 1 && k <= 14) begin
        length_complete[k] = 5'(14 - k) < head_bytes && value[14 - k] == 8'h3A;
        length_partial[k]  = head_bytes <= 5'(14 - k);
        for (int i = 0; i < 14 - k; i++) begin
          if (!name_byte(value[i], length_char(k + i)))
            length_complete[k] = 1'b0;
          if (5'(i) < head_bytes && !name_byte(value[i], length_char(k + i)))
            length_partial[k] = 1'b0;
        end
      end
      if (k >= 1) begin
        chunked_complete[k] = 5'(17 - k) < head_bytes && value[(17 - k) > 15 ? 15 : 17 - k] == 8'h3A
                              && (17 - k) <= 15;
        chunked_partial[k]  = head_bytes <= 5'(17 - k);
        for (int i = 0; i < 17 - k; i++) begin
          if (i < 16 && !name_byte(value[i], chunked_char(k + i)))
            chunked_complete[k] = 1'b0;
          if (i < 16 && 5'(i) < head_bytes && !name_byte(value[i], chunked_char(k + i)))
            chunked_partial[k] = 1'b0;
        end
      end
    end
  end

  // Match a whole length name at the first two offsets
  always_comb begin
    length_at_first  = head_bytes >= 5'd15 && value[14] == 8'h3A;
    length_at_second = head_bytes == 5'd16 && value[15] == 8'h3A;
    for (int i = 0; i < 14; i++) begin
      if (!name_byte(value[i], length_char(i)))
        length_at_first = 1'b0;
      if (!name_byte(value[i + 1], length_char(i)))
        length_at_second = 1'b0;
    end
  end

  typedef struct packed {
    logic [127:0]   beat_data;
    logic [4:0]     beat_bytes;
    logic [8:0]     beat_flow;
    logic           beat_sos;
    logic           beat_eos;
    logic           beat_new;
    logic           beat_same;
    logic           beat_prior;
    logic [31:0]    beat_src;
    logic [79:0]    size_count;
    logic [47:0]    size_kind;
    logic [63:0]    size_end;
    logic [15:0]    size_found;
    logic [15:0]    line_feed;
    logic [15:0]    carriage_return;
    logic [15:0]    line_empty;
    logic [15:0]    line_all_cr;
    logic [15:0]    empty_from;
    logic [15:0]    other_to_lf;
    logic [15:0]    all_cr_from;
    logic [4:0]     tail_start;
    logic           tail_empty;
    logic           tail_cr;
    logic           tail_all_cr;
    logic           tail_length_name;
    logic           tail_chunked_name;
    logic           length_name_first;
    logic           length_name_second;
    logic [17:0]    length_done;
    logic [17:0]    length_part;
    logic [17:0]    chunked_done;
    logic [17:0]    chunked_part;
  } class_t;

  class_t      incoming;
  logic [8:0]  last_flow;
  logic        last_valid;
  logic [8:0]  prior_flow;
  logic        prior_valid;
  class_t      entry [2];
  class_t      current;
  logic [1:0]  count;
  logic        read_index;
  logic        write_index;

  // Gather the classes of the incoming beat
  always_comb begin
    incoming.beat_data          = head_data;
    incoming.beat_bytes         = head_bytes;
    incoming.beat_flow          = head_flow;
    incoming.beat_sos           = head_sos;
    incoming.beat_eos           = head_eos;
    incoming.beat_new           = head_new;
    incoming.beat_same          = last_valid && head_flow == last_flow;
    incoming.beat_prior         = prior_valid && head_flow == prior_flow;
    incoming.beat_src           = head_src;
    incoming.size_count         = run_count;
    incoming.size_kind          = run_kind;
    incoming.size_end           = run_end;
    incoming.size_found         = run_found;
    incoming.line_feed          = is_lf;
    incoming.carriage_return    = is_cr;
    incoming.line_empty         = is_empty;
    incoming.line_all_cr        = is_all_cr;
    incoming.empty_from         = from_empty;
    incoming.other_to_lf        = other_before_lf;
    incoming.all_cr_from        = ~not_cr_from;
    incoming.tail_start         = start;
    incoming.tail_empty         = start == head_bytes;
    incoming.tail_cr            = head_bytes - start == 5'd1 && is_cr[start[3:0]];
    incoming.tail_all_cr        = start == head_bytes || !not_cr_from[start[3:0]];
    incoming.tail_length_name   = start != head_bytes && length_prefix[start[3:0]];
    incoming.tail_chunked_name  = start != head_bytes && chunked_prefix[start[3:0]];
    incoming.length_name_first  = length_at_first;
    incoming.length_name_second = length_at_second;
    incoming.length_done        = length_complete;
    incoming.length_part        = length_partial;
    incoming.chunked_done       = chunked_complete;
    incoming.chunked_part       = chunked_partial;
  end

  // Hold two classified beats so that a consumed beat never gates the load
  assign load       = count != 2'd2;
  assign head_pop   = head_valid && load;
  assign beat_valid = count != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count       <= 2'd0;
      read_index  <= 1'b0;
      write_index <= 1'b0;
    end else begin
      if (head_pop)
        write_index <= !write_index;
      if (take)
        read_index <= !read_index;
      count <= count + 2'(head_pop) - 2'(take);
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop)
      entry[write_index] <= incoming;
  end

  // Remember the flow of the last segment start so the loop need not compare flows
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      last_valid  <= 1'b0;
      prior_valid <= 1'b0;
    end else if (head_pop && head_sos) begin
      last_valid  <= 1'b1;
      prior_valid <= last_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop && head_sos) begin
      last_flow  <= head_flow;
      prior_flow <= last_flow;
    end
  end

  assign current = entry[read_index];
  assign beat_data          = current.beat_data;
  assign beat_bytes         = current.beat_bytes;
  assign beat_flow          = current.beat_flow;
  assign beat_sos           = current.beat_sos;
  assign beat_eos           = current.beat_eos;
  assign beat_new           = current.beat_new;
  assign beat_same          = current.beat_same;
  assign beat_prior         = current.beat_prior;
  assign beat_src           = current.beat_src;

  // Take digit values from the held beat, only chunk sizes read them
  always_comb begin
    logic [7:0] held;
    for (int p = 0; p < 16; p++) begin
      held                = current.beat_data[8*p +: 8];
      hex_value[4*p +: 4] = held[6] ? held[3:0] + 4'd9 : held[3:0];
    end
  end

  assign size_count         = current.size_count;
  assign size_kind          = current.size_kind;
  assign size_end           = current.size_end;
  assign size_found         = current.size_found;
  assign line_feed          = current.line_feed;
  assign carriage_return    = current.carriage_return;
  assign line_empty         = current.line_empty;
  assign line_all_cr        = current.line_all_cr;
  assign empty_from         = current.empty_from;
  assign other_to_lf        = current.other_to_lf;
  assign all_cr_from        = current.all_cr_from;
  assign tail_start         = current.tail_start;
  assign tail_empty         = current.tail_empty;
  assign tail_cr            = current.tail_cr;
  assign tail_all_cr        = current.tail_all_cr;
  assign tail_length_name   = current.tail_length_name;
  assign tail_chunked_name  = current.tail_chunked_name;
  assign length_name_first  = current.length_name_first;
  assign length_name_second = current.length_name_second;
  assign length_done        = current.length_done;
  assign length_part        = current.length_part;
  assign chunked_done       = current.chunked_done;
  assign chunked_part       = current.chunked_part;

endmodule
