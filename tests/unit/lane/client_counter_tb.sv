// Client counter testbench

module client_counter_tb;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        scrub_hold;
  logic        request_soon;
  logic [5:0]  cfg_half_life;
  logic [31:0] tm_time;
  logic        req_valid;
  logic [8:0]  req_flow;
  logic [4:0]  req_seq;
  logic [31:0] req_host_hash;
  logic [15:0] req_ua_hash;
  logic [31:0] req_src;
  logic        result_valid;
  logic [8:0]  result_flow;
  logic [4:0]  result_seq;
  logic [15:0] result_ua;
  logic [15:0] result_rate;
  logic        scrub_stall;
  logic        sweep_active;
  logic        counter_busy;
  logic        scrub_pass;
  logic [63:0] way_rdata [2];

  int          errors = 0;
  int          checked = 0;
  int          hits = 0;
  int          misses = 0;
  int          replaced = 0;
  int          scrubs = 0;
  int          forwards = 0;

  always #500 clk = !clk;

  hfc_client_counter dut (
    .*,
    .bist_select (1'b0),
    .bist_ce     (1'b0),
    .bist_we     (1'b0),
    .bist_addr   (8'd0),
    .bist_wdata  (64'd0)
  );

  // Reference table, kept in step with the operations the counter reads
  logic        model_valid [256][2];
  logic [22:0] model_tag   [256][2];
  logic [15:0] model_count [256][2];
  logic [23:0] model_stamp [256][2];
  logic [15:0] expected_rate [$];
  logic [13:0] expected_tag [$];

  function automatic logic [15:0] model_decay(input logic [15:0] count, input logic [23:0] stamp,
                                             input logic [31:0] now, input int k);
    logic [23:0] elapsed;
    logic [31:0] then_time;
    logic [31:0] epochs;
    elapsed   = now[23:0] - stamp;
    then_time = now - {8'd0, elapsed};
    epochs    = ((now >> k) - (then_time >> k)) & ((33'd1 << (32 - k)) - 33'd1);
    if (epochs >= 32'd16)
      return 16'd0;
    return count >> epochs;
  endfunction

  task automatic model_request(input logic [31:0] src, input logic [31:0] host, input logic [31:0] now,
                               input int k, input logic [13:0] label);
    logic [31:0] key;
    logic [7:0]  set;
    logic [22:0] tag;
    logic [15:0] decayed [2];
    logic        live [2];
    logic        hit [2];
    int          way;
    logic [15:0] count;
    key = src ^ {host[15:0], host[31:16]};
    set = key[7:0] ^ key[15:8];
    tag = key[31:9];
    for (int w = 0; w < 2; w++) begin
      decayed[w] = model_decay(model_count[set][w], model_stamp[set][w], now, k);
      live[w]    = model_valid[set][w] && decayed[w] != 16'd0;
      hit[w]     = live[w] && model_tag[set][w] == tag;
    end
    if (hit[0])
      way = 0;
    else if (hit[1])
      way = 1;
    else if (!live[0])
      way = 0;
    else if (!live[1])
      way = 1;
    else
      way = decayed[1] < decayed[0] ? 1 : 0;
    if (hit[0] || hit[1]) begin
      count = decayed[way] == 16'hFFFF ? 16'hFFFF : decayed[way] + 16'd1;
      hits++;
    end else begin
      count = 16'd1;
      misses++;
      if (live[0] && live[1])
        replaced++;
    end
    model_valid[set][way] = 1'b1;
    model_tag[set][way]   = tag;
    model_count[set][way] = count;
    model_stamp[set][way] = now[23:0];
    expected_rate.push_back(count);
    expected_tag.push_back(label);
  endtask

  task automatic model_scrub(input logic [7:0] set, input logic [31:0] now, input int k);
    for (int w = 0; w < 2; w++) begin
      if (model_valid[set][w]) begin
        model_count[set][w] = model_decay(model_count[set][w], model_stamp[set][w], now, k);
        model_stamp[set][w] = now[23:0];
        if (model_count[set][w] == 16'd0)
          model_valid[set][w] = 1'b0;
      end
    end
    scrubs++;
  endtask

  // Time and half-life reach the counter through a register
  logic [31:0] previous_time;
  logic [5:0]  previous_half_life;

  always @(posedge clk) begin
    previous_time      <= tm_time;
    previous_half_life <= cfg_half_life;
  end

  // Follow every read the counter makes
  always @(posedge clk) begin
    if (rst_n && dut.read_valid) begin
      if (dut.read_operation.scrub)
        model_scrub(dut.read_operation.set, previous_time, int'(previous_half_life) - 8);
      else
        model_request(dut.held_valid ? held_src : req_src,
                      dut.held_valid ? held_host : req_host_hash, previous_time,
                      int'(previous_half_life) - 8,
                      dut.held_valid ? held_label : {req_flow, req_seq});
      if (dut.second_valid && dut.read_operation.set == dut.second.set)
        forwards++;
    end
  end

  // Keep the inputs of a request that waits for its slot
  logic [31:0] held_src;
  logic [31:0] held_host;
  logic [13:0] held_label;

  always @(posedge clk) begin
    if (req_valid) begin
      held_src   <= req_src;
      held_host  <= req_host_hash;
      held_label <= {req_flow, req_seq};
    end
  end

  // Compare every result in order
  always @(posedge clk) begin
    if (rst_n && result_valid) begin
      if (expected_rate.size() == 0) begin
        $display("error: unexpected result");
        errors++;
      end else begin
        logic [15:0] rate;
        logic [13:0] label;
        rate  = expected_rate.pop_front();
        label = expected_tag.pop_front();
        if (result_rate !== rate || {result_flow, result_seq} !== label) begin
          $display("error: result %0d (flow %0d seq %0d), expected %0d (flow %0d seq %0d)",
                   result_rate, result_flow, result_seq, rate, label[13:5], label[4:0]);
          errors++;
        end
        checked++;
      end
    end
  end

  // Announce some requests ahead, as the ingress does
  always @(posedge clk)
    request_soon <= $urandom_range(3) == 0;

  task automatic send(input logic [31:0] src, input logic [31:0] host, input int gap);
    req_valid     <= 1'b1;
    req_src       <= src;
    req_host_hash <= host;
    req_flow      <= 9'($urandom);
    req_seq       <= 5'($urandom);
    req_ua_hash   <= 16'($urandom);
    @(posedge clk);
    req_valid <= 1'b0;
    repeat (gap - 1) @(posedge clk);
  endtask

  task automatic settle();
    repeat (8) @(posedge clk);
  endtask

  // Clients that share one set
  function automatic logic [31:0] same_set_src(input logic [31:0] host, input int index);
    logic [31:0] key;
    key = {9'(index + 1), 7'd0, 8'd0, 8'd0};
    key[15:8] = 8'(index * 37);
    key[7:0]  = key[15:8] ^ 8'h5C;
    return key ^ {host[15:0], host[31:16]};
  endfunction

  initial begin
    logic [31:0] host;
    rst_n         = 1'b0;
    scrub_hold    = 1'b0;
    request_soon  = 1'b0;
    cfg_half_life = 6'd20;
    tm_time       = 32'd1000;
    req_valid     = 1'b0;
    req_flow      = 9'd0;
    req_seq       = 5'd0;
    req_host_hash = 32'd0;
    req_ua_hash   = 16'd0;
    req_src       = 32'd0;
    for (int s = 0; s < 256; s++)
      for (int w = 0; w < 2; w++) begin
        model_valid[s][w] = 1'b0;
        model_tag[s][w]   = '0;
        model_count[s][w] = '0;
        model_stamp[s][w] = '0;
      end
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;

    $display("counter: sweep after reset");
    @(posedge clk);
    while (sweep_active)
      @(posedge clk);
    for (int s = 0; s < 256; s++)
      if (dut.u_way0.u_macro.memory[s] !== 64'd0 || dut.u_way1.u_macro.memory[s] !== 64'd0) begin
        $display("error: word %0d not cleared", s);
        errors++;
      end

    $display("counter: hits and misses on a few clients");
    host = 32'h1234_5678;
    for (int i = 0; i < 40; i++)
      send(32'h0A00_0000 + 32'(i % 5), host, 4);
    settle();

    $display("counter: replacement in one set");
    for (int i = 0; i < 30; i++)
      send(same_set_src(host, i % 4), host, 2 + (i % 3));
    settle();

    $display("counter: same set two and three cycles apart");
    for (int i = 0; i < 60; i++)
      send(same_set_src(host, $urandom_range(2)), host, 2 + $urandom_range(1));
    settle();

    $display("counter: saturation at the count limit");
    begin
      logic [31:0] key;
      logic [7:0]  set;
      key = 32'h0B00_0001 ^ {host[15:0], host[31:16]};
      set = key[7:0] ^ key[15:8];
      dut.u_way0.u_macro.memory[set] = {1'b1, key[31:9], 16'hFFFD, tm_time[23:0]};
      model_valid[set][0] = 1'b1;
      model_tag[set][0]   = key[31:9];
      model_count[set][0] = 16'hFFFD;
      model_stamp[set][0] = tm_time[23:0];
      for (int i = 0; i < 4; i++)
        send(32'h0B00_0001, host, 2);
      settle();
      if (model_count[set][0] != 16'hFFFF) begin
        $display("error: count did not reach the limit");
        errors++;
      end
    end

    $display("counter: decay over many half-lives with H = 8");
    cfg_half_life <= 6'd8;
    for (int i = 0; i < 200; i++) begin
      send(32'h0C00_0000 + 32'($urandom_range(3)), host, 3);
      tm_time <= tm_time + 32'($urandom_range(3));
    end
    for (int i = 0; i < 40; i++) begin
      send(32'h0C00_0000 + 32'($urandom_range(3)), host, 3);
      tm_time <= tm_time + 32'($urandom_range(40));
    end
    settle();

    $display("counter: half-life changes with live entries");
    for (int i = 0; i < 200; i++) begin
      if (i % 20 == 0)
        cfg_half_life <= 6'(8 + $urandom_range(27));
      send(32'h0D00_0000 + 32'($urandom_range(7)), host ^ 32'($urandom_range(1)), 2 + $urandom_range(3));
      tm_time <= tm_time + 32'($urandom_range(1 << 12));
    end
    settle();

    $display("counter: random clients and times across the epoch wrap");
    cfg_half_life <= 6'd9;
    tm_time <= 32'h00FF_FF00;
    for (int i = 0; i < 400; i++) begin
      send(32'h0E00_0000 + 32'($urandom_range(600)), 32'($urandom_range(3)), 2 + $urandom_range(4));
      tm_time <= tm_time + 32'($urandom_range(3));
    end
    settle();

    $display("counter: time base wrap with H = 20");
    cfg_half_life <= 6'd20;
    tm_time <= 32'hFFFF_F000;
    for (int i = 0; i < 300; i++) begin
      send(32'h0F00_0000 + 32'($urandom_range(20)), 32'd7, 2 + $urandom_range(4));
      tm_time <= tm_time + 32'($urandom_range(64));
    end
    settle();

    $display("counter: background scrub without traffic");
    begin
      int scrubs_before;
      scrubs_before = scrubs;
      repeat (64 * 20) @(posedge clk);
      if (scrubs - scrubs_before < 19) begin
        $display("error: only %0d scrub operations in 1280 idle cycles", scrubs - scrubs_before);
        errors++;
      end
    end

    $display("counter: scrub pass at the wake-up time");
    begin
      int scrubs_before;
      scrubs_before = scrubs;
      tm_time <= 32'h1234_0000;
      repeat (300) @(posedge clk);
      tm_time <= 32'h1234_0001;
      repeat (300) @(posedge clk);
      if (scrubs - scrubs_before < 256) begin
        $display("error: scrub pass made only %0d operations", scrubs - scrubs_before);
        errors++;
      end
      for (int s = 0; s < 256; s++)
        for (int w = 0; w < 2; w++) begin
          logic [63:0] word;
          word = w == 0 ? dut.u_way0.u_macro.memory[s] : dut.u_way1.u_macro.memory[s];
          if (word[63] && word[23:0] != 24'h34_0000 && word[23:0] != 24'h34_0001) begin
            $display("error: set %0d way %0d not refreshed by the pass", s, w);
            errors++;
          end
        end
    end

    $display("counter: requests after the pass");
    for (int i = 0; i < 100; i++)
      send(32'h0E00_0000 + 32'($urandom_range(600)), 32'($urandom_range(3)), 2 + $urandom_range(4));
    settle();

    if (expected_rate.size() != 0) begin
      $display("error: %0d results missing", expected_rate.size());
      errors++;
    end
    $display("counter: %0d results checked, %0d hits, %0d misses, %0d replacements, %0d scrubs, %0d forwarded",
             checked, hits, misses, replaced, scrubs, forwards);
    if (checked < 1000 || replaced == 0 || forwards == 0) begin
      $display("error: coverage too thin");
      errors++;
    end
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
