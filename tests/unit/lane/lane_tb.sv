// Lane partition testbench

module lane_tb;

  localparam int ANSWER_DELAY = 5;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;
  logic [8:0]   in_flow;
  logic [4:0]   in_bytes;
  logic         in_sos;
  logic         in_eos;
  logic         in_new;
  logic [31:0]  in_src;
  logic         rq_uri_valid;
  logic         rq_uri_ready;
  logic [31:0]  rq_uri_hash;
  logic         rq_cl_valid;
  logic [8:0]   rq_cl_flow;
  logic [4:0]   rq_cl_seq;
  logic [15:0]  rq_cl_ua;
  logic [15:0]  rq_cl_rate;
  logic         rq_done;
  logic [5:0]   cfg_half_life;
  logic [31:0]  tm_time;
  logic         mbist_en;
  logic         mbist_start;
  logic         mbist_done;
  logic [3:0]   mbist_fail;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  int           errors = 0;
  longint       cycle = 0;

  always #500 clk = !clk;

  hfc_lane dut (.*);

  // Expect no functional access at a wrapper that has taken its BIST port, where it would be lost
  int           switch_errors = 0;

  task automatic check_switched(input string name, input logic select, input logic enable);
    if (select && enable) begin
      if (switch_errors < 4)
        $display("error: functional access to %s at cycle %0d while it takes the BIST port", name, cycle);
      switch_errors++;
      errors++;
    end
  endtask

  always @(posedge dut.lane_clk) begin
    check_switched("context macro 0", dut.u_context.u_context0.mbist_en, dut.u_context.u_context0.ce);
    check_switched("context macro 1", dut.u_context.u_context1.mbist_en, dut.u_context.u_context1.ce);
    check_switched("counter way 0", dut.u_client_counter.u_way0.mbist_en, dut.u_client_counter.u_way0.ce);
    check_switched("counter way 1", dut.u_client_counter.u_way1.mbist_en, dut.u_client_counter.u_way1.ce);
  end

  // Beats to send
  typedef struct {
    logic [127:0] data;
    logic [4:0]   bytes;
    logic [8:0]   flow;
    logic [31:0]  src;
    logic         sos;
    logic         eos;
    logic         new_flow;
    logic         ends;
  } beat_t;

  beat_t        send_queue [$];
  longint       end_accept_times [$];
  longint       answer_times [$];
  longint       uri_offer_count = 0;
  longint       client_count = 0;
  longint       accepted_beats = 0;
  longint       first_accept = -1;
  longint       last_accept = -1;
  int           latency_max = 0;
  int           latency_min = 1000;
  int           expected_rate [logic [31:0]];
  logic         uri_held = 1'b0;

  task automatic queue_segments(input logic [8:0] flow, input logic [31:0] src, input int requests,
                                input int length, input int segment_length, input logic fresh,
                                input int spread = 0);
    byte   stream [$];
    int    ends_at [$];
    string text;
    string line_end;
    // Build CR LF from bytes, which every simulator reads alike
    line_end    = "..";
    line_end[0] = 8'h0D;
    line_end[1] = 8'h0A;
    for (int r = 0; r < requests; r++) begin
      int length_now;
      length_now = length + (spread > 0 ? $urandom_range(spread) : 0);
      text = "GET /";
      while (text.len() < length_now - 13)
        text = {text, "p"};
      text = {text, " HTTP/1.1", line_end};
      while (text.len() < length_now - 2)
        text = {text, "h"};
      text = {text, line_end};
      if (length_now < 19)
        text = {"GET / HTTP/1.1", line_end, line_end};
      for (int i = 0; i < text.len(); i++)
        stream.push_back(text[i]);
      ends_at.push_back(stream.size() - 1);
    end
    for (int position = 0; position < stream.size(); position += segment_length) begin
      int segment_end;
      segment_end = position + segment_length > stream.size() ? stream.size() : position + segment_length;
      for (int b = position; b < segment_end; b += 16) begin
        beat_t beat;
        beat.data     = '0;
        beat.bytes    = 5'((segment_end - b) >= 16 ? 16 : segment_end - b);
        beat.flow     = flow;
        beat.src      = src;
        beat.sos      = b == position;
        beat.eos      = b + 16 >= segment_end;
        beat.new_flow = fresh && b == 0;
        beat.ends     = 1'b0;
        for (int k = 0; k < int'(beat.bytes); k++)
          beat.data[8*k +: 8] = stream[b + k];
        foreach (ends_at[e])
          if (ends_at[e] >= b && ends_at[e] < b + int'(beat.bytes))
            beat.ends = 1'b1;
        send_queue.push_back(beat);
      end
    end
  endtask

  // Drive the ingress and act as the top
  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!rst_n && in_ready && cycle > 0 && !reset_first) begin
      $display("error: in_ready high in reset at cycle %0d", cycle);
      errors++;
    end

    if (in_valid && in_ready) begin
      if (first_accept < 0)
        first_accept = cycle;
      last_accept = cycle;
      if (send_queue[0].ends)
        end_accept_times.push_back(cycle);
      void'(send_queue.pop_front());
      accepted_beats++;
    end

    in_valid <= send_queue.size() != 0;
    if (send_queue.size() != 0) begin
      in_data  <= send_queue[0].data;
      in_bytes <= send_queue[0].bytes;
      in_flow  <= send_queue[0].flow;
      in_src   <= send_queue[0].src;
      in_sos   <= send_queue[0].sos;
      in_eos   <= send_queue[0].eos;
      in_new   <= send_queue[0].new_flow;
    end

    if (rq_uri_valid && !uri_held)
      uri_offer_count++;
    uri_held = rq_uri_valid && !rq_uri_ready;

    if (rq_cl_valid) begin
      longint accepted_at;
      int     latency;
      client_count++;
      if (client_count > uri_offer_count) begin
        $display("error: client part %0d ahead of its URI part", client_count);
        errors++;
      end
      accepted_at = end_accept_times.pop_front();
      latency = int'(cycle - accepted_at);
      if (latency > latency_max)
        latency_max = latency;
      if (latency < latency_min)
        latency_min = latency;
      if (!expected_rate.exists(rq_cl_flow))
        expected_rate[rq_cl_flow] = 0;
      expected_rate[rq_cl_flow]++;
      if (int'(rq_cl_rate) != expected_rate[rq_cl_flow]) begin
        $display("error: flow %0d rate %0d, expected %0d", rq_cl_flow, rq_cl_rate, expected_rate[rq_cl_flow]);
        errors++;
      end
      answer_times.push_back(cycle + ANSWER_DELAY);
    end

    rq_done <= 1'b0;
    if (answer_times.size() != 0 && answer_times[0] <= cycle) begin
      void'(answer_times.pop_front());
      rq_done <= 1'b1;
    end
  end

  logic reset_first;

  always @(posedge clk)
    reset_first <= rst_n;

  // Count edges of the lane clock
  longint lane_edges = 0;

  always @(posedge dut.lane_clk)
    lane_edges++;

  task automatic wait_drained();
    while (send_queue.size() != 0 || end_accept_times.size() != 0 || answer_times.size() != 0)
      @(posedge clk);
    repeat (30) @(posedge clk);
  endtask

  task automatic check_gated(input string when);
    longint edges;
    repeat (40) @(posedge clk);
    if (!in_ready) begin
      $display("error: in_ready low on an idle lane %s", when);
      errors++;
    end
    edges = lane_edges;
    repeat (100) @(posedge clk);
    if (lane_edges != edges) begin
      $display("error: lane clock not gated %s (%0d edges in 100 cycles)", when, lane_edges - edges);
      errors++;
    end
  endtask

  // Stop a run that hangs
  initial begin
    repeat (100000) @(posedge clk);
    $display("error: timeout");
    $display("FAIL (timeout)");
    $finish;
  end

  task automatic restart_counts();
    expected_rate.delete();
  endtask

  initial begin
    longint ready_cycle;
    rst_n         = 1'b0;
    in_valid      = 1'b0;
    in_data       = '0;
    in_flow       = '0;
    in_bytes      = 5'd16;
    in_sos        = 1'b0;
    in_eos        = 1'b0;
    in_new        = 1'b0;
    in_src        = '0;
    rq_uri_ready  = 1'b1;
    rq_done       = 1'b0;
    cfg_half_life = 6'd35;
    tm_time       = 32'h0001_0001;
    mbist_en      = 1'b0;
    mbist_start   = 1'b0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = 8'd0;

    $display("lane: reset and sweep with a beat offered");
    queue_segments(9'd1, 32'hC0A8_0001, 4, 60, 64, 1'b1);
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    while (!in_ready)
      @(posedge clk);
    ready_cycle = cycle;
    $display("lane: in_ready rose %0d cycles after reset", ready_cycle - 8);
    if (ready_cycle - 8 < 256) begin
      $display("error: in_ready rose before the sweep ended");
      errors++;
    end
    @(posedge clk);
    if (accepted_beats != 1) begin
      $display("error: first beat not taken in the first cycle of in_ready");
      errors++;
    end
    wait_drained();

    $display("lane: four flows of 64-byte segments");
    for (int r = 0; r < 40; r++)
      for (int f = 0; f < 4; f++)
        queue_segments(9'(10 + f), 32'h0A00_0000 + 32'(f), 1, 64, 64, r == 0);
    begin
      longint first;
      longint beats;
      first = cycle;
      beats = accepted_beats;
      wait_drained();
      $display("lane: %0d beats, %0d requests, latency %0d to %0d cycles", accepted_beats - beats,
               client_count, latency_min, latency_max);
    end

    $display("lane: workload of 64-byte segments, requests of 53 to 200 bytes");
    begin
      longint beats;
      longint requests;
      longint gaps;
      longint span;
      beats        = accepted_beats;
      requests     = client_count;
      first_accept = -1;
      queue_segments(9'd50, 32'h0A10_0000, 300, 53, 64, 1'b1, 147);
      gaps = 0;
      foreach (send_queue[i])
        gaps += int'(send_queue[i].eos);
      while (send_queue.size() != 0)
        @(posedge clk);
      span = last_accept - first_accept + 1;
      $display("lane: %0d beats in %0d cycles, %0d segment gaps", accepted_beats - beats, span, gaps - 1);
      if (span != accepted_beats - beats + gaps - 1) begin
        $display("error: workload throttled");
        errors++;
      end
      wait_drained();
      $display("lane: %0d requests", client_count - requests);
    end

    $display("lane: saturation with 19-byte requests on one flow");
    begin
      longint first_client;
      longint requests;
      requests = client_count;
      queue_segments(9'd51, 32'h0A20_0000, 400, 19, 256, 1'b1);
      while (client_count < requests + 40)
        @(posedge clk);
      first_client = cycle;
      while (client_count < requests + 360)
        @(posedge clk);
      $display("lane: %.3f cycles per request in steady state", real'(cycle - first_client) / 320.0);
      if (cycle - first_client != 4 * 320) begin
        $display("error: saturated rate is not one request per four cycles");
        errors++;
      end
      wait_drained();
      if (client_count != requests + 400) begin
        $display("error: %0d requests, expected 400", client_count - requests);
        errors++;
      end
    end

    $display("lane: idle lane is gated");
    check_gated("after traffic");

    $display("lane: single requests on a gated lane");
    latency_max = 0;
    for (int r = 0; r < 5; r++) begin
      queue_segments(9'd20, 32'h0B00_0000, 1, 40, 64, r == 0);
      wait_drained();
    end
    $display("lane: isolated request latency %0d cycles from acceptance to rq_cl_valid", latency_max);
    if (latency_max > 10) begin
      $display("error: request latency above the plan");
      errors++;
    end

    $display("lane: scrub pass opens the gate at the wake-up time");
    begin
      longint edges;
      edges = lane_edges;
      tm_time <= 32'h0002_0000;
      repeat (300) @(posedge clk);
      tm_time <= 32'h0002_0001;
      repeat (400) @(posedge clk);
      if (lane_edges - edges < 512) begin
        $display("error: scrub pass ran for only %0d lane clock edges", lane_edges - edges);
        errors++;
      end
      check_gated("after the scrub pass");
    end

    $display("lane: memory test during traffic");
    for (int r = 0; r < 20; r++)
      queue_segments(9'd30, 32'h0C00_0000, 1, 64, 64, r == 0);
    repeat (30) @(posedge clk);
    mbist_start <= 1'b1;
    fork
      begin
        repeat (64) @(posedge clk);
        mbist_en <= 1'b1;
      end
      begin
        longint start_cycle;
        start_cycle = cycle;
        while (!mbist_done)
          @(posedge clk);
        $display("lane: test done after %0d cycles, fail %b", cycle - start_cycle, mbist_fail);
      end
      begin
        repeat (3) @(posedge clk);
        while (!mbist_done) begin
          if (in_ready) begin
            $display("error: in_ready high during the memory test");
            errors++;
          end
          @(posedge clk);
        end
      end
    join
    if (mbist_fail !== 4'b0000) begin
      $display("error: good macros failed");
      errors++;
    end
    mbist_start <= 1'b0;
    mbist_en    <= 1'b0;
    restart_counts();
    wait_drained();
    queue_segments(9'd30, 32'h0C00_0000, 3, 64, 64, 1'b0);
    wait_drained();

    $display("lane: planted fault in counter way 1");
    dut.u_client_counter.u_way1.u_macro.plant_fault(8'd200, 17, 1'b1);
    mbist_start <= 1'b1;
    repeat (64) @(posedge clk);
    mbist_en <= 1'b1;
    while (!mbist_done)
      @(posedge clk);
    $display("lane: fail %b", mbist_fail);
    if (mbist_fail !== 4'b1000) begin
      $display("error: expected fail 1000");
      errors++;
    end
    mbist_start <= 1'b0;
    mbist_en    <= 1'b0;
    dut.u_client_counter.u_way1.u_macro.clear_fault();
    restart_counts();
    repeat (4) @(posedge clk);

    $display("lane: reset in mid-traffic");
    for (int r = 0; r < 10; r++)
      queue_segments(9'd40, 32'h0D00_0000, 1, 64, 64, r == 0);
    repeat (25) @(posedge clk);
    rst_n <= 1'b0;
    repeat (8) @(posedge clk);
    send_queue.delete();
    end_accept_times.delete();
    answer_times.delete();
    restart_counts();
    client_count    = 0;
    uri_offer_count = 0;
    rst_n <= 1'b1;
    queue_segments(9'd41, 32'h0D00_0001, 3, 64, 64, 1'b1);
    wait_drained();
    if (client_count != 3) begin
      $display("error: %0d requests after the reset, expected 3", client_count);
      errors++;
    end

    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
