// Parser modes and scan functions

package hfc_parser_pkg;

  // Context mode codes
  localparam logic [6:0] MODE_REQUEST_START = 7'd0;
  localparam logic [6:0] MODE_METHOD        = 7'd1;
  localparam logic [6:0] MODE_URI           = 7'd2;
  localparam logic [6:0] MODE_VERSION       = 7'd3;
  localparam logic [6:0] MODE_LINE_START    = 7'd4;
  localparam logic [6:0] MODE_LINE_CR       = 7'd5;
  localparam logic [6:0] MODE_SKIP          = 7'd6;
  localparam logic [6:0] MODE_COLON         = 7'd8;
  localparam logic [6:0] MODE_LEADING       = 7'd12;
  localparam logic [6:0] MODE_HOST_VALUE    = 7'd16;
  localparam logic [6:0] MODE_AGENT_VALUE   = 7'd17;
  localparam logic [6:0] MODE_LENGTH_TRAIL  = 7'd18;
  localparam logic [6:0] MODE_CHUNKED_TRAIL = 7'd19;
  localparam logic [6:0] MODE_LENGTH_DIGITS = 7'd23;
  localparam logic [6:0] MODE_CHUNKED_MATCH = 7'd31;
  localparam logic [6:0] MODE_BODY          = 7'd40;
  localparam logic [6:0] MODE_CHUNK_DATA    = 7'd41;
  localparam logic [6:0] MODE_CHUNK_END     = 7'd42;
  localparam logic [6:0] MODE_CHUNK_END_LF  = 7'd43;
  localparam logic [6:0] MODE_CHUNK_EXT     = 7'd44;
  localparam logic [6:0] MODE_CHUNK_SIZE_CR = 7'd45;
  localparam logic [6:0] MODE_CHUNK_SIZE    = 7'd48;
  localparam logic [6:0] MODE_TRAILER_START = 7'd56;
  localparam logic [6:0] MODE_TRAILER_CR    = 7'd57;
  localparam logic [6:0] MODE_TRAILER_LINE  = 7'd58;
  localparam logic [6:0] MODE_LOST          = 7'd60;

  // Chunk size line ends
  localparam logic [2:0] SIZE_OPEN      = 3'd0;
  localparam logic [2:0] SIZE_EXTENSION = 3'd1;
  localparam logic [2:0] SIZE_LINE      = 3'd2;
  localparam logic [2:0] SIZE_CR        = 3'd3;
  localparam logic [2:0] SIZE_BAD       = 3'd4;

  // Header names
  localparam logic [1:0] NAME_HOST    = 2'd0;
  localparam logic [1:0] NAME_AGENT   = 2'd1;
  localparam logic [1:0] NAME_LENGTH  = 2'd2;
  localparam logic [1:0] NAME_CHUNKED = 2'd3;

  // Loop modes
  typedef enum logic [4:0] {
    LOOP_REQUEST_START,
    LOOP_REQUEST_LINE,
    LOOP_LINE_START,
    LOOP_LINE_CR,
    LOOP_LINE,
    LOOP_BODY,
    LOOP_CHUNK_DATA,
    LOOP_CHUNK_END,
    LOOP_CHUNK_END_LF,
    LOOP_CHUNK_SIZE,
    LOOP_CHUNK_EXT,
    LOOP_CHUNK_SIZE_CR,
    LOOP_TRAILER_START,
    LOOP_TRAILER_CR,
    LOOP_TRAILER_LINE,
    LOOP_LOST,
    LOOP_DECIDE_WAIT,
    LOOP_DECIDE_CONVERT
  } loop_mode_t;

  localparam logic [31:0] URI_INIT   = 32'h2B7E1516;
  localparam logic [31:0] HOST_INIT  = 32'h2B7E1516;
  localparam logic [15:0] AGENT_INIT = 16'h6A09;

  // Compare a byte with a lowercase name character
  function automatic logic name_byte(input logic [7:0] value, input logic [7:0] character);
    if (character >= 8'h61 && character <= 8'h7A)
      return (value | 8'h20) == character;
    return value == character;
  endfunction

  // Carry a set bit forward through kept positions
  function automatic logic [15:0] carry_scan(input logic [15:0] set, input logic [15:0] keep);
    logic [15:0] generate_bits;
    logic [15:0] keep_bits;
    logic [15:0] next_generate;
    logic [15:0] next_keep;
    generate_bits = set;
    keep_bits     = keep;
    for (int distance = 1; distance < 16; distance = distance * 2) begin
      next_generate = generate_bits;
      next_keep     = keep_bits;
      for (int p = distance; p < 16; p++) begin
        next_generate[p] = generate_bits[p] | (keep_bits[p] & generate_bits[p-distance]);
        next_keep[p]     = keep_bits[p] & keep_bits[p-distance];
      end
      generate_bits = next_generate;
      keep_bits     = next_keep;
    end
    return generate_bits;
  endfunction

  // Mark every position at or above the lowest set bit
  function automatic logic [15:0] at_or_above(input logic [15:0] bits);
    logic [15:0] result;
    result = bits;
    for (int distance = 1; distance < 16; distance = distance * 2)
      result = result | (result << distance);
    return result;
  endfunction

  // Mark every position at or below the highest set bit
  function automatic logic [15:0] at_or_below(input logic [15:0] bits);
    logic [15:0] result;
    result = bits;
    for (int distance = 1; distance < 16; distance = distance * 2)
      result = result | (result >> distance);
    return result;
  endfunction

  function automatic logic [15:0] lowest_one(input logic [15:0] bits);
    return bits & ~(at_or_above(bits) << 1);
  endfunction

  function automatic logic [15:0] highest_one(input logic [15:0] bits);
    return bits & ~(at_or_below(bits) >> 1);
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] one_hot);
    logic [3:0] result;
    result = 4'd0;
    for (int p = 0; p < 16; p++)
      if (one_hot[p])
        result = result | 4'(p);
    return result;
  endfunction

endpackage
