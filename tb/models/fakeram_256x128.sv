// Context SRAM macro model

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  localparam int WIDTH = 128;

  logic [WIDTH-1:0] memory [256];

  // Planted stuck-at fault
  bit               fault_enable;
  logic [7:0]       fault_address;
  int               fault_bit;
  bit               fault_value;

  task automatic plant_fault(input logic [7:0] address, input int bit_index, input bit value);
    fault_address = address;
    fault_bit     = bit_index;
    fault_value   = value;
    fault_enable  = 1'b1;
  endtask

  task automatic clear_fault();
    fault_enable = 1'b0;
  endtask

  function automatic logic [WIDTH-1:0] stored(input logic [7:0] address, input logic [WIDTH-1:0] word);
    logic [WIDTH-1:0] result;
    result = word;
    if (fault_enable && address == fault_address)
      result[fault_bit] = fault_value;
    return result;
  endfunction

  function automatic logic [WIDTH-1:0] noise();
    logic [WIDTH-1:0] result;
    for (int i = 0; i < WIDTH; i += 32)
      result[i +: 32] = $urandom;
    return result;
  endfunction

  // Start with random contents; a run started with +sram128_fault plants bit 0 of address 0xA5
  // stuck at 1 in every instance, as the model of sign-off's simulations does
  initial begin
    fault_enable = 1'b0;
    if ($test$plusargs("sram128_fault"))
      plant_fault(8'hA5, 0, 1'b1);
    for (int i = 0; i < 256; i++)
      memory[i] = noise();
  end

  // Read before write, random data on an idle cycle
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= stored(addr_in, memory[addr_in]);
      if (we_in)
        memory[addr_in] <= stored(addr_in, wd_in);
    end else begin
      rd_out <= noise();
    end
  end

endmodule
