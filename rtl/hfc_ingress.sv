// Lane ingress buffer

module hfc_ingress (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         accept_enable,
  input  logic         ingress_hold,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [8:0]   in_flow,
  input  logic [4:0]   in_bytes,
  input  logic         in_sos,
  input  logic         in_eos,
  input  logic         in_new,
  input  logic [31:0]  in_src,

  output logic         bt_valid,
  input  logic         bt_ready,
  output logic [127:0] bt_data,
  output logic [4:0]   bt_bytes,
  output logic [8:0]   bt_flow,
  output logic         bt_sos,
  output logic         bt_eos,
  output logic         bt_new,
  output logic [31:0]  bt_src,

  input  logic         req_done_early,
  input  logic         beat_retired,
  input  logic         beat_step,
  input  logic         chunks_done,
  input  logic [8:0]   chunks_done_flow,
  input  logic         segment_done,
  input  logic [3:0]   data_beats,
  input  logic         rq_done,

  output logic         ingress_busy
);

  localparam int DRAIN_CYCLES    = 15;
  localparam int BACKLOG_LIMIT   = 6;
  localparam int BACKLOG_LINE    = 4;
  localparam int LENGTH_CHARGE   = 3;
  localparam int FLIGHT_DEPTH    = 8;
  localparam int HISTORY_ENTRIES = 16;
  localparam int FLOWS           = 512;

  // Line of a flow as far as body framing goes: at a line start, the first one to three bytes of
  // content-length or transfer-encoding (any case), or any other line
  localparam logic [2:0]  LINE_START = 3'd0;
  localparam logic [2:0]  LINE_OTHER = 3'd4;
  localparam logic [31:0] CONTENT_START  = "cont";
  localparam logic [31:0] TRANSFER_START = "tran";
  localparam logic [47:0] CONTENT_NAME   = "conten";
  localparam logic [47:0] TRANSFER_NAME  = "transf";

  // Byte codes kept with a beat: the letters of cont and tran in any case, and LF
  localparam logic [2:0] CODE_OTHER = 3'd0;
  localparam logic [2:0] CODE_C     = 3'd1;
  localparam logic [2:0] CODE_O     = 3'd2;
  localparam logic [2:0] CODE_N     = 3'd3;
  localparam logic [2:0] CODE_T     = 3'd4;
  localparam logic [2:0] CODE_R     = 3'd5;
  localparam logic [2:0] CODE_A     = 3'd6;
  localparam logic [2:0] CODE_LF    = 3'd7;

  // Marks of a flow: a chunked body, a line that began with cont, one that began with tran
  typedef struct packed {
    logic       body;
    logic       length;
    logic       chunked;
    logic [2:0] line;
  } framing_t;

  localparam framing_t FRAMING_NEW     = '{body: 1'b0, length: 1'b0, chunked: 1'b0, line: LINE_START};
  localparam framing_t FRAMING_UNKNOWN = '{body: 1'b1, length: 1'b1, chunked: 1'b1, line: LINE_OTHER};

  // How a beat is charged to the loop
  typedef struct packed {
    logic framing_end;
    logic clears;
    logic length_decision;
    logic chunked_decision;
    logic chunk_body;
    logic follows_end;
  } charge_t;

  // Line starts of one beat, independent of the flow's state before it. Bit [w][k] of the
  // resume fields is for a start of k bytes of name w (0 cont, 1 tran) carried into the beat.
  typedef struct packed {
    logic            line_feed;
    logic [1:0]      whole_inner;
    logic [1:0]      whole_first;
    logic [2:0]      tail;
    logic [1:0][3:0] resume_whole;
    logic [1:0][3:0] resume_open;
  } starts_t;

  typedef struct packed {
    logic [127:0] data;
    logic [4:0]   bytes;
    logic [8:0]   flow;
    logic         sos;
    logic         eos;
    logic         new_flow;
    logic [31:0]  src;
    logic [15:0]  ends;
    logic         after_lf;
    logic [47:0]  codes;
    charge_t      kind;
  } beat_t;

  beat_t        entry [2];
  logic         head;
  logic [1:0]   count;
  logic         ready_flop;
  logic         gap;

  logic         last_entry;
  logic         tail_lf;
  logic         tail_lf_cr;
  logic [15:0]  last_lf;
  logic [15:0]  last_cr;
  logic [3:0]   last_byte;

  logic signed [6:0] tokens;
  logic [1:0]   refill_phase;
  logic [3:0]   credits_used;
  logic [4:0]   flight_ends [FLIGHT_DEPTH];
  logic [2:0]   flight_head;
  logic [2:0]   flight_tail;
  logic [6:0]   flight_sum;
  logic [4:0]   retired_ends;
  logic [3:0]   drain_count;

  // Line ends of recent segments, by flow
  logic         history_valid [HISTORY_ENTRIES];
  logic [8:0]   history_flow  [HISTORY_ENTRIES];
  logic         history_lf    [HISTORY_ENTRIES];
  logic         history_lf_cr [HISTORY_ENTRIES];
  logic [3:0]   history_victim;
  logic [HISTORY_ENTRIES-1:0] history_hit;
  logic         history_said_lf;
  logic         history_said_lf_cr;
  framing_t     history_framing [HISTORY_ENTRIES];
  logic         record;
  logic [HISTORY_ENTRIES-1:0] record_hit;

  logic [15:0]  byte_lf;
  logic [15:0]  byte_cr;
  logic [15:0]  byte_valid;
  logic [15:0]  incoming_ends;
  logic         incoming_end;
  logic         before_lf;
  logic         before_lf_cr;

  logic         accept;
  logic         handoff;
  logic [1:0]   count_next;

  logic [4:0]   entry_ends [2];
  logic [6:0]   pending;
  logic [6:0]   pending_next;
  logic signed [6:0] tokens_next;
  logic signed [7:0] tokens_sum;
  logic         accepted_last;
  logic         end_before;
  logic         backlog_end_ok;
  logic         fresh_hold;
  logic [2:0]   hold_count;
  logic         port_held;
  logic [4:0]   spent_ends;
  logic [3:0]   credits_next;
  logic signed [8:0] token_margin;
  logic signed [8:0] credit_margin;
  logic [1:0]   count_kept;
  logic         ready_if_idle;
  logic         ready_if_plain;
  logic         ready_if_end;
  logic         ready_next;

  framing_t     framing_tracked;
  framing_t     framing_base;
  framing_t     framing_folded;
  framing_t     framing_now;
  framing_t     framing_looked_up;
  framing_t     framing_entering;
  framing_t     framing_segment;
  logic [1:0][3:0] name_resume;
  logic [1:0]   name_resume_any;
  logic         hit_announced;
  logic         hit_length;
  logic         hit_body;
  logic         hit_chunked;
  logic [1:0][3:0] hit_line;
  logic         announced_entering;
  logic         length_entering;
  logic         chunked_entering;
  logic         completes;
  logic         marked_now;
  logic         announced_now;
  logic         length_now;
  logic         chunked_now;
  logic         length_only_now;
  logic         backlog_length_ok;
  charge_t      incoming_kind;
  charge_t      late_kind;
  charge_t      kind_of [2];
  logic [5:0]   charge_of [2];
  logic [5:0]   flight_charge [FLIGHT_DEPTH];
  logic [7:0]   flight_charge_sum;
  logic         flight_framing [FLIGHT_DEPTH];
  logic [3:0]   framing_in_flight;
  logic         framing_held;
  logic         history_assumed;
  logic         chunk_clear;
  logic [5:0]   head_spent;
  logic [5:0]   head_credit;
  logic [7:0]   buffer_charge;
  logic [7:0]   backlog;
  logic         backlog_idle_ok;
  logic         backlog_beat_ok;
  logic         backlog_calm;
  logic [47:0]  incoming_codes;
  starts_t      last_starts;
  logic [1:0]   resume_count;

  // Marks of every flow, for flows that the history no longer holds
  logic [FLOWS-1:0] flow_mark;
  logic         mark_write;
  logic [8:0]   mark_flow;
  logic         mark_value;
  logic [8:0]   lookup_flow;
  logic         lookup_mark;
  logic         lookup_known;
  logic [HISTORY_ENTRIES-1:0] lookup_hit;
  logic [HISTORY_ENTRIES-1:0] record_entry;
  logic         body_entering;
  logic         body_now;

  // Chunk data known ahead for one chunked flow, from the loop's count at each segment end
  logic         known_valid;
  logic [8:0]   known_flow;
  logic [3:0]   known_beats;
  logic [3:0]   known_record;
  logic         known_lookup;
  logic         known_write;
  logic [3:0]   records_made;
  logic [3:0]   records_reported;
  logic         report_match;
  logic [3:0]   known_base;
  logic         known_own;
  logic         kept_entering;
  logic         segment_kept;
  logic [3:0]   segment_beats;
  logic         inside_data;
  logic [15:0]  line_ends;

  // Late read for a segment whose flow was not offered in the cycle before
  logic         late_read;
  logic [1:0][3:0] late_resume;
  logic [1:0]   late_resume_any;
  framing_t     late_framing;
  logic         late_announced;
  logic         late_length;
  logic         late_chunked;
  logic         late_body;

  // Code a byte for the name starts
  function automatic logic [2:0] code_of(input logic [7:0] value);
    case (value | 8'h20)
      8'h63:   return CODE_C;
      8'h6F:   return CODE_O;
      8'h6E:   return CODE_N;
      8'h74:   return CODE_T;
      8'h72:   return CODE_R;
      8'h61:   return CODE_A;
      default: return value == 8'h0A ? CODE_LF : CODE_OTHER;
    endcase
  endfunction

  // Compare a coded byte with a letter of cont or tran
  function automatic logic start_byte(input logic [2:0] code, input logic transfer, input int index);
    logic [7:0] letter;
    letter = transfer ? TRANSFER_START[8*(3 - index) +: 8] : CONTENT_START[8*(3 - index) +: 8];
    return code == code_of(letter);
  endfunction

  // Charge a beat with the loop cycles that it can cost
  function automatic logic [5:0] charge(input beat_t held, input charge_t kind);
    logic [4:0]  lines;
    logic [4:0]  lines_after;
    logic [15:0] after_end;
    logic [15:0] line_feed;
    logic [5:0]  framing;
    logic [5:0]  chunks;
    logic [15:0] first_end;
    logic        rest;
    logic        zero;
    for (int p = 0; p < 16; p++)
      line_feed[p] = 5'(p) < held.bytes && held.codes[3*p +: 3] == CODE_LF;
    after_end   = ~((held.ends & ~(held.ends - 16'd1)) | ((held.ends & ~(held.ends - 16'd1)) - 16'd1));
    lines       = 5'($countones(line_feed));
    lines_after = 5'($countones(line_feed & after_end & {16{held.ends != '0}}));
    // A Transfer-Encoding decision takes two cycles, and its pass behind them stops only at a chunk
    // that ends in the beat, which needs two LFs, or at a last chunk, whose size line begins with 0
    first_end = held.ends & ~(held.ends - 16'd1);
    rest      = |(after_end & line_feed) || |(after_end & ((16'd1 << held.bytes) - 16'd1));
    zero      = 1'b0;
    for (int p = 0; p < 15; p++)
      if (first_end[p] && held.data[8*(p+1) +: 8] == "0")
        zero = 1'b1;
    // A Content-Length decision is made from the value that the loop follows in the header lines, so
    // the end of headers costs its own pass, a pass that may stop at the body's end and a pass for each
    // further end of headers. With a Transfer-Encoding name as well the decision waits for the field
    // stage.
    if (kind.length_decision && kind.chunked_decision)
      framing = 6'd2 + 6'd4 + (lines_after > 5'd1 ? 6'(lines_after) : 6'd1);
    else if (kind.length_decision)
      framing = 6'd2 + (lines_after > 5'd1 ? 6'(lines_after) : 6'd1);
    else
      framing = 6'd3 + 6'(rest) + (lines_after == 5'd1 && !zero ? 6'd0 : 6'(lines_after));
    chunks  = 6'd1 + 6'(lines);
    // A request end right behind another one may wait a cycle for the spacing of request records
    if (kind.framing_end)
      return (kind.chunk_body && chunks > framing ? chunks : framing) + 6'(kind.follows_end);
    else if (kind.chunk_body)
      return chunks + 6'(kind.follows_end && held.ends != '0);
    return 6'd1 + 6'(kind.follows_end && held.ends != '0);
  endfunction

  // Classify incoming bytes
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      byte_lf[i]    = in_data[8*i +: 8] == 8'h0A;
      byte_cr[i]    = in_data[8*i +: 8] == 8'h0D;
      byte_valid[i] = 5'(i) < in_bytes;
    end
  end

  // Look up how the flow's previous segment ended
  always_comb begin
    history_said_lf    = 1'b0;
    history_said_lf_cr = 1'b0;
    for (int e = 0; e < HISTORY_ENTRIES; e++) begin
      history_hit[e] = history_valid[e] && history_flow[e] == in_flow;
      history_said_lf    = history_said_lf || (lookup_hit[e] && history_lf[e]);
      history_said_lf_cr = history_said_lf_cr || (lookup_hit[e] && history_lf_cr[e]);
    end
  end


  // Assume both line ends for a continued flow that is not in the history, so no end of headers is missed
  always_comb begin
    if (!in_sos) begin
      before_lf    = tail_lf;
      before_lf_cr = tail_lf_cr;
    end else if (in_new) begin
      before_lf    = 1'b0;
      before_lf_cr = 1'b0;
    end else if (lookup_known && lookup_hit != '0) begin
      before_lf    = history_said_lf;
      before_lf_cr = history_said_lf_cr;
    end else begin
      before_lf    = 1'b1;
      before_lf_cr = 1'b1;
    end
  end

  assign history_assumed = in_sos && !in_new && !(lookup_known && lookup_hit != '0);

  // Mark every LF that could end an empty line, outside chunk data known ahead
  always_comb begin
    line_ends[0] = byte_valid[0] && byte_lf[0] && (before_lf || before_lf_cr);
    line_ends[1] = byte_valid[1] && byte_lf[1] && (byte_lf[0] || (byte_cr[0] && before_lf));
    for (int i = 2; i < 16; i++)
      line_ends[i] = byte_valid[i] && byte_lf[i] && (byte_lf[i-1] || (byte_cr[i-1] && byte_lf[i-2]));
  end

  assign incoming_ends = line_ends & ~{16{inside_data}};
  assign incoming_end  = |incoming_ends;

  // Count request ends held in the buffer
  always_comb begin
    for (int e = 0; e < 2; e++)
      entry_ends[e] = 5'($countones(entry[e].ends));
  end

  assign accept  = in_valid && ready_flop;
  assign handoff = bt_valid && bt_ready;

  assign count_kept = count - 2'(handoff);
  assign count_next = count_kept + 2'(accept);

  // Sum request ends not yet parsed
  always_comb begin
    pending = 7'd0;
    for (int e = 0; e < 2; e++)
      if (2'(e) < count)
        pending = pending + 7'(entry_ends[head ^ e[0]]);
    pending = pending + flight_sum;
  end

  assign retired_ends = beat_retired ? flight_ends[flight_head] : 5'd0;
  assign pending_next = pending - 7'(retired_ends);

  // Spend a token for every possible end one cycle after its beat is accepted
  assign spent_ends = accepted_last ? entry_ends[last_entry] : 5'd0;

  // Refill up to the depth, or at the depth when a spend meets the refill, then spend
  always_comb begin
    tokens_sum = 8'(tokens);
    if (refill_phase == 2'd3 && (tokens < 7'sd2 || spent_ends != 5'd0))
      tokens_sum = tokens_sum + 8'sd1;
    tokens_next = 7'(tokens_sum - signed'({3'b000, spent_ends}));
  end

  assign credits_next = credits_used + 4'(req_done_early) - 4'(rq_done);

  // Let the next beat take at most one token or credit beyond what is free
  assign token_margin  = 9'(tokens_next);
  assign credit_margin = 9'sd4 - signed'({5'b00000, credits_next}) - signed'({2'b00, pending_next});

  // Decide for each kind of incoming beat first, so the beat's own bytes only select.
  // A beat with an end right behind another one closes the port for a cycle, because a third request
  // in consecutive beats would wait two cycles for the client counter.
  assign ready_if_idle  = accept_enable && !port_held && count_kept != 2'd2 && token_margin >= 9'sd0
                          && credit_margin >= 9'sd0 && backlog_idle_ok;
  assign ready_if_plain = accept_enable && !port_held && count_kept == 2'd0 && token_margin >= 9'sd0
                          && credit_margin >= 9'sd0 && backlog_beat_ok;
  assign ready_if_end   = accept_enable && !port_held && count_kept == 2'd0 && token_margin >= 9'sd1
                          && credit_margin >= 9'sd1 && backlog_end_ok;

  always_comb begin
    if (!accept)
      ready_next = ready_if_idle;
    else if (in_eos)
      ready_next = 1'b0;
    else if (incoming_end)
      ready_next = ready_if_end && spent_ends == 5'd0 && backlog_calm
                   && (!marked_now || (length_only_now && backlog_length_ok));
    else
      ready_next = ready_if_plain;
  end

  // Register the ready flag
  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_flop <= 1'b0;
    else
      ready_flop <= ready_next;
  end

  assign in_ready = ready_flop;

  // Store accepted beats
  always_ff @(posedge clk) begin
    if (accept) begin
      entry[head ^ count[0]].data     <= in_data;
      entry[head ^ count[0]].bytes    <= in_bytes;
      entry[head ^ count[0]].flow     <= in_flow;
      entry[head ^ count[0]].sos      <= in_sos;
      entry[head ^ count[0]].eos      <= in_eos;
      entry[head ^ count[0]].new_flow <= in_new;
      entry[head ^ count[0]].src      <= in_src;
      entry[head ^ count[0]].ends     <= incoming_ends;
      entry[head ^ count[0]].after_lf <= before_lf;
      entry[head ^ count[0]].codes    <= incoming_codes;
      entry[head ^ count[0]].kind     <= incoming_kind;
    end
    if (late_read)
      entry[last_entry].kind <= late_kind;
  end

  // Track occupancy and the segment gap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= 1'b0;
      count <= 2'd0;
      gap   <= 1'b0;
    end else begin
      count <= count_next;
      if (handoff)
        head <= !head;
      gap <= handoff && entry[head].eos;
    end
  end

  // Find how the last accepted beat ended, from its entry, which no new beat overwrites before it is used
  always_ff @(posedge clk) begin
    if (!rst_n)
      last_entry <= 1'b0;
    else if (accept)
      last_entry <= head ^ count[0];
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      last_lf[i] = entry[last_entry].data[8*i +: 8] == 8'h0A;
      last_cr[i] = entry[last_entry].data[8*i +: 8] == 8'h0D;
    end
  end

  assign last_byte  = 4'(entry[last_entry].bytes - 5'd1);
  assign tail_lf    = last_lf[last_byte];
  assign tail_lf_cr = last_cr[last_byte] && (last_byte == 4'd0 ? entry[last_entry].after_lf : last_lf[last_byte - 4'd1]);

  // Record the line end of every segment in the cycle after its last beat, which the segment gap leaves free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record     <= 1'b0;
      record_hit <= '0;
    end else begin
      record     <= accept && in_eos;
      record_hit <= history_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_clear)
      for (int e = 0; e < HISTORY_ENTRIES; e++)
        if (history_flow[e] == chunks_done_flow)
          history_framing[e].body <= 1'b0;
    if (!rst_n) begin
      history_victim <= 4'd0;
      for (int e = 0; e < HISTORY_ENTRIES; e++)
        history_valid[e] <= 1'b0;
    end else if (record) begin
      if (record_hit == '0)
        history_victim <= history_victim + 4'd1;
      for (int e = 0; e < HISTORY_ENTRIES; e++) begin
        if (record_hit[e] || (record_hit == '0 && history_victim == 4'(e))) begin
          history_valid[e] <= 1'b1;
          history_flow[e]  <= entry[last_entry].flow;
          history_lf[e]    <= tail_lf;
          history_lf_cr[e] <= tail_lf_cr;
          history_framing[e] <= framing_now;
        end
      end
    end
  end

  // Keep the request ends of each beat until the parser retires it
  always_ff @(posedge clk) begin
    if (handoff) begin
      flight_ends[flight_tail]   <= entry_ends[head];
      flight_charge[flight_tail]  <= charge_of[head];
      flight_framing[flight_tail] <= kind_of[head].framing_end;
    end
  end

  // Count the ends of headers with framing marks handed to the parser and not yet finished by it
  always_ff @(posedge clk) begin
    if (!rst_n)
      framing_in_flight <= 4'd0;
    else
      framing_in_flight <= framing_in_flight + 4'(handoff && kind_of[head].framing_end)
                           - 4'(beat_retired && flight_framing[flight_head]);
  end

  always_comb begin
    framing_held = 1'b0;
    for (int e = 0; e < 2; e++)
      if (2'(e) < count && kind_of[head ^ e[0]].framing_end)
        framing_held = 1'b1;
  end

  // Count the loop cycles still owed for the accepted beats, less those spent on the oldest one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_charge_sum <= 8'd0;
      head_spent        <= 6'd0;
    end else begin
      flight_charge_sum <= flight_charge_sum + (handoff ? 8'(charge_of[head]) : 8'd0)
                           - (beat_retired ? 8'(flight_charge[flight_head]) : 8'd0);
      if (beat_retired)
        head_spent <= 6'd0;
      else if (beat_step && head_spent != 6'd63)
        head_spent <= head_spent + 6'd1;
    end
  end

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      kind_of[e]   = late_read && last_entry == e[0] ? late_kind : entry[e].kind;
      charge_of[e] = charge(entry[e], kind_of[e]);
    end
    buffer_charge = 8'd0;
    for (int e = 0; e < 2; e++)
      if (2'(e) < count)
        buffer_charge = buffer_charge + 8'(charge_of[head ^ e[0]]);
    head_credit = flight_head == flight_tail ? 6'd0
                : head_spent < flight_charge[flight_head] ? head_spent : flight_charge[flight_head];
    backlog = buffer_charge + flight_charge_sum - 8'(head_credit);
  end

  assign backlog_idle_ok = backlog <= 8'(BACKLOG_LIMIT);
  assign backlog_beat_ok = backlog < 8'(BACKLOG_LIMIT);
  assign backlog_calm    = backlog <= 8'(BACKLOG_LINE);

  // Take an end of headers behind a Content-Length mark alone when its charge fits
  assign backlog_length_ok = backlog + 8'(end_before) <= 8'(BACKLOG_LIMIT - LENGTH_CHARGE);

  // Hold the port behind a costly end of headers taken while the loop had little before it. The
  // backlog then counts the beat's charge as if earlier beats hid its way to the loop, but the loop
  // only starts it three cycles after it is accepted. The next beat is taken once the charge less five
  // cycles has passed, which keeps its wait within U_max - U_0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_hold <= 1'b0;
      hold_count <= 3'd0;
    end else begin
      fresh_hold <= accept && incoming_end && marked_now && !(length_only_now && backlog_length_ok)
                    && backlog <= 8'd2;
      if (fresh_hold && charge_of[last_entry] > 6'd5)
        hold_count <= charge_of[last_entry] > 6'd12 ? 3'd7 : 3'(charge_of[last_entry] - 6'd5);
      else if (hold_count != 3'd0)
        hold_count <= hold_count - 3'd1;
    end
  end

  assign port_held = (fresh_hold && charge_of[last_entry] > 6'd4) || hold_count != 3'd0;

  assign backlog_end_ok   = backlog + 8'(end_before) < 8'(BACKLOG_LIMIT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_head <= 3'd0;
      flight_tail <= 3'd0;
      flight_sum  <= 7'd0;
    end else begin
      if (handoff)
        flight_tail <= flight_tail + 3'd1;
      if (beat_retired)
        flight_head <= flight_head + 3'd1;
      flight_sum <= flight_sum + (handoff ? 7'(entry_ends[head]) : 7'd0) - 7'(retired_ends);
    end
  end

  // Update the token bucket and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tokens        <= 7'sd2;
      refill_phase  <= 2'd0;
      accepted_last <= 1'b0;
      end_before    <= 1'b0;
      credits_used <= 4'd0;
    end else begin
      tokens        <= tokens_next;
      refill_phase  <= refill_phase + 2'd1;
      accepted_last <= accept;
      if (accept)
        end_before <= incoming_end;
      credits_used <= credits_next;
    end
  end

  // Hold the lane awake while the parser drains
  always_ff @(posedge clk) begin
    if (!rst_n)
      drain_count <= 4'd0;
    else if (handoff)
      drain_count <= 4'(DRAIN_CYCLES);
    else if (drain_count != 4'd0)
      drain_count <= drain_count - 4'd1;
  end

  assign ingress_busy = count != 2'd0 || flight_head != flight_tail || drain_count != 4'd0
                        || credits_used != 4'd0 || tokens != 7'sd2;

  // Code the incoming bytes
  always_comb begin
    for (int i = 0; i < 16; i++)
      incoming_codes[3*i +: 3] = code_of(in_data[8*i +: 8]);
  end

  // Summarize the line starts of the last accepted beat from its codes
  always_comb begin
    logic [2:0]  code [16];
    logic [15:0] valid;
    logic [15:0] line_feed;
    logic [4:0]  bytes;
    logic        fits;
    logic        open;
    logic [15:0] tail_first;
    logic [1:0]  tail_left;
    logic [15:0] open_at [2];
    bytes = entry[last_entry].bytes;
    for (int p = 0; p < 16; p++) begin
      code[p]      = entry[last_entry].codes[3*p +: 3];
      valid[p]     = 5'(p) < bytes;
      line_feed[p] = valid[p] && code[p] == CODE_LF;
    end
    last_starts = '0;
    last_starts.line_feed = |line_feed;

    // Take the line after the last LF, or from the first byte
    tail_first = 16'd1;
    for (int p = 0; p < 16; p++)
      if (line_feed[p])
        tail_first = p < 15 ? 16'd1 << (p + 1) : 16'd0;

    // Find four bytes of a name start at a line start
    for (int p = 0; p < 13; p++)
      for (int w = 0; w < 2; w++) begin
        fits = 5'(p + 3) < bytes;
        for (int k = 0; k < 4; k++)
          fits = fits && start_byte(code[p+k], w[0], k);
        if (p == 0)
          last_starts.whole_first[w] = last_starts.whole_first[w] || fits;
        else
          last_starts.whole_inner[w] = last_starts.whole_inner[w] || (fits && line_feed[p-1]);
      end

    // Match the bytes from each offset to the beat's end against a name start
    for (int w = 0; w < 2; w++)
      for (int q = 0; q < 16; q++) begin
        open_at[w][q] = valid[q] && bytes - 5'(q) < 5'd4;
        for (int k = 0; k < 3; k++)
          if (q + k < 16 && valid[q+k] && !start_byte(code[q+k], w[0], k))
            open_at[w][q] = 1'b0;
      end

    tail_left = 2'd0;
    for (int q = 0; q < 16; q++)
      if (tail_first[q])
        tail_left = 2'(bytes - 5'(q));
    if (!(|(tail_first & valid)))
      last_starts.tail = LINE_START;
    else if (|(tail_first & open_at[0]))
      last_starts.tail = {1'b0, tail_left};
    else if (|(tail_first & open_at[1]))
      last_starts.tail = {1'b1, tail_left};
    else
      last_starts.tail = LINE_OTHER;

    // Continue a start of one to three bytes carried from the previous beat
    for (int w = 0; w < 2; w++)
      for (int m = 1; m < 4; m++) begin
        fits = 5'(4 - m) <= bytes;
        open = 5'(4 - m) > bytes;
        for (int j = 0; j < 4 - m; j++)
          if (!start_byte(code[j], w[0], m + j)) begin
            fits = 1'b0;
            if (5'(j) < bytes)
              open = 1'b0;
          end
        last_starts.resume_whole[w][m] = fits;
        last_starts.resume_open[w][m]  = open;
      end
  end

  // Find the state that a segment's first beat continues: the history's entry, else the flow's
  // mark read in the cycle before, where a set mark counts as every mark and a name start carried
  // from the segment before is judged from the beat's first bytes. A flow not read ahead is looked
  // up one cycle late instead (see late_read).
  always_comb begin
    framing_t looked_up;
    looked_up = '0;
    for (int e = 0; e < HISTORY_ENTRIES; e++)
      looked_up = looked_up | ({$bits(framing_t){lookup_hit[e]}} & history_framing[e]);
    framing_looked_up = looked_up;
    if (in_new)
      framing_entering = FRAMING_NEW;
    else if (!lookup_known)
      framing_entering = FRAMING_UNKNOWN;
    else if (lookup_hit != '0)
      framing_entering = framing_looked_up;
    else if (!lookup_mark) begin
      framing_entering         = FRAMING_UNKNOWN;
      framing_entering.body    = 1'b0;
      framing_entering.length  = name_resume_any[0];
      framing_entering.chunked = name_resume_any[1];
    end else
      framing_entering = FRAMING_UNKNOWN;
  end

  always_ff @(posedge clk) begin
    if (accept && in_sos)
      framing_segment <= framing_entering;
  end

  // Follow the flow's line starts over the last accepted beat
  assign framing_base = !entry[last_entry].sos ? framing_tracked : late_read ? late_framing : framing_segment;
  assign resume_count = framing_base.line[1:0];

  always_comb begin
    logic     resumed;
    charge_t  kind;
    resumed                = last_starts.resume_whole[framing_base.line[2]][resume_count];
    framing_folded.body    = framing_base.body;
    framing_folded.length  = framing_base.length || last_starts.whole_inner[0]
                             || (framing_base.line == LINE_START && last_starts.whole_first[0])
                             || (resumed && !framing_base.line[2]);
    framing_folded.chunked = framing_base.chunked || last_starts.whole_inner[1]
                             || (framing_base.line == LINE_START && last_starts.whole_first[1])
                             || (resumed && framing_base.line[2]);
    if (last_starts.line_feed || framing_base.line == LINE_START)
      framing_folded.line = last_starts.tail;
    else if (last_starts.resume_open[framing_base.line[2]][resume_count])
      framing_folded.line = {framing_base.line[2], resume_count + entry[last_entry].bytes[1:0]};
    else
      framing_folded.line = LINE_OTHER;

    // End the framing marks at the request's end of headers. A name line starts at least 16 bytes
    // before its end of headers, so no mark of the next request is in this beat. An end that rests on
    // assumed bytes of a flow missing from the history clears nothing.
    kind = kind_of[last_entry];
    if (kind.clears) begin
      framing_folded.body    = framing_folded.body || framing_folded.chunked;
      framing_folded.length  = 1'b0;
      framing_folded.chunked = 1'b0;
    end
  end

  // End the chunk mark when the loop reports the flow's trailer done. A framing end accepted before
  // and not yet finished may have set the mark again, so the report is then dropped, which only
  // charges more. A beat accepted in this cycle folds its marks in after the clear.
  assign chunk_clear = chunks_done && framing_in_flight == 4'd0 && !framing_held;

  always_comb begin
    framing_now = accepted_last ? framing_folded : framing_tracked;
    if (chunk_clear && chunks_done_flow == entry[last_entry].flow)
      framing_now.body = 1'b0;
  end

  // Match the incoming beat's first bytes against the rest of each name start, so that a beat
  // ending inside a name start holds nothing and the next beat decides
  always_comb begin
    logic [7:0] letter;
    for (int w = 0; w < 2; w++) begin
      name_resume[w][0] = 1'b0;
      for (int m = 1; m < 4; m++) begin
        name_resume[w][m] = in_bytes >= 5'(4 - m);
        for (int j = 0; j < 4 - m; j++) begin
          letter = w == 1 ? TRANSFER_START[8*(3 - m - j) +: 8] : CONTENT_START[8*(3 - m - j) +: 8];
          if ((in_data[8*j +: 8] | 8'h20) != letter)
            name_resume[w][m] = 1'b0;
        end
      end
    end
  end

  // Match the first bytes against the rest of a name start of any carried length, none included, for
  // a flow whose line state was not kept. Two letters more than the marks use are compared, which
  // keeps lines such as TE and Control out, and a beat too short to tell counts as a match.
  always_comb begin
    logic [7:0] letter;
    logic       fits;
    for (int w = 0; w < 2; w++) begin
      name_resume_any[w] = 1'b0;
      for (int m = 0; m < 4; m++) begin
        fits = 1'b1;
        for (int j = 0; j < 6 - m; j++) begin
          letter = w == 1 ? TRANSFER_NAME[8*(5 - m - j) +: 8] : CONTENT_NAME[8*(5 - m - j) +: 8];
          if (5'(j) < in_bytes && (in_data[8*j +: 8] | 8'h20) != letter)
            fits = 1'b0;
        end
        name_resume_any[w] = name_resume_any[w] || fits;
      end
    end
  end

  // Gather the hit entry's state first, so that the beat's bytes only select
  always_comb begin
    hit_announced = 1'b0;
    hit_length    = 1'b0;
    hit_body      = 1'b0;
    hit_chunked   = 1'b0;
    hit_line      = '0;
    for (int e = 0; e < HISTORY_ENTRIES; e++) begin
      hit_announced = hit_announced || (lookup_hit[e] && (history_framing[e].length || history_framing[e].chunked));
      hit_length    = hit_length || (lookup_hit[e] && history_framing[e].length);
      hit_body      = hit_body || (lookup_hit[e] && history_framing[e].body);
      hit_chunked   = hit_chunked || (lookup_hit[e] && history_framing[e].chunked);
      for (int w = 0; w < 2; w++)
        for (int m = 1; m < 4; m++)
          hit_line[w][m] = hit_line[w][m] || (lookup_hit[e] && history_framing[e].line == {w[0], 2'(m)});
    end
  end

  assign announced_entering = !in_new && lookup_known && (lookup_hit != '0 ? hit_announced || |(hit_line & name_resume)
                                                                            : lookup_mark || |name_resume_any);
  assign length_entering    = !in_new && lookup_known && (lookup_hit != '0 ? hit_length || |(hit_line[0] & name_resume[0])
                                                                            : lookup_mark || name_resume_any[0]);
  assign chunked_entering   = !in_new && lookup_known && (lookup_hit != '0 ? hit_chunked || |(hit_line[1] & name_resume[1])
                                                                            : lookup_mark || name_resume_any[1]);
  assign body_entering      = !in_new && lookup_known && (lookup_hit != '0 ? hit_body : lookup_mark);
  assign completes          = name_resume[framing_now.line[2]][framing_now.line[1:0]];
  assign announced_now      = in_sos ? announced_entering : framing_now.length || framing_now.chunked || completes;
  assign length_now         = in_sos ? length_entering : framing_now.length || (completes && !framing_now.line[2]);
  assign chunked_now        = in_sos ? chunked_entering : framing_now.chunked || (completes && framing_now.line[2]);
  assign body_now           = in_sos ? body_entering : framing_now.body;
  assign length_only_now    = length_now && !chunked_now && !body_now && !(in_sos && !in_new && !lookup_known);
  assign marked_now         = announced_now || body_now || (in_sos && !in_new && !lookup_known);

  // Note how the loop will take the incoming beat
  always_comb begin
    incoming_kind.framing_end   = incoming_end && announced_now;
    incoming_kind.clears        = announced_now && |(incoming_ends & ~{14'd0, {2{history_assumed}}});
    incoming_kind.length_decision  = length_now;
    incoming_kind.chunked_decision = chunked_now;
    incoming_kind.chunk_body    = body_now && !inside_data;
    incoming_kind.follows_end   = end_before;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      framing_tracked <= FRAMING_NEW;
    else
      framing_tracked <= framing_now;
  end

  // Keep each flow's marks from its last segment
  assign mark_write = record;
  assign mark_flow  = entry[last_entry].flow;
  assign mark_value = framing_now.body || framing_now.length || framing_now.chunked;

  always_ff @(posedge clk) begin
    if (!rst_n)
      flow_mark <= '0;
    else if (mark_write)
      flow_mark[mark_flow] <= mark_value;
  end

  // Read the offered flow's mark a cycle ahead, which the segment gap leaves time for
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_flow <= 9'd0;
      lookup_mark <= 1'b1;
      lookup_hit  <= '0;
    end else begin
      lookup_flow <= in_flow;
      lookup_mark <= mark_write && mark_flow == in_flow ? mark_value : flow_mark[in_flow];
      lookup_hit  <= (history_hit & ~record_entry) | (record_entry & {HISTORY_ENTRIES{mark_flow == in_flow}});
    end
  end

  // Find the entry that a segment's record writes
  always_comb begin
    for (int e = 0; e < HISTORY_ENTRIES; e++)
      record_entry[e] = record && (record_hit[e] || (record_hit == '0 && history_victim == 4'(e)));
  end

  assign lookup_known = lookup_flow == in_flow;

  // Take the first beat of a segment whose flow was not offered in the cycle before, after an idle
  // port, as unmarked, and charge it in the next cycle from the lookup made as it was accepted.
  // A marked flow then closes the port one beat later, which keeps the read off the ready flag's path.
  always_ff @(posedge clk) begin
    if (!rst_n)
      late_read <= 1'b0;
    else
      late_read <= accept && in_sos && !in_new && !lookup_known;
  end

  always_ff @(posedge clk) begin
    if (accept && in_sos) begin
      late_resume     <= name_resume;
      late_resume_any <= name_resume_any;
    end
  end

  always_comb begin
    if (lookup_hit != '0)
      late_framing = framing_looked_up;
    else if (lookup_mark)
      late_framing = FRAMING_UNKNOWN;
    else begin
      late_framing         = FRAMING_UNKNOWN;
      late_framing.body    = 1'b0;
      late_framing.length  = late_resume_any[0];
      late_framing.chunked = late_resume_any[1];
    end
  end

  assign late_announced = lookup_hit != '0 ? hit_announced || |(hit_line & late_resume) : lookup_mark || |late_resume_any;
  assign late_length    = lookup_hit != '0 ? hit_length || |(hit_line[0] & late_resume[0]) : lookup_mark || late_resume_any[0];
  assign late_chunked   = lookup_hit != '0 ? hit_chunked || |(hit_line[1] & late_resume[1]) : lookup_mark || late_resume_any[1];
  assign late_body      = lookup_hit != '0 ? hit_body : lookup_mark;

  always_comb begin
    late_kind.framing_end   = entry_ends[last_entry] != 5'd0 && late_announced;
    late_kind.clears        = late_announced && |(entry[last_entry].ends & 16'hFFFC);
    late_kind.length_decision  = late_length;
    late_kind.chunked_decision = late_chunked;
    late_kind.chunk_body    = late_body;
    late_kind.follows_end   = entry[last_entry].kind.follows_end;
  end

  // Keep the chunk data known for one chunked flow, as whole beats of data behind its last recorded
  // segment end. A segment of that flow counts its beats against them, and its end takes them off.
  // The loop's count at a segment's last beat replaces them unless a later segment end of the flow
  // has been recorded since. Segment ends are recorded and reported in the same order, so a report
  // matches the record of the same number.
  assign report_match = segment_done && known_flow == chunks_done_flow && known_record == records_reported;
  assign known_base   = report_match ? data_beats : known_beats;
  assign known_own    = known_valid && known_flow == mark_flow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      known_valid      <= 1'b0;
      records_made     <= 4'd0;
      records_reported <= 4'd0;
    end else begin
      if (record)
        records_made <= records_made + 4'd1;
      if (count == 2'd0 && flight_head == flight_tail)
        records_reported <= records_made;
      else if (segment_done)
        records_reported <= records_reported + 4'd1;
      if (!accept_enable)
        known_valid <= 1'b0;
      else if (record && framing_now.body && (known_own || !known_valid || known_beats == 4'd0))
        known_valid <= 1'b1;
    end
  end

  assign known_write = record && (known_own || ((!known_valid || known_beats == 4'd0) && framing_now.body));

  always_ff @(posedge clk) begin
    if (known_write) begin
      known_flow   <= mark_flow;
      known_beats  <= known_own && segment_kept && known_base > segment_beats ? known_base - segment_beats : 4'd0;
      known_record <= records_made;
    end else if (report_match)
      known_beats <= data_beats;
  end

  // Compare with the flow that holds the place after this edge
  always_ff @(posedge clk) begin
    known_lookup <= (known_write ? mark_flow : known_flow) == in_flow;
  end

  // Take the beats of a segment that lie inside known chunk data as plain beats
  assign kept_entering = known_valid && known_lookup && lookup_known && !in_new;
  assign inside_data   = in_sos ? kept_entering && known_beats != 4'd0
                                : segment_kept && known_valid && known_beats > segment_beats;

  always_ff @(posedge clk) begin
    if (!rst_n || !accept_enable) begin
      segment_kept  <= 1'b0;
      segment_beats <= 4'd0;
    end else if (accept) begin
      segment_kept  <= in_sos ? kept_entering : segment_kept;
      segment_beats <= in_sos ? 4'd1 : segment_beats + 4'(segment_beats != 4'd15);
    end
  end

  // Present the head beat
  assign bt_valid = count != 2'd0 && !gap && !ingress_hold;
  assign bt_data  = entry[head].data;
  assign bt_bytes = entry[head].bytes;
  assign bt_flow  = entry[head].flow;
  assign bt_sos   = entry[head].sos;
  assign bt_eos   = entry[head].eos;
  assign bt_new   = entry[head].new_flow;
  assign bt_src   = entry[head].src;

endmodule
