// Ingress admission testbench

module ingress_tb;

  localparam int RETIRE_DELAY = 2;
  localparam int RETURN_DELAY = 8;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         accept_enable;
  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;
  logic [8:0]   in_flow;
  logic [4:0]   in_bytes;
  logic         in_sos;
  logic         in_eos;
  logic         in_new;
  logic [31:0]  in_src;
  logic         bt_valid;
  logic         bt_ready = 1'b1;
  logic [127:0] bt_data;
  logic [4:0]   bt_bytes;
  logic [8:0]   bt_flow;
  logic         bt_sos;
  logic         bt_eos;
  logic         bt_new;
  logic [31:0]  bt_src;
  logic         req_done_early;
  logic         rq_done;
  logic         ingress_busy;
  logic         request_soon;

  int           errors = 0;
  longint       cycle = 0;

  always #500 clk = !clk;

  logic         beat_retired;
  logic         beat_step;
  logic         chunks_done = 1'b0;
  logic [8:0]   chunks_done_flow = 9'd0;
  logic         segment_done = 1'b0;
  logic [3:0]   data_beats = 4'd0;

  hfc_ingress dut (.*, .ingress_hold(1'b0));

  // Beats to send and the request ends each one holds
  typedef struct {
    logic [127:0] data;
    logic [4:0]   bytes;
    logic         sos;
    logic         eos;
    logic         new_flow;
    logic [8:0]   flow;
    int           ends;
  } beat_t;

  beat_t        send_queue [$];
  beat_t        flight_queue [$];
  longint       done_times [$];
  longint       retire_times [$];
  longint       return_times [$];
  longint       done_log [$];
  int           credits = 0;
  int           max_credits = 0;
  int           bucket = 2;
  int           accepted_beats = 0;
  int           throttled_cycles = 0;
  longint       first_accept = -1;
  longint       last_accept = -1;
  logic         last_was_eos = 1'b0;
  logic         gap_expected = 1'b0;

  // Build a stream of requests cut into segments
  task automatic queue_stream(input int requests, input int min_length, input int max_length,
                              input int segment_length, input logic fresh, input logic [8:0] flow = 9'd5,
                              input logic interleave = 1'b0);
    byte    stream [$];
    int     ends_at [$];
    string  text;
    string  line_end;
    int     position;
    // Build CR LF from bytes, which every simulator reads alike
    line_end    = "..";
    line_end[0] = 8'h0D;
    line_end[1] = 8'h0A;
    for (int r = 0; r < requests; r++) begin
      int length;
      length = min_length + (max_length > min_length ? $urandom_range(max_length - min_length) : 0);
      text = "GET /";
      while (text.len() < length - 13)
        text = {text, "a"};
      text = {text, " HTTP/1.1", line_end};
      while (text.len() < length - 2) begin
        if (length - 2 - text.len() >= 8) begin
          text = {text, "X-P: "};
          while (text.len() < length - 4 && text.len() % 23 != 0)
            text = {text, "b"};
          text = {text, line_end};
        end else begin
          text = {text, "c"};
        end
      end
      text = {text, line_end};
      for (int i = 0; i < text.len(); i++)
        stream.push_back(text[i]);
      ends_at.push_back(stream.size() - 1);
    end
    position = 0;
    while (position < stream.size()) begin
      int segment_end;
      segment_end = position + segment_length;
      if (segment_end > stream.size())
        segment_end = stream.size();
      for (int b = position; b < segment_end; b += 16) begin
        beat_t beat;
        beat.data     = '0;
        beat.bytes    = 5'((segment_end - b) >= 16 ? 16 : segment_end - b);
        beat.sos      = b == position;
        beat.eos      = b + 16 >= segment_end;
        beat.new_flow = fresh && position == 0 && b == 0;
        beat.flow     = flow;
        beat.ends     = 0;
        for (int k = 0; k < int'(beat.bytes); k++)
          beat.data[8*k +: 8] = stream[b + k];
        foreach (ends_at[e])
          if (ends_at[e] >= b && ends_at[e] < b + int'(beat.bytes))
            beat.ends++;
        if (interleave)
          flow_queue[flow].push_back(beat);
        else
          send_queue.push_back(beat);
      end
      position = segment_end;
    end
  endtask

  // Queue one segment of text, with every line ended by CR LF where the text has a |
  task automatic queue_text(input string text, input logic [8:0] flow, input logic fresh);
    byte stream [$];
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == "|") begin
        stream.push_back(8'h0D);
        stream.push_back(8'h0A);
      end else
        stream.push_back(text[i]);
    end
    for (int b = 0; b < stream.size(); b += 16) begin
      beat_t beat;
      beat.data     = '0;
      beat.bytes    = 5'((stream.size() - b) >= 16 ? 16 : stream.size() - b);
      beat.sos      = b == 0;
      beat.eos      = b + 16 >= stream.size();
      beat.new_flow = fresh && b == 0;
      beat.flow     = flow;
      beat.ends     = 0;
      for (int k = 0; k < int'(beat.bytes); k++) begin
        beat.data[8*k +: 8] = stream[b + k];
        if (b + k >= 3 && stream[b + k] == 8'h0A && stream[b + k - 2] == 8'h0A)
          beat.ends++;
      end
      send_queue.push_back(beat);
    end
  endtask

  // Mix whole segments of several flows in random order
  beat_t        flow_queue [int][$];

  task automatic send_interleaved();
    while (flow_queue.size() != 0) begin
      int flows [$];
      int pick;
      foreach (flow_queue[f])
        flows.push_back(f);
      pick = flows[$urandom_range(flows.size() - 1)];
      do begin
        send_queue.push_back(flow_queue[pick][0]);
        void'(flow_queue[pick].pop_front());
      end while (!send_queue[send_queue.size() - 1].eos);
      if (flow_queue[pick].size() == 0)
        flow_queue.delete(pick);
    end
  endtask

  // Present the head of the queue after every edge
  task automatic present();
    in_valid <= send_queue.size() != 0;
    if (send_queue.size() != 0) begin
      in_data  <= send_queue[0].data;
      in_bytes <= send_queue[0].bytes;
      in_sos   <= send_queue[0].sos;
      in_eos   <= send_queue[0].eos;
      in_new   <= send_queue[0].new_flow;
      in_flow  <= send_queue[0].flow;
    end
  endtask

  assign in_src   = 32'h0A00_0001;
  // Let the parser stall at random in one phase
  logic         parser_stalls = 1'b0;
  int           extra_delay = 0;
  longint       last_retire = 0;

  always @(posedge clk)
    bt_ready <= !parser_stalls || $urandom_range(4) != 0;

  // Act at each clock edge as the parser and the top would
  // The port closes at the first edge of a reset
  logic reset_first;

  always @(posedge clk)
    reset_first <= rst_n;

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!rst_n && !reset_first && in_ready) begin
      $display("error: in_ready high in reset");
      errors++;
    end
    if (rst_n && !accept_enable && in_ready) begin
      $display("error: in_ready high while admission is disabled");
      errors++;
    end

    accepted_ends_now = in_valid && in_ready && rst_n ? send_queue[0].ends : 0;
    check_buckets();

    if (in_valid && in_ready) begin
      flight_queue.push_back(send_queue[0]);
      void'(send_queue.pop_front());
      accepted_beats++;
      if (first_accept < 0)
        first_accept = cycle;
      last_accept = cycle;
    end else if (in_valid && rst_n && accept_enable && !last_was_eos) begin
      throttled_cycles++;
    end
    last_was_eos = in_valid && in_ready && in_eos;
    present();

    if (gap_expected && bt_valid) begin
      $display("error: no idle cycle after an end of segment");
      errors++;
    end
    gap_expected = bt_valid && bt_ready && bt_eos;

    if (bt_valid && bt_ready) begin
      beat_t expected;
      expected = flight_queue.pop_front();
      if (bt_data !== expected.data || bt_bytes !== expected.bytes || bt_sos !== expected.sos
          || bt_eos !== expected.eos) begin
        $display("error: beat mismatch at cycle %0d", cycle);
        errors++;
      end
      extra_delay = parser_stalls ? $urandom_range(4) : 0;
      last_retire = last_retire + 1;
      if (last_retire < cycle + longint'(RETIRE_DELAY + extra_delay))
        last_retire = cycle + longint'(RETIRE_DELAY + extra_delay);
      for (int e = 0; e < expected.ends; e++)
        done_times.push_back(last_retire + longint'(e));
      last_retire = last_retire + longint'(expected.ends > 1 ? expected.ends - 1 : 0);
      retire_times.push_back(last_retire);
    end

    if (!rst_n) begin
      done_times.delete();
      retire_times.delete();
      return_times.delete();
      credits = 0;
    end

    beat_retired <= 1'b0;
    beat_step    <= retire_times.size() != 0;
    if (retire_times.size() != 0 && retire_times[0] <= cycle) begin
      void'(retire_times.pop_front());
      beat_retired <= 1'b1;
    end

    req_done_early <= 1'b0;
    if (done_times.size() != 0 && done_times[0] <= cycle) begin
      void'(done_times.pop_front());
      req_done_early <= 1'b1;
      done_log.push_back(cycle);
      return_times.push_back(cycle + longint'(RETURN_DELAY));
      credits++;
      if (credits > max_credits)
        max_credits = credits;
    end

    rq_done <= 1'b0;
    if (return_times.size() != 0 && return_times[0] == cycle) begin
      void'(return_times.pop_front());
      rq_done <= 1'b1;
      credits--;
    end
  end

  // Check that accepted request ends never overdraw a bucket of depth three, and that
  // completions keep to it too while the parser runs at a fixed depth. A refill that meets a
  // spend is kept, as in the specification's token bucket.
  int accepted_ends_last = 0;
  int accepted_ends_now = 0;
  int completion_bucket = 3;

  task automatic check_buckets();
    if (rst_n) begin
      if (dut.refill_phase == 2'd3)
        bucket++;
      bucket -= accepted_ends_last;
      if (bucket > 3)
        bucket = 3;
      if (bucket < 0) begin
        $display("error: beats accepted with more request ends than admission allows at cycle %0d", cycle);
        errors++;
        bucket = 0;
      end
      if (dut.refill_phase == 2'd3)
        completion_bucket++;
      if (req_done_early)
        completion_bucket--;
      if (completion_bucket > 3)
        completion_bucket = 3;
      if (completion_bucket < 0 && !parser_stalls) begin
        $display("error: requests completed faster than admission allows at cycle %0d", cycle);
        errors++;
      end
      if (completion_bucket < 0)
        completion_bucket = 0;
    end else begin
      bucket = 3;
      completion_bucket = 3;
    end
    accepted_ends_last = accepted_ends_now;
  endtask

  task automatic wait_drained();
    while (send_queue.size() != 0 || flight_queue.size() != 0 || done_times.size() != 0
           || retire_times.size() != 0 || return_times.size() != 0)
      @(posedge clk);
    repeat (20) @(posedge clk);
  endtask

  // Requests with a body, and the cycles that the port must refuse behind them
  string body_cases [3] = '{"POST /a HTTP/1.1|Host: h|Content-Length: 1||bGET / HTTP/1.1||",
                            "POST /c HTTP/1.1|Transfer-Encoding: chunked||1|x|1|y|1|z|0||GET / HTTP/1.1||",
                            "POST /d HTTP/1.1|Host: h|Content-Type: text/plain||GET /e HTTP/1.1||"};
  // A length-only end of headers at an idle port fits its charge and keeps the port open; a chunked one
  // closes it while its decision is owed
  int    body_throttle [3] = '{0, 2, 0};

  initial begin
    real rate;
    rst_n          = 1'b0;
    accept_enable  = 1'b0;
    req_done_early = 1'b0;
    beat_retired   = 1'b0;
    beat_step      = 1'b0;
    rq_done        = 1'b0;
    in_valid       = 1'b0;
    in_data        = '0;
    in_bytes       = 5'd16;
    in_sos         = 1'b0;
    in_eos         = 1'b0;
    in_new         = 1'b0;
    in_flow        = 9'd0;

    $display("ingress: reset with beats offered");
    queue_stream(4, 60, 60, 64, 1'b1);
    repeat (8) @(posedge clk);
    if (accepted_beats != 0) begin
      $display("error: beat accepted in reset");
      errors++;
    end
    rst_n <= 1'b1;

    $display("ingress: admission disabled as in the sweep");
    repeat (64) @(posedge clk);
    if (accepted_beats != 0) begin
      $display("error: beat accepted while admission is disabled");
      errors++;
    end
    accept_enable <= 1'b1;
    wait_drained();

    $display("ingress: workload of 64-byte segments, requests of 53 to 200 bytes");
    accepted_beats   = 0;
    throttled_cycles = 0;
    first_accept     = -1;
    queue_stream(600, 53, 200, 64, 1'b0);
    begin
      int beats;
      int expected_span;
      int segments;
      int bytes_total;
      beats       = send_queue.size();
      segments    = 0;
      bytes_total = 0;
      foreach (send_queue[i]) begin
        bytes_total += int'(send_queue[i].bytes);
        segments    += int'(send_queue[i].eos);
      end
      wait_drained();
      rate = real'(bytes_total) / real'(last_accept - first_accept + 2);
      expected_span = beats + segments - 1;
      $display("ingress: %0d segments, %0d bytes in %0d cycles, %0d throttled cycles, %.3f bytes per cycle",
               segments, bytes_total, last_accept - first_accept + 2, throttled_cycles, rate);
      if (throttled_cycles != 0 || last_accept - first_accept + 1 != longint'(expected_span)) begin
        $display("error: workload throttled");
        errors++;
      end
    end

    $display("ingress: workload of eight interleaved flows");
    throttled_cycles = 0;
    first_accept     = -1;
    for (int f = 0; f < 8; f++)
      queue_stream(80, 53, 200, 64, 1'b1, 9'(100 + f), 1'b1);
    send_interleaved();
    begin
      int beats;
      int segments;
      beats    = send_queue.size();
      segments = 0;
      foreach (send_queue[i])
        segments += int'(send_queue[i].eos);
      wait_drained();
      $display("ingress: %0d segments in %0d cycles, %0d throttled cycles", segments,
               last_accept - first_accept + 2, throttled_cycles);
      if (throttled_cycles != 0 || last_accept - first_accept + 1 != longint'(beats + segments - 1)) begin
        $display("error: interleaved workload throttled");
        errors++;
      end
    end

    $display("ingress: saturation with 19-byte requests");
    done_log.delete();
    queue_stream(400, 19, 19, 256, 1'b0);
    wait_drained();
    begin
      longint span;
      int     count;
      count = done_log.size() - 40;
      span  = done_log[done_log.size() - 1] - done_log[40];
      rate  = real'(span) / real'(count - 1);
      $display("ingress: %0d requests, %.3f cycles per request in steady state, at most %0d credits",
               done_log.size(), rate, max_credits);
      if (done_log.size() != 400) begin
        $display("error: lost requests");
        errors++;
      end
      if (rate < 3.999 || rate > 4.001) begin
        $display("error: saturated rate is not one request per four cycles");
        errors++;
      end
      if (max_credits > 5) begin
        $display("error: more than five requests outstanding");
        errors++;
      end
    end

    $display("ingress: saturation with a parser that stalls");
    parser_stalls = 1'b1;
    done_log.delete();
    queue_stream(200, 19, 60, 128, 1'b0);
    wait_drained();
    parser_stalls = 1'b0;
    $display("ingress: %0d requests completed, at most %0d credits", done_log.size(), max_credits);
    if (done_log.size() != 200) begin
      $display("error: lost requests");
      errors++;
    end

    $display("ingress: an end of headers with a chunked framing header closes the port while it is owed, a length-only one at an idle port does not");
    foreach (body_cases[c]) begin
      int beats;
      accepted_beats   = 0;
      throttled_cycles = 0;
      queue_text(body_cases[c], 9'(7 + c), 1'b1);
      beats = send_queue.size();
      wait_drained();
      $display("ingress: %0d beats, %0d throttled cycles, %0s%0d expected", accepted_beats, throttled_cycles,
               body_throttle[c] == 0 ? "" : "at least ", body_throttle[c]);
      if (accepted_beats != beats || (body_throttle[c] == 0 ? throttled_cycles != 0 : throttled_cycles < body_throttle[c])) begin
        $display("error: the port did not close behind a chunked end of headers, closed behind a length-only one, or stayed shut");
        errors++;
      end
    end

    $display("ingress: header-only requests with names that start alike are not held");
    begin
      int beats;
      accepted_beats   = 0;
      throttled_cycles = 0;
      queue_text("GET /b HTTP/1.1|Connection: close|Cookie: a=b||GET /c HTTP/1.1|Trailer: t|TE: x||GET / HTTP/1.1||",
                 9'd8, 1'b1);
      beats = send_queue.size();
      wait_drained();
      $display("ingress: %0d beats, %0d throttled cycles", accepted_beats, throttled_cycles);
      if (accepted_beats != beats || throttled_cycles != 0) begin
        $display("error: header-only traffic held");
        errors++;
      end
    end

    $display("ingress: a flow that misses the history after a segment cut inside a name is not held");
    begin
      int beats;
      accepted_beats   = 0;
      throttled_cycles = 0;
      queue_text("GET /t HTTP/1.1|Host: h|Tra", 9'd40, 1'b1);
      for (int f = 0; f < 17; f++)
        queue_text("GET /o HTTP/1.1|Host: h|Accept-Language: en-US,en||", 9'(41 + f), 1'b1);
      queue_text("ceparent: 00-01|Connection: close||GET /u HTTP/1.1|Host: h|Accept: text/html||", 9'd40, 1'b0);
      beats = send_queue.size();
      wait_drained();
      $display("ingress: %0d beats, %0d throttled cycles", accepted_beats, throttled_cycles);
      if (accepted_beats != beats || throttled_cycles != 0) begin
        $display("error: a continued flow taken as marked");
        errors++;
      end
    end

    $display("ingress: reset in mid-traffic");
    queue_stream(20, 19, 40, 64, 1'b0);
    repeat (7) @(posedge clk);
    rst_n <= 1'b0;
    repeat (2) @(posedge clk);
    begin
      int accepted_before;
      accepted_before = accepted_beats;
      repeat (8) @(posedge clk);
      if (accepted_beats != accepted_before) begin
        $display("error: beat accepted during reset");
        errors++;
      end
    end
    send_queue.delete();
    flight_queue.delete();
    done_times.delete();
    retire_times.delete();
    return_times.delete();
    credits = 0;
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    if (!in_ready) begin
      $display("error: in_ready low after reset with admission enabled");
      errors++;
    end

    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
