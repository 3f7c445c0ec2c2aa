// Parser unit testbench

`timescale 1ns / 100ps

module parser_tb;

  typedef struct {
    int          idle;
    logic [4:0]  bytes;
    logic [8:0]  flow;
    logic        sos;
    logic        eos;
    logic        fresh;
    logic [31:0] src;
    logic [127:0] data;
  } beat_t;

  typedef struct {
    logic [8:0]  flow;
    logic [4:0]  seq;
    logic [31:0] uri;
    logic [31:0] host;
    logic [15:0] agent;
    logic [31:0] src;
    int          beat;
  } record_t;

  logic         clk;
  logic         rst_n;
  logic         mbist_en;
  logic         sweep_busy;

  logic         bt_valid;
  logic         bt_ready;
  logic [127:0] bt_data;
  logic [4:0]   bt_bytes;
  logic [8:0]   bt_flow;
  logic         bt_sos;
  logic         bt_eos;
  logic         bt_new;
  logic [31:0]  bt_src;
  logic         context_ready;

  logic         head_valid;
  logic [127:0] head_data;
  logic [4:0]   head_bytes;
  logic [8:0]   head_flow;
  logic         head_sos;
  logic         head_eos;
  logic         head_new;
  logic [31:0]  head_src;
  logic         head_pop;

  logic         context_valid;
  logic [127:0] context_data;
  logic         context_pop;
  logic         evict_valid;
  logic [8:0]   evict_flow;
  logic [127:0] evict_data;

  logic         req_valid;
  logic [8:0]   req_flow;
  logic [4:0]   req_seq;
  logic [31:0]  req_uri_hash;
  logic [31:0]  req_host_hash;
  logic [15:0]  req_ua_hash;
  logic [31:0]  req_src;
  logic         req_stall;
  logic         req_done_early;
  logic         beat_retired;
  logic         parser_busy;
  logic         context_busy;

  logic [1:0]   ctx_bist_ce;
  logic [1:0]   ctx_bist_we;
  logic [15:0]  ctx_bist_addr;
  logic [255:0] ctx_bist_wdata;
  logic [255:0] ctx_bist_rdata;

  beat_t        beats [$];
  record_t      expected [$];
  longint       accept_cycle [$];
  longint       offer_cycle [$];
  longint       cycle;
  int           received;
  int           errors;
  int           accepted;
  int           stall_percent;
  int           forwarded;
  int           back_most = 0;
  int           early;
  int           valid_count;
  int           retired;
  int           max_latency;
  int           latency_limit;
  int           early_limit;
  int           max_early = 0;
  longint       last_record_cycle;
  longint       first_accept;
  longint       last_accept;
  longint       payload_bytes;
  string        case_name;
  bit           sending;
  bit           tracing;

  hfc_aligner u_aligner (
    .clk, .rst_n, .hold (sweep_busy), .context_ready,
    .bt_valid, .bt_ready, .bt_data, .bt_bytes, .bt_flow, .bt_sos, .bt_eos, .bt_new, .bt_src,
    .head_valid, .head_data, .head_bytes, .head_flow, .head_sos, .head_eos, .head_new, .head_src,
    .head_pop
  );

  hfc_parser u_parser (
    .clk, .rst_n, .flush (mbist_en),
    .head_valid, .head_data, .head_bytes, .head_flow, .head_sos, .head_eos, .head_new, .head_src, .head_pop,
    .context_valid, .context_data, .context_pop, .evict_valid, .evict_flow, .evict_data,
    .req_valid, .req_flow, .req_seq, .req_uri_hash, .req_host_hash, .req_ua_hash, .req_src,
    .req_stall, .req_done_early, .beat_retired, .parser_busy
  );

  hfc_context u_context (
    .clk, .rst_n, .mbist_en, .sweep_busy, .context_busy,
    .bt_valid, .bt_ready, .bt_flow, .bt_sos, .bt_new, .context_ready,
    .context_valid, .context_data, .context_pop, .evict_valid, .evict_flow, .evict_data,
    .ctx_bist_ce, .ctx_bist_we, .ctx_bist_addr, .ctx_bist_wdata, .ctx_bist_rdata
  );

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // Load the beats and the expected records
  task automatic load_case(input string name);
    int    file;
    int    code;
    string line;
    beat_t beat;
    record_t record;
    int    idle, bytes, flow, sos, eos, fresh, seq, agent, index;
    logic [31:0] src, uri, host;
    logic [127:0] data;
    file = $fopen({"cases/", name, ".beats"}, "r");
    if (file == 0)
      $fatal(1, "cannot open cases/%s.beats", name);
    while ($fgets(line, file)) begin
      if (line.substr(0, 0) == "#")
        continue;
      code = $sscanf(line, "%h %h %h %h %h %h %h %h", idle, bytes, flow, sos, eos, fresh, src, data);
      if (code != 8)
        continue;
      beat.idle  = idle;
      beat.bytes = 5'(bytes);
      beat.flow  = 9'(flow);
      beat.sos   = sos[0];
      beat.eos   = eos[0];
      beat.fresh = fresh[0];
      beat.src   = src;
      beat.data  = data;
      beats.push_back(beat);
      payload_bytes += bytes;
    end
    $fclose(file);
    file = $fopen({"cases/", name, ".expect"}, "r");
    if (file == 0)
      $fatal(1, "cannot open cases/%s.expect", name);
    while ($fgets(line, file)) begin
      if (line.substr(0, 0) == "#")
        continue;
      code = $sscanf(line, "%h %h %h %h %h %h %h", flow, seq, uri, host, agent, src, index);
      if (code != 7)
        continue;
      record.flow  = 9'(flow);
      record.seq   = 5'(seq);
      record.uri   = uri;
      record.host  = host;
      record.agent = 16'(agent);
      record.src   = src;
      record.beat  = index;
      expected.push_back(record);
    end
    $fclose(file);
  endtask

  // Count cycles
  always @(posedge clk) begin
    if (!rst_n)
      cycle <= 0;
    else
      cycle <= cycle + 1;
  end

  // Stall the record stage at random
  always @(posedge clk) begin
    req_stall <= stall_percent > 0 && $urandom_range(99) < stall_percent;
  end

  // Note when each beat is first offered and when it is accepted
  always @(posedge clk) begin
    if (rst_n && bt_valid && offer_cycle.size() == accepted)
      offer_cycle.push_back(cycle);
    if (rst_n && bt_valid && bt_ready) begin
      accept_cycle.push_back(cycle);
      if (accepted == 0)
        first_accept = cycle;
      last_accept = cycle;
      accepted++;
    end
  end

  // Compare each record with the reference
  always @(posedge clk) begin
    record_t want;
    longint  latency;
    bit      spaced;
    if (rst_n && req_valid) begin
      if (last_record_cycle >= 0 && cycle - last_record_cycle < 2) begin
        errors++;
        $display("ERROR records %0d cycles apart at cycle %0d", cycle - last_record_cycle, cycle);
      end
      spaced            = last_record_cycle >= 0 && cycle - last_record_cycle == 2;
      last_record_cycle = cycle;
      if (received >= expected.size()) begin
        errors++;
        $display("ERROR unexpected record flow %03x seq %0d", req_flow, req_seq);
      end else begin
        want = expected[received];
        if (req_flow !== want.flow || req_seq !== want.seq || req_uri_hash !== want.uri
            || req_host_hash !== want.host || req_ua_hash !== want.agent || req_src !== want.src) begin
          errors++;
          if (errors <= 10)
            $display("ERROR record %0d: got flow %03x seq %0d uri %08x host %08x ua %04x src %08x, want flow %03x seq %0d uri %08x host %08x ua %04x src %08x (beat %0d)",
                     received, req_flow, req_seq, req_uri_hash, req_host_hash, req_ua_hash, req_src,
                     want.flow, want.seq, want.uri, want.host, want.agent, want.src, want.beat);
        end
        if (want.beat < accept_cycle.size()) begin
          latency = cycle - 1 - accept_cycle[want.beat];
          if (latency > max_latency)
            max_latency = int'(latency);
          if (latency_limit > 0 && latency > latency_limit + (beats[want.beat].sos ? 1 : 0) + (spaced ? 1 : 0)) begin
            errors++;
            if (errors <= 10)
              $display("ERROR record %0d left %0d cycles after its beat %0d was accepted at cycle %0d", received, latency, want.beat, accept_cycle[want.beat]);
          end
        end
      end
      received++;
      if (received % 100 == 0)
        $display("  %0d of %0d records checked at cycle %0d", received, expected.size(), cycle);
    end
  end

  // Print each pass on request
  always @(posedge clk) begin
    if (rst_n && tracing && u_parser.pass_valid)
      $display("  pass %0d: header %0d enter %0d phase %0d window %04x first %04x eoh %0d after %04x flow %03x seq %0d mode %0d uri %08x host %08x",
               cycle, u_parser.pass_header, u_parser.pass_enter, u_parser.pass_phase, u_parser.pass_window,
               u_parser.pass_first_region, u_parser.pass_eoh, u_parser.pass_phase_after, u_parser.pass_flow,
               u_parser.pass_seq, u_parser.field_mode, u_parser.field_uri, u_parser.field_host);
  end

  // Count entries that take the state of the flow evicted on the cycle before
  always @(posedge clk) begin
    if (rst_n && u_parser.u_loop.perform && u_parser.u_loop.entering && u_parser.u_loop.forward)
      forwarded++;
  end

  // Check the handshake with the lane
  always @(posedge clk) begin
    if (rst_n) begin
      if (req_valid && req_stall) begin
        errors++;
        $display("ERROR record offered while stalled at cycle %0d", cycle);
      end
      if (req_done_early) begin
        if (early < expected.size() && expected[early].beat < accept_cycle.size()) begin
          int first;
          first = expected[early].beat;
          while (first > 0 && !beats[first].sos)
            first--;
          if (int'(cycle - 1 - offer_cycle[first]) > max_early)
            max_early = int'(cycle - 1 - offer_cycle[first]);
          if (early_limit > 0 && cycle - 1 - offer_cycle[first] > early_limit) begin
            errors++;
            $display("ERROR request %0d completed %0d cycles after its segment was offered at cycle %0d",
                     early, cycle - 1 - offer_cycle[first], offer_cycle[first]);
          end
        end
        early++;
      end
      if (req_valid && early <= valid_count) begin
        errors++;
        $display("ERROR record without an earlier completion at cycle %0d", cycle);
      end
      if (req_valid)
        valid_count++;
      if (beat_retired)
        retired++;
    end
  end

  // Watch the write-back buffer
  always @(posedge clk) begin
    if (rst_n && evict_valid && u_context.back_hit == '0 && u_context.back_free == '0) begin
      errors++;
      $display("ERROR eviction with the write-back buffer full at cycle %0d", cycle);
    end
    if (rst_n && $countones(u_context.back_valid) > back_most)
      back_most = $countones(u_context.back_valid);
  end

  // Offer the beats with the ingress spacing
  initial begin
    int    gap;
    bit    after_eos;
    beat_t beat;
    errors            = 0;
    forwarded         = 0;
    early             = 0;
    valid_count       = 0;
    retired           = 0;
    received          = 0;
    accepted          = 0;
    max_latency       = 0;
    payload_bytes     = 0;
    last_record_cycle = -1;
    sending           = 1'b0;
    if (!$value$plusargs("case=%s", case_name))
      case_name = "split";
    if (!$value$plusargs("stall=%d", stall_percent))
      stall_percent = 0;
    if (!$value$plusargs("latency=%d", latency_limit))
      latency_limit = 0;
    if (!$value$plusargs("early=%d", early_limit))
      early_limit = 0;
    tracing = $test$plusargs("trace");
    load_case(case_name);
    $display("case %s: %0d beats, %0d requests, stall %0d%%", case_name, beats.size(), expected.size(), stall_percent);

    mbist_en       = 1'b0;
    ctx_bist_ce    = 2'b00;
    ctx_bist_we    = 2'b00;
    ctx_bist_addr  = '0;
    ctx_bist_wdata = '0;
    bt_valid       = 1'b0;
    bt_data        = '0;
    bt_bytes       = '0;
    bt_flow        = '0;
    bt_sos         = 1'b0;
    bt_eos         = 1'b0;
    bt_new         = 1'b0;
    bt_src         = '0;
    rst_n          = 1'b0;
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    while (sweep_busy)
      @(posedge clk);
    $display("sweep done at cycle %0d", cycle);

    after_eos = 1'b0;
    @(negedge clk);
    foreach (beats[i]) begin
      beat = beats[i];
      gap  = beat.idle;
      if (after_eos && beat.sos && gap < 1)
        gap = 1;
      bt_valid = 1'b0;
      repeat (gap)
        @(negedge clk);
      bt_valid = 1'b1;
      bt_data  = beat.data;
      bt_bytes = beat.bytes;
      bt_flow  = beat.flow;
      bt_sos   = beat.sos;
      bt_eos   = beat.eos;
      bt_new   = beat.fresh;
      bt_src   = beat.src;
      #0.5;
      while (!bt_ready) begin
        @(negedge clk);
        #0.5;
      end
      @(negedge clk);
      after_eos = beat.eos;
      if (i % 500 == 499)
        $display("  %0d of %0d beats sent at cycle %0d", i + 1, beats.size(), cycle);
    end
    bt_valid <= 1'b0;

    repeat (400) @(posedge clk);
    if (retired != beats.size() || early != valid_count || parser_busy || context_busy) begin
      errors++;
      $display("ERROR %0d beats retired of %0d, %0d completions for %0d records, busy %0d %0d at the end",
               retired, beats.size(), early, valid_count, parser_busy, context_busy);
    end
    if (received != expected.size()) begin
      errors++;
      $display("ERROR %0d records received, %0d expected", received, expected.size());
    end
    $display("throughput: %0d bytes in %0d cycles from first to last beat, %0.2f bytes per cycle",
             payload_bytes, last_accept - first_accept + 1,
             real'(payload_bytes) / real'(last_accept - first_accept + 1));
    $display("latency: largest %0d cycles from acceptance of the end-of-headers beat", max_latency);
    $display("forwarding: %0d segment starts took the state of the flow evicted one cycle before", forwarded);
    $display("completion: largest %0d cycles from the offer of the segment holding the end of headers", max_early);
    $display("write-back buffer: at most %0d entries waiting", back_most);
    if (errors == 0)
      $display("PASS case %s (%0d records)", case_name, received);
    else
      $display("FAIL case %s (%0d errors)", case_name, errors);
    $finish;
  end

endmodule
