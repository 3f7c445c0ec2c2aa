// Scorer testbench

`timescale 1ns / 1ps

module tb_scorer;


  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [3:0]   rq_cl_valid = '0;
  logic [35:0]  rq_cl_flow = '0;
  logic [19:0]  rq_cl_seq = '0;
  logic [63:0]  rq_cl_ua = '0;
  logic [63:0]  rq_cl_rate = '0;
  logic [3:0]   uri_valid = '0;
  logic [63:0]  uri_count = '0;
  logic [7:0]   weight_client = 8'd1;
  logic [7:0]   weight_uri = 8'd1;
  logic [15:0]  threshold_challenge = 16'h0100;
  logic [15:0]  threshold_limit = 16'h0400;
  logic [15:0]  threshold_drop = 16'h1000;
  logic [3:0]   vd_valid;
  logic [3:0]   vd_ready = '0;
  logic [191:0] vd_data;
  logic [3:0]   rq_done;

  int errors = 0;
  int verdicts = 0;
  int done_pulses = 0;

  always #0.5 clk = !clk;

  hfc_scorer dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .rq_cl_valid         (rq_cl_valid),
    .rq_cl_flow          (rq_cl_flow),
    .rq_cl_seq           (rq_cl_seq),
    .rq_cl_ua            (rq_cl_ua),
    .rq_cl_rate          (rq_cl_rate),
    .uri_valid           (uri_valid),
    .uri_count           (uri_count),
    .weight_client       (weight_client),
    .weight_uri          (weight_uri),
    .threshold_challenge (threshold_challenge),
    .threshold_limit     (threshold_limit),
    .threshold_drop      (threshold_drop),
    .vd_valid            (vd_valid),
    .vd_ready            (vd_ready),
    .vd_data             (vd_data),
    .rq_done             (rq_done)
  );

  typedef struct {
    logic [8:0]  flow;
    logic [4:0]  seq;
    logic [15:0] ua;
    logic [15:0] rate;
    logic [15:0] uri;
  } request_t;

  request_t    pending_client [4][$];
  request_t    pending_uri [4][$];
  logic [47:0] expected [4][$];
  int          outstanding [4];
  logic [47:0] held [4];
  bit          was_stalled [4];
  int          ready_percent = 100;

  // Reference verdict
  function automatic logic [47:0] reference(request_t r);
    logic [24:0] sum;
    logic [15:0] score;
    logic [1:0]  action;
    sum   = 25'(weight_client) * 25'(r.rate) + 25'(weight_uri) * 25'(r.uri);
    score = (sum > 25'h0FFFF) ? 16'hFFFF : sum[15:0];
    if (score >= threshold_drop)
      action = 2'd3;
    else if (score >= threshold_limit)
      action = 2'd2;
    else if (score >= threshold_challenge)
      action = 2'd1;
    else
      action = 2'd0;
    return {r.flow, r.seq, action, score, r.ua};
  endfunction

  // Check at the end of each cycle
  task automatic sample();
    for (int l = 0; l < 4; l++) begin
      if (was_stalled[l] && vd_data[48*l +: 48] != held[l]) begin
        $display("ERROR: lane %0d vd_data changed while stalled", l);
        errors++;
      end
      was_stalled[l] = vd_valid[l] && !vd_ready[l];
      held[l] = vd_data[48*l +: 48];
      if (rq_done[l]) begin
        done_pulses++;
        outstanding[l]--;
      end
      if (vd_valid[l] && vd_ready[l]) begin
        logic [47:0] want;
        verdicts++;
        if (expected[l].size() == 0) begin
          $display("ERROR: lane %0d verdict with none expected", l);
          errors++;
        end else begin
          want = expected[l].pop_front();
          if (vd_data[48*l +: 48] != want) begin
            $display("ERROR: lane %0d verdict %h, expected %h", l, vd_data[48*l +: 48], want);
            errors++;
          end
        end
      end
    end
  endtask

  // Drive one cycle: client parts at once, URI counts a few cycles later
  task automatic step();
    @(negedge clk);
    rq_cl_valid = '0;
    uri_valid   = '0;
    for (int l = 0; l < 4; l++) begin
      vd_ready[l] = $urandom_range(0, 99) < ready_percent;
      if (pending_client[l].size() != 0 && outstanding[l] < 4 && $urandom_range(0, 2) == 0) begin
        request_t r;
        r = pending_client[l].pop_front();
        rq_cl_valid[l] = 1'b1;
        rq_cl_flow[9*l +: 9]  = r.flow;
        rq_cl_seq[5*l +: 5]   = r.seq;
        rq_cl_ua[16*l +: 16]  = r.ua;
        rq_cl_rate[16*l +: 16] = r.rate;
        pending_uri[l].push_back(r);
        expected[l].push_back(reference(r));
        outstanding[l]++;
      end else if (pending_uri[l].size() != 0 && $urandom_range(0, 1) == 0) begin
        request_t r;
        r = pending_uri[l].pop_front();
        uri_valid[l] = 1'b1;
        uri_count[16*l +: 16] = r.uri;
      end
    end
    #0.4;
    sample();
  endtask

  function automatic request_t make_request(int lane, int n, logic [15:0] rate, logic [15:0] uri);
    request_t r;
    r.flow = 9'($urandom);
    r.seq  = 5'(n);
    r.ua   = 16'($urandom);
    r.rate = rate;
    r.uri  = uri;
    return r;
  endfunction

  task automatic drain();
    int guard;
    guard = 0;
    while (guard < 2000 && (expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size()
                            + pending_client[0].size() + pending_client[1].size() + pending_client[2].size()
                            + pending_client[3].size() != 0)) begin
      step();
      guard++;
    end
    repeat (4) step();
    if (guard == 2000) begin
      $display("ERROR: verdicts did not drain");
      errors++;
    end
  endtask

  initial begin
    for (int l = 0; l < 4; l++) begin
      outstanding[l] = 0;
      was_stalled[l] = 1'b0;
    end

    $display("tb_scorer: reset");
    repeat (3) step();
    rst_n = 1'b1;
    repeat (2) step();
    if (vd_valid != 0) begin
      $display("ERROR: vd_valid after reset");
      errors++;
    end

    // Land exactly on each threshold and one below
    $display("tb_scorer: thresholds");
    weight_client = 8'd1;
    weight_uri    = 8'd1;
    pending_client[0].push_back(make_request(0, 1, 16'h00FF, 16'h0000));
    pending_client[0].push_back(make_request(0, 2, 16'h0080, 16'h0080));
    pending_client[0].push_back(make_request(0, 3, 16'h03FF, 16'h0000));
    pending_client[0].push_back(make_request(0, 4, 16'h0200, 16'h0200));
    pending_client[0].push_back(make_request(0, 5, 16'h0FFF, 16'h0000));
    pending_client[0].push_back(make_request(0, 6, 16'h0800, 16'h0800));
    pending_client[0].push_back(make_request(0, 7, 16'hFFFF, 16'hFFFF));
    drain();

    // Saturate the score with the largest weights
    $display("tb_scorer: saturation");
    weight_client = 8'hFF;
    weight_uri    = 8'hFF;
    pending_client[1].push_back(make_request(1, 1, 16'h0101, 16'h0000));
    pending_client[1].push_back(make_request(1, 2, 16'h0100, 16'h0001));
    pending_client[1].push_back(make_request(1, 3, 16'hFFFF, 16'hFFFF));
    drain();

    // Random traffic on every lane with stalls
    $display("tb_scorer: random traffic with vd_ready stalls");
    ready_percent = 60;
    for (int round = 0; round < 50; round++) begin
      weight_client = 8'($urandom_range(0, 40));
      weight_uri    = 8'($urandom_range(0, 40));
      threshold_challenge = 16'($urandom_range(0, 2000));
      threshold_limit     = threshold_challenge + 16'($urandom_range(0, 2000));
      threshold_drop      = threshold_limit + 16'($urandom_range(0, 2000));
      for (int l = 0; l < 4; l++)
        for (int n = 0; n < 6; n++)
          pending_client[l].push_back(make_request(l, n, 16'($urandom_range(0, 300)), 16'($urandom_range(0, 300))));
      drain();
    end

    // Hold vd_ready low until every lane has four verdicts waiting
    $display("tb_scorer: full queues");
    ready_percent = 0;
    for (int l = 0; l < 4; l++)
      for (int n = 0; n < 4; n++)
        pending_client[l].push_back(make_request(l, n, 16'($urandom_range(0, 300)), 16'($urandom_range(0, 300))));
    repeat (60) step();
    for (int l = 0; l < 4; l++) begin
      if (!vd_valid[l] || outstanding[l] != 4) begin
        $display("ERROR: lane %0d has %0d outstanding with vd_ready low", l, outstanding[l]);
        errors++;
      end
    end
    ready_percent = 100;
    drain();

    // Reset in mid-traffic, then send a request in the first cycle after the reset. A credit
    // for a verdict taken just before the reset is lost with the lane's own reset.
    $display("tb_scorer: reset in mid-traffic");
    ready_percent = 50;
    for (int l = 0; l < 4; l++)
      for (int n = 0; n < 6; n++)
        pending_client[l].push_back(make_request(l, n, 16'd10, 16'd10));
    repeat (12) step();
    rst_n = 1'b0;
    for (int l = 0; l < 4; l++)
      was_stalled[l] = 1'b0;
    repeat (8) begin
      step();
      for (int l = 0; l < 4; l++) begin
        pending_client[l].delete();
        pending_uri[l].delete();
        expected[l].delete();
        outstanding[l] = 0;
        was_stalled[l] = 1'b0;
      end
    end
    rst_n = 1'b1;
    done_pulses = verdicts;
    if (vd_valid != 0 || rq_done != 0) begin
      $display("ERROR: verdicts left after the reset");
      errors++;
    end
    ready_percent = 100;
    pending_client[2].push_back(make_request(2, 9, 16'd3, 16'd4));
    drain();

    // Close the clock gate when idle
    repeat (4) step();
    if (dut.scorer_enable) begin
      $display("ERROR: scorer clock gate open while idle");
      errors++;
    end
    if (done_pulses != verdicts) begin
      $display("ERROR: %0d rq_done pulses for %0d verdicts", done_pulses, verdicts);
      errors++;
    end

    $display("tb_scorer: %0d verdicts checked", verdicts);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

  // Stop a hung run
  initial begin
    #500000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
