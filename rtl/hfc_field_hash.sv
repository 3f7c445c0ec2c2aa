// Field hash absorber

module hfc_field_hash #(
  parameter int                 WIDTH  = 32,
  parameter int                 ROTATE = 5,
  parameter logic [WIDTH-1:0]   INIT   = 32'h2B7E1516,
  parameter logic [8*WIDTH-1:0] KEYS   = {32'hD3A2646C, 32'h165667B1, 32'h27D4EB2F, 32'hC2B2AE35,
                                          32'h5D2D1E2F, 32'hF39CC060, 32'h7F4A7C15, 32'h9E3779B9},
  parameter bit                 FOLD   = 1'b0
) (
  input  logic [127:0]      data,
  input  logic [WIDTH-1:0]  base,
  input  logic [15:0]       first_mask,
  input  logic [15:0]       second_mask,
  output logic [WIDTH-1:0]  first_hash,
  output logic [WIDTH-1:0]  second_hash
);

  logic [7:0]       byte_value [16];
  logic [WIDTH-1:0] spread [16];
  logic [WIDTH-1:0] prefix [17];
  logic [WIDTH-1:0] ending [16];
  logic [15:0]      first_begin;
  logic [15:0]      first_finish;
  logic [15:0]      second_begin;
  logic [15:0]      second_finish;
  logic [WIDTH-1:0] first_head;
  logic [WIDTH-1:0] second_head;
  logic [WIDTH-1:0] first_tail;
  logic [WIDTH-1:0] second_tail;
  logic [WIDTH-1:0] first_total;
  logic [WIDTH-1:0] second_total;

  function automatic logic [WIDTH-1:0] rotate_left(input logic [WIDTH-1:0] value, input int amount);
    logic [2*WIDTH-1:0] doubled;
    doubled = {value, value} << (amount % WIDTH);
    return doubled[2*WIDTH-1:WIDTH];
  endfunction

  // Mark the ends of a run
  function automatic logic [15:0] lowest(input logic [15:0] bits);
    return bits & ~(bits << 1);
  endfunction

  function automatic logic [15:0] highest(input logic [15:0] bits);
    return bits & ~(bits >> 1);
  endfunction

  // Spread each byte to its place in the beat
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      byte_value[j] = data[8*j +: 8];
      if (FOLD && byte_value[j] >= 8'h41 && byte_value[j] <= 8'h5A)
        byte_value[j] = byte_value[j] | 8'h20;
      spread[j] = '0;
      for (int k = 0; k < 8; k++)
        if (byte_value[j][k])
          spread[j] = spread[j] ^ KEYS[WIDTH*k +: WIDTH];
      spread[j] = rotate_left(spread[j], ROTATE * (15 - j));
    end
  end

  // Sum every prefix of the beat
  always_comb begin
    logic [WIDTH-1:0] level [17];
    for (int k = 0; k < 17; k++)
      level[k] = k == 0 ? '0 : spread[k-1];
    for (int distance = 1; distance < 17; distance = distance * 2)
      for (int k = 16; k >= distance; k--)
        level[k] = level[k] ^ level[k-distance];
    for (int k = 0; k < 17; k++)
      prefix[k] = level[k];
    for (int j = 0; j < 16; j++)
      ending[j] = rotate_left(prefix[j+1], WIDTH - (ROTATE * (15 - j)) % WIDTH);
  end

  // Mark the ends of each run
  assign first_begin   = lowest(first_mask);
  assign first_finish  = highest(first_mask);
  assign second_begin  = lowest(second_mask);
  assign second_finish = highest(second_mask);

  // Select the run terms one-hot, then align them to the run end
  always_comb begin
    first_head   = '0;
    second_head  = '0;
    first_tail   = '0;
    second_tail  = '0;
    first_total  = '0;
    second_total = '0;
    for (int j = 0; j < 16; j++) begin
      if (first_begin[j])
        first_head = first_head | (rotate_left(base, ROTATE * (16 - j)) ^ prefix[j]);
      if (second_begin[j])
        second_head = second_head | (rotate_left(INIT, ROTATE * (16 - j)) ^ prefix[j]);
      if (first_finish[j])
        first_tail = first_tail | ending[j];
      if (second_finish[j])
        second_tail = second_tail | ending[j];
    end
    for (int j = 0; j < 16; j++) begin
      if (first_finish[j])
        first_total = first_total | rotate_left(first_head, WIDTH - (ROTATE * (15 - j)) % WIDTH);
      if (second_finish[j])
        second_total = second_total | rotate_left(second_head, WIDTH - (ROTATE * (15 - j)) % WIDTH);
    end
    first_total  = first_total ^ first_tail;
    second_total = second_total ^ second_tail;
  end

  assign first_hash  = |first_mask ? first_total : base;
  assign second_hash = |second_mask ? second_total : INIT;

endmodule
