// Time base

module hfc_time (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        preset_valid,
  input  logic [31:0] preset_time,
  output logic [31:0] tm_time
);

  logic [39:0] cycle_count;

  // Count every cycle of the ungated clock
  // A preset replaces only the unit count. The cycle within the unit runs on, so the scrub timers
  // and the phase of every unit boundary stay as they were.
  always_ff @(posedge clk) begin
    if (!rst_n)
      cycle_count <= '0;
    else if (preset_valid)
      cycle_count <= {preset_time, cycle_count[7:0] + 8'd1};
    else
      cycle_count <= cycle_count + 40'd1;
  end

  assign tm_time = cycle_count[39:8];

endmodule
