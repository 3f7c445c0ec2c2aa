// Context SRAM model for sign-off's simulations of the top (RTL, gates and activity).
// It behaves as the kit's model does there: a write stores its word, a read or a write gives the
// word held before it, and an idle cycle gives an unknown word. A run started with +sram128_fault
// plants a stuck-at-1 bit (bit 0 of address 0xA5) in every instance, which the memory test must
// report; no other run has it.

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];
  bit           fault_enable;

  initial fault_enable = $test$plusargs("sram128_fault") != 0;

  function automatic logic [127:0] stored(input logic [7:0] address, input logic [127:0] word);
    logic [127:0] result;
    result = word;
    if (fault_enable && address == 8'hA5)
      result[0] = 1'b1;
    return result;
  endfunction

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= stored(addr_in, memory[addr_in]);
      if (we_in)
        memory[addr_in] <= wd_in;
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
