// Four-state reset testbench

`timescale 1ns/1ps

module fourstate_tb;

  localparam real CLK_PERIOD       = 1.0;
  localparam real REG_CLK_PERIOD   = 20.0;
  localparam real TCK_PERIOD       = 10.0;
  localparam int  RESET_CYCLES     = 8;
  localparam int  REG_RESET_CYCLES = 4;
  localparam real TAP_RESET_NS     = 10.0;
  localparam int  WATCH_CYCLES     = 2000;
  localparam int  READY_CYCLES     = 320;
  localparam logic [31:0] ID_REGISTER = 32'h4846_4301;
  localparam logic [31:0] IDCODE      = 32'h1484_6001;

  // CR is spelled in octal, because the string escapes have no \r
  localparam string REQUEST = "GET /fourstate HTTP/1.1\015\nHost: example\015\n\015\n";

  logic         clk = 1'b0;
  logic         rst_n;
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
  logic [3:0]   vd_ready = '1;
  logic [191:0] vd_data;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         tck = 1'b0;
  logic         trst_n;
  logic         tms = 1'b0;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [39:0]  scan_in = '0;
  logic [39:0]  scan_out;

  hfc_top dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;
  always #(TCK_PERIOD / 2) tck = ~tck;

  // Assert the resets from an unknown start, so that asynchronous resets see an edge
  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
  end

  // Release each reset after its minimum length
  logic core_released = 1'b0;
  logic port_released = 1'b0;
  logic tap_released = 1'b0;

  initial begin
    #(TAP_RESET_NS);
    trst_n = 1'b1;
    tap_released = 1'b1;
    $display("%0.1f ns: trst_n released after %0.1f ns", $realtime, TAP_RESET_NS);
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_released = 1'b1;
    $display("%0.1f ns: rst_n released after %0d clk cycles", $realtime, RESET_CYCLES);
  end

  initial begin
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    port_released = 1'b1;
    $display("%0.1f ns: reg_rst_n released after %0d reg_clk cycles", $realtime, REG_RESET_CYCLES);
  end

  // Count the unknown cycles of each output after its own reset
  int in_ready_x, vd_valid_x, reg_ack_x, tdo_x, scan_out_x, vd_data_x, reg_rdata_x;
  int verdict_data_x;
  int in_ready_first = -1;
  int vd_valid_first = -1;
  int reg_ack_first = -1;
  int tdo_first = -1;
  int scan_out_first = -1;
  logic [3:0]  in_ready_bits = '0;
  logic [3:0]  vd_valid_bits = '0;
  logic [39:0] scan_out_bits = '0;
  int watched = 0;
  int ready_cycle = -1;
  int verdicts [4] = '{0, 0, 0, 0};

  function automatic logic [63:0] unknown_bits(input logic [63:0] value);
    logic [63:0] bits;
    for (int bit_index = 0; bit_index < 64; bit_index++)
      bits[bit_index] = $isunknown(value[bit_index]);
    return bits;
  endfunction

  always @(negedge clk) begin
    if (core_released) begin
      watched++;
      if ($isunknown(in_ready)) begin
        in_ready_x++;
        in_ready_bits |= unknown_bits(in_ready);
        if (in_ready_first < 0) in_ready_first = watched;
      end
      if ($isunknown(vd_valid)) begin
        vd_valid_x++;
        vd_valid_bits |= unknown_bits(vd_valid);
        if (vd_valid_first < 0) vd_valid_first = watched;
      end
      if ($isunknown(scan_out)) begin
        scan_out_x++;
        scan_out_bits |= unknown_bits(scan_out);
        if (scan_out_first < 0) scan_out_first = watched;
      end
      if ($isunknown(vd_data))
        vd_data_x++;
      for (int lane = 0; lane < 4; lane++)
        if (vd_valid[lane] === 1'b1 && $isunknown(vd_data[48 * lane +: 48])) begin
          verdict_data_x++;
          $display("%0.1f ns: lane %0d verdict with unknown bits: %h", $realtime, lane, vd_data[48 * lane +: 48]);
        end
      if ($isunknown(vd_data) && verdict_data_x == 0 && vd_data_x <= 4)
        $display("%0.1f ns: vd_data unknown, vd_valid %b: %h", $realtime, vd_valid, vd_data);
      if (ready_cycle < 0 && in_ready === 4'hF)
        ready_cycle = watched;
      for (int lane = 0; lane < 4; lane++)
        if (vd_valid[lane] === 1'b1)
          verdicts[lane]++;
      if (watched % 500 == 0)
        $display("%0d cycles after rst_n, in_ready %b, vd_valid %b, reg_ack %b, tdo %b", watched, in_ready, vd_valid,
                 reg_ack, tdo);
    end
    if (core_released && port_released) begin
      if ($isunknown(reg_ack)) begin
        reg_ack_x++;
        if (reg_ack_first < 0) reg_ack_first = watched;
      end
      if ($isunknown(reg_rdata))
        reg_rdata_x++;
    end
    if (tap_released && $isunknown(tdo)) begin
      tdo_x++;
      if (tdo_first < 0) tdo_first = watched;
    end
  end

  // Send one short request on a lane, each beat held until in_ready takes it
  bit sent [4] = '{0, 0, 0, 0};

  task automatic send_request(input int lane);
    int length;
    int waited;
    length = REQUEST.len();
    for (int first = 0; first < length; first += 16) begin
      @(negedge clk);
      in_valid[lane] = 1'b1;
      for (int index = 0; index < 16; index++)
        in_data[128 * lane + 8 * index +: 8] = first + index < length ? REQUEST[first + index] : 8'h00;
      in_bytes[5 * lane +: 5] = length - first < 16 ? length - first : 16;
      in_flow[9 * lane +: 9] = 9'(lane + 1);
      in_sos[lane] = first == 0;
      in_eos[lane] = first + 16 >= length;
      in_new[lane] = first == 0;
      in_src[32 * lane +: 32] = 32'h0A00_0001 + lane;
      waited = 0;
      while (in_ready[lane] !== 1'b1 && waited < READY_CYCLES) begin
        @(negedge clk);
        waited++;
      end
      if (waited == READY_CYCLES) begin
        in_valid[lane] = 1'b0;
        $display("lane %0d: beat at byte %0d not taken in %0d cycles", lane, first, READY_CYCLES);
        return;
      end
    end
    @(negedge clk);
    in_valid[lane] = 1'b0;
    sent[lane] = 1'b1;
    $display("%0.1f ns: lane %0d request of %0d bytes sent", $realtime, lane, length);
  endtask

  // Read one register through the four-phase handshake
  logic [31:0] register_value = 'x;
  bit          register_done = 1'b0;

  task automatic read_register(input logic [7:0] address);
    int waited;
    @(negedge reg_clk);
    reg_addr = address;
    reg_we = 1'b0;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 16) begin
      @(negedge reg_clk);
      waited++;
    end
    register_value = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && waited < 32) begin
      @(negedge reg_clk);
      waited++;
    end
    register_done = waited < 32 && register_value !== 'x;
    $display("%0.1f ns: register 0x%02h read as 0x%08h", $realtime, address, register_value);
  endtask

  // Shift IDCODE out of the TAP, which selects it after reset
  logic [31:0] idcode_value = 'x;

  task automatic tap_step(input logic tms_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic read_idcode();
    logic ignored;
    tap_step(1'b0, ignored);
    tap_step(1'b1, ignored);
    tap_step(1'b0, ignored);
    tap_step(1'b0, ignored);
    for (int index = 0; index < 32; index++)
      tap_step(index == 31, idcode_value[index]);
    tap_step(1'b1, ignored);
    tap_step(1'b0, ignored);
    $display("%0.1f ns: IDCODE read as 0x%08h", $realtime, idcode_value);
  endtask

  // Exercise every port once the lanes are ready
  initial begin
    wait (core_released && port_released && tap_released);
    wait (ready_cycle >= 0 || watched == READY_CYCLES);
    if (ready_cycle < 0)
      $display("in_ready not 1 on every lane within %0d cycles, so no traffic is sent", READY_CYCLES);
    else
      fork
        send_request(0);
        send_request(1);
        send_request(2);
        send_request(3);
        read_register(8'h00);
        read_idcode();
      join
  end

  // Report each output and judge the control outputs
  task automatic report(input string name, input int cycles, input int first, input string bits, input bit control);
    if (cycles == 0)
      $display("%s known in every cycle after its reset", name);
    else
      $display("%s X in %0d of %0d cycles%s%s%s", name, cycles, WATCH_CYCLES,
               first < 0 ? "" : $sformatf(", first %0d cycles after rst_n", first), bits,
               control ? "" : " (data, not judged)");
  endtask

  // A stitched netlist ends its chains on functional flops, so scan_out is data there
  initial begin
    int unknown;
    int misses;
    bit stitched;
    stitched = $test$plusargs("scan_stitched");
    wait (core_released && port_released && tap_released);
    wait (watched == WATCH_CYCLES);
    report("in_ready", in_ready_x, in_ready_first, $sformatf(", bits %b", in_ready_bits), 1);
    report("vd_valid", vd_valid_x, vd_valid_first, $sformatf(", bits %b", vd_valid_bits), 1);
    report("reg_ack", reg_ack_x, reg_ack_first, "", 1);
    report("tdo", tdo_x, tdo_first, "", 1);
    report("scan_out", scan_out_x, scan_out_first, $sformatf(", bits %h", scan_out_bits), !stitched);
    report("vd_data", vd_data_x, -1, "", 0);
    report("reg_rdata", reg_rdata_x, -1, "", 0);
    $display("vd_data X in %0d cycles with vd_valid", verdict_data_x);
    if (ready_cycle < 0)
      $display("in_ready not 1 on every lane within %0d cycles", WATCH_CYCLES);
    else
      $display("in_ready 1 on every lane %0d cycles after rst_n", ready_cycle);

    // Require the traffic to have reached every port, so that the outputs were seen in use
    misses = 0;
    for (int lane = 0; lane < 4; lane++) begin
      $display("lane %0d: request %s, %0d verdict cycles", lane, sent[lane] ? "sent" : "not sent", verdicts[lane]);
      misses += !sent[lane] || verdicts[lane] == 0;
    end
    if (!register_done || register_value !== ID_REGISTER) begin
      $display("register read missed: 0x%08h, expected 0x%08h", register_value, ID_REGISTER);
      misses++;
    end
    if (idcode_value !== IDCODE) begin
      $display("IDCODE read missed: 0x%08h, expected 0x%08h", idcode_value, IDCODE);
      misses++;
    end

    unknown = (in_ready_x != 0) + (vd_valid_x != 0) + (reg_ack_x != 0) + (tdo_x != 0) + (!stitched && scan_out_x != 0);
    unknown += verdict_data_x != 0;
    if (unknown != 0)
      $error("FOURSTATE FAIL: %0d control outputs or verdicts unknown after reset", unknown);
    else if (misses != 0)
      $error("FOURSTATE FAIL: %0d of 6 accesses missed, so the outputs were not seen in use", misses);
    else
      $display("FOURSTATE PASS: no control output unknown in %0d cycles after reset, with traffic on every lane",
               WATCH_CYCLES);
    $finish;
  end

endmodule
