// Register port testbench

`timescale 1ns / 1ps

module tb_regs;


  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reset_sync_n;
  logic        reset_stage_n;
  logic        core_rst_n;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  weight_client;
  logic [7:0]  weight_uri;
  logic [15:0] threshold_challenge;
  logic [15:0] threshold_limit;
  logic [15:0] threshold_drop;
  logic [5:0]  half_life_client;
  logic [5:0]  half_life_uri;
  logic        mbist_start;
  logic [31:0] mbist_status = 32'h8000_0005;
  logic [31:0] tm_time = 32'h1357_9BDF;
  logic        time_preset;
  logic [31:0] time_preset_value;
  int          presets = 0;

  int errors = 0;
  int transfers = 0;
  int acks = 0;
  bit in_transfer = 1'b0;

  always #0.5 clk = !clk;

  // Run the port clock at 20 ns with its own phase
  initial begin
    #3.3;
    forever #10 reg_clk = !reg_clk;
  end

  // Build the core reset as the top does
  hfc_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (reset_sync_n)
  );

  always_ff @(posedge clk) begin
    reset_stage_n <= reset_sync_n;
    core_rst_n    <= reset_stage_n;
  end

  hfc_regs dut (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .async_rst_n         (rst_n),
    .reg_clk             (reg_clk),
    .reg_rst_n           (reg_rst_n),
    .reg_req             (reg_req),
    .reg_we              (reg_we),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .weight_client       (weight_client),
    .weight_uri          (weight_uri),
    .threshold_challenge (threshold_challenge),
    .threshold_limit     (threshold_limit),
    .threshold_drop      (threshold_drop),
    .half_life_client    (half_life_client),
    .half_life_uri       (half_life_uri),
    .tm_time             (tm_time),
    .time_preset         (time_preset),
    .time_preset_value   (time_preset_value),
    .mbist_start         (mbist_start),
    .mbist_status        (mbist_status)
  );

  // Load a stand-in time base from the preset and count the loads
  always_ff @(posedge clk) begin
    if (time_preset) begin
      tm_time <= time_preset_value;
      presets++;
    end
  end

  // Flag an acknowledge outside a transfer and one during the port reset
  logic ack_before = 1'b0;
  bit   port_started = 1'b0;
  always @(posedge reg_clk) begin
    if (port_started && reg_ack && !ack_before) begin
      acks++;
      if (!in_transfer) begin
        $display("ERROR: reg_ack rose outside a transfer at %0t", $time);
        errors++;
      end
    end
    ack_before <= reg_ack;
  end

  // Never acknowledge while the core is in reset
  always @(clk) begin
    #0.25;
    if (port_started && reg_ack && (!rst_n || !core_rst_n)) begin
      $display("ERROR: reg_ack high while the core is in reset at %0t", $time);
      errors++;
    end
  end

  logic [2:0] port_reset_age = '0;
  always @(posedge reg_clk) begin
    if (reg_rst_n)
      port_reset_age <= '0;
    else if (port_reset_age != 3'd7)
      port_reset_age <= port_reset_age + 3'd1;
    if (port_reset_age >= 3'd2 && reg_ack) begin
      $display("ERROR: reg_ack high during the port reset at %0t", $time);
      errors++;
    end
  end

  // Complete one four-phase transfer, holding the request through any reset
  task automatic transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] rdata, output bit ok);
    int guard;
    @(negedge reg_clk);
    in_transfer = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    guard = 0;
    do begin
      @(posedge reg_clk);
      guard++;
    end while (!reg_ack && guard < 100);
    rdata = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    while (reg_ack && guard < 200) begin
      @(posedge reg_clk);
      guard++;
    end
    @(negedge reg_clk);
    in_transfer = 1'b0;
    ok = guard < 100;
    if (!ok) begin
      $display("ERROR: transfer to %h timed out", address);
      errors++;
    end
    transfers++;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit ok;
    transfer(1'b1, address, data, unused, ok);
  endtask

  task automatic check_read(input logic [7:0] address, input logic [31:0] want, input string what);
    logic [31:0] value;
    bit ok;
    transfer(1'b0, address, 32'd0, value, ok);
    if (ok && value != want) begin
      $display("ERROR: %s: read %h from %h, expected %h", what, value, address, want);
      errors++;
    end
  endtask

  task automatic pulse_core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin
    logic [31:0] value;
    bit ok;

    $display("tb_regs: reset");
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (3) @(negedge reg_clk);
    port_started = 1'b1;

    // Read every register at its reset value
    $display("tb_regs: reset values");
    check_read(8'h00, 32'h4846_4301, "ID");
    check_read(8'h01, 32'h0000_0101, "WEIGHTS");
    check_read(8'h02, 32'h0000_0100, "T_CHALLENGE");
    check_read(8'h03, 32'h0000_0400, "T_LIMIT");
    check_read(8'h04, 32'h0000_1000, "T_DROP");
    check_read(8'h05, 32'h0000_1414, "HALF_LIFE");
    check_read(8'h06, 32'h0000_0000, "MBIST_CONTROL");
    check_read(8'h07, 32'h8000_0005, "MBIST_STATUS");
    check_read(8'h08, 32'h1357_9BDF, "TIME");
    check_read(8'h2A, 32'h0000_0000, "unlisted");

    // Write and read back, clamping the half-lives
    $display("tb_regs: writes");
    write_register(8'h01, 32'hFFFF_3C2D);
    check_read(8'h01, 32'h0000_3C2D, "WEIGHTS written");
    write_register(8'h02, 32'h0001_1234);
    check_read(8'h02, 32'h0000_1234, "T_CHALLENGE written");
    write_register(8'h03, 32'h0000_2345);
    check_read(8'h03, 32'h0000_2345, "T_LIMIT written");
    write_register(8'h04, 32'h0000_3456);
    check_read(8'h04, 32'h0000_3456, "T_DROP written");
    write_register(8'h05, 32'h0000_3203);
    check_read(8'h05, 32'h0000_2308, "HALF_LIFE clamped");
    write_register(8'h05, 32'h0000_0C1B);
    check_read(8'h05, 32'h0000_0C1B, "HALF_LIFE in range");
    if (half_life_client != 6'd27 || half_life_uri != 6'd12) begin
      $display("ERROR: half-life outputs %0d %0d", half_life_client, half_life_uri);
      errors++;
    end
    write_register(8'h00, 32'h0);
    check_read(8'h00, 32'h4846_4301, "ID after a write");
    write_register(8'h07, 32'h0);
    check_read(8'h07, 32'h8000_0005, "MBIST_STATUS after a write");
    write_register(8'h08, 32'hFEDC_BA98);
    check_read(8'h08, 32'hFEDC_BA98, "TIME written");
    write_register(8'h01, 32'h0000_0101);
    if (presets != 1) begin
      $display("ERROR: %0d time base presets for one TIME write", presets);
      errors++;
    end
    write_register(8'h06, 32'h1);
    if (!mbist_start) begin
      $display("ERROR: MBIST start not set");
      errors++;
    end

    // Long core reset with a request waiting
    $display("tb_regs: request during a long core reset");
    fork
      pulse_core_reset(300);
      begin
        #50;
        write_register(8'h02, 32'h0000_0777);
      end
    join
    if (mbist_start) begin
      $display("ERROR: rst_n did not clear the MBIST start");
      errors++;
    end
    check_read(8'h02, 32'h0000_0777, "write held through the core reset");
    check_read(8'h01, 32'h0000_0101, "WEIGHTS back to reset");

    // Core reset of the minimum length at each clk cycle of a transfer
    $display("tb_regs: core reset in each cycle of a transfer");
    for (int offset = 0; offset < 140; offset++) begin
      write_register(8'h03, 32'h0000_0400);
      fork
        begin
          logic [31:0] unused;
          transfer(1'b1, 8'h03, 32'h0000_0BAD, unused, ok);
        end
        begin
          @(posedge reg_req);
          #(offset);
          pulse_core_reset(8);
        end
      join
      transfer(1'b0, 8'h03, 32'd0, value, ok);
      if (value != 32'h0000_0BAD && value != 32'h0000_0400) begin
        $display("ERROR: offset %0d left T_LIMIT at %h", offset, value);
        errors++;
      end
      if (offset < 2 && value != 32'h0000_0BAD) begin
        $display("ERROR: a write held over the core reset was lost (offset %0d)", offset);
        errors++;
      end
    end

    // Port reset of the minimum length at each reg_clk cycle of a transfer
    $display("tb_regs: port reset in each cycle of a transfer");
    for (int offset = 0; offset < 10; offset++) begin
      fork
        begin
          logic [31:0] unused;
          transfer(1'b1, 8'h04, 32'h0000_1000 + offset, unused, ok);
        end
        begin
          @(posedge reg_req);
          repeat (offset) @(posedge reg_clk);
          #1;
          reg_rst_n = 1'b0;
          repeat (4) @(posedge reg_clk);
          #1;
          reg_rst_n = 1'b1;
        end
      join
      check_read(8'h04, 32'h0000_1000 + offset, "write across a port reset");
    end

    // Both resets together
    $display("tb_regs: both resets in mid-transfer");
    for (int offset = 0; offset < 12; offset++) begin
      fork
        begin
          logic [31:0] unused;
          transfer(1'b1, 8'h01, 32'h0000_0202, unused, ok);
        end
        begin
          @(posedge reg_req);
          #(offset * 11);
          reg_rst_n = 1'b0;
          pulse_core_reset(8);
          repeat (4) @(posedge reg_clk);
          #1;
          reg_rst_n = 1'b1;
        end
      join
      transfer(1'b0, 8'h01, 32'd0, value, ok);
      if (value != 32'h0000_0202 && value != 32'h0000_0101) begin
        $display("ERROR: both resets left WEIGHTS at %h", value);
        errors++;
      end
    end

    // Access in the first cycle after each reset ends
    $display("tb_regs: access right after each reset");
    pulse_core_reset(8);
    check_read(8'h00, 32'h4846_4301, "first access after the core reset");
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    check_read(8'h00, 32'h4846_4301, "first access after the port reset");

    $display("tb_regs: %0d transfers, %0d acknowledges", transfers, acks);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

  // Stop a hung run
  initial begin
    #2000000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
