// URI crossbar and bank testbench

`timescale 1ns / 1ps

module tb_uri;

  parameter int BANKS = 4;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic [31:0]            tm_time = '0;
  logic [5:0]             half_life = 6'd20;
  logic [31:0]            time_next = '0;
  logic [5:0]             half_life_next = 6'd20;

  logic [3:0]             rq_uri_valid = '0;
  logic [3:0]             rq_uri_ready;
  logic [127:0]           rq_uri_hash = '0;

  logic [BANKS-1:0]       bank_available;
  logic [BANKS-1:0]       bank_pending;
  logic [BANKS-1:0]       grant_valid;
  logic [4*BANKS-1:0]     grant_lanes;
  logic [2*BANKS-1:0]     grant_pointer;
  logic [32*BANKS-1:0]    grant_hash;
  logic [4*BANKS-1:0]     result_lanes;
  logic [16*BANKS-1:0]    result_base;
  logic [8*BANKS-1:0]     result_rank;
  logic [3:0]             uri_valid;
  logic [63:0]            uri_count;
  logic [64*BANKS-1:0]    bist_rdata;
  logic [BANKS-1:0]       gate_open;
  logic [BANKS-1:0]       scrub_open;

  int errors = 0;
  int grants = 0;
  int joins = 0;
  int results = 0;

  always #0.5 clk = !clk;

  hfc_xbar #(.BANKS(BANKS)) dut_xbar (
    .clk            (clk),
    .rst_n          (rst_n),
    .rq_uri_valid   (rq_uri_valid),
    .rq_uri_ready   (rq_uri_ready),
    .rq_uri_hash    (rq_uri_hash),
    .bank_available (bank_available),
    .bank_pending   (bank_pending),
    .grant_valid    (grant_valid),
    .grant_lanes    (grant_lanes),
    .grant_pointer  (grant_pointer),
    .grant_hash     (grant_hash),
    .result_lanes   (result_lanes),
    .result_base    (result_base),
    .result_rank    (result_rank),
    .uri_valid      (uri_valid),
    .uri_count      (uri_count)
  );

  for (genvar i = 0; i < BANKS; i++) begin : g_bank
    hfc_uri_bank u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_mode     (1'b0),
      .scan_en       (1'b0),
      .mbist_en      (1'b0),
      .half_life     (half_life),
      .tm_time       (tm_time),
      .pending       (bank_pending[i]),
      .available     (bank_available[i]),
      .grant_valid   (grant_valid[i]),
      .grant_lanes   (grant_lanes[4*i +: 4]),
      .grant_pointer (grant_pointer[2*i +: 2]),
      .grant_hash    (grant_hash[32*i +: 32]),
      .result_lanes  (result_lanes[4*i +: 4]),
      .result_base   (result_base[16*i +: 16]),
      .result_rank   (result_rank[8*i +: 8]),
      .bist_ce       (1'b0),
      .bist_we       (1'b0),
      .bist_addr     (8'd0),
      .bist_wdata    (64'd0),
      .bist_rdata    (bist_rdata[64*i +: 64])
    );

    assign gate_open[i] = u_bank.engine_enable;
    assign scrub_open[i] = u_bank.scrub_pass;
  end

  // Reference table
  typedef struct {
    bit          valid;
    logic [21:0] tag;
    logic [15:0] count;
    logic [23:0] stamp;
  } entry_t;

  entry_t      table_model [BANKS][256];
  logic [1:0]  pointer_model [BANKS];
  logic [31:0] offered [4][$];
  logic [31:0] sent [4][$];
  logic [15:0] expected [4][$];
  logic [31:0] current_hash [4];
  bit          transfer [4];

  function automatic logic [15:0] decay(logic [15:0] count, logic [23:0] stamp, logic [31:0] now, logic [5:0] h);
    int unsigned k;
    logic [23:0] elapsed;
    logic [31:0] then_time;
    logic [31:0] epochs;
    k         = h - 8;
    elapsed   = now[23:0] - stamp;
    then_time = now - {8'd0, elapsed};
    epochs    = ((now >> k) - (then_time >> k)) & (32'hFFFF_FFFF >> k);
    return (epochs >= 16) ? 16'd0 : count >> epochs;
  endfunction

  function automatic int bank_of(logic [31:0] hash);
    return int'(hash) & (BANKS - 1);
  endfunction

  // Check one cycle before its rising edge
  task automatic sample();
    logic [3:0] request;
    logic [3:0] joined;
    int         winner;
    int         last;

    // Check each bank's grant against the reference arbiter
    for (int b = 0; b < BANKS; b++) begin
      request = '0;
      for (int l = 0; l < 4; l++)
        request[l] = dut_xbar.head_valid[l] && bank_of(dut_xbar.head_hash[l]) == b;
      joined = '0;
      winner = -1;
      if (bank_available[b] && request != 0) begin
        for (int step = 0; step < 4; step++) begin
          int l;
          l = (pointer_model[b] + step) % 4;
          if (winner < 0 && request[l])
            winner = l;
        end
        for (int l = 0; l < 4; l++)
          if (request[l] && dut_xbar.head_hash[l][31:2] == dut_xbar.head_hash[winner][31:2])
            joined[l] = 1'b1;
      end
      if (grant_lanes[4*b +: 4] != joined) begin
        $display("ERROR: bank %0d granted %b, expected %b at %0t", b, grant_lanes[4*b +: 4], joined, $time);
        errors++;
      end
      if (joined != 0) begin
        logic [31:0] hash;
        logic [7:0]  index;
        logic [15:0] base;
        int          position;
        hash  = dut_xbar.head_hash[winner];
        index = hash[9:2];
        base  = '0;
        if (table_model[b][index].valid && table_model[b][index].tag == hash[31:10])
          base = decay(table_model[b][index].count, table_model[b][index].stamp, tm_time, half_life);
        position = 0;
        last = 0;
        for (int step = 0; step < 4; step++) begin
          int l;
          l = (pointer_model[b] + step) % 4;
          if (joined[l]) begin
            logic [16:0] value;
            position++;
            value = {1'b0, base} + 17'(position);
            expected[l].push_back(value[16] ? 16'hFFFF : value[15:0]);
            last = l;
            if (sent[l].size() == 0 || sent[l][0] != dut_xbar.head_hash[l]) begin
              $display("ERROR: lane %0d granted out of request order", l);
              errors++;
            end else begin
              void'(sent[l].pop_front());
            end
          end
        end
        table_model[b][index].valid = 1'b1;
        table_model[b][index].tag   = hash[31:10];
        table_model[b][index].count = expected[last][$];
        table_model[b][index].stamp = tm_time[23:0];
        pointer_model[b] = 2'(last + 1);
        grants++;
        if (position > 1)
          joins++;
      end
    end

    // Check each returned count in request order
    for (int l = 0; l < 4; l++) begin
      if (uri_valid[l]) begin
        logic [15:0] want;
        results++;
        if (expected[l].size() == 0) begin
          $display("ERROR: lane %0d count %0d with none expected", l, uri_count[16*l +: 16]);
          errors++;
        end else begin
          want = expected[l].pop_front();
          if (uri_count[16*l +: 16] != want) begin
            $display("ERROR: lane %0d count %0d, expected %0d at %0t", l, uri_count[16*l +: 16], want, $time);
            errors++;
          end
        end
      end
      transfer[l] = rq_uri_valid[l] && rq_uri_ready[l];
      if (transfer[l])
        sent[l].push_back(current_hash[l]);
    end
  endtask

  // Advance one cycle, driving at the falling edge
  task automatic step();
    @(negedge clk);
    tm_time   = time_next;
    half_life = half_life_next;
    for (int l = 0; l < 4; l++) begin
      if (transfer[l] || !rq_uri_valid[l]) begin
        transfer[l] = 1'b0;
        if (offered[l].size() != 0) begin
          current_hash[l] = offered[l].pop_front();
          rq_uri_valid[l] = 1'b1;
          rq_uri_hash[32*l +: 32] = current_hash[l];
        end else begin
          rq_uri_valid[l] = 1'b0;
        end
      end
    end
    #0.4;
    sample();
  endtask

  task automatic drain();
    int guard;
    guard = 0;
    while (guard < 5000 && (rq_uri_valid != 0 || offered[0].size() + offered[1].size() + offered[2].size()
                           + offered[3].size() != 0 || expected[0].size() + expected[1].size()
                           + expected[2].size() + expected[3].size() != 0 || sent[0].size()
                           + sent[1].size() + sent[2].size() + sent[3].size() != 0)) begin
      step();
      guard++;
    end
    repeat (4) step();
    if (guard == 5000) begin
      $display("ERROR: traffic did not drain");
      errors++;
    end
  endtask

  function automatic logic [31:0] make_hash(int bank, int index, int tag);
    return (32'(tag) << 10) | (32'(index) << 2) | 32'(bank);
  endfunction

  // Watch the counts of one lane for a directed case
  logic [15:0] seen [4][$];
  always @(negedge clk) begin
    #0.45;
    for (int l = 0; l < 4; l++)
      if (uri_valid[l])
        seen[l].push_back(uri_count[16*l +: 16]);
  end

  task automatic check_seen(int lane, logic [15:0] value, string what);
    if (seen[lane].size() == 0) begin
      $display("ERROR: %s: lane %0d returned nothing", what, lane);
      errors++;
    end else if (seen[lane][0] != value) begin
      $display("ERROR: %s: lane %0d returned %0d, expected %0d", what, lane, seen[lane][0], value);
      errors++;
      void'(seen[lane].pop_front());
    end else begin
      void'(seen[lane].pop_front());
    end
  endtask

  task automatic clear_seen();
    for (int l = 0; l < 4; l++)
      seen[l].delete();
  endtask

  initial begin
    logic [31:0] hash;
    int grants_before;
    int joins_before;
    int start_cycle;

    for (int b = 0; b < BANKS; b++)
      pointer_model[b] = '0;
    for (int l = 0; l < 4; l++)
      transfer[l] = 1'b0;

    // Reset and wait for the sweep
    $display("tb_uri: %0d banks, reset", BANKS);
    repeat (4) step();
    rst_n = 1'b1;
    start_cycle = 0;
    while (!bank_available[0] && start_cycle < 400) begin
      step();
      start_cycle++;
    end
    $display("tb_uri: banks available %0d cycles after reset", start_cycle);
    if (start_cycle < 256 || start_cycle >= 400) begin
      $display("ERROR: the clearing sweep took %0d cycles", start_cycle);
      errors++;
    end
    time_next = 32'h0000_1000;
    clear_seen();

    // Join four lanes on one entry
    $display("tb_uri: four lanes, one entry");
    hash = make_hash(1, 17, 1234);
    grants_before = grants;
    for (int l = 0; l < 4; l++)
      offered[l].push_back(hash);
    drain();
    if (grants - grants_before != 1) begin
      $display("ERROR: four lanes on one entry took %0d grants", grants - grants_before);
      errors++;
    end
    for (int l = 0; l < 4; l++)
      check_seen(l, 16'(l + 1), "first join");

    // Repeat it with the pointer moved on
    for (int l = 0; l < 4; l++)
      offered[l].push_back(hash);
    drain();
    for (int l = 0; l < 4; l++)
      check_seen(l, 16'(l + 5), "second join");

    // Three lanes, one bank, different entries
    $display("tb_uri: three lanes, one bank, different entries");
    grants_before = grants;
    for (int l = 0; l < 3; l++)
      offered[l].push_back(make_hash(2 % BANKS, 40 + l, 77));
    drain();
    if (grants - grants_before != 3) begin
      $display("ERROR: three entries took %0d grants", grants - grants_before);
      errors++;
    end
    for (int l = 0; l < 3; l++)
      check_seen(l, 16'd1, "three entries");

    // Halve a count after one half-life
    $display("tb_uri: decay by one half-life");
    half_life_next = 6'd12;
    for (int n = 0; n < 7; n++) begin
      offered[0].push_back(make_hash(3 % BANKS, 5, 99));
      drain();
    end
    time_next = time_next + 32'd16;
    offered[0].push_back(make_hash(3 % BANKS, 5, 99));
    drain();
    for (int n = 0; n < 7; n++)
      check_seen(0, 16'(n + 1), "build up");
    check_seen(0, 16'd4, "one half-life");

    // Change H between accesses
    $display("tb_uri: half-life change");
    half_life_next = 6'd8;
    time_next = time_next + 32'd3;
    offered[0].push_back(make_hash(3 % BANKS, 5, 99));
    drain();
    check_seen(0, 16'd1, "three epochs of H = 8");
    half_life_next = 6'd35;
    time_next = time_next + 32'h0100_0000;
    offered[0].push_back(make_hash(3 % BANKS, 5, 99));
    drain();

    // Random traffic with collisions, time steps and H changes
    $display("tb_uri: random traffic");
    joins_before = joins;
    for (int round = 0; round < 300; round++) begin
      for (int l = 0; l < 4; l++) begin
        if ($urandom_range(0, 3) != 0) begin
          int pick;
          pick = $urandom_range(0, 11);
          offered[l].push_back(make_hash(pick % BANKS, pick % 3, pick / 6));
        end
      end
      for (int s = 0; s < $urandom_range(1, 4); s++)
        step();
      if ($urandom_range(0, 9) == 0)
        time_next = time_next + $urandom_range(0, 600);
      if ($urandom_range(0, 49) == 0)
        half_life_next = 6'($urandom_range(8, 35));
      if ($urandom_range(0, 99) == 0)
        time_next = time_next + 32'h0080_0000;
    end
    drain();
    $display("tb_uri: %0d grants, %0d of them joined", grants, joins - joins_before);
    if (joins - joins_before < 10) begin
      $display("ERROR: random traffic joined too rarely");
      errors++;
    end

    // Reset in mid-traffic, then offer a request in the first cycle after the reset
    $display("tb_uri: reset in mid-traffic");
    for (int l = 0; l < 4; l++)
      for (int n = 0; n < 6; n++)
        offered[l].push_back(make_hash(n % BANKS, 60 + n, 8));
    repeat (5) step();
    rst_n = 1'b0;
    for (int l = 0; l < 4; l++) begin
      offered[l].delete();
      sent[l].delete();
      expected[l].delete();
      seen[l].delete();
    end
    repeat (8) begin
      step();
      if (rq_uri_ready != 0 || uri_valid != 0) begin
        $display("ERROR: crossbar active during reset");
        errors++;
      end
      for (int l = 0; l < 4; l++)
        sent[l].delete();
    end
    rq_uri_valid = '0;
    for (int b = 0; b < BANKS; b++) begin
      pointer_model[b] = '0;
      for (int i = 0; i < 256; i++)
        table_model[b][i].valid = 1'b0;
    end
    rst_n = 1'b1;
    offered[3].push_back(make_hash(1, 60, 8));
    drain();
    check_seen(3, 16'd1, "first request after the reset");

    // Wrap the time base between two accesses
    $display("tb_uri: time wrap");
    half_life_next = 6'd10;
    time_next = 32'hFFFF_FFFD;
    offered[1].push_back(make_hash(0, 9, 4321));
    offered[1].push_back(make_hash(0, 9, 4321));
    drain();
    time_next = 32'h0000_0005;
    offered[1].push_back(make_hash(0, 9, 4321));
    drain();

    // Scrub a pass at the wake-up time and check that counts are unchanged
    $display("tb_uri: scrub pass");
    half_life_next = 6'd20;
    offered[2].push_back(make_hash(1, 200, 55));
    drain();
    time_next = 32'h0005_0000;
    for (int n = 0; n < 40; n++) begin
      offered[2].push_back(make_hash(1, 200, 55));
      step();
    end
    if (scrub_open != {BANKS{1'b1}}) begin
      $display("ERROR: no scrub pass at tm_time[15:0] == 0");
      errors++;
    end
    time_next = 32'h0005_0001;
    for (int n = 0; n < 600; n++) begin
      if (n % 5 == 0)
        offered[n % 4].push_back(make_hash(n % BANKS, n % 7, 3));
      step();
    end
    drain();
    for (int n = 0; n < 2000 && scrub_open != 0; n++)
      step();
    if (scrub_open != 0) begin
      $display("ERROR: the scrub pass did not finish");
      errors++;
    end

    // Close the clock gates when idle
    repeat (8) step();
    for (int b = 0; b < BANKS; b++) begin
      if (gate_open[b]) begin
        $display("ERROR: bank %0d clock gate open while idle", b);
        errors++;
      end
    end

    $display("tb_uri: %0d grants, %0d counts checked", grants, results);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

  // Stop a hung run
  initial begin
    #200000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
