// Hash absorber testbench

module hash_tb;

  localparam logic [31:0] INIT32 = 32'h2B7E1516;
  localparam logic [15:0] INIT16 = 16'h6A09;
  localparam logic [255:0] KEYS32 = {32'hD3A2646C, 32'h165667B1, 32'h27D4EB2F, 32'hC2B2AE35,
                                     32'h5D2D1E2F, 32'hF39CC060, 32'h7F4A7C15, 32'h9E3779B9};
  localparam logic [127:0] KEYS16 = {16'h74B1, 16'hA659, 16'h1F2D, 16'hE4C3,
                                     16'h5B97, 16'hD2A5, 16'h3C6E, 16'h8F1B};

  logic [127:0] data;
  logic [31:0]  base32;
  logic [15:0]  base16;
  logic         second_active;
  logic [15:0]  first_mask, second_mask;
  logic [31:0]  uri_first, uri_second, host_first, host_second;
  logic [15:0]  agent_first, agent_second;
  int           errors;
  int           checks;

  hfc_field_hash u_uri (.data, .base(base32), .first_mask, .second_mask,
    .first_hash(uri_first), .second_hash(uri_second));

  hfc_field_hash #(.FOLD(1'b1)) u_host (.data, .base(base32), .first_mask,
    .second_mask, .first_hash(host_first),
    .second_hash(host_second));

  hfc_field_hash #(.WIDTH(16), .ROTATE(3), .INIT(INIT16), .KEYS(KEYS16)) u_agent (.data,
    .base(base16), .first_mask, .second_mask,
    .first_hash(agent_first), .second_hash(agent_second));

  // Absorb bytes one at a time
  function automatic logic [31:0] serial32(input logic [31:0] h, input logic [127:0] bytes,
                                           input int start, input int stop, input bit fold);
    logic [7:0]  value;
    logic [31:0] spread;
    for (int j = start; j <= stop; j++) begin
      value = bytes[8*j +: 8];
      if (fold && value >= 8'h41 && value <= 8'h5A)
        value = value | 8'h20;
      spread = '0;
      for (int k = 0; k < 8; k++)
        if (value[k])
          spread = spread ^ KEYS32[32*k +: 32];
      h = {h[26:0], h[31:27]} ^ spread;
    end
    return h;
  endfunction

  function automatic logic [15:0] serial16(input logic [15:0] h, input logic [127:0] bytes,
                                           input int start, input int stop);
    logic [15:0] spread;
    for (int j = start; j <= stop; j++) begin
      spread = '0;
      for (int k = 0; k < 8; k++)
        if (bytes[8*j + k])
          spread = spread ^ KEYS16[16*k +: 16];
      h = {h[12:0], h[15:13]} ^ spread;
    end
    return h;
  endfunction

  task automatic check32(input string name, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      if (errors < 10)
        $display("MISMATCH %s got %08x want %08x", name, got, want);
    end
  endtask

  initial begin
    int a, b, c, d;
    errors = 0;
    checks = 0;
    for (int trial = 0; trial < 4000; trial++) begin
      data   = {$urandom, $urandom, $urandom, $urandom};
      base32 = $urandom;
      base16 = 16'($urandom);
      a = $urandom_range(15);
      b = $urandom_range(15, a);
      c = $urandom_range(15);
      d = $urandom_range(15, c);
      second_active = trial % 5 != 0;
      first_mask    = 16'((32'h1 << (b + 1)) - (32'h1 << a));
      second_mask   = second_active ? 16'((32'h1 << (d + 1)) - (32'h1 << c)) : 16'h0;
      #1;
      check32("uri first", uri_first, serial32(base32, data, a, b, 1'b0));
      check32("host first", host_first, serial32(base32, data, a, b, 1'b1));
      check32("agent first", {16'h0, agent_first}, {16'h0, serial16(base16, data, a, b)});
      check32("uri second", uri_second, second_active ? serial32(INIT32, data, c, d, 1'b0) : INIT32);
      check32("agent second", {16'h0, agent_second}, {16'h0, second_active ? serial16(INIT16, data, c, d) : INIT16});
      if (trial % 1000 == 999)
        $display("hash: %0d trials, %0d checks, %0d errors", trial + 1, checks, errors);
    end
    if (errors == 0)
      $display("PASS hash absorber (%0d checks)", checks);
    else
      $display("FAIL hash absorber (%0d of %0d checks)", errors, checks);
    $finish;
  end

endmodule
