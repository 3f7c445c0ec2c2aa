// Parser loop stage

module hfc_parser_loop
  import hfc_parser_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic         req_stall,

  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [4:0]   beat_bytes,
  input  logic [8:0]   beat_flow,
  input  logic         beat_sos,
  input  logic         beat_eos,
  input  logic         beat_new,
  input  logic         beat_same,
  input  logic         beat_prior,
  input  logic [31:0]  beat_src,
  input  logic [15:0]  line_feed,
  input  logic [15:0]  carriage_return,
  input  logic [63:0]  hex_value,
  input  logic [79:0]  size_count,
  input  logic [47:0]  size_kind,
  input  logic [63:0]  size_end,
  input  logic [15:0]  size_found,
  input  logic [15:0]  line_empty,
  input  logic [15:0]  line_all_cr,
  input  logic [15:0]  empty_from,
  input  logic [15:0]  other_to_lf,
  input  logic [15:0]  all_cr_from,
  input  logic [4:0]   tail_start,
  input  logic         tail_empty,
  input  logic         tail_cr,
  input  logic         tail_all_cr,
  input  logic         tail_length_name,
  input  logic         tail_chunked_name,
  input  logic         length_name_first,
  input  logic         length_name_second,
  input  logic [17:0]  length_done,
  input  logic [17:0]  length_part,
  input  logic [17:0]  chunked_done,
  input  logic [17:0]  chunked_part,
  output logic         take,

  input  logic         context_valid,
  input  logic [127:0] context_data,
  output logic         context_pop,

  input  logic [6:0]   field_mode,
  input  logic [31:0]  field_uri,
  input  logic [31:0]  field_host,
  input  logic [15:0]  field_agent,
  input  logic         field_chunked,
  input  logic         end_chunked,

  output logic         evict_valid,
  output logic [8:0]   evict_flow,
  output logic [127:0] evict_data,

  output logic         pass_valid,
  output logic         pass_header,
  output logic         pass_enter,
  output logic         pass_new,
  output logic [127:0] pass_context,
  output logic [2:0]   pass_phase,
  output logic [4:0]   pass_bytes,
  output logic [15:0]  pass_window,
  output logic [15:0]  pass_first_region,
  output logic [15:0]  pass_first,
  output logic [15:0]  pass_last,
  output logic         pass_eoh,
  output logic [15:0]  pass_phase_after,
  output logic [127:0] pass_data,
  output logic [8:0]   pass_flow,
  output logic [4:0]   pass_seq,
  output logic [31:0]  pass_src,
  output logic [6:0]   pass_length_state,
  output logic         loop_busy,
  output logic         loop_step,
  output logic         chunks_done,
  output logic [8:0]   chunks_done_flow,
  output logic         segment_done,
  output logic [3:0]   data_beats
);

  loop_mode_t  mode;
  logic [3:0]  start;
  logic [15:0] window_start;
  logic [4:0]  seq;
  logic        body_seen;
  logic        chunked_seen;
  logic        name_chunked;
  logic [4:0]  name_count;
  logic [27:0] remaining;
  logic [2:0]  digits;
  logic [8:0]  flow;
  logic [31:0] src;
  logic        held;
  logic        entered;
  logic        last_eoh;
  logic        staged;
  logic        forward;
  logic        take_owed;
  logic        skipping;
  logic        next_skipping;
  loop_mode_t  staged_mode;
  logic [2:0]  staged_digits;
  logic [27:0] staged_remaining;
  logic [4:0]  staged_seq;
  logic        staged_body_seen;
  logic        staged_chunked_seen;
  logic [8:0]  staged_flow;
  logic [31:0] staged_length;
  logic        staged_invalid;
  logic [6:0]  staged_length_state;

  loop_mode_t  current_mode;
  logic [4:0]  current_seq;
  logic        current_body_seen;
  logic        current_chunked_seen;
  logic        current_name_chunked;
  logic [4:0]  current_name_count;
  logic [27:0] current_remaining;
  logic [2:0]  current_digits;
  logic [31:0] current_length;
  logic        current_invalid;
  logic [6:0]  current_length_state;
  logic        current_pending;

  loop_mode_t  next_mode;
  logic [3:0]  next_start;
  logic [15:0] next_window_start;
  logic [4:0]  next_seq;
  logic        next_body_seen;
  logic        next_chunked_seen;
  logic        next_name_chunked;
  logic [4:0]  next_name_count;
  logic [27:0] next_remaining;
  logic [2:0]  next_digits;
  logic        next_pending;

  logic        deciding;
  logic        decide_last;
  logic        owe_take;
  logic        sos_pending;
  logic        entering;
  logic        act;
  logic        perform;
  logic        consume;
  logic        header_pass;
  logic        trailer_pass;

  logic [15:0] at_start;
  logic [15:0] start_one;
  logic [15:0] in_beat;
  logic [15:0] last_one;
  logic [15:0] window_lf;
  logic [15:0] first_lf;
  logic        any_lf;
  logic        start_hs;
  logic        first_n;
  logic        first_e;
  logic [15:0] element;
  logic [15:0] element_hs;
  logic [15:0] element_empty;
  logic [15:0] hs_after;
  logic [15:0] hs_before;
  logic [15:0] eoh;
  logic [15:0] eoh_first;
  logic        eoh_valid;
  logic [3:0]  eoh_position;
  logic        eoh_second;
  logic        name_finish;
  logic        body_header;
  logic        chunked_header;
  logic [15:0] length_colon;
  logic [6:0]  length_carried;
  logic [31:0] length_after;
  logic        invalid_after;
  logic [6:0]  length_state_after;
  logic        fast_decision;
  logic        stop;

  logic [1:0]  size_skip;
  logic [15:0] size_one;
  logic [4:0]  size_count_at;
  logic [27:0] chunk_value;
  logic        last_cr;
  logic        last_lf;
  logic        last_crlf;
  logic [31:0] length;
  logic        invalid;
  logic [6:0]  length_state;
  logic        pending;
  logic [31:0] body_length;
  logic        body_invalid;
  logic [27:0] body_binary;
  logic [6:0]  body_small;
  logic        body_large;
  logic [27:0] left;
  logic [5:0]  left_low;
  logic        left_below_32;
  logic        left_below_64;
  logic        squash;

  // Map a context mode to the loop mode
  function automatic loop_mode_t loop_mode_of(input logic [6:0] code);
    if (code[6])
      return LOOP_LINE;
    case (code)
      MODE_REQUEST_START:                   return LOOP_REQUEST_START;
      MODE_METHOD, MODE_URI, MODE_VERSION:  return LOOP_REQUEST_LINE;
      MODE_LINE_START:                      return LOOP_LINE_START;
      MODE_LINE_CR:                         return LOOP_LINE_CR;
      MODE_BODY:                            return LOOP_BODY;
      MODE_CHUNK_DATA:                      return LOOP_CHUNK_DATA;
      MODE_CHUNK_END:                       return LOOP_CHUNK_END;
      MODE_CHUNK_END_LF:                    return LOOP_CHUNK_END_LF;
      MODE_CHUNK_EXT:                       return LOOP_CHUNK_EXT;
      MODE_CHUNK_SIZE_CR:                   return LOOP_CHUNK_SIZE_CR;
      MODE_TRAILER_START:                   return LOOP_TRAILER_START;
      MODE_TRAILER_CR:                      return LOOP_TRAILER_CR;
      MODE_TRAILER_LINE:                    return LOOP_TRAILER_LINE;
      MODE_LOST:                            return LOOP_LOST;
      default:                              return code[6:3] == 4'b0110 ? LOOP_CHUNK_SIZE : LOOP_LINE;
    endcase
  endfunction

  // Map the loop mode back to a context mode
  function automatic logic [6:0] context_mode_of(input loop_mode_t value, input logic [2:0] count,
                                                 input logic [6:0] fine);
    case (value)
      LOOP_REQUEST_START: return MODE_REQUEST_START;
      LOOP_LINE_START:    return MODE_LINE_START;
      LOOP_LINE_CR:       return MODE_LINE_CR;
      LOOP_BODY:          return MODE_BODY;
      LOOP_CHUNK_DATA:    return MODE_CHUNK_DATA;
      LOOP_CHUNK_END:     return MODE_CHUNK_END;
      LOOP_CHUNK_END_LF:  return MODE_CHUNK_END_LF;
      LOOP_CHUNK_SIZE:    return MODE_CHUNK_SIZE + 7'(count);
      LOOP_CHUNK_EXT:     return MODE_CHUNK_EXT;
      LOOP_CHUNK_SIZE_CR: return MODE_CHUNK_SIZE_CR;
      LOOP_TRAILER_START: return MODE_TRAILER_START;
      LOOP_TRAILER_CR:    return MODE_TRAILER_CR;
      LOOP_TRAILER_LINE:  return MODE_TRAILER_LINE;
      LOOP_LOST:          return MODE_LOST;
      default:            return fine;
    endcase
  endfunction

  // Recover a content-length or transfer-encoding name in progress
  function automatic logic [5:0] name_of(input logic [6:0] code);
    if (code[6] && code[5])
      return {code[4], 5'(code[3:0]) + 5'd1};
    if (code == MODE_COLON + 7'(NAME_LENGTH))
      return {1'b0, 5'd14};
    if (code == MODE_COLON + 7'(NAME_CHUNKED))
      return {1'b1, 5'd17};
    return 6'd0;
  endfunction

  // A context mode inside a request, whose field state is kept
  function automatic logic in_request_of(input logic [6:0] code);
    return code[6] || (code >= MODE_METHOD && code < MODE_BODY);
  endfunction

  // Keep the Content-Length value state of a context mode
  function automatic logic [6:0] length_state_of(input logic [6:0] code);
    if (code == MODE_LEADING + 7'(NAME_LENGTH) || code == MODE_LENGTH_TRAIL
        || (code > MODE_LENGTH_DIGITS && code <= MODE_LENGTH_DIGITS + 7'd8))
      return code;
    return MODE_SKIP;
  endfunction

  // Convert four decimal digits to binary
  function automatic logic [13:0] binary_of(input logic [15:0] decimal);
    logic [6:0] low_pair;
    logic [6:0] high_pair;
    low_pair  = (7'(decimal[7:4]) << 3) + (7'(decimal[7:4]) << 1) + 7'(decimal[3:0]);
    high_pair = (7'(decimal[15:12]) << 3) + (7'(decimal[15:12]) << 1) + 7'(decimal[11:8]);
    return (14'(high_pair) << 6) + (14'(high_pair) << 5) + (14'(high_pair) << 2) + 14'(low_pair);
  endfunction

  // Pick a field of a table at the one-hot start offset
  function automatic logic pick(input logic [15:0] bits, input logic [15:0] one_hot);
    return |(bits & one_hot);
  endfunction

  function automatic logic [4:0] pick5(input logic [79:0] table_bits, input logic [15:0] one_hot);
    logic [4:0] result;
    result = 5'd0;
    for (int p = 0; p < 16; p++)
      if (one_hot[p])
        result = result | table_bits[5*p +: 5];
    return result;
  endfunction

  function automatic logic [3:0] pick4(input logic [63:0] table_bits, input logic [15:0] one_hot);
    logic [3:0] result;
    result = 4'd0;
    for (int p = 0; p < 16; p++)
      if (one_hot[p])
        result = result | table_bits[4*p +: 4];
    return result;
  endfunction

  function automatic logic [2:0] pick3(input logic [47:0] table_bits, input logic [15:0] one_hot);
    logic [2:0] result;
    result = 3'd0;
    for (int p = 0; p < 16; p++)
      if (one_hot[p])
        result = result | table_bits[3*p +: 3];
    return result;
  endfunction

  // Select the state a pass starts from
  assign deciding    = mode == LOOP_DECIDE_WAIT || mode == LOOP_DECIDE_CONVERT;
  assign sos_pending = beat_valid && beat_sos && !entered && !deciding;
  assign entering    = sos_pending && (beat_new || context_valid);
  assign forward     = staged && beat_prior && !beat_new;

  always_comb begin
    current_mode         = mode;
    current_seq          = seq;
    current_body_seen    = body_seen;
    current_chunked_seen = chunked_seen;
    current_name_chunked = name_chunked;
    current_name_count   = name_count;
    current_remaining    = remaining;
    current_digits       = digits;
    current_length       = length;
    current_invalid      = invalid;
    current_length_state = length_state;
    current_pending      = pending;
    if (entering && beat_new) begin
      current_mode         = LOOP_REQUEST_START;
      current_seq          = 5'd0;
      current_body_seen    = 1'b0;
      current_chunked_seen = 1'b0;
      current_name_count   = 5'd0;
      current_length       = 32'd0;
      current_invalid      = 1'b0;
      current_length_state = MODE_SKIP;
      current_pending      = 1'b0;
    end else if (entering && forward) begin
      current_mode         = staged_mode;
      current_seq          = staged_seq;
      current_body_seen    = staged_body_seen;
      current_chunked_seen = staged_chunked_seen;
      current_remaining    = staged_remaining;
      current_digits       = staged_digits;
      current_length       = staged_length;
      current_invalid      = staged_invalid;
      current_length_state = staged_length_state;
      current_pending      = 1'b0;
      {current_name_chunked, current_name_count} = name_of(field_mode);
    end else if (entering && !beat_same) begin
      current_mode         = loop_mode_of(context_data[15:9]);
      current_seq          = context_data[8:4];
      current_body_seen    = context_data[3];
      current_chunked_seen = context_data[0];
      current_remaining    = context_data[127:100];
      current_digits       = context_data[11:9];
      current_length       = in_request_of(context_data[15:9]) ? context_data[47:16] : 32'd0;
      current_invalid      = in_request_of(context_data[15:9]) && context_data[1];
      current_length_state = length_state_of(context_data[15:9]);
      current_pending      = 1'b0;
      {current_name_chunked, current_name_count} = name_of(context_data[15:9]);
    end
  end

  assign act = !req_stall && (deciding || (beat_valid && (!sos_pending || entering)));

  // Frame the lines of the pass
  always_comb begin
    for (int p = 0; p < 16; p++)
      in_beat[p] = 5'(p) < beat_bytes;
  end

  assign at_start  = window_start;
  assign start_one = window_start & ~(window_start << 1);
  assign last_one  = in_beat & ~(in_beat >> 1);

  assign window_lf = line_feed & at_start;
  assign first_lf  = lowest_one(window_lf);
  assign any_lf    = |window_lf;

  always_comb begin
    start_hs = 1'b1;
    first_n  = 1'b1;
    first_e  = 1'b0;
    case (current_mode)
      LOOP_REQUEST_START: begin
        start_hs = 1'b0;
        first_n  = pick(other_to_lf, start_one);
        first_e  = !pick(other_to_lf, start_one);
      end
      LOOP_LINE_START, LOOP_TRAILER_START: begin
        first_n  = !pick(empty_from, start_one);
        first_e  = pick(empty_from, start_one);
      end
      LOOP_LINE_CR, LOOP_TRAILER_CR: begin
        first_n  = !pick(line_feed, start_one);
        first_e  = pick(line_feed, start_one);
      end
      default: ;
    endcase
  end

  assign element       = window_lf & (first_lf | ~line_all_cr);
  assign element_hs    = (first_lf & {16{first_n}}) | (~first_lf & ~line_empty & ~line_all_cr);
  assign element_empty = (first_lf & {16{first_e}}) | (~first_lf & line_empty);

  // Scan the header phase across the lines
  assign hs_after  = carry_scan(element & element_hs, ~element) | ({16{start_hs}} & ~at_or_above(element));
  assign hs_before = {hs_after[14:0], start_hs};

  assign eoh          = element & element_empty & hs_before;
  assign eoh_first    = lowest_one(eoh);
  assign eoh_valid    = |eoh;
  assign eoh_position = encode(eoh_first);
  assign eoh_second   = |(eoh & ~eoh_first);

  // Track names that announce a body
  assign name_finish = current_mode == LOOP_LINE && current_name_count != 5'd0
                       && (current_name_chunked ? chunked_done[current_name_count] : length_done[current_name_count]);
  assign body_header = current_body_seen || name_finish
                       || (current_mode == LOOP_LINE_START && start_one[0] && length_name_first)
                       || (window_lf[0] && hs_after[0] && length_name_second);
  assign chunked_header = current_chunked_seen || (name_finish && current_name_chunked);

  // Follow the Content-Length value in the pass, so that the end of headers knows it. A whole name
  // in a beat can only start at its first two bytes, and the value of a name carried from the
  // previous beat follows its colon at 14 less the carried count.
  always_comb begin
    length_colon = 16'd0;
    if (name_finish && !current_name_chunked)
      length_colon = 16'd1 << (5'd14 - current_name_count);
    if (current_mode == LOOP_LINE_START && start_one[0] && length_name_first)
      length_colon = length_colon | 16'h4000;
    if (window_lf[0] && hs_after[0] && length_name_second)
      length_colon = length_colon | 16'h8000;
    length_carried = current_mode == LOOP_LINE ? current_length_state : MODE_SKIP;
  end

  hfc_parser_length u_length (
    .beat_data    (beat_data),
    .beat_bytes   (beat_bytes),
    .colon        (length_colon),
    .carried      (length_carried),
    .base_length  (current_length),
    .base_invalid (current_invalid),
    .next_length  (length_after),
    .next_invalid (invalid_after),
    .next_state   (length_state_after)
  );

  // Decide at the end of headers without a Transfer-Encoding name from the value alone
  assign fast_decision = !chunked_header;

  assign header_pass  = current_mode == LOOP_REQUEST_START || current_mode == LOOP_REQUEST_LINE
                        || current_mode == LOOP_LINE_START || current_mode == LOOP_LINE_CR
                        || current_mode == LOOP_LINE;
  assign trailer_pass = current_mode == LOOP_TRAILER_START || current_mode == LOOP_TRAILER_CR
                        || current_mode == LOOP_TRAILER_LINE;
  assign stop         = eoh_valid && (trailer_pass || eoh_second || body_header);

  // Find the size line of a pass, at its start or behind a CR LF or LF there
  always_comb begin
    size_skip = 2'd0;
    if (current_mode == LOOP_CHUNK_END || current_mode == LOOP_CHUNK_END_LF)
      size_skip = pick(line_feed, start_one) ? 2'd1 : 2'd2;
  end

  assign size_one      = start_one << size_skip;
  assign size_count_at = pick5(size_count, size_one);

  // Gather the digits of a chunk size
  always_comb begin
    logic [63:0] ordered;
    logic [63:0] shifted;
    logic [27:0] carried;
    for (int p = 0; p < 16; p++)
      ordered[4*(15 - p) +: 4] = hex_value[4*p +: 4];
    shifted     = (ordered << (4 * start)) << (4 * size_skip);
    carried     = current_mode == LOOP_CHUNK_SIZE ? current_remaining : 28'd0;
    chunk_value = size_count_at > 5'd7 ? 28'd0
                : ((carried << (4 * size_count_at)) | (shifted[63:36] >> (4 * (5'd7 - size_count_at))));
  end

  // Look at the last one or two bytes, where a chunk's data end may leave only its CR LF
  assign last_cr   = |(carriage_return & last_one);
  assign last_lf   = |(line_feed & last_one);
  assign last_crlf = last_lf && |(carriage_return & (last_one >> 1));

  // Choose the next state
  always_comb begin
    logic [4:0]  end_position;
    logic [4:0]  available;

    logic [4:0]  count;
    logic [4:0]  total;
    logic [4:0]  data_start;
    logic [4:0]  data_room;
    logic [4:0]  tail;
    logic        size_open;
    logic        size_end_seen;
    logic [4:0]  size_position;
    logic        lost;
    logic [4:0]  tail_length;

    end_position      = 5'd0;
    next_mode         = current_mode;
    next_start        = start;
    next_window_start = window_start;
    next_seq          = current_seq;
    next_body_seen    = current_body_seen;
    next_chunked_seen = current_chunked_seen;
    next_name_chunked = current_name_chunked;
    next_name_count   = current_name_count;
    next_remaining    = current_remaining;
    next_digits       = current_digits;
    next_pending      = current_pending && current_mode != LOOP_BODY;
    consume           = 1'b0;
    size_end_seen     = 1'b0;
    size_position     = 5'd0;
    lost              = 1'b0;
    available         = beat_bytes - 5'(start);
    tail_length       = beat_bytes - tail_start;

    count     = size_count_at;
    total     = (current_mode == LOOP_CHUNK_SIZE ? 5'(current_digits) : 5'd0) + count;
    size_open  = 1'b0;
    tail       = 5'd0;
    data_start = 5'd0;
    data_room  = 5'd0;

    case (current_mode)
      LOOP_DECIDE_WAIT: next_mode = LOOP_DECIDE_CONVERT;

      LOOP_DECIDE_CONVERT: begin
        next_remaining = 28'd0;
        next_digits    = 3'd0;
        if (end_chunked)
          next_mode = LOOP_CHUNK_SIZE;
        else if (body_invalid)
          next_mode = LOOP_LOST;
        else if (body_length != 32'd0) begin
          next_mode    = LOOP_BODY;
          next_pending = 1'b1;
        end else
          next_mode = LOOP_REQUEST_START;
      end

      LOOP_BODY, LOOP_CHUNK_DATA: begin
        if (left_below_32 && left_low[4:0] <= available) begin
          end_position = 5'(start) + left_low[4:0];
          tail         = available - left_low[4:0];
          next_mode    = current_mode == LOOP_BODY ? LOOP_REQUEST_START : LOOP_CHUNK_END;
          next_start   = end_position[3:0];
          consume      = end_position == beat_bytes;
          // Finish a chunk's CR LF in the same pass when nothing else follows in the beat
          if (current_mode == LOOP_CHUNK_DATA && tail == 5'd1 && last_cr) begin
            next_mode = LOOP_CHUNK_END_LF;
            consume   = 1'b1;
          end else if (current_mode == LOOP_CHUNK_DATA && ((tail == 5'd1 && last_lf) || (tail == 5'd2 && last_crlf))) begin
            next_mode      = LOOP_CHUNK_SIZE;
            next_digits    = 3'd0;
            next_remaining = 28'd0;
            consume        = 1'b1;
          end
        end else begin
          next_remaining = left - 28'(available);
          consume        = 1'b1;
        end
      end

      LOOP_CHUNK_END, LOOP_CHUNK_END_LF: begin
        next_digits    = 3'd0;
        next_remaining = 28'd0;
        if (current_mode == LOOP_CHUNK_END && pick(carriage_return & last_one, start_one)) begin
          next_mode = LOOP_CHUNK_END_LF;
          consume   = 1'b1;
        end else if (!(pick(line_feed, start_one)
                       || (current_mode == LOOP_CHUNK_END && pick(carriage_return, start_one)
                           && pick(line_feed, start_one << 1))))
          lost = 1'b1;
        else if (pick(last_one, start_one << (size_skip - 2'd1))) begin
          next_mode = LOOP_CHUNK_SIZE;
          consume   = 1'b1;
        end else
          size_open = 1'b1;
      end

      LOOP_CHUNK_SIZE:
        size_open = 1'b1;

      default: ;
    endcase

    // Read a size line from its start, or from behind the chunk end
    if (size_open) begin
        next_remaining = chunk_value;
        if (total > 5'd7)
          lost = 1'b1;
        else if (pick3(size_kind, size_one) == SIZE_OPEN) begin
          next_mode   = LOOP_CHUNK_SIZE;
          next_digits = total[2:0];
          consume     = 1'b1;
        end else if (total == 5'd0 || pick3(size_kind, size_one) == SIZE_BAD)
          lost = 1'b1;
        else if (pick3(size_kind, size_one) == SIZE_CR) begin
          next_mode = LOOP_CHUNK_SIZE_CR;
          consume   = 1'b1;
        end else if (pick(size_found, size_one)) begin
          size_end_seen = 1'b1;
          size_position = 5'(pick4(size_end, size_one));
        end else begin
          next_mode = LOOP_CHUNK_EXT;
          consume   = 1'b1;
        end
    end

    case (current_mode)
      LOOP_DECIDE_WAIT, LOOP_DECIDE_CONVERT, LOOP_BODY, LOOP_CHUNK_DATA,
      LOOP_CHUNK_END, LOOP_CHUNK_END_LF, LOOP_CHUNK_SIZE: ;

      LOOP_CHUNK_EXT: begin
        if (any_lf) begin
          size_end_seen = 1'b1;
          size_position = 5'(encode(first_lf));
        end else
          consume = 1'b1;
      end

      LOOP_CHUNK_SIZE_CR: begin
        if (pick(line_feed, start_one)) begin
          size_end_seen = 1'b1;
          size_position = 5'(start);
        end else
          lost = 1'b1;
      end

      LOOP_LOST: consume = 1'b1;

      default: begin
        if (stop) begin
          next_start        = 4'(eoh_position + 4'd1);
          next_window_start = ~at_or_below(eoh_first);
          consume           = |(eoh_first & last_one);
          if (trailer_pass)
            next_mode = LOOP_REQUEST_START;
          else begin
            if (!fast_decision)
              next_mode = LOOP_DECIDE_WAIT;
            else if (invalid_after)
              next_mode = LOOP_LOST;
            else if (length_after != 32'd0) begin
              next_mode    = LOOP_BODY;
              next_pending = 1'b1;
            end else
              next_mode = LOOP_REQUEST_START;
            next_seq          = current_seq + 5'd1;
            next_body_seen    = 1'b0;
            next_chunked_seen = 1'b0;
            next_name_count   = 5'd0;
          end
        end else begin
          consume    = 1'b1;
          next_start = 4'd0;
          if (any_lf) begin
            if (hs_after[15])
              next_mode = tail_empty ? LOOP_LINE_START : tail_cr ? LOOP_LINE_CR : LOOP_LINE;
            else
              next_mode = tail_all_cr ? LOOP_REQUEST_START : LOOP_REQUEST_LINE;
          end else begin
            case (current_mode)
              LOOP_REQUEST_START:
                next_mode = pick(all_cr_from, start_one) ? LOOP_REQUEST_START : LOOP_REQUEST_LINE;
              LOOP_LINE_START, LOOP_TRAILER_START:
                next_mode = pick(carriage_return & last_one, start_one) ? LOOP_LINE_CR : LOOP_LINE;
              LOOP_LINE_CR, LOOP_TRAILER_CR:
                next_mode = LOOP_LINE;
              default: ;
            endcase
          end
          if (trailer_pass)
            next_mode = next_mode == LOOP_LINE_START ? LOOP_TRAILER_START
                      : next_mode == LOOP_LINE_CR ? LOOP_TRAILER_CR : LOOP_TRAILER_LINE;
          if (eoh_valid) begin
            next_seq          = current_seq + 5'd1;
            next_body_seen    = 1'b0;
            next_chunked_seen = 1'b0;
          end else begin
            next_body_seen    = body_header;
            next_chunked_seen = chunked_header;
          end
          next_name_count = 5'd0;
          if (!any_lf && current_mode == LOOP_LINE && current_name_count != 5'd0) begin
            if (current_name_chunked ? chunked_part[current_name_count] : length_part[current_name_count])
              next_name_count = current_name_count + beat_bytes;
          end else if (any_lf ? hs_after[15] : current_mode == LOOP_LINE_START) begin
            if (tail_length_name || tail_chunked_name) begin
              next_name_chunked = tail_chunked_name;
              next_name_count   = tail_length;
            end
          end
        end
      end
    endcase

    // End a chunk size line and enter the chunk's data in the same pass
    if (size_end_seen) begin
      data_start  = size_position + 5'd1;
      data_room   = beat_bytes - data_start;
      next_start  = data_start[3:0];
      consume     = data_start == beat_bytes;
      next_digits = 3'd0;
      next_mode   = next_remaining == 28'd0 ? LOOP_TRAILER_START : LOOP_CHUNK_DATA;
      if (next_remaining != 28'd0) begin
        tail = data_room - next_remaining[4:0];
        if (next_remaining[27:5] != 23'd0 || next_remaining[4:0] > data_room) begin
          next_remaining = next_remaining - 28'(data_room);
          consume        = 1'b1;
        end else if (next_remaining[4:0] == data_room) begin
          next_mode      = LOOP_CHUNK_END;
          next_remaining = 28'd0;
          consume        = 1'b1;
        end else if (tail == 5'd1 && last_cr) begin
          next_mode = LOOP_CHUNK_END_LF;
          consume   = 1'b1;
        end else if ((tail == 5'd1 && last_lf) || (tail == 5'd2 && last_crlf)) begin
          next_mode      = LOOP_CHUNK_SIZE;
          next_remaining = 28'd0;
          consume        = 1'b1;
        end
      end
    end

    if (lost) begin
      next_mode = LOOP_LOST;
      consume   = 1'b1;
    end

    // Start the next beat at its first byte
    if (consume) begin
      next_start        = 4'd0;
      next_window_start = 16'hFFFF;
    end else if (!(stop && (header_pass || trailer_pass)))
      next_window_start = ~((16'd1 << next_start) - 16'd1);

    // Start the segment's next beat behind a body or chunk that ends inside it, which saves the pass
    // that would stop there. The bytes below the start are the body's, and a beat that holds no more
    // than those is taken whole.
    next_skipping = 1'b0;
    if (skipping && 5'(start) >= beat_bytes) begin
      consume           = 1'b1;
      next_start        = 4'd0;
      next_window_start = 16'hFFFF;
      next_remaining    = 28'(5'(start) - beat_bytes);
      if (5'(start) == beat_bytes)
        next_mode = current_mode == LOOP_REQUEST_START ? LOOP_REQUEST_START : LOOP_CHUNK_END;
      else
        next_mode = current_mode == LOOP_REQUEST_START ? LOOP_BODY : LOOP_CHUNK_DATA;
    end else if ((current_mode == LOOP_BODY || current_mode == LOOP_CHUNK_DATA) && !beat_eos && !lost
                 && left_below_64 && left_low > 6'(available) && left_low < 6'(available) + 6'd16) begin
      next_mode         = current_mode == LOOP_BODY ? LOOP_REQUEST_START : LOOP_CHUNK_END;
      next_start        = left_low[3:0] - available[3:0];
      next_window_start = ~((16'd1 << next_start) - 16'd1);
      next_skipping     = 1'b1;
    end
  end

  // Keep records at least two cycles apart
  assign squash  = header_pass && eoh_valid && last_eoh;
  assign perform = act && !squash;

  // Keep the beat that ends the headers until the decision is made, so that the ingress counts it
  assign owe_take    = !deciding && consume && next_mode == LOOP_DECIDE_WAIT;
  assign decide_last = mode == LOOP_DECIDE_CONVERT;
  assign take        = perform && (deciding ? decide_last && take_owed : consume && !owe_take);
  assign loop_step   = perform;

  assign context_pop = perform && entering && !beat_new;

  // Write back the flow that left the loop on the cycle before
  assign evict_valid = staged;
  assign evict_flow  = staged_flow;

  always_comb begin
    logic [6:0] fine;
    fine       = context_mode_of(staged_mode, staged_digits, field_mode);
    evict_data = {field_uri, field_host, field_agent, staged_length, fine, staged_seq, staged_body_seen,
                  field_chunked, staged_invalid, staged_chunked_seen};
    if (staged_mode == LOOP_BODY || staged_mode == LOOP_CHUNK_DATA || staged_mode == LOOP_CHUNK_SIZE
        || staged_mode == LOOP_CHUNK_EXT || staged_mode == LOOP_CHUNK_SIZE_CR)
      evict_data[127:96] = {staged_remaining, 4'd0};
  end

  assign loop_busy = deciding || staged;

  // Stage the loop state of a flow that leaves, its field state lands one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n)
      staged <= 1'b0;
    else
      staged <= perform && entering && held && !beat_same;
  end

  always_ff @(posedge clk) begin
    staged_mode         <= mode;
    staged_digits       <= digits;
    staged_remaining    <= pending ? body_binary : remaining;
    staged_seq          <= seq;
    staged_body_seen    <= body_seen;
    staged_chunked_seen <= chunked_seen;
    staged_length       <= length;
    staged_invalid      <= invalid;
    staged_length_state <= length_state;
    staged_flow         <= flow;
  end

  // Update the loop state. A memory test flushes the loop idle, and leaves it as rst_n does, so that
  // the rest of a segment cut by the test starts at its first byte.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      mode         <= LOOP_REQUEST_START;
      start        <= 4'd0;
      window_start <= 16'hFFFF;
      seq          <= 5'd0;
      body_seen    <= 1'b0;
      chunked_seen <= 1'b0;
      name_chunked <= 1'b0;
      name_count   <= 5'd0;
      remaining    <= 28'd0;
      digits       <= 3'd0;
      length       <= 32'd0;
      invalid      <= 1'b0;
      length_state <= MODE_SKIP;
      pending      <= 1'b0;
      flow         <= 9'd0;
      src          <= 32'd0;
      held         <= 1'b0;
      entered      <= 1'b0;
      last_eoh     <= 1'b0;
      take_owed    <= 1'b0;
      skipping     <= 1'b0;
    end else begin
      last_eoh <= perform && header_pass && eoh_valid;
      if (perform) begin
        take_owed <= owe_take || (take_owed && !take);
        skipping  <= next_skipping;
      end
      if (perform) begin
        mode         <= next_mode;
        start        <= next_start;
        window_start <= next_window_start;
        seq          <= next_seq;
        body_seen    <= next_body_seen;
        chunked_seen <= next_chunked_seen;
        name_chunked <= next_name_chunked;
        name_count   <= next_name_count;
        remaining    <= next_remaining;
        digits       <= next_digits;
        pending      <= next_pending;
        if (header_pass && eoh_valid) begin
          length       <= 32'd0;
          invalid      <= 1'b0;
          length_state <= MODE_SKIP;
        end else if (header_pass) begin
          length       <= length_after;
          invalid      <= invalid_after;
          length_state <= length_state_after;
        end else begin
          length       <= current_length;
          invalid      <= current_invalid;
          length_state <= current_length_state;
        end
        if (entering) begin
          flow <= beat_flow;
          src  <= beat_src;
          held <= 1'b1;
        end
        entered <= take ? 1'b0 : (entering || entered);
      end
    end
  end

  // Keep the value of the last end of headers for its decision
  always_ff @(posedge clk) begin
    if (perform && header_pass && eoh_valid) begin
      body_length  <= length_after;
      body_invalid <= invalid_after;
    end
  end

  // Convert the body length in the pass that starts the body. Only the remaining count needs all
  // eight digits, the checks for a body end in the beat read the last two.
  always_comb begin
    logic [13:0] low_part;
    logic [13:0] high_part;
    low_part    = binary_of(body_length[15:0]);
    high_part   = binary_of(body_length[31:16]);
    body_binary = (28'(high_part) << 13) + (28'(high_part) << 10) + (28'(high_part) << 9)
                  + (28'(high_part) << 8) + (28'(high_part) << 4) + 28'(low_part);
    body_small  = (7'(body_length[7:4]) << 3) + (7'(body_length[7:4]) << 1) + 7'(body_length[3:0]);
    body_large  = body_length[31:8] != 24'd0;
  end

  assign left          = current_pending ? body_binary : current_remaining;
  assign left_low      = current_pending ? body_small[5:0] : current_remaining[5:0];
  assign left_below_32 = current_pending ? !body_large && body_small < 7'd32 : current_remaining[27:5] == 23'd0;
  assign left_below_64 = current_pending ? !body_large && body_small < 7'd64 : current_remaining[27:6] == 22'd0;

  // Report the end of a chunked body's trailer, and every end of headers without a Transfer-Encoding
  // name, which end the ingress's chunk mark
  always_ff @(posedge clk) begin
    if (!rst_n)
      chunks_done <= 1'b0;
    else
      chunks_done <= perform && eoh_valid && (trailer_pass || (header_pass && !chunked_header));
    chunks_done_flow <= entering ? beat_flow : flow;
  end

  // Report each segment's last beat, with the whole beats of chunk data that follow it (at most 15)
  always_ff @(posedge clk) begin
    if (!rst_n)
      segment_done <= 1'b0;
    else
      segment_done <= take && beat_eos;
    if (next_mode != LOOP_CHUNK_DATA)
      data_beats <= 4'd0;
    else
      data_beats <= next_remaining[27:8] != 20'd0 ? 4'd15 : next_remaining[7:4];
  end

  // Register the pass for the field stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid  <= 1'b0;
      pass_header <= 1'b0;
      pass_enter  <= 1'b0;
      pass_eoh    <= 1'b0;
    end else begin
      pass_valid  <= perform;
      pass_header <= perform && header_pass;
      pass_enter  <= perform && entering && (beat_new || !beat_same);
      pass_eoh    <= perform && header_pass && eoh_valid;
    end
  end

  // Load the pass data every cycle, it is read only with pass_valid
  always_ff @(posedge clk) begin
    pass_new          <= beat_new;
    pass_context      <= forward ? evict_data : context_data;
    pass_phase        <= current_mode == LOOP_REQUEST_START ? 3'd0
                         : current_mode == LOOP_REQUEST_LINE ? 3'd1
                         : current_mode == LOOP_LINE_START ? 3'd2
                         : current_mode == LOOP_LINE_CR ? 3'd3 : 3'd4;
    pass_bytes        <= beat_bytes;
    pass_window       <= at_start & (stop ? at_or_below(eoh_first) : in_beat);
    pass_first_region <= at_start & (eoh_valid ? at_or_below(eoh_first) : in_beat);
    pass_first        <= lowest_one(at_start);
    pass_last         <= stop ? eoh_first : highest_one(in_beat);
    pass_phase_after  <= hs_after;
    pass_data         <= beat_data;
    pass_flow         <= entering ? beat_flow : flow;
    pass_seq          <= current_seq;
    pass_src          <= entering ? beat_src : src;
    pass_length_state <= length_state_after;
  end

endmodule
