// Test access port and MBIST testbench

`timescale 1ns / 1ps

module tb_tap;


  localparam int BANKS = 4;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        tck = 1'b0;
  logic        trst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        test_mode = 1'b0;

  logic        tap_start;
  logic        register_start = 1'b0;
  logic        lane_start;
  logic        mbist_en;
  logic [3:0]  lane_done = '0;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic [63:0] bist_wdata;
  logic [64*BANKS-1:0] bank_rdata;
  logic [19:0] fail;
  logic        busy;
  logic        done;
  logic        status_request;
  logic        status_ack;
  logic [21:0] status_word;
  logic [BANKS-1:0] available;
  logic [4*BANKS-1:0] result_lanes;
  logic [16*BANKS-1:0] result_base;
  logic [8*BANKS-1:0] result_rank;
  logic [BANKS-1:0] dirty;

  int errors = 0;
  int checks = 0;

  always #0.5 clk = !clk;

  hfc_tap dut_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .test_mode   (test_mode),
    .mbist_start    (tap_start),
    .status_request (status_request),
    .status_ack     (status_ack),
    .status_word    (status_word)
  );

  hfc_mbist_ctrl #(.BANKS(BANKS)) dut_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .register_start (register_start),
    .tap_start      (tap_start),
    .lane_start     (lane_start),
    .mbist_en       (mbist_en),
    .lane_done      (lane_done),
    .lane_fail      (16'h0000),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wdata     (bist_wdata),
    .bank_rdata     (bank_rdata),
    .fail           (fail),
    .busy           (busy),
    .done           (done),
    .status_request (status_request),
    .status_ack     (status_ack),
    .status_word    (status_word)
  );

  // Offer a grant to every available bank while grant_on is set, as the crossbar would
  logic        grant_on = 1'b0;
  logic [31:0] grant_hash;

  always @(posedge clk)
    grant_hash <= $urandom;

  for (genvar i = 0; i < BANKS; i++) begin : g_bank
    hfc_uri_bank u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_mode     (test_mode),
      .scan_en       (1'b0),
      .mbist_en      (mbist_en),
      .half_life     (6'd20),
      .tm_time       (32'h0000_0100),
      .pending       (grant_on),
      .available     (available[i]),
      .grant_valid   (grant_on && available[i]),
      .grant_lanes   (4'b0001),
      .grant_pointer (2'd0),
      .grant_hash    ({grant_hash[31:2], 2'(i)}),
      .result_lanes  (result_lanes[4*i +: 4]),
      .result_base   (result_base[16*i +: 16]),
      .result_rank   (result_rank[8*i +: 8]),
      .bist_ce       (bist_ce),
      .bist_we       (bist_we),
      .bist_addr     (bist_addr),
      .bist_wdata    (bist_wdata),
      .bist_rdata    (bank_rdata[64*i +: 64])
    );

    assign dirty[i] = |{u_bank.u_sram.u_macro.memory[0], u_bank.u_sram.u_macro.memory[77],
                        u_bank.u_sram.u_macro.memory[200], u_bank.u_sram.u_macro.memory[255]};
  end

  // Expect no functional access at a bank wrapper that has taken its BIST port
  int switch_errors = 0;

  for (genvar i = 0; i < BANKS; i++) begin : g_switch_check
    always @(posedge g_bank[i].u_bank.engine_clk) begin
      if (g_bank[i].u_bank.u_sram.mbist_en && g_bank[i].u_bank.u_sram.ce) begin
        if (switch_errors == 0)
          $display("ERROR: functional access to bank %0d while it takes the BIST port", i);
        switch_errors++;
        errors++;
      end
    end
  end

  // Stand in for the lanes' engines
  always @(posedge clk) begin
    if (!lane_start)
      lane_done <= '0;
    else if (mbist_en && $urandom_range(0, 300) == 0)
      lane_done <= 4'hF;
  end

  // One tck cycle, sampling tdo before the rising edge
  task automatic tck_cycle(input bit mode_select, input bit data_in, output bit data_out);
    tms = mode_select;
    tdi = data_in;
    #5;
    data_out = tdo;
    tck = 1'b1;
    #5;
    tck = 1'b0;
  endtask

  task automatic move(input bit mode_select);
    bit unused;
    tck_cycle(mode_select, 1'b0, unused);
  endtask

  // Shift a register from Run-Test/Idle and return to it
  task automatic shift(input bit instruction, input logic [63:0] value, input int length, output logic [63:0] captured);
    bit out_bit;
    captured = '0;
    move(1'b1);
    if (instruction)
      move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < length; i++) begin
      tck_cycle(i == length - 1, value[i], out_bit);
      captured[i] = out_bit;
    end
    move(1'b1);
    move(1'b0);
  endtask

  task automatic expect_value(input logic [63:0] value, input logic [63:0] want, input string what);
    checks++;
    if (value != want) begin
      $display("ERROR: %s: %h, expected %h", what, value, want);
      errors++;
    end
  endtask

  task automatic run_mbist(input string what, input logic [19:0] want_fail);
    logic [63:0] value;
    int guard;
    shift(1'b1, 64'h2, 4, value);
    shift(1'b0, 64'h1, 1, value);
    guard = 0;
    while (!done && guard < 20000) begin
      @(posedge clk);
      guard++;
    end
    if (!done) begin
      $display("ERROR: %s: MBIST did not finish", what);
      errors++;
    end
    $display("tb_tap: %s finished %0d cycles after the start crossed", what, guard);
    repeat (4) move(1'b0);
    shift(1'b1, 64'h3, 4, value);
    shift(1'b0, 64'h0, 22, value);
    expect_value(value, {42'd0, 1'b1, 1'b0, want_fail}, {what, " status"});
    shift(1'b1, 64'h2, 4, value);
    shift(1'b0, 64'h0, 1, value);
    repeat (10) @(posedge clk);
    if (mbist_en || lane_start) begin
      $display("ERROR: %s: MBIST still selected after the start was cleared", what);
      errors++;
    end
  endtask

  initial begin
    logic [63:0] value;
    int guard;

    // Reset the TAP with tck stopped
    $display("tb_tap: trst_n with tck stopped");
    #3;
    trst_n = 1'b1;
    repeat (3) move(1'b0);
    shift(1'b1, 64'hF, 4, value);
    #7;
    trst_n = 1'b0;
    #11;
    trst_n = 1'b1;
    repeat (20) @(posedge clk);
    rst_n = 1'b1;

    // Read IDCODE straight after the reset
    $display("tb_tap: IDCODE");
    move(1'b0);
    shift(1'b0, 64'h0, 32, value);
    expect_value(value, 64'h1484_6001, "IDCODE after trst_n");

    // Capture 0001 in the instruction register
    shift(1'b1, 64'h1, 4, value);
    expect_value(value, 64'h1, "IR capture");

    // Pass a pattern through BYPASS one bit late
    $display("tb_tap: BYPASS");
    shift(1'b1, 64'hF, 4, value);
    shift(1'b0, 64'h0000_00A5_C3F0_0F5A, 40, value);
    expect_value(value, {24'd0, 40'h00A5_C3F0_0F5A << 1}, "BYPASS");
    shift(1'b1, 64'h9, 4, value);
    shift(1'b0, 64'h0000_0000_0000_0B6D, 12, value);
    expect_value(value, 64'h06DA, "unused instruction as BYPASS");

    // Five cycles of TMS high reset the instruction
    repeat (5) move(1'b1);
    move(1'b0);
    shift(1'b0, 64'h0, 32, value);
    expect_value(value, 64'h1484_6001, "IDCODE after Test-Logic-Reset");

    // Refuse the start with test_mode low
    $display("tb_tap: MBIST start with test_mode = 0");
    test_mode = 1'b0;
    shift(1'b1, 64'h2, 4, value);
    shift(1'b0, 64'h1, 1, value);
    repeat (200) @(posedge clk);
    if (tap_start || lane_start || mbist_en || busy) begin
      $display("ERROR: MBIST started with test_mode low");
      errors++;
    end
    shift(1'b0, 64'h0, 1, value);
    expect_value(value, 64'h0, "start bit refused");

    // Run MBIST on good memories, then with a stuck bit in bank 2
    $display("tb_tap: MBIST with test_mode = 1");
    test_mode = 1'b1;
    $display("tb_tap: clean run with grants offered across both switches");
    grant_on = 1'b1;
    run_mbist("clean run", 20'h00000);
    repeat (300) @(posedge clk);
    grant_on = 1'b0;
    repeat (8) @(posedge clk);
    g_bank[2].u_bank.u_sram.u_macro.plant_fault(8'd77, 13, 1'b1);
    run_mbist("bank 2 stuck at 1", 20'h40000);
    g_bank[2].u_bank.u_sram.u_macro.clear_fault();
    g_bank[0].u_bank.u_sram.u_macro.plant_fault(8'd200, 60, 1'b0);
    run_mbist("bank 0 stuck at 0", 20'h10000);
    g_bank[0].u_bank.u_sram.u_macro.clear_fault();

    // Leave every bank cleared
    if (dirty != 0) begin
      $display("ERROR: banks not cleared after MBIST");
      errors++;
    end

    // Restart the failed test from the register with the TAP waiting in Capture-DR and tck stopped,
    // and capture right after done and the fail bits have cleared. The word must be the old
    // test's or the new one's, never done with the new fail bits.
    $display("tb_tap: status captured at a restart");
    shift(1'b1, 64'h3, 4, value);
    move(1'b1);
    move(1'b0);
    @(posedge clk);
    register_start <= 1'b1;
    @(posedge clk);
    while (done)
      @(posedge clk);
    begin
      bit out_bit;
      value = '0;
      move(1'b0);
      for (int i = 0; i < 22; i++) begin
        tck_cycle(i == 21, 1'b0, out_bit);
        value[i] = out_bit;
      end
      move(1'b1);
      move(1'b0);
    end
    checks++;
    if (value[21:0] !== {2'b10, 20'h10000} && value[21:0] !== {2'b01, 20'h00000}) begin
      $display("ERROR: status %06h captured at a restart mixes two words", value[21:0]);
      errors++;
    end
    register_start <= 1'b0;
    repeat (300) @(posedge clk);

    // Stop a test part way when test_mode falls
    shift(1'b1, 64'h2, 4, value);
    shift(1'b0, 64'h1, 1, value);
    repeat (600) @(posedge clk);
    if (!mbist_en || dirty == 0) begin
      $display("ERROR: MBIST did not reach the banks");
      errors++;
    end
    test_mode = 1'b0;
    repeat (10) @(posedge clk);
    if (lane_start || mbist_en) begin
      $display("ERROR: MBIST kept running after test_mode fell");
      errors++;
    end

    // Clear the banks after the aborted test
    $display("tb_tap: banks after an aborted test");
    repeat (300) @(posedge clk);
    if (dirty != 0 || available != {BANKS{1'b1}}) begin
      $display("ERROR: banks not cleared and available after the abort");
      errors++;
    end

    $display("tb_tap: %0d checks", checks);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

  // Stop a hung run
  initial begin
    #3000000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
