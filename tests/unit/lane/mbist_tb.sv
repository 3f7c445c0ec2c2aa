// Lane memory BIST testbench

module mbist_tb;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         mbist_en;
  logic         mbist_start;
  logic         mbist_done;
  logic [3:0]   mbist_fail;
  logic         lane_idle;
  logic         mbist_busy;
  logic         bist_select;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic         bist_pattern;
  logic [127:0] context_rdata [2];
  logic [63:0]  way_rdata [2];

  int           errors = 0;

  always #500 clk = !clk;

  hfc_mbist dut (.*);

  hfc_sram_256x128 u_context0 (
    .clk (clk), .mbist_en (bist_select), .ce (1'b0), .we (1'b0), .addr (8'd0), .wdata (128'd0),
    .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr), .bist_wdata ({128{bist_pattern}}),
    .rdata (context_rdata[0])
  );

  hfc_sram_256x128 u_context1 (
    .clk (clk), .mbist_en (bist_select), .ce (1'b0), .we (1'b0), .addr (8'd0), .wdata (128'd0),
    .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr), .bist_wdata ({128{bist_pattern}}),
    .rdata (context_rdata[1])
  );

  hfc_sram_256x64 u_way0 (
    .clk (clk), .mbist_en (bist_select), .ce (1'b0), .we (1'b0), .addr (8'd0), .wdata (64'd0),
    .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr), .bist_wdata ({64{bist_pattern}}),
    .rdata (way_rdata[0])
  );

  hfc_sram_256x64 u_way1 (
    .clk (clk), .mbist_en (bist_select), .ce (1'b0), .we (1'b0), .addr (8'd0), .wdata (64'd0),
    .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr), .bist_wdata ({64{bist_pattern}}),
    .rdata (way_rdata[1])
  );

  // Expect busy in every cycle in which the wrappers take the BIST port, because busy is what
  // holds the lane's functional accesses off them
  int           select_errors = 0;

  always @(posedge clk) begin
    if (rst_n && bist_select && !mbist_busy) begin
      if (select_errors == 0)
        $display("error: bist_select high while mbist_busy is low");
      select_errors++;
      errors++;
    end
  end

  // Run one test and return its cycle count
  task automatic run_test(output int cycles);
    mbist_start <= 1'b1;
    cycles = 0;
    while (!mbist_done && cycles < 10000) begin
      @(posedge clk);
      cycles++;
    end
    if (!mbist_done) begin
      $display("error: test did not finish");
      errors++;
    end
  endtask

  task automatic end_test();
    mbist_start <= 1'b0;
    repeat (3) @(posedge clk);
    if (mbist_done) begin
      $display("error: done still high after start fell");
      errors++;
    end
  endtask

  task automatic check_cleared();
    for (int a = 0; a < 256; a++) begin
      if (u_context0.u_macro.memory[a] !== 128'd0 || u_context1.u_macro.memory[a] !== 128'd0
          || u_way0.u_macro.memory[a] !== 64'd0 || u_way1.u_macro.memory[a] !== 64'd0) begin
        $display("error: word %0d not cleared after the test", a);
        errors++;
        break;
      end
    end
  endtask

  initial begin
    int cycles;
    rst_n       = 1'b0;
    mbist_en    = 1'b0;
    mbist_start = 1'b0;
    lane_idle   = 1'b0;
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    $display("mbist: drain waits for an idle lane and the enable");
    mbist_start <= 1'b1;
    repeat (50) @(posedge clk);
    if (!mbist_busy || bist_select) begin
      $display("error: engine did not hold in the drain");
      errors++;
    end
    lane_idle <= 1'b1;
    repeat (20) @(posedge clk);
    if (bist_select) begin
      $display("error: engine took the macros without the enable");
      errors++;
    end
    mbist_en <= 1'b1;

    $display("mbist: fault-free run");
    run_test(cycles);
    $display("mbist: done after %0d cycles, fail %b", cycles, mbist_fail);
    if (mbist_fail !== 4'b0000) begin
      $display("error: fail reported on good macros");
      errors++;
    end
    check_cleared();
    end_test();

    $display("mbist: stuck-at-1 cell in the second context macro");
    u_context1.u_macro.plant_fault(8'd77, 93, 1'b1);
    run_test(cycles);
    $display("mbist: done after %0d cycles, fail %b", cycles, mbist_fail);
    if (mbist_fail !== 4'b0010) begin
      $display("error: expected fail 0010");
      errors++;
    end
    end_test();
    u_context1.u_macro.clear_fault();

    $display("mbist: stuck-at-0 cells in both counter ways");
    u_way0.u_macro.plant_fault(8'd0, 0, 1'b0);
    u_way1.u_macro.plant_fault(8'd255, 63, 1'b0);
    run_test(cycles);
    $display("mbist: done after %0d cycles, fail %b", cycles, mbist_fail);
    if (mbist_fail !== 4'b1100) begin
      $display("error: expected fail 1100");
      errors++;
    end
    end_test();
    u_way0.u_macro.clear_fault();
    u_way1.u_macro.clear_fault();

    $display("mbist: aborted run leaves cleared macros");
    mbist_start <= 1'b1;
    repeat (1200) @(posedge clk);
    mbist_start <= 1'b0;
    mbist_en    <= 1'b0;
    repeat (300) @(posedge clk);
    if (mbist_busy || bist_select || mbist_done) begin
      $display("error: engine still busy after the abort");
      errors++;
    end
    check_cleared();
    mbist_en <= 1'b1;

    $display("mbist: clean run clears the fail flags");
    run_test(cycles);
    if (mbist_fail !== 4'b0000) begin
      $display("error: fail flags not cleared for a new run");
      errors++;
    end
    check_cleared();
    end_test();

    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
