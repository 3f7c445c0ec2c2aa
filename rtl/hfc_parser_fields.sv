// Parser field stage

module hfc_parser_fields
  import hfc_parser_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] beat_data,
  input  logic [4:0]   beat_bytes,

  input  logic         pass_valid,
  input  logic         pass_header,
  input  logic         pass_enter,
  input  logic         pass_new,
  input  logic [127:0] pass_context,
  input  logic [2:0]   pass_phase,
  input  logic [4:0]   pass_bytes,
  input  logic [15:0]  pass_window,
  input  logic [15:0]  pass_first_region,
  input  logic [15:0]  pass_first,
  input  logic [15:0]  pass_last,
  input  logic         pass_eoh,
  input  logic [15:0]  pass_phase_after,
  input  logic [127:0] pass_data,
  input  logic [8:0]   pass_flow,
  input  logic [4:0]   pass_seq,
  input  logic [31:0]  pass_src,
  input  logic [6:0]   pass_length_state,

  output logic [6:0]   field_mode,
  output logic [31:0]  field_uri,
  output logic [31:0]  field_host,
  output logic [15:0]  field_agent,
  output logic         field_chunked,

  output logic         end_chunked,

  output logic         req_pending,
  input  logic         req_stall,
  output logic         req_valid,
  output logic [8:0]   req_flow,
  output logic [4:0]   req_seq,
  output logic [31:0]  req_uri_hash,
  output logic [31:0]  req_host_hash,
  output logic [15:0]  req_ua_hash,
  output logic [31:0]  req_src
);

  localparam logic [127:0]    AGENT_KEYS   = {16'h74B1, 16'hA659, 16'h1F2D, 16'hE4C3,
                                              16'h5B97, 16'hD2A5, 16'h3C6E, 16'h8F1B};

  logic [6:0]  mode;
  logic [31:0] uri;
  logic [31:0] host;
  logic [15:0] agent;
  logic        chunked;

  logic [6:0]  base_mode;
  logic [31:0] base_uri;
  logic [31:0] base_host;
  logic [15:0] base_agent;
  logic        base_chunked;
  logic        in_request;
  logic [6:0]  fine;

  typedef struct packed {
    logic [15:0] in_beat;
    logic [15:0] is_lf;
    logic [15:0] is_cr;
    logic [15:0] is_sp;
    logic [15:0] is_ws;
    logic [15:0] host_match;
    logic [15:0] agent_match;
    logic [15:0] host_prefix;
    logic [15:0] agent_prefix;
    logic [15:0] length_prefix;
    logic [15:0] chunked_prefix;
    logic [15:0] host_carry_done;
    logic [15:0] host_carry_part;
    logic [15:0] agent_carry_done;
    logic [15:0] agent_carry_part;
    logic [15:0] length_carry_part;
    logic [17:0] chunked_carry_done;
    logic [17:0] chunked_carry_part;
    logic [15:0] word_full;
    logic [15:0] word_prefix;
    logic [7:0]  word_carry_done;
    logic [7:0]  word_carry_part;
  } tables_t;

  tables_t     upcoming;
  tables_t     tables;
  logic [15:0] in_beat;
  logic [15:0] window;
  logic [15:0] first_region;
  logic [15:0] second_region;
  logic [15:0] at_first;
  logic [15:0] last_byte;
  logic [15:0] is_lf;
  logic [15:0] is_cr;
  logic [15:0] is_sp;
  logic [15:0] is_ws;
  logic [15:0] is_crlf;
  logic [15:0] is_term;

  logic [15:0] window_lf;
  logic        any_lf;
  logic [15:0] tail_one;
  logic [4:0]  tail_start;
  logic        header_end;
  logic [15:0] header_start;
  logic [15:0] request_start_line;

  logic [15:0] host_match;
  logic [15:0] agent_match;
  logic [15:0] host_prefix;
  logic [15:0] agent_prefix;
  logic [15:0] length_prefix;
  logic [15:0] chunked_prefix;
  logic [15:0] host_carry_done;
  logic [15:0] host_carry_part;
  logic [15:0] agent_carry_done;
  logic [15:0] agent_carry_part;
  logic [15:0] length_carry_part;
  logic [17:0] chunked_carry_done;
  logic [17:0] chunked_carry_part;
  logic [15:0] word_full;
  logic [15:0] word_prefix;
  logic [7:0]  word_carry_done;
  logic [7:0]  word_carry_part;

  logic [1:0]  carried_name;
  logic [4:0]  carried_count;
  logic        carried_is_name;

  logic [15:0] host_colon;
  logic [15:0] agent_colon;
  logic [15:0] chunked_colon;
  logic [15:0] host_pending;
  logic [15:0] agent_pending;
  logic [15:0] host_value;
  logic [15:0] agent_value;
  logic [15:0] request_pending;
  logic [15:0] request_begin;
  logic [15:0] method_end;
  logic [15:0] method;
  logic [15:0] uri_begin;
  logic [15:0] uri_value;

  logic [31:0] uri_first;
  logic [31:0] uri_second;
  logic [31:0] host_first;
  logic [31:0] host_second;
  logic [15:0] agent_first;
  logic [15:0] agent_second;

  logic        next_chunked;
  logic [6:0]  chunked_state;
  logic        chunked_state_valid;
  logic [6:0]  next_mode;
  logic [6:0]  store_mode;
  logic [31:0] store_uri;
  logic [31:0] store_host;
  logic [15:0] store_agent;
  logic        store_chunked;

  function automatic logic [15:0] one_at(input logic [4:0] position);
    return position < 5'd16 ? 16'd1 << position[3:0] : 16'd0;
  endfunction

  // Lowest set bit at or above a position, 16 when none
  function automatic logic [4:0] first_from(input logic [15:0] bits, input logic [4:0] position);
    logic [15:0] masked;
    masked = position < 5'd16 ? bits & ~((16'd1 << position[3:0]) - 16'd1) : 16'd0;
    return |masked ? 5'(encode(lowest_one(masked))) : 5'd16;
  endfunction

  // Restore or continue the flow state
  always_comb begin
    base_mode    = mode;
    base_uri     = uri;
    base_host    = host;
    base_agent   = agent;
    base_chunked = chunked;
    in_request   = pass_context[15] || (pass_context[15:9] >= MODE_METHOD && pass_context[15:9] < MODE_BODY);
    if (pass_valid && pass_enter) begin
      base_mode    = pass_new ? MODE_REQUEST_START : pass_context[15:9];
      base_uri     = URI_INIT;
      base_host    = HOST_INIT;
      base_agent   = AGENT_INIT;
      base_chunked = 1'b0;
      if (!pass_new && in_request) begin
        base_uri     = pass_context[127:96];
        base_host    = pass_context[95:64];
        base_agent   = pass_context[63:48];
        base_chunked = pass_context[2];
      end
    end
  end

  always_comb begin
    case (pass_phase)
      3'd0:    fine = MODE_REQUEST_START;
      3'd2:    fine = MODE_LINE_START;
      3'd3:    fine = MODE_LINE_CR;
      default: fine = base_mode;
    endcase
  end

  // Classify the bytes of the next pass
  hfc_parser_names u_names (
    .data               (beat_data),
    .bytes              (beat_bytes),
    .in_beat            (upcoming.in_beat),
    .is_lf              (upcoming.is_lf),
    .is_cr              (upcoming.is_cr),
    .is_sp              (upcoming.is_sp),
    .is_ws              (upcoming.is_ws),
    .host_match         (upcoming.host_match),
    .agent_match        (upcoming.agent_match),
    .host_prefix        (upcoming.host_prefix),
    .agent_prefix       (upcoming.agent_prefix),
    .length_prefix      (upcoming.length_prefix),
    .chunked_prefix     (upcoming.chunked_prefix),
    .host_carry_done    (upcoming.host_carry_done),
    .host_carry_part    (upcoming.host_carry_part),
    .agent_carry_done   (upcoming.agent_carry_done),
    .agent_carry_part   (upcoming.agent_carry_part),
    .length_carry_part  (upcoming.length_carry_part),
    .chunked_carry_done (upcoming.chunked_carry_done),
    .chunked_carry_part (upcoming.chunked_carry_part),
    .word_full          (upcoming.word_full),
    .word_prefix        (upcoming.word_prefix),
    .word_carry_done    (upcoming.word_carry_done),
    .word_carry_part    (upcoming.word_carry_part)
  );

  // Register the tables with the pass
  always_ff @(posedge clk) begin
    tables <= upcoming;
  end

  assign in_beat            = tables.in_beat;
  assign is_lf              = tables.is_lf;
  assign is_cr              = tables.is_cr;
  assign is_sp              = tables.is_sp;
  assign is_ws              = tables.is_ws;
  assign host_match         = tables.host_match;
  assign agent_match        = tables.agent_match;
  assign host_prefix        = tables.host_prefix;
  assign agent_prefix       = tables.agent_prefix;
  assign length_prefix      = tables.length_prefix;
  assign chunked_prefix     = tables.chunked_prefix;
  assign host_carry_done    = tables.host_carry_done;
  assign host_carry_part    = tables.host_carry_part;
  assign agent_carry_done   = tables.agent_carry_done;
  assign agent_carry_part   = tables.agent_carry_part;
  assign length_carry_part  = tables.length_carry_part;
  assign chunked_carry_done = tables.chunked_carry_done;
  assign chunked_carry_part = tables.chunked_carry_part;
  assign word_full          = tables.word_full;
  assign word_prefix        = tables.word_prefix;
  assign word_carry_done    = tables.word_carry_done;
  assign word_carry_part    = tables.word_carry_part;

  assign is_crlf       = is_cr | is_lf;
  assign is_term       = is_crlf | is_sp;
  assign window        = pass_window;
  assign first_region  = pass_first_region;
  assign second_region = pass_window & ~pass_first_region;
  assign at_first      = pass_first;
  assign last_byte     = pass_last;

  // Find line starts and their phase
  assign window_lf  = is_lf & window;
  assign any_lf     = |window_lf;
  assign tail_one   = highest_one(window_lf);
  assign tail_start = any_lf ? 5'(encode(tail_one)) + 5'd1 : 5'(encode(pass_first));
  assign header_end = any_lf ? pass_phase_after[15] : pass_phase != 3'd0 && pass_phase != 3'd1;

  assign header_start      = window & (({window_lf[14:0], 1'b0} & {pass_phase_after[14:0], 1'b0})
                             | (at_first & {16{pass_phase == 3'd2}}));
  assign request_start_line = window & (({window_lf[14:0], 1'b0} & ~{pass_phase_after[14:0], 1'b0})
                             | (at_first & {16{pass_phase == 3'd0}}));

  // Decode a carried partial name
  assign carried_is_name = pass_phase == 3'd4 && (fine[6] || (fine >= MODE_COLON && fine < MODE_LEADING));
  assign carried_name    = fine[6] ? fine[5:4] : fine[1:0];
  always_comb begin
    carried_count = 5'(fine[3:0]) + 5'd1;
    if (!fine[6])
      case (fine[1:0])
        NAME_HOST:   carried_count = 5'd4;
        NAME_AGENT:  carried_count = 5'd10;
        NAME_LENGTH: carried_count = 5'd14;
        default:     carried_count = 5'd17;
      endcase
  end

  // Place the colon of each recognised header
  always_comb begin
    host_colon    = (header_start & host_match) << 4;
    agent_colon   = (header_start & agent_match) << 10;
    chunked_colon = 16'd0;
    if (carried_is_name)
      case (carried_name)
        NAME_HOST:   if (host_carry_done[carried_count[3:0]])   host_colon   = host_colon | one_at(5'd4 - carried_count);
        NAME_AGENT:  if (agent_carry_done[carried_count[3:0]])  agent_colon  = agent_colon | one_at(5'd10 - carried_count);
        default:     if (chunked_carry_done[carried_count])     chunked_colon = one_at(5'd17 - carried_count);
      endcase
    host_colon    = host_colon & window;
    agent_colon   = agent_colon & window;
    chunked_colon = chunked_colon & window & first_region;
  end

  // Mark the value bytes of the hashed headers
  assign host_pending  = carry_scan((host_colon << 1) | (at_first & {16{pass_phase == 3'd4 && fine == MODE_LEADING + 7'(NAME_HOST)}}), is_ws << 1) & window;
  assign agent_pending = carry_scan((agent_colon << 1) | (at_first & {16{pass_phase == 3'd4 && fine == MODE_LEADING + 7'(NAME_AGENT)}}), is_ws << 1) & window;
  assign host_value    = carry_scan((host_pending & ~is_ws & ~is_crlf) | (at_first & ~is_crlf & {16{pass_phase == 3'd4 && fine == MODE_HOST_VALUE}}), ~is_crlf) & window;
  assign agent_value   = carry_scan((agent_pending & ~is_ws & ~is_crlf) | (at_first & ~is_crlf & {16{pass_phase == 3'd4 && fine == MODE_AGENT_VALUE}}), ~is_crlf) & window;

  // Mark the URI bytes of each request line. An SP that is the method's first byte does not end it.
  assign request_pending = carry_scan(request_start_line, is_cr << 1) & window;
  assign request_begin   = request_pending & ~is_crlf;
  assign method_end      = is_sp & ~request_begin;
  assign method          = carry_scan(request_begin | (at_first & {16{pass_phase == 3'd1 && fine == MODE_METHOD}}), ~((method_end | is_lf) << 1)) & window;
  assign uri_begin       = ((method & method_end) << 1) | (at_first & {16{pass_phase == 3'd1 && fine == MODE_URI}});
  assign uri_value       = carry_scan(uri_begin & ~is_term, ~is_term) & window;

  // Hash the last occurrence in each request
  function automatic logic [15:0] before_restart(input logic [15:0] restart, input logic [15:0] region);
    return at_or_below(restart & region) >> 1;
  endfunction

  logic [15:0] uri_mask_first;
  logic [15:0] uri_mask_second;
  logic [15:0] host_mask_first;
  logic [15:0] host_mask_second;
  logic [15:0] agent_mask_first;
  logic [15:0] agent_mask_second;

  assign uri_mask_first    = uri_value & first_region & ~before_restart(request_begin, first_region);
  assign uri_mask_second   = uri_value & second_region & ~before_restart(request_begin, second_region);
  assign host_mask_first   = host_value & first_region & ~before_restart(host_colon, first_region);
  assign host_mask_second  = host_value & second_region & ~before_restart(host_colon, second_region);
  assign agent_mask_first  = agent_value & first_region & ~before_restart(agent_colon, first_region);
  assign agent_mask_second = agent_value & second_region & ~before_restart(agent_colon, second_region);

  hfc_field_hash u_uri_hash (
    .data        (pass_data),
    .base        (|(request_begin & first_region) ? URI_INIT : base_uri),
    .first_mask  (uri_mask_first),
    .second_mask (uri_mask_second),
    .first_hash  (uri_first),
    .second_hash (uri_second)
  );

  hfc_field_hash #(.FOLD(1'b1)) u_host_hash (
    .data        (pass_data),
    .base        (|(host_colon & first_region) ? HOST_INIT : base_host),
    .first_mask  (host_mask_first),
    .second_mask (host_mask_second),
    .first_hash  (host_first),
    .second_hash (host_second)
  );

  hfc_field_hash #(.WIDTH(16), .ROTATE(3), .INIT(AGENT_INIT), .KEYS(AGENT_KEYS)) u_agent_hash (
    .data        (pass_data),
    .base        (|(agent_colon & first_region) ? AGENT_INIT : base_agent),
    .first_mask  (agent_mask_first),
    .second_mask (agent_mask_second),
    .first_hash  (agent_first),
    .second_hash (agent_second)
  );

  // Check a Transfer-Encoding value
  always_comb begin
    logic [4:0] begin_position;
    logic [4:0] match_end;
    logic [4:0] after;
    logic       pending_value;
    logic       matched;
    logic       partial;
    logic [3:0] matched_count;

    after               = 5'd16;
    next_chunked        = base_chunked;
    chunked_state       = MODE_SKIP;
    chunked_state_valid = 1'b0;
    pending_value       = 1'b0;
    matched             = 1'b0;
    partial             = 1'b0;
    match_end           = 5'd16;
    matched_count       = 4'd0;
    begin_position      = 5'd16;

    if (|chunked_colon) begin
      pending_value  = 1'b1;
      begin_position = first_from(~is_ws & in_beat, 5'(encode(chunked_colon)) + 5'd1);
    end else if (pass_phase == 3'd4 && fine == MODE_LEADING + 7'(NAME_CHUNKED)) begin
      pending_value  = 1'b1;
      begin_position = first_from(~is_ws & in_beat, 5'd0);
    end

    if (pending_value) begin
      chunked_state_valid = 1'b1;
      if (begin_position >= pass_bytes)
        chunked_state = MODE_LEADING + 7'(NAME_CHUNKED);
      else if (word_full[begin_position[3:0]]) begin
        matched   = 1'b1;
        match_end = begin_position + 5'd7;
      end else if (word_prefix[begin_position[3:0]]) begin
        partial       = 1'b1;
        matched_count = 4'(pass_bytes - begin_position);
      end
    end else if (pass_phase == 3'd4 && fine > MODE_CHUNKED_MATCH && fine < MODE_CHUNKED_MATCH + 7'd7) begin
      chunked_state_valid = 1'b1;
      if (word_carry_done[3'(fine - MODE_CHUNKED_MATCH)]) begin
        matched   = 1'b1;
        match_end = 5'd7 - 5'(fine - MODE_CHUNKED_MATCH);
      end else if (word_carry_part[3'(fine - MODE_CHUNKED_MATCH)]) begin
        partial       = 1'b1;
        matched_count = 4'(fine - MODE_CHUNKED_MATCH) + 4'(pass_bytes);
      end
    end else if (pass_phase == 3'd4 && fine == MODE_CHUNKED_TRAIL) begin
      chunked_state_valid = 1'b1;
      matched             = 1'b1;
      match_end           = 5'd0;
    end

    if (matched) begin
      after = first_from(~is_ws & in_beat, match_end);
      if (after >= pass_bytes)
        chunked_state = MODE_CHUNKED_TRAIL;
      else if (is_crlf[after[3:0]])
        next_chunked = 1'b1;
    end else if (partial)
      chunked_state = matched_count >= 4'd7 ? MODE_CHUNKED_TRAIL : MODE_CHUNKED_MATCH + 7'(matched_count);
  end

  // Choose the state at the end of the pass
  always_comb begin
    logic [15:0] tail_bit;
    logic [4:0]  tail_length;
    tail_bit    = one_at(tail_start);
    tail_length = pass_bytes - tail_start;
    next_mode   = MODE_SKIP;
    if (!header_end) begin
      if (tail_start == pass_bytes || |(request_pending & last_byte & is_cr))
        next_mode = MODE_REQUEST_START;
      else if (|(method & last_byte & ~method_end))
        next_mode = MODE_METHOD;
      else if (|(method & last_byte & method_end) || |(uri_value & last_byte))
        next_mode = MODE_URI;
      else
        next_mode = MODE_VERSION;
    end else if (tail_start == pass_bytes)
      next_mode = MODE_LINE_START;
    else if ((any_lf || pass_phase == 3'd2) && tail_length == 5'd1 && |(tail_bit & is_cr))
      next_mode = MODE_LINE_CR;
    else if (|(host_value & last_byte))
      next_mode = MODE_HOST_VALUE;
    else if (|(agent_value & last_byte))
      next_mode = MODE_AGENT_VALUE;
    else if (|(((host_pending & is_ws) | host_colon) & last_byte))
      next_mode = MODE_LEADING + 7'(NAME_HOST);
    else if (|(((agent_pending & is_ws) | agent_colon) & last_byte))
      next_mode = MODE_LEADING + 7'(NAME_AGENT);
    else if (pass_length_state != MODE_SKIP)
      next_mode = pass_length_state;
    else if (chunked_state_valid && chunked_state != MODE_SKIP)
      next_mode = chunked_state;
    else if (any_lf || pass_phase == 3'd2) begin
      if (|(tail_bit & host_prefix))
        next_mode = tail_length == 5'd4 ? MODE_COLON + 7'(NAME_HOST) : {1'b1, NAME_HOST, 4'(tail_length - 5'd1)};
      else if (|(tail_bit & agent_prefix))
        next_mode = tail_length == 5'd10 ? MODE_COLON + 7'(NAME_AGENT) : {1'b1, NAME_AGENT, 4'(tail_length - 5'd1)};
      else if (|(tail_bit & length_prefix))
        next_mode = tail_length == 5'd14 ? MODE_COLON + 7'(NAME_LENGTH) : {1'b1, NAME_LENGTH, 4'(tail_length - 5'd1)};
      else if (|(tail_bit & chunked_prefix))
        next_mode = {1'b1, NAME_CHUNKED, 4'(tail_length - 5'd1)};
    end else if (carried_is_name) begin
      case (carried_name)
        NAME_HOST:
          if (host_carry_part[carried_count[3:0]])
            next_mode = carried_count + pass_bytes == 5'd4 ? MODE_COLON + 7'(NAME_HOST)
                      : {1'b1, NAME_HOST, 4'(carried_count + pass_bytes - 5'd1)};
        NAME_AGENT:
          if (agent_carry_part[carried_count[3:0]])
            next_mode = carried_count + pass_bytes == 5'd10 ? MODE_COLON + 7'(NAME_AGENT)
                      : {1'b1, NAME_AGENT, 4'(carried_count + pass_bytes - 5'd1)};
        NAME_LENGTH:
          if (length_carry_part[carried_count[3:0]])
            next_mode = carried_count + pass_bytes == 5'd14 ? MODE_COLON + 7'(NAME_LENGTH)
                      : {1'b1, NAME_LENGTH, 4'(carried_count + pass_bytes - 5'd1)};
        default:
          if (chunked_carry_part[carried_count])
            next_mode = carried_count + pass_bytes == 5'd17 ? MODE_COLON + 7'(NAME_CHUNKED)
                      : {1'b1, NAME_CHUNKED, 4'(carried_count + pass_bytes - 5'd1)};
      endcase
    end
  end

  // Choose the state stored after the pass
  always_comb begin
    store_mode    = base_mode;
    store_uri     = base_uri;
    store_host    = base_host;
    store_agent   = base_agent;
    store_chunked = base_chunked;
    if (pass_valid && pass_header) begin
      store_mode = next_mode;
      if (pass_eoh) begin
        store_uri     = uri_second;
        store_host    = host_second;
        store_agent   = agent_second;
        store_chunked = 1'b0;
      end else begin
        store_uri     = uri_first;
        store_host    = host_first;
        store_agent   = agent_first;
        store_chunked = next_chunked;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode    <= MODE_REQUEST_START;
      uri     <= URI_INIT;
      host    <= HOST_INIT;
      agent   <= AGENT_INIT;
      chunked <= 1'b0;
    end else begin
      mode    <= store_mode;
      uri     <= store_uri;
      host    <= store_host;
      agent   <= store_agent;
      chunked <= store_chunked;
    end
  end

  assign field_mode    = mode;
  assign field_uri     = uri;
  assign field_host    = host;
  assign field_agent   = agent;
  assign field_chunked = chunked;

  // Keep the framing of the last request
  always_ff @(posedge clk) begin
    if (!rst_n)
      end_chunked <= 1'b0;
    else if (pass_valid && pass_header && pass_eoh)
      end_chunked <= next_chunked;
  end

  // Issue the request record, held while the lane stalls
  always_ff @(posedge clk) begin
    if (!rst_n)
      req_pending <= 1'b0;
    else
      req_pending <= (pass_valid && pass_header && pass_eoh) || (req_pending && req_stall);
  end

  assign req_valid = req_pending && !req_stall;

  always_ff @(posedge clk) begin
    if (pass_valid && pass_header && pass_eoh) begin
      req_flow      <= pass_flow;
      req_seq       <= pass_seq;
      req_uri_hash  <= uri_first;
      req_host_hash <= host_first;
      req_ua_hash   <= agent_first;
      req_src       <= pass_src;
    end
  end

endmodule
