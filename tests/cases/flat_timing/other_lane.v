// Netlist that holds no hfc_lane module
module hfc_spare (A, Y);
  input A;
  output Y;

  BUFx2_ASAP7_75t_R u_buffer (.A(A), .Y(Y));
endmodule
