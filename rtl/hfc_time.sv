// Time base

module hfc_time (
  input  logic        clk,
  input  logic        rst_n,
  output logic [31:0] tm_time
);

  logic [39:0] cycle_count;

  // Count every cycle of the ungated clock
  always_ff @(posedge clk) begin
    if (!rst_n)
      cycle_count <= '0;
    else
      cycle_count <= cycle_count + 40'd1;
  end

  assign tm_time = cycle_count[39:8];

endmodule
