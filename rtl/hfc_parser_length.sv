// Parser Content-Length value

module hfc_parser_length
  import hfc_parser_pkg::*;
(
  input  logic [127:0] beat_data,
  input  logic [4:0]   beat_bytes,
  input  logic [15:0]  colon,
  input  logic [6:0]   carried,
  input  logic [31:0]  base_length,
  input  logic         base_invalid,
  output logic [31:0]  next_length,
  output logic         next_invalid,
  output logic [6:0]   next_state
);

  logic [15:0] in_beat;
  logic [15:0] last_byte;
  logic [15:0] is_ws;
  logic [15:0] is_digit;
  logic [15:0] is_crlf;
  logic [63:0] digit_value;

  // Classify the bytes
  always_comb begin
    logic [7:0] value;
    for (int p = 0; p < 16; p++) begin
      value              = beat_data[8*p +: 8];
      in_beat[p]         = 5'(p) < beat_bytes;
      is_ws[p]           = value == 8'h20 || value == 8'h09;
      is_digit[p]        = value >= 8'h30 && value <= 8'h39;
      is_crlf[p]         = value == 8'h0D || value == 8'h0A;
      digit_value[4*p +: 4] = value[3:0];
    end
  end

  assign last_byte = highest_one(in_beat);

  // Follow the value from its colon or from the state carried into the beat
  always_comb begin
    logic        fresh;
    logic        carried_leading;
    logic        carried_trail;
    logic [15:0] carried_digits;
    logic [15:0] pending;
    logic [15:0] begin_value;
    logic [15:0] digit_run;
    logic [15:0] after_digits;
    logic [15:0] trailing;
    logic [15:0] finish;
    logic [15:0] run_begin;
    logic [15:0] run_end;
    logic [4:0]  count;
    logic [4:0]  total;
    logic [63:0] placed;
    logic [31:0] start_length;
    logic [95:0] joined;
    logic [31:0] appended;
    logic        ended;
    logic        good;
    logic        restart;

    fresh           = |colon;
    carried_leading = carried == MODE_LEADING + 7'(NAME_LENGTH);
    carried_trail   = carried == MODE_LENGTH_TRAIL;
    carried_digits  = {15'd0, carried > MODE_LENGTH_DIGITS && carried <= MODE_LENGTH_DIGITS + 7'd8};

    pending      = carry_scan((colon << 1) | {15'd0, carried_leading}, is_ws << 1) & in_beat;
    begin_value  = (pending & ~is_ws) | carried_digits;
    digit_run    = carry_scan(begin_value & is_digit, is_digit) & in_beat;
    after_digits = ((begin_value & ~is_digit) | ((digit_run << 1) & ~is_digit) | {15'd0, carried_trail}) & in_beat;
    trailing     = carry_scan(after_digits & is_ws, is_ws) & in_beat;
    finish       = ((after_digits & ~is_ws) | ((trailing << 1) & ~is_ws)) & in_beat;

    count = 5'($countones(digit_run));
    total = (|carried_digits ? 5'(carried - MODE_LENGTH_DIGITS) : 5'd0) + count;
    ended = |finish;
    restart = |(colon & last_byte);
    good  = |(finish & is_crlf) && (carried_trail || (total >= 5'd1 && total <= 5'd8));

    // Append the digit run to the value
    run_begin    = digit_run & ~(digit_run << 1);
    run_end      = digit_run & ~(digit_run >> 1);
    start_length = fresh ? 32'd0 : base_length;
    for (int p = 0; p < 16; p++)
      placed[4*(15 - p) +: 4] = digit_run[p] ? digit_value[4*p +: 4] : 4'd0;
    joined = {32'd0, placed};
    for (int p = 0; p < 16; p++)
      if (run_begin[p])
        joined = joined | ({64'd0, start_length} << (4 * (16 - p)));
    appended = 32'd0;
    for (int p = 0; p < 16; p++)
      if (run_end[p])
        appended = appended | 32'(joined >> (4 * (15 - p)));
    next_length  = |digit_run ? appended : start_length;
    next_invalid = fresh ? 1'b0 : base_invalid;
    if (((ended && !good) || total > 5'd8) && !restart)
      next_invalid = 1'b1;

    // Name the value state at the beat's end. A colon at the last byte opens a new value, which
    // replaces one carried into the beat and ended in it.
    if (restart)
      next_state = MODE_LEADING + 7'(NAME_LENGTH);
    else if (!(fresh || carried_leading || carried_trail || |carried_digits) || total > 5'd8 || ended)
      next_state = MODE_SKIP;
    else if (|(pending & last_byte & is_ws))
      next_state = MODE_LEADING + 7'(NAME_LENGTH);
    else if (|(digit_run & last_byte))
      next_state = MODE_LENGTH_DIGITS + 7'(total);
    else if (|(trailing & last_byte) || |(after_digits & last_byte & is_ws))
      next_state = MODE_LENGTH_TRAIL;
    else
      next_state = MODE_SKIP;
  end

endmodule
