// SRAM models for activity

// Read data holds while the macro is not enabled, as in the macro itself, so that no
// toggling is invented on the read data in idle cycles
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  // Fill with random words
  initial
    for (int i = 0; i < 256; i++)
      memory[i] = {$urandom, $urandom, $urandom, $urandom};

  always @(posedge clk)
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end

endmodule

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

  // Fill with random words
  initial
    for (int i = 0; i < 256; i++)
      memory[i] = {$urandom, $urandom};

  always @(posedge clk)
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end

endmodule
