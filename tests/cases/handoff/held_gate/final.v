// Small block with a clock gate for the hand-off constraints check
module small_block (clk, enable, test_enable, data_in, data_out);
  input clk;
  input enable;
  input test_enable;
  input data_in;
  output data_out;
  wire gated_clk;
  wire d;
  wire q;

  ICGx1_ASAP7_75t_R clock_gate (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gated_clk));
  BUFx2_ASAP7_75t_R in_buffer (.A(data_in), .Y(d));
  DFFHQNx1_ASAP7_75t_R data_flop (.CLK(gated_clk), .D(d), .QN(q));
  BUFx2_ASAP7_75t_R out_buffer (.A(q), .Y(data_out));
endmodule
