// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  // Read the chain lengths, polarities and clocks traced from the netlist
  `include "chains.svh"

  localparam real PERIOD  = 10.0;
  localparam int  PATTERN = 256;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    return longest;
  endfunction

  localparam int SHIFTS = longest_chain() + PATTERN;

  // Hold the functional resets off, so that only test_mode and scan_en open the clock gates
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef HFC_TOP
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b1;
  logic [3:0]   in_valid = '0;
  logic [3:0]   in_ready;
  logic [511:0] in_data = '0;
  logic [35:0]  in_flow = '0;
  logic [19:0]  in_bytes = '0;
  logic [3:0]   in_sos = '0;
  logic [3:0]   in_eos = '0;
  logic [3:0]   in_new = '0;
  logic [127:0] in_src = '0;
  logic [3:0]   vd_valid;
  logic [3:0]   vd_ready = '0;
  logic [191:0] vd_data;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         tck = 1'b0;
  logic         trst_n = 1'b0;
  logic         tms = 1'b0;
  logic         tdi = 1'b0;
  logic         tdo;

  hfc_top dut (.*);
`else
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [127:0] in_data = '0;
  logic [8:0]   in_flow = '0;
  logic [4:0]   in_bytes = '0;
  logic         in_sos = 1'b0;
  logic         in_eos = 1'b0;
  logic         in_new = 1'b0;
  logic [31:0]  in_src = '0;
  logic         rq_uri_valid;
  logic         rq_uri_ready = 1'b0;
  logic [31:0]  rq_uri_hash;
  logic         rq_cl_valid;
  logic [8:0]   rq_cl_flow;
  logic [4:0]   rq_cl_seq;
  logic [15:0]  rq_cl_ua;
  logic [15:0]  rq_cl_rate;
  logic         rq_done = 1'b0;
  logic [5:0]   cfg_half_life = '0;
  logic [31:0]  tm_time = '0;
  logic         mbist_en = 1'b0;
  logic         mbist_start = 1'b0;
  logic         mbist_done;
  logic [3:0]   mbist_fail;

  hfc_lane dut (.*);
`endif

  // Draw a pseudo-random stream for each chain
  logic pattern [CHAINS][SHIFTS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h2545_F491 ^ (chain * 32'h9E37_79B9);
      for (int shift = 0; shift < SHIFTS; shift++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][shift] = state[0];
      end
    end
  end

  int first_known [CHAINS];
  int matched [CHAINS];
  int wrong [CHAINS];
  int failed_chains;

  // Pulse one clock, so that a chain shifts only if it is on that clock
  task automatic pulse(input int clock);
    #(PERIOD / 2);
    if (clock == 0)
      clk = 1'b1;
`ifdef HFC_TOP
    else
      reg_clk = 1'b1;
`endif
    #(PERIOD / 2);
    clk = 1'b0;
`ifdef HFC_TOP
    reg_clk = 1'b0;
`endif
  endtask

  // Shift the chains of one clock and compare each bit after the chain's traced length
  task automatic shift_chains(input int clock, input string name);
    int chains_on_clock;
    chains_on_clock = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (CHAIN_CLOCK[chain] == clock)
        chains_on_clock++;
    if (chains_on_clock == 0)
      return;
    $display("Shifting %0d chains on %s for %0d cycles of %0.1f ns, test_mode 1, scan_en 1, other clocks stopped",
             chains_on_clock, name, SHIFTS, PERIOD);
    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int expected_at;
        if (CHAIN_CLOCK[chain] != clock)
          continue;
        expected_at = shift - CHAIN_LENGTH[chain];
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain]))
          first_known[chain] = shift;
        if (expected_at >= 0) begin
          if (scan_out[chain] === (pattern[chain][expected_at] ^ CHAIN_INVERTS[chain]))
            matched[chain]++;
          else
            wrong[chain]++;
        end
        scan_in[chain] = pattern[chain][shift];
      end
      pulse(clock);
      if (shift % 256 == 0)
        $display("%s shift %0d", name, shift);
    end
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_known[chain] = -1;
      matched[chain] = 0;
      wrong[chain] = 0;
    end

    // Let the resets settle while the clocks stand still
    #(PERIOD);
    shift_chains(0, "clk");
    shift_chains(1, "reg_clk");

    // Report each chain
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic passed;
      passed = CHAIN_CLOCK[chain] >= 0 && first_known[chain] == CHAIN_LENGTH[chain] && wrong[chain] == 0
               && matched[chain] >= PATTERN;
      if (!passed)
        failed_chains++;
      $display("chain %0d: %0d flops traced, on %s, %s, %0d bits as expected, %0d wrong: %s", chain,
               CHAIN_LENGTH[chain], CHAIN_CLOCK[chain] == 0 ? "clk" : CHAIN_CLOCK[chain] == 1 ? "reg_clk" : "no clock",
               first_known[chain] < 0 ? "no known bit out" : $sformatf("first known bit after %0d shifts",
               first_known[chain]), matched[chain], wrong[chain], passed ? "pass" : "FAIL");
    end
    if (failed_chains != 0)
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAINS);
    else
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
