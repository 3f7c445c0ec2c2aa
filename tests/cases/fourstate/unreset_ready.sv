// Top with an unreset ready flop

module hfc_top #(parameter int URI_BANKS = 4) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   in_valid,
  output logic [3:0]   in_ready,
  input  logic [511:0] in_data,
  input  logic [35:0]  in_flow,
  input  logic [19:0]  in_bytes,
  input  logic [3:0]   in_sos,
  input  logic [3:0]   in_eos,
  input  logic [3:0]   in_new,
  input  logic [127:0] in_src,
  output logic [3:0]   vd_valid,
  input  logic [3:0]   vd_ready,
  output logic [191:0] vd_data,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  // Hold ready once a beat is offered, with no reset
  always_ff @(posedge clk)
    in_ready <= in_ready | in_valid;

  always_ff @(posedge clk)
    if (!rst_n) begin
      vd_valid <= '0;
      vd_data <= '0;
    end else begin
      vd_valid <= vd_ready & in_valid;
      vd_data <= in_data[191:0];
    end

  always_ff @(posedge reg_clk)
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= reg_req;
      reg_rdata <= reg_wdata;
    end

  always_ff @(negedge tck or negedge trst_n)
    if (!trst_n)
      tdo <= 1'b0;
    else
      tdo <= tdi & tms;

  assign scan_out = '0;

endmodule
