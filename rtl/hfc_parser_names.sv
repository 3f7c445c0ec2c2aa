// Parser name tables

module hfc_parser_names
  import hfc_parser_pkg::*;
(
  input  logic [127:0] data,
  input  logic [4:0]   bytes,
  output logic [15:0]  in_beat,
  output logic [15:0]  is_lf,
  output logic [15:0]  is_cr,
  output logic [15:0]  is_sp,
  output logic [15:0]  is_ws,
  output logic [15:0]  host_match,
  output logic [15:0]  agent_match,
  output logic [15:0]  host_prefix,
  output logic [15:0]  agent_prefix,
  output logic [15:0]  length_prefix,
  output logic [15:0]  chunked_prefix,
  output logic [15:0]  host_carry_done,
  output logic [15:0]  host_carry_part,
  output logic [15:0]  agent_carry_done,
  output logic [15:0]  agent_carry_part,
  output logic [15:0]  length_carry_part,
  output logic [17:0]  chunked_carry_done,
  output logic [17:0]  chunked_carry_part,
  output logic [15:0]  word_full,
  output logic [15:0]  word_prefix,
  output logic [7:0]   word_carry_done,
  output logic [7:0]   word_carry_part
);

  localparam logic [8*4-1:0]  HOST_NAME    = "host";
  localparam logic [8*10-1:0] AGENT_NAME   = "user-agent";
  localparam logic [8*14-1:0] LENGTH_NAME  = "content-length";
  localparam logic [8*17-1:0] CHUNKED_NAME = "transfer-encoding";
  localparam logic [8*7-1:0]  CHUNKED_WORD = "chunked";

  logic [7:0] value [16];

  function automatic logic [7:0] host_char(input int index);
    return HOST_NAME[8*(3 - index) +: 8];
  endfunction

  function automatic logic [7:0] agent_char(input int index);
    return AGENT_NAME[8*(9 - index) +: 8];
  endfunction

  function automatic logic [7:0] length_char(input int index);
    return LENGTH_NAME[8*(13 - index) +: 8];
  endfunction

  function automatic logic [7:0] chunked_char(input int index);
    return CHUNKED_NAME[8*(16 - index) +: 8];
  endfunction

  function automatic logic [7:0] word_char(input int index);
    return CHUNKED_WORD[8*(6 - index) +: 8];
  endfunction

  // Classify each byte
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      value[p]       = data[8*p +: 8];
      in_beat[p]     = 5'(p) < bytes;
      is_lf[p]       = in_beat[p] && value[p] == 8'h0A;
      is_cr[p]       = in_beat[p] && value[p] == 8'h0D;
      is_sp[p]       = in_beat[p] && value[p] == 8'h20;
      is_ws[p]       = in_beat[p] && (value[p] == 8'h20 || value[p] == 8'h09);
    end
  end

  // Match names at every line start
  always_comb begin
    for (int q = 0; q < 16; q++) begin
      host_match[q]     = q + 4 < 16 && 5'(q + 4) < bytes && value[(q + 4) % 16] == 8'h3A;
      agent_match[q]    = q + 10 < 16 && 5'(q + 10) < bytes && value[(q + 10) % 16] == 8'h3A;
      host_prefix[q]    = 5'(q) < bytes && bytes - 5'(q) <= 5'd4;
      agent_prefix[q]   = 5'(q) < bytes && bytes - 5'(q) <= 5'd10;
      length_prefix[q]  = 5'(q) < bytes && bytes - 5'(q) <= 5'd14;
      chunked_prefix[q] = 5'(q) < bytes;
      word_full[q]      = q + 7 <= 16 && 5'(q + 7) <= bytes;
      word_prefix[q]    = 5'(q) < bytes && bytes - 5'(q) < 5'd7;
      for (int i = 0; i < 17; i++) begin
        if (q + i < 16) begin
          if (i < 4 && !name_byte(value[q + i], host_char(i))) begin
            host_match[q] = 1'b0;
            if (5'(q + i) < bytes)
              host_prefix[q] = 1'b0;
          end
          if (i < 10 && !name_byte(value[q + i], agent_char(i))) begin
            agent_match[q] = 1'b0;
            if (5'(q + i) < bytes)
              agent_prefix[q] = 1'b0;
          end
          if (i < 14 && !name_byte(value[q + i], length_char(i)) && 5'(q + i) < bytes)
            length_prefix[q] = 1'b0;
          if (!name_byte(value[q + i], chunked_char(i)) && 5'(q + i) < bytes)
            chunked_prefix[q] = 1'b0;
          if (i < 7 && !name_byte(value[q + i], word_char(i))) begin
            word_full[q] = 1'b0;
            if (5'(q + i) < bytes)
              word_prefix[q] = 1'b0;
          end
        end
      end
    end
  end

  // Continue names and the chunked word from the previous beat
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      host_carry_done[k]   = k >= 1 && k <= 4 && 5'(4 - k) < bytes && value[(4 - k) & 15] == 8'h3A;
      host_carry_part[k]   = k >= 1 && k < 4 && bytes <= 5'(4 - k);
      agent_carry_done[k]  = k >= 1 && k <= 10 && 5'(10 - k) < bytes && value[(10 - k) & 15] == 8'h3A;
      agent_carry_part[k]  = k >= 1 && k < 10 && bytes <= 5'(10 - k);
      length_carry_part[k] = k >= 1 && k < 14 && bytes <= 5'(14 - k);
      for (int i = 0; i < 14; i++) begin
        if (i < 4 - k && !name_byte(value[i], host_char((k + i) % 4))) begin
          host_carry_done[k] = 1'b0;
          if (5'(i) < bytes)
            host_carry_part[k] = 1'b0;
        end
        if (i < 10 - k && !name_byte(value[i], agent_char((k + i) % 10))) begin
          agent_carry_done[k] = 1'b0;
          if (5'(i) < bytes)
            agent_carry_part[k] = 1'b0;
        end
        if (i < 14 - k && !name_byte(value[i], length_char((k + i) % 14)) && 5'(i) < bytes)
          length_carry_part[k] = 1'b0;
      end
    end
    for (int k = 0; k < 18; k++) begin
      chunked_carry_done[k] = k >= 2 && k <= 17 && 5'((17 - k) & 15) < bytes && value[(17 - k) & 15] == 8'h3A;
      chunked_carry_part[k] = k >= 1 && k < 17 && bytes <= 5'((17 - k) & 31);
      for (int i = 0; i < 16; i++) begin
        if (i < 17 - k && !name_byte(value[i], chunked_char((k + i) % 17))) begin
          chunked_carry_done[k] = 1'b0;
          if (5'(i) < bytes)
            chunked_carry_part[k] = 1'b0;
        end
      end
    end
    for (int j = 0; j < 8; j++) begin
      word_carry_done[j] = j >= 1 && j <= 6 && 5'(7 - j) <= bytes;
      word_carry_part[j] = j >= 1 && j <= 6 && bytes < 5'(7 - j);
      for (int i = 0; i < 7; i++) begin
        if (i < 7 - j && !name_byte(value[i], word_char((j + i) % 7))) begin
          word_carry_done[j] = 1'b0;
          if (5'(i) < bytes)
            word_carry_part[j] = 1'b0;
        end
      end
    end
  end

endmodule
