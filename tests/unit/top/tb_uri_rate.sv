// URI bank rate testbench

`timescale 1ns / 1ps

module tb_uri_rate;

  parameter int BANKS = 4;

  localparam int WARM_UP = 64;
  localparam int WINDOW  = 1024;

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

  int errors = 0;
  int grants = 0;
  int results = 0;
  int cycle = 0;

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
  end

  // Reference table, updated at each grant seen on the bank ports
  typedef struct {
    bit          valid;
    logic [21:0] tag;
    logic [15:0] count;
    logic [23:0] stamp;
  } entry_t;

  entry_t      table_model [BANKS][256];
  logic [31:0] offered [4][$];
  logic [31:0] sent [4][$];
  logic [15:0] expected [4][$];
  logic [31:0] current_hash [4];
  bit          transfer [4];

  // Rate traffic: one token per lane every four cycles
  bit          flood [4];
  logic [31:0] flood_hash [4];
  int          tokens [4];
  bit          measuring = 1'b0;
  int          accepted [4];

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

  function automatic logic [31:0] make_hash(int bank, int index, int tag);
    return (32'(tag) << 10) | (32'(index) << 2) | 32'(bank);
  endfunction

  // Check one cycle before its rising edge
  task automatic sample();
    for (int b = 0; b < BANKS; b++) begin
      if (grant_valid[b]) begin
        logic [31:0] hash;
        logic [7:0]  index;
        logic [15:0] base;
        logic [1:0]  pointer;
        int          position;
        int          last;

        hash    = grant_hash[32*b +: 32];
        index   = hash[9:2];
        pointer = grant_pointer[2*b +: 2];
        if (int'(hash) % BANKS != b) begin
          $display("ERROR: bank %0d granted hash %h of another bank", b, hash);
          errors++;
        end
        base = '0;
        if (table_model[b][index].valid && table_model[b][index].tag == hash[31:10])
          base = decay(table_model[b][index].count, table_model[b][index].stamp, tm_time, half_life);

        // Rank joined lanes from the pointer on
        position = 0;
        last     = 0;
        for (int step = 0; step < 4; step++) begin
          int l;
          l = (int'(pointer) + step) % 4;
          if (grant_lanes[4*b + l]) begin
            logic [16:0] value;
            position++;
            value = {1'b0, base} + 17'(position);
            expected[l].push_back(value[16] ? 16'hFFFF : value[15:0]);
            last = l;
            if (sent[l].size() == 0 || sent[l][0][31:2] != hash[31:2]) begin
              $display("ERROR: lane %0d granted %h out of request order at %0t", l, hash, $time);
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
        grants++;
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
      if (transfer[l]) begin
        sent[l].push_back(current_hash[l]);
        if (flood[l])
          tokens[l]--;
        if (measuring)
          accepted[l]++;
      end
    end
  endtask

  // Advance one cycle, driving at the falling edge
  task automatic step();
    @(negedge clk);
    cycle++;
    tm_time   = time_next;
    half_life = half_life_next;
    for (int l = 0; l < 4; l++) begin
      if (flood[l] && cycle % 4 == 0)
        tokens[l]++;
      if (transfer[l] || !rq_uri_valid[l]) begin
        transfer[l] = 1'b0;
        if (flood[l] && tokens[l] > 0) begin
          current_hash[l] = flood_hash[l];
          rq_uri_valid[l] = 1'b1;
          rq_uri_hash[32*l +: 32] = current_hash[l];
        end else if (!flood[l] && offered[l].size() != 0) begin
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

  // Flood one bank from some lanes, each with its own entry, and measure each lane's rate
  task automatic measure_flood(int lanes, int bank, int first_index, int lost_cycles);
    for (int l = 0; l < 4; l++) begin
      flood[l]      = l < lanes;
      flood_hash[l] = make_hash(bank, first_index + 3 * l, 500 + l);
      tokens[l]     = 0;
      accepted[l]   = 0;
    end
    repeat (WARM_UP) step();
    measuring = 1'b1;
    for (int n = 0; n < WINDOW; n++) begin
      if (n % 16 == 15)
        time_next = time_next + 32'd1;
      step();
    end
    measuring = 1'b0;
    for (int l = 0; l < lanes; l++) begin
      $display("tb_uri_rate: %0d lanes: lane %0d took %0d requests in %0d cycles, %0d.%03d per cycle",
               lanes, l, accepted[l], WINDOW, accepted[l] / WINDOW, (accepted[l] * 1000 / WINDOW) % 1000);
      if (accepted[l] * 4 < WINDOW - lost_cycles - 4) begin
        $display("ERROR: %0d lanes on one bank: lane %0d took fewer than one request per four cycles", lanes, l);
        errors++;
      end
    end
    for (int l = 0; l < 4; l++)
      flood[l] = 1'b0;
    drain();
  endtask

  task automatic random_traffic(int rounds, int indices, bit vary_half_life);
    for (int round = 0; round < rounds; round++) begin
      for (int l = 0; l < 4; l++) begin
        if ($urandom_range(0, 3) != 0) begin
          int bank;
          bank = ($urandom_range(0, 3) == 0) ? $urandom_range(0, BANKS - 1) : 1;
          offered[l].push_back(make_hash(bank, $urandom_range(0, indices - 1), $urandom_range(0, 2)));
        end
      end
      for (int s = 0; s < $urandom_range(1, 3); s++)
        step();
      if ($urandom_range(0, 9) == 0)
        time_next = time_next + $urandom_range(0, 300);
      if (vary_half_life && $urandom_range(0, 79) == 0)
        half_life_next = 6'($urandom_range(8, 24));
    end
    drain();
  endtask

  initial begin
    int start_cycle;
    int grants_before;

    for (int l = 0; l < 4; l++) begin
      transfer[l] = 1'b0;
      flood[l]    = 1'b0;
      tokens[l]   = 0;
      accepted[l] = 0;
    end

    // Reset and wait for the sweep
    $display("tb_uri_rate: %0d banks, reset", BANKS);
    repeat (4) step();
    rst_n = 1'b1;
    start_cycle = 0;
    while (!bank_available[0] && start_cycle < 400) begin
      step();
      start_cycle++;
    end
    time_next      = 32'h0000_1000;
    half_life_next = 6'd10;

    // Let the first scrub pass finish
    repeat (4) step();
    for (int n = 0; n < 4000 && g_bank[1].u_bank.scrub_pass; n++)
      step();

    // Flood one bank from three lanes, then four
    $display("tb_uri_rate: three lanes flood one bank");
    measure_flood(3, 1, 20, 0);
    $display("tb_uri_rate: four lanes flood one bank");
    measure_flood(4, 1, 40, 0);
    $display("tb_uri_rate: four lanes flood one bank, new entries");
    measure_flood(4, 1, 60, 0);

    // Revisit the first entries after they have left the cache
    $display("tb_uri_rate: three lanes return to their first entries");
    measure_flood(3, 1, 20, 0);

    // Flood during a scrub pass, which may take up to four cycles per forced scrub slot
    $display("tb_uri_rate: four lanes flood one bank during a scrub pass");
    time_next = 32'h0002_0000;
    step();
    time_next = 32'h0002_0001;
    measure_flood(4, 1, 40, WINDOW / 16);
    for (int n = 0; n < 20000 && g_bank[1].u_bank.scrub_pass; n++)
      step();
    time_next = 32'h0002_1000;

    // Random traffic over more entries than the cache holds
    $display("tb_uri_rate: random traffic, 12 indices");
    grants_before = grants;
    random_traffic(1500, 12, 1'b1);
    $display("tb_uri_rate: random traffic, 5 indices");
    random_traffic(1500, 5, 1'b1);
    $display("tb_uri_rate: %0d grants of random traffic", grants - grants_before);

    // Scrub a pass while the lanes keep entries busy
    $display("tb_uri_rate: scrub pass under traffic");
    half_life_next = 6'd8;
    time_next = 32'h000A_FFFF;
    random_traffic(50, 6, 1'b0);
    time_next = 32'h000B_0000;
    repeat (8) step();
    time_next = 32'h000B_0001;
    random_traffic(400, 6, 1'b0);
    time_next = 32'h000B_0003;
    random_traffic(1200, 6, 1'b0);
    for (int n = 0; n < 20000 && g_bank[1].u_bank.scrub_pass; n++)
      step();
    time_next = 32'h000B_0009;
    random_traffic(300, 6, 1'b0);

    // Reset with entries only in the cache, then ask for one of them again
    $display("tb_uri_rate: reset with cached entries");
    offered[2].push_back(make_hash(1, 3, 7));
    offered[2].push_back(make_hash(1, 3, 7));
    drain();
    rst_n = 1'b0;
    repeat (8) step();
    for (int l = 0; l < 4; l++) begin
      sent[l].delete();
      expected[l].delete();
    end
    for (int b = 0; b < BANKS; b++)
      for (int i = 0; i < 256; i++)
        table_model[b][i].valid = 1'b0;
    rst_n = 1'b1;
    offered[2].push_back(make_hash(1, 3, 7));
    drain();

    // Close the clock gates when idle
    repeat (8) step();
    for (int b = 0; b < BANKS; b++) begin
      if (gate_open[b]) begin
        $display("ERROR: bank %0d clock gate open while idle", b);
        errors++;
      end
    end

    $display("tb_uri_rate: %0d grants, %0d counts checked", grants, results);
    if (results < 3000) begin
      $display("ERROR: too few counts checked");
      errors++;
    end
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

  // Stop a hung run
  initial begin
    #400000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
