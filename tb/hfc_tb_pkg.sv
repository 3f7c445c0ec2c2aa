// Testbench types and reference arithmetic

package hfc_tb_pkg;

  // Register map
  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_WEIGHTS       = 8'h01;
  localparam logic [7:0] ADDR_T_CHALLENGE   = 8'h02;
  localparam logic [7:0] ADDR_T_LIMIT       = 8'h03;
  localparam logic [7:0] ADDR_T_DROP        = 8'h04;
  localparam logic [7:0] ADDR_HALF_LIFE     = 8'h05;
  localparam logic [7:0] ADDR_MBIST_CONTROL = 8'h06;
  localparam logic [7:0] ADDR_MBIST_STATUS  = 8'h07;
  localparam logic [7:0] ADDR_TIME          = 8'h08;

  localparam logic [31:0] ID_VALUE          = 32'h4846_4301;
  localparam logic [31:0] WEIGHTS_RESET     = 32'h0000_0101;
  localparam logic [31:0] T_CHALLENGE_RESET = 32'h0000_0100;
  localparam logic [31:0] T_LIMIT_RESET     = 32'h0000_0400;
  localparam logic [31:0] T_DROP_RESET      = 32'h0000_1000;
  localparam logic [31:0] HALF_LIFE_RESET   = 32'h0000_1414;

  // Test access port
  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_START  = 4'b0010;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b0011;
  localparam logic [3:0]  IR_BYPASS       = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE    = 32'h1484_6001;

  // Targets held by the figure checks
  localparam real MIN_LANE_BYTES_PER_CYCLE   = 12.8;
  localparam real LINE_RATE_SHARE            = 0.995;
  localparam real MAX_LANE_CYCLES_PER_VERDICT = 4.0;
  localparam int  MAX_VERDICT_LATENCY        = 14;

  // Requests a lane may hold with its verdicts refused, one of them overdrawn
  localparam int  MAX_REQUESTS_IN_FLIGHT     = 5;

  // Reset lengths and settling allowances
  localparam int CORE_RESET_CYCLES     = 8;
  localparam int REG_RESET_CYCLES      = 4;
  localparam int SWEEP_CYCLES          = 256;
  localparam int MBIST_DRAIN_CYCLES    = 64;
  localparam int CORE_RESET_ALLOWANCE  = 4;
  localparam int REG_RESET_ALLOWANCE   = 2;

  // Cycles from a request's end of headers until its verdict has been shown and taken, with the
  // two edges by which the lanes' reset follows rst_n and two more
  localparam int IN_FLIGHT_CYCLES      = MAX_VERDICT_LATENCY + 4;

  // Expected verdict check kinds
  localparam int CHECK_EXACT   = 0;
  localparam int CHECK_SHARED  = 1;
  localparam int CHECK_BOUNDED = 2;

  typedef struct {
    int           idle;
    int           phase;
    bit           is_new;
    bit           eos;
    bit           sos;
    int           bytes;
    logic [8:0]   flow;
    int           ends;
    logic [31:0]  src;
    logic [127:0] data;
  } beat_t;

  typedef struct {
    int          kind;
    logic [47:0] verdict;
    bit          rates_known;
    int          client_rate;
    int          uri_rate;
    int          low;
    int          high;
    longint      end_earliest;
    longint      end_latest;
  } expected_t;

  typedef struct {
    logic [7:0]  addr;
    logic [31:0] data;
  } register_write_t;

  typedef struct {
    int          lane;
    int          flow;
    logic [31:0] src;
    string       uri;
    string       host;
    string       agent;
    string       extra;
    string       body;
    bit          reopen;
    int          segment_size;
    int          later_segment_size;
    int          beat_size;
    int          gap;
    int          kind;
    logic [31:0] now;
    longint      end_earliest;
    longint      end_latest;
  } request_t;

  // Unpack one line of a beats file
  function automatic beat_t unpack_beat(input logic [255:0] line);
    beat_t beat;
    beat.idle   = int'(line[255:240]);
    beat.phase  = int'(line[238:232]);
    beat.is_new = line[226];
    beat.eos    = line[225];
    beat.sos    = line[224];
    beat.bytes  = int'(line[223:208]);
    beat.flow   = line[200:192];
    beat.ends   = int'(line[191:176]);
    beat.src    = line[159:128];
    beat.data   = line[127:0];
    return beat;
  endfunction

  function automatic logic [31:0] rotl32(input logic [31:0] value, input int amount);
    int n;
    n = amount % 32;
    if (n == 0)
      return value;
    return (value << n) | (value >> (32 - n));
  endfunction

  function automatic logic [15:0] rotl16(input logic [15:0] value, input int amount);
    int n;
    n = amount % 16;
    if (n == 0)
      return value;
    return (value << n) | (value >> (16 - n));
  endfunction

  // Field hashes
  function automatic logic [31:0] hash32_byte(input logic [31:0] state, input logic [7:0] value);
    logic [31:0] keys [8];
    logic [31:0] mix;
    keys = '{32'h9E3779B9, 32'h7F4A7C15, 32'hF39CC060, 32'h5D2D1E2F,
             32'hC2B2AE35, 32'h27D4EB2F, 32'h165667B1, 32'hD3A2646C};
    mix = '0;
    for (int j = 0; j < 8; j++)
      if (value[j])
        mix ^= keys[j];
    return rotl32(state, 5) ^ mix;
  endfunction

  function automatic logic [15:0] hash16_byte(input logic [15:0] state, input logic [7:0] value);
    logic [15:0] keys [8];
    logic [15:0] mix;
    keys = '{16'h8F1B, 16'h3C6E, 16'hD2A5, 16'h5B97, 16'hE4C3, 16'h1F2D, 16'hA659, 16'h74B1};
    mix = '0;
    for (int j = 0; j < 8; j++)
      if (value[j])
        mix ^= keys[j];
    return rotl16(state, 3) ^ mix;
  endfunction

  function automatic logic [31:0] hash32(input string text, input bit fold);
    logic [31:0] state;
    logic [7:0]  value;
    state = 32'h2B7E1516;
    for (int i = 0; i < text.len(); i++) begin
      value = text[i];
      if (fold && value >= "A" && value <= "Z")
        value = value + 8'd32;
      state = hash32_byte(state, value);
    end
    return state;
  endfunction

  function automatic logic [15:0] hash16(input string text);
    logic [15:0] state;
    state = 16'h6A09;
    for (int i = 0; i < text.len(); i++)
      state = hash16_byte(state, text[i]);
    return state;
  endfunction

  // Place a source and Host in the client table
  function automatic logic [31:0] client_key(input logic [31:0] src, input logic [31:0] host_hash);
    return src ^ rotl32(host_hash, 16);
  endfunction

  function automatic logic [7:0] client_set(input logic [31:0] key);
    return key[7:0] ^ key[15:8];
  endfunction

  // Give the decay shift of a stored count, times in units of 256 cycles
  function automatic int decay_shift(input logic [31:0] now, input logic [23:0] stamp, input int half_life);
    logic [23:0] elapsed;
    logic [31:0] then_time;
    logic [31:0] difference;
    int          k;
    k = half_life - 8;
    elapsed = now[23:0] - stamp;
    then_time = now - {8'd0, elapsed};
    difference = (now >> k) - (then_time >> k);
    if (k > 0)
      difference = difference & ((32'd1 << (32 - k)) - 32'd1);
    return (difference > 32'd16) ? 16 : int'(difference);
  endfunction

  function automatic int saturate16(input longint value);
    return (value > 65535) ? 65535 : int'(value);
  endfunction

  function automatic int clamp_half_life(input int value);
    if (value < 8)
      return 8;
    if (value > 35)
      return 35;
    return value;
  endfunction

  // Score and action
  function automatic int score_of(input int w_client, input int w_uri, input int client_rate, input int uri_rate);
    return saturate16(longint'(w_client) * client_rate + longint'(w_uri) * uri_rate);
  endfunction

  function automatic logic [1:0] action_of(input int score, input int t_challenge, input int t_limit, input int t_drop);
    if (score >= t_drop)
      return 2'd3;
    if (score >= t_limit)
      return 2'd2;
    if (score >= t_challenge)
      return 2'd1;
    return 2'd0;
  endfunction

  function automatic logic [47:0] make_verdict(input logic [8:0] flow, input int seq, input logic [1:0] action,
                                               input int score, input logic [15:0] agent);
    return {flow, 5'(seq), action, 16'(score), agent};
  endfunction

  function automatic string verdict_text(input logic [47:0] verdict);
    return $sformatf("flow %0d seq %0d action %0d score %0d agent %04h",
                     verdict[47:39], verdict[38:34], verdict[33:32], verdict[31:16], verdict[15:0]);
  endfunction

endpackage
