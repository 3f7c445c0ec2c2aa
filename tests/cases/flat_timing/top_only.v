// Top with one lane whose netlist is not given
module hfc_top (clk, in_valid, in_ready);
  input clk;
  input [3:0] in_valid;
  output [3:0] in_ready;

  hfc_lane u_lane0 (.clk(clk), .in_valid(in_valid[0]), .in_ready(in_ready[0]));
endmodule
