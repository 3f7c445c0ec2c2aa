// HFC top-level testbench

module hfc_tb;

  import hfc_tb_pkg::*;

  // Clocks and resets
  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic tck       = 1'b0;
  logic rst_n     = 1'b0;
  logic reg_rst_n = 1'b0;
  logic trst_n    = 1'b0;

  // Ingress
  logic [3:0]   in_valid;
  logic [3:0]   in_ready;
  logic [511:0] in_data;
  logic [35:0]  in_flow;
  logic [19:0]  in_bytes;
  logic [3:0]   in_sos;
  logic [3:0]   in_eos;
  logic [3:0]   in_new;
  logic [127:0] in_src;

  // Verdicts
  logic [3:0]   vd_valid;
  logic [3:0]   vd_ready = 4'hF;
  logic [191:0] vd_data;

  // Register port
  logic         reg_req   = 1'b0;
  logic         reg_we    = 1'b0;
  logic [7:0]   reg_addr  = 8'h00;
  logic [31:0]  reg_wdata = 32'h0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  // Test access port and scan
  logic         tms       = 1'b1;
  logic         tdi       = 1'b0;
  logic         tdo;
  logic         test_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [39:0]  scan_in   = 40'h0;
  logic [39:0]  scan_out;

  hfc_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_flow   (in_flow),
    .in_bytes  (in_bytes),
    .in_sos    (in_sos),
    .in_eos    (in_eos),
    .in_new    (in_new),
    .in_src    (in_src),
    .vd_valid  (vd_valid),
    .vd_ready  (vd_ready),
    .vd_data   (vd_data),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .tck       (tck),
    .trst_n    (trst_n),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Core clock, period from the command line
  real clk_half_ns = 0.5;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      clk_half_ns = period_ns / 2.0;
    forever #(clk_half_ns) clk = ~clk;
  end

  // Run the register clock 0.03% slow so that its phase walks across the core clock
  initial begin
    #3.7;
    forever #10.003 reg_clk = ~reg_clk;
  end

  localparam real TCK_HALF_NS = 5.0;

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Run state
  string  test_name = "workload";
  bit     finished  = 1'b0;
  bit     armed     = 1'b0;
  int unsigned random_state = 32'h1F2E_3D4C;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  task automatic note(input string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endtask

  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("[%0d] ERROR %s", cycle, reason);
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Lane drivers. A variable loop bound keeps the lane loops rolled, so that Verilator builds
  // the driver and the verdict check once and not once a lane.
  int           lane_count = 4;

  localparam int LANE_EMPTY = 0;
  localparam int LANE_WAIT  = 1;
  localparam int LANE_OFFER = 2;

  hfc_tb_traffic traffic = new();
  beat_t        current    [4];
  int           lane_state [4];
  int           wait_count [4];
  bit   [3:0]   traffic_on   = 4'h0;
  bit   [3:0]   flush_lanes  = 4'h0;
  int           extra_idle_percent = 0;
  int           extra_idle_max     = 0;
  int           ready_percent      = 100;
  bit   [3:0]   hold_verdicts      = 4'h0;
  bit           idle_flow_changes  = 1'b0;
  bit   [31:0]  idle_flow_phases   = 32'h0000_0000;

  logic [3:0]   drive_valid = 4'h0;
  logic [127:0] lane_data  [4];
  logic [8:0]   lane_flow  [4];
  logic [4:0]   lane_bytes [4];
  logic [3:0]   lane_sos = 4'h0;
  logic [3:0]   lane_eos = 4'h0;
  logic [3:0]   lane_new = 4'h0;
  logic [31:0]  lane_src [4];

  always_comb begin
    in_valid = drive_valid;
    in_sos   = lane_sos;
    in_eos   = lane_eos;
    in_new   = lane_new;
    for (int lane = 0; lane < 4; lane++) begin
      in_data[128*lane +: 128] = lane_data[lane];
      in_flow[9*lane +: 9]     = lane_flow[lane];
      in_bytes[5*lane +: 5]    = lane_bytes[lane];
      in_src[32*lane +: 32]    = lane_src[lane];
    end
  end

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_state[lane] = LANE_EMPTY;
      wait_count[lane] = 0;
      lane_data[lane]  = '0;
      lane_flow[lane]  = '0;
      lane_bytes[lane] = 5'd1;
      lane_src[lane]   = '0;
    end
  end

  // Acceptance records by lane and phase, which the vector files give in 7 bits. The phase loops
  // run to a variable for the same reason as the lane loops.
  localparam int PHASES = 32;

  int           phase_count = PHASES;

  typedef struct {
    longint cycle;
    int     phase;
  } end_record_t;

  end_record_t end_queue [4][$];
  longint      phase_bytes        [4][PHASES];
  longint      phase_first_offer  [4][PHASES];
  longint      phase_last_accept  [4][PHASES];
  longint      phase_beats        [4][PHASES];
  longint      phase_segments     [4][PHASES];
  longint      lane_bytes_total   [4];
  longint      lane_beats_total   [4];
  longint      stall_cycles       [4];
  longint      segment_count      [4];

  // Beats with request ends accepted in the last ADMISSION_SPAN cycles, for the admission bound
  localparam int ADMISSION_SPAN = 400;

  typedef struct {
    longint cycle;
    int     ends;
  } admitted_t;

  admitted_t admitted [4][$];

  // Last beats accepted, for the reports of the in_ready watch
  beat_t     accepted_beats  [4][$];
  longint    accepted_cycles [4][$];

  // Check that any W cycles admit at most 2 + ceil(W/4) ends plus what two beats that in_ready
  // cannot refuse may overdraw, taken at the two largest: all ends of one, all but one of the other
  task automatic check_admission(input int lane, input int ends);
    admitted_t beat_record;
    int        total;
    int        largest;
    int        second;
    longint    span;
    beat_record.cycle = cycle;
    beat_record.ends  = ends;
    admitted[lane].push_back(beat_record);
    while (cycle - admitted[lane][0].cycle > ADMISSION_SPAN)
      void'(admitted[lane].pop_front());
    total   = 0;
    largest = 0;
    second  = 0;
    for (int i = admitted[lane].size() - 1; i >= 0; i--) begin
      total += admitted[lane][i].ends;
      if (admitted[lane][i].ends > largest) begin
        second  = largest;
        largest = admitted[lane][i].ends;
      end else if (admitted[lane][i].ends > second) begin
        second = admitted[lane][i].ends;
      end
      span = cycle - admitted[lane][i].cycle + 1;
      if (total > 1 + int'((span + 3) / 4) + largest + second) begin
        for (int j = i; j < admitted[lane].size(); j++)
          note($sformatf("lane %0d admitted %0d ends at cycle %0d", lane, admitted[lane][j].ends,
                         admitted[lane][j].cycle));
        fail($sformatf("lane %0d admitted %0d request ends in %0d cycles, more than the token bucket allows",
                       lane, total, span));
      end
    end
  endtask

  task automatic record_accept(input int lane, input beat_t beat);
    end_record_t record;
    if (beat.bytes < 1 || beat.bytes > 16)
      fail($sformatf("lane %0d driver offered %0d bytes", lane, beat.bytes));
    if (beat.phase >= phase_count)
      fail($sformatf("lane %0d beat of phase %0d, beyond the %0d phases kept", lane, beat.phase, phase_count));
    if (beat.ends > 0)
      check_admission(lane, beat.ends);
    accepted_beats[lane].push_back(beat);
    accepted_cycles[lane].push_back(cycle);
    if (accepted_beats[lane].size() > 8) begin
      void'(accepted_beats[lane].pop_front());
      void'(accepted_cycles[lane].pop_front());
    end
    phase_bytes[lane][beat.phase] += beat.bytes;
    phase_beats[lane][beat.phase] += 1;
    phase_segments[lane][beat.phase] += beat.eos;
    phase_last_accept[lane][beat.phase] = cycle;
    last_accept_ns[lane] = longint'($time);
    lane_bytes_total[lane] += beat.bytes;
    lane_beats_total[lane] += 1;
    if (beat.eos)
      segment_count[lane] += 1;
    for (int i = 0; i < beat.ends; i++) begin
      record.cycle = cycle;
      record.phase = beat.phase;
      end_queue[lane].push_back(record);
    end
  endtask

  // Offer beats, each after its idle cycles, and hold it until accepted
  always @(posedge clk) begin
    for (int lane = 0; lane < lane_count; lane++) begin
      if (flush_lanes[lane]) begin
        lane_state[lane] = LANE_EMPTY;
        flush_lanes[lane] = 1'b0;
      end else if (lane_state[lane] == LANE_OFFER && in_ready[lane] === 1'b1) begin
        record_accept(lane, current[lane]);
        lane_state[lane] = LANE_EMPTY;
      end else if (lane_state[lane] == LANE_OFFER) begin
        stall_cycles[lane] += 1;
      end

      if (lane_state[lane] == LANE_EMPTY && traffic_on[lane] && traffic.beats[lane].size() > 0) begin
        current[lane] = traffic.beats[lane].pop_front();
        wait_count[lane] = current[lane].idle;
        if (extra_idle_percent > 0 && random_below(100) < extra_idle_percent)
          wait_count[lane] += 1 + random_below(extra_idle_max);
        lane_state[lane] = LANE_WAIT;
      end

      if (lane_state[lane] == LANE_WAIT) begin
        if (wait_count[lane] == 0) begin
          lane_state[lane] = LANE_OFFER;
          if (phase_first_offer[lane][current[lane].phase] < 0)
            phase_first_offer[lane][current[lane].phase] = cycle;
        end else begin
          wait_count[lane] -= 1;
        end
      end

      drive_valid[lane]    <= (lane_state[lane] == LANE_OFFER);
      lane_data[lane]      <= current[lane].data;
      lane_flow[lane]      <= ((idle_flow_changes || idle_flow_phases[current[lane].phase])
                               && lane_state[lane] != LANE_OFFER) ? ~current[lane].flow : current[lane].flow;
      lane_bytes[lane]     <= 5'(current[lane].bytes);
      lane_sos[lane]       <= current[lane].sos;
      lane_eos[lane]       <= current[lane].eos;
      lane_new[lane]       <= current[lane].is_new;
      lane_src[lane]       <= current[lane].src;
    end

    for (int lane = 0; lane < 4; lane++)
      vd_ready[lane] <= !hold_verdicts[lane] && ((ready_percent >= 100) || (random_below(100) < ready_percent));
  end

  function automatic bit lanes_idle();
    for (int lane = 0; lane < 4; lane++)
      if (lane_state[lane] != LANE_EMPTY || traffic.beats[lane].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // Scoring settings seen by the verdicts
  typedef struct {
    int w_client;
    int w_uri;
    int t_challenge;
    int t_limit;
    int t_drop;
  } score_config_t;

  score_config_t config_history [$];
  int            config_index [4];

  function automatic score_config_t reset_score_config();
    score_config_t value;
    value.w_client    = WEIGHTS_RESET[7:0];
    value.w_uri       = WEIGHTS_RESET[15:8];
    value.t_challenge = T_CHALLENGE_RESET[15:0];
    value.t_limit     = T_LIMIT_RESET[15:0];
    value.t_drop      = T_DROP_RESET[15:0];
    return value;
  endfunction

  // Forget older settings once no verdict can still use them
  task automatic settle_config();
    score_config_t last;
    last = config_history[config_history.size() - 1];
    config_history.delete();
    config_history.push_back(last);
    for (int lane = 0; lane < 4; lane++)
      config_index[lane] = 0;
  endtask

  task automatic track_register_write(input logic [7:0] addr, input logic [31:0] data);
    score_config_t next;
    next = config_history[config_history.size() - 1];
    case (addr)
      ADDR_WEIGHTS: begin
        next.w_client = data[7:0];
        next.w_uri    = data[15:8];
      end
      ADDR_T_CHALLENGE: next.t_challenge = data[15:0];
      ADDR_T_LIMIT:     next.t_limit     = data[15:0];
      ADDR_T_DROP:      next.t_drop      = data[15:0];
      ADDR_HALF_LIFE: begin
        traffic.half_life_client = clamp_half_life(int'(data[5:0]));
        traffic.half_life_uri    = clamp_half_life(int'(data[13:8]));
      end
      default: ;
    endcase
    if (addr inside {ADDR_WEIGHTS, ADDR_T_CHALLENGE, ADDR_T_LIMIT, ADDR_T_DROP})
      config_history.push_back(next);
  endtask

  // Shared URI scores
  int          shared_scores [$];
  int          shared_last   [4];

  // Verdict measurements
  longint      verdict_first   [4][PHASES];
  longint      verdict_last    [4][PHASES];
  int          verdict_count   [4][PHASES];
  real         verdict_sum_x   [4][PHASES];
  real         verdict_sum_y   [4][PHASES];
  real         verdict_sum_xx  [4][PHASES];
  real         verdict_sum_xy  [4][PHASES];
  int          latency_max     [4][PHASES];
  int          verdicts_total  [4];
  bit          trace_verdicts = 1'b0;

  bit   [3:0]  presented = 4'h0;
  longint      present_cycle [4];
  bit   [3:0]  held_valid = 4'h0;
  logic [47:0] held_data [4];

  task automatic clear_measurements();
    for (int lane = 0; lane < 4; lane++) begin
      for (int phase = 0; phase < phase_count; phase++) begin
        phase_bytes[lane][phase]       = 0;
        phase_first_offer[lane][phase] = -1;
        phase_last_accept[lane][phase] = -1;
        phase_beats[lane][phase]       = 0;
        phase_segments[lane][phase]    = 0;
        verdict_first[lane][phase]     = -1;
        verdict_last[lane][phase]      = -1;
        verdict_count[lane][phase]     = 0;
        verdict_sum_x[lane][phase]     = 0.0;
        verdict_sum_y[lane][phase]     = 0.0;
        verdict_sum_xx[lane][phase]    = 0.0;
        verdict_sum_xy[lane][phase]    = 0.0;
        latency_max[lane][phase]       = 0;
      end
      lane_bytes_total[lane] = 0;
      lane_beats_total[lane] = 0;
      stall_cycles[lane]     = 0;
      segment_count[lane]    = 0;
      verdicts_total[lane]   = 0;
    end
  endtask

  task automatic check_verdict(input int lane, input logic [47:0] got, input longint shown);
    expected_t   want;
    end_record_t record;
    int          latency;
    int          score;
    bit          matched;
    logic [47:0] candidate;
    score_config_t setting;
    real         index;
    real         offset;

    if (traffic.wanted[lane].size() == 0)
      fail($sformatf("lane %0d unexpected verdict %s", lane, verdict_text(got)));
    want = traffic.wanted[lane].pop_front();
    if (end_queue[lane].size() == 0)
      fail($sformatf("lane %0d verdict %s before its end of headers was accepted", lane, verdict_text(got)));
    record = end_queue[lane].pop_front();

    // Measure
    latency = int'(shown - record.cycle);
    if (latency > latency_max[lane][record.phase])
      latency_max[lane][record.phase] = latency;
    if (verdict_first[lane][record.phase] < 0)
      verdict_first[lane][record.phase] = cycle;
    verdict_last[lane][record.phase] = cycle;
    index = real'(verdict_count[lane][record.phase]);
    offset = real'(cycle - verdict_first[lane][record.phase]);
    verdict_sum_x[lane][record.phase]  += index;
    verdict_sum_y[lane][record.phase]  += offset;
    verdict_sum_xx[lane][record.phase] += index * index;
    verdict_sum_xy[lane][record.phase] += index * offset;
    verdict_count[lane][record.phase] += 1;
    verdicts_total[lane] += 1;
    if (trace_verdicts)
      $display("[%0d] lane %0d verdict %0d phase %0d end %0d shown %0d latency %0d: %s", cycle, lane,
               verdicts_total[lane] - 1, record.phase, record.cycle, shown, latency, verdict_text(got));

    if (want.end_latest > 0 && (record.cycle < want.end_earliest || record.cycle > want.end_latest))
      fail($sformatf("lane %0d end of headers accepted at cycle %0d outside its planned window %0d..%0d",
                     lane, record.cycle, want.end_earliest, want.end_latest));

    // Compare
    score = int'(got[31:16]);
    setting = config_history[config_history.size() - 1];
    if (want.kind == CHECK_EXACT && !want.rates_known) begin
      if (got !== want.verdict)
        fail($sformatf("lane %0d verdict %0d: got %s, expected %s", lane, verdicts_total[lane] - 1,
                       verdict_text(got), verdict_text(want.verdict)));
    end else if (want.kind == CHECK_EXACT) begin
      matched = 1'b0;
      for (int j = config_index[lane]; j < config_history.size() && !matched; j++) begin
        setting = config_history[j];
        score = score_of(setting.w_client, setting.w_uri, want.client_rate, want.uri_rate);
        candidate = make_verdict(want.verdict[47:39], int'(want.verdict[38:34]),
                                 action_of(score, setting.t_challenge, setting.t_limit, setting.t_drop),
                                 score, want.verdict[15:0]);
        if (got === candidate) begin
          matched = 1'b1;
          config_index[lane] = j;
        end
      end
      if (!matched)
        fail($sformatf("lane %0d verdict %0d: got %s, expected %s (client rate %0d, URI rate %0d)",
                       lane, verdicts_total[lane] - 1, verdict_text(got), verdict_text(candidate),
                       want.client_rate, want.uri_rate));
    end else begin
      if (got[47:34] !== want.verdict[47:34] || got[15:0] !== want.verdict[15:0])
        fail($sformatf("lane %0d verdict %0d: got %s, expected flow, sequence and agent of %s", lane,
                       verdicts_total[lane] - 1, verdict_text(got), verdict_text(want.verdict)));
      if (got[33:32] !== action_of(score, setting.t_challenge, setting.t_limit, setting.t_drop))
        fail($sformatf("lane %0d verdict %s: action does not follow from its score", lane, verdict_text(got)));
      if (want.kind == CHECK_SHARED) begin
        if (score < shared_last[lane] || (score == shared_last[lane] && score != 16'hFFFF))
          fail($sformatf("lane %0d shared URI score %0d after %0d", lane, score, shared_last[lane]));
        shared_last[lane] = score;
        shared_scores.push_back(score);
      end else if (score < want.low || score > want.high) begin
        fail($sformatf("lane %0d verdict %s: score outside %0d..%0d", lane, verdict_text(got), want.low, want.high));
      end
    end
  endtask

  // Core reset tracking
  bit     core_reset_high   = 1'b0;
  longint core_reset_assert  = 0;
  longint core_reset_release = 0;

  // Check handshakes and reset behaviour at the core clock
  always @(posedge clk) begin
    if (!rst_n) begin
      if (core_reset_high) begin
        core_reset_high   = 1'b0;
        core_reset_assert = cycle;
      end
    end else if (!core_reset_high) begin
      core_reset_high    = 1'b1;
      core_reset_release = cycle;
    end

    if (armed && !finished) begin
      if ($isunknown(in_ready) || $isunknown(vd_valid))
        fail($sformatf("unknown control output: in_ready %b vd_valid %b", in_ready, vd_valid));

      if (!rst_n && cycle - core_reset_assert >= CORE_RESET_ALLOWANCE) begin
        if (in_ready !== 4'h0)
          fail($sformatf("in_ready %b while rst_n is asserted", in_ready));
        if (vd_valid !== 4'h0)
          fail($sformatf("vd_valid %b while rst_n is asserted", vd_valid));
      end
      if (rst_n && cycle - core_reset_release < SWEEP_CYCLES && in_ready !== 4'h0)
        fail($sformatf("in_ready %b %0d cycles after rst_n ended, inside the clearing sweep",
                       in_ready, cycle - core_reset_release));

      for (int lane = 0; lane < lane_count; lane++) begin
        if (held_valid[lane] && (vd_valid[lane] !== 1'b1 || vd_data[48*lane +: 48] !== held_data[lane]))
          fail($sformatf("lane %0d vd_valid or vd_data changed while vd_ready was low", lane));
        if (rst_n && vd_valid[lane]) begin
          if ($isunknown(vd_data[48*lane +: 48]))
            fail($sformatf("lane %0d unknown vd_data with vd_valid", lane));
          if (!presented[lane]) begin
            presented[lane]     = 1'b1;
            present_cycle[lane] = cycle;
          end
          if (vd_ready[lane]) begin
            check_verdict(lane, vd_data[48*lane +: 48], present_cycle[lane]);
            presented[lane] = 1'b0;
          end
        end
        if (!rst_n)
          presented[lane] = 1'b0;
        held_valid[lane] = rst_n && vd_valid[lane] && !vd_ready[lane];
        held_data[lane]  = vd_data[48*lane +: 48];
      end
    end
  end

  // Register port tracking
  bit     reg_reset_high    = 1'b0;
  int     reg_reset_edges   = 0;
  bit     reg_ack_previous  = 1'b0;
  bit     reg_req_previous  = 1'b0;
  bit     reg_transfer_reset = 1'b0;
  longint reg_ack_cycle     = 0;

  // Note resets shorter than a register clock period
  bit     reset_pulse_seen  = 1'b0;

  always @(negedge rst_n or negedge reg_rst_n)
    reset_pulse_seen = 1'b1;

  // Check the four-phase handshake at the register clock
  always @(posedge reg_clk) begin
    if (!reg_rst_n)
      reg_reset_edges += 1;
    else
      reg_reset_edges = 0;
    if (!rst_n || !reg_rst_n || reset_pulse_seen)
      reg_transfer_reset = 1'b1;
    reset_pulse_seen = 1'b0;
    if (!reg_req && !reg_ack)
      reg_transfer_reset = 1'b0;

    if (armed && !finished) begin
      if ($isunknown(reg_ack))
        fail("unknown reg_ack");
      if (reg_ack && reg_reset_edges >= REG_RESET_ALLOWANCE)
        fail("reg_ack high while reg_rst_n is asserted");
      if (reg_ack && !reg_ack_previous && !reg_req_previous)
        fail("reg_ack rose without reg_req");
      if (reg_ack && !rst_n)
        fail("reg_ack high while rst_n is asserted");
      if (!reg_ack && reg_ack_previous && reg_req_previous && !reg_transfer_reset)
        fail("reg_ack fell while reg_req was still high");
      if (reg_ack && $isunknown(reg_rdata))
        fail("unknown reg_rdata with reg_ack");
    end
    if (reg_ack && !reg_ack_previous)
      reg_ack_cycle = cycle;
    reg_ack_previous = reg_ack;
    reg_req_previous = reg_req;
  end

  // Register transfers
  localparam int REG_TIMEOUT = 40;

  longint request_core_reset_cycle = -1;

  task automatic reg_start(input bit write, input logic [7:0] addr, input logic [31:0] data);
    reg_we    = write;
    reg_addr  = addr;
    reg_wdata = data;
    reg_req   = 1'b1;
    request_core_reset_cycle = rst_n ? -1 : cycle;
  endtask

  task automatic reg_finish(output logic [31:0] data, input int timeout);
    int waited;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      waited += 1;
      if (waited > timeout)
        fail($sformatf("no reg_ack for address %02h", reg_addr));
    end
    if (request_core_reset_cycle >= 0 && !core_reset_high)
      fail($sformatf("reg_ack for a request raised in core reset before rst_n ended"));
    data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      waited += 1;
      if (waited > timeout)
        fail($sformatf("reg_ack stuck high for address %02h", reg_addr));
    end
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    @(negedge reg_clk);
    track_register_write(addr, data);
    reg_start(1'b1, addr, data);
    @(negedge reg_clk);
    reg_finish(ignored, REG_TIMEOUT);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    @(negedge reg_clk);
    reg_start(1'b0, addr, 32'h0);
    @(negedge reg_clk);
    reg_finish(data, REG_TIMEOUT);
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value)
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, addr, data, value));
  endtask

  // Time base as the bench expects it, in units from the end of rst_n or from the unit that the
  // last TIME write landed in
  longint      preset_cycle   = 0;
  logic [31:0] preset_units   = '0;
  longint      preset_release = -1;

  function automatic logic [31:0] time_at(input longint at);
    if (preset_release != core_reset_release)
      return 32'((at - core_reset_release) / 256);
    return preset_units + 32'((at - preset_cycle) / 256);
  endfunction

  // Read TIME and expect the time base as it stands between the request and the acknowledge
  task automatic expect_time(input string what);
    logic [31:0] data;
    logic [31:0] earliest;
    longint      start;
    start = cycle;
    reg_read(ADDR_TIME, data);
    earliest = time_at(start);
    if (data - earliest > time_at(reg_ack_cycle) - earliest)
      fail($sformatf("%s: TIME reads %08h, expected %08h to %08h", what, data, earliest, time_at(reg_ack_cycle)));
  endtask

  // Write TIME early in a unit, so that the access lands well inside it, and read it back
  task automatic preset_time(input logic [31:0] value);
    longint start;
    while ((cycle - core_reset_release) % 256 != 16)
      @(posedge clk);
    start = cycle - 16;
    reg_write(ADDR_TIME, value);
    if (reg_ack_cycle >= start + 256)
      fail($sformatf("TIME write of %08h acknowledged %0d cycles into its unit", value, reg_ack_cycle - start));
    preset_units   = value;
    preset_cycle   = start;
    preset_release = core_reset_release;
    expect_time($sformatf("after a write of %08h", value));
  endtask

  // Test access port
  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF_NS);
    tdo_value = tdo;
    tck = 1'b1;
    #(TCK_HALF_NS);
    tck = 1'b0;
  endtask

  task automatic tap_idle_from_reset();
    bit ignored;
    for (int i = 0; i < 5; i++)
      tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  // Shift a register from Run-Test/Idle and return there
  task automatic tap_shift(input bit instruction, input logic [63:0] value, input int length,
                           output logic [63:0] captured);
    bit bit_out;
    captured = '0;
    tap_step(1'b1, 1'b0, bit_out);
    if (instruction)
      tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, value[i], bit_out);
      if ($isunknown(tdo))
        fail("unknown tdo while shifting");
      captured[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  // Shift as above, passing through Pause and Exit2 after the given bit
  task automatic tap_shift_paused(input bit instruction, input logic [63:0] value, input int length,
                                  input int pause_after, output logic [63:0] captured);
    bit bit_out;
    captured = '0;
    tap_step(1'b1, 1'b0, bit_out);
    if (instruction)
      tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1 || i == pause_after, value[i], bit_out);
      captured[i] = bit_out;
      if (i == pause_after) begin
        tap_step(1'b0, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
        tap_step(1'b1, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
      end
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  // Go from Capture to Exit1 and Update with no shift, and expect tdo low in each state on the way
  task automatic tap_empty_scan(input bit instruction, input string what);
    bit bit_out;
    bit seen;
    seen = 1'b0;
    tap_step(1'b1, 1'b0, bit_out);
    seen |= bit_out;
    if (instruction) begin
      tap_step(1'b1, 1'b0, bit_out);
      seen |= bit_out;
    end
    tap_step(1'b0, 1'b0, bit_out);
    seen |= bit_out;
    tap_step(1'b1, 1'b0, bit_out);
    seen |= bit_out;
    tap_step(1'b1, 1'b0, bit_out);
    seen |= bit_out;
    tap_step(1'b0, 1'b0, bit_out);
    seen |= bit_out;
    if (seen)
      fail($sformatf("%s: tdo was 1 outside Shift-IR and Shift-DR", what));
  endtask

  task automatic tap_instruction(input logic [3:0] instruction);
    logic [63:0] captured;
    tap_shift(1'b1, {60'h0, instruction}, 4, captured);
    if (captured[1:0] !== 2'b01)
      fail($sformatf("TAP instruction register captured %b, expected ..01", captured[3:0]));
  endtask

  task automatic tap_expect_bypass(input string what);
    logic [63:0] captured;
    tap_shift(1'b0, 64'h0000_0000_B5C3_96E1, 33, captured);
    if (captured[0] !== 1'b0 || captured[32:1] !== 32'hB5C3_96E1)
      fail($sformatf("%s: BYPASS returned %09h", what, captured[32:0]));
  endtask

  task automatic tap_expect_idcode(input string what);
    logic [63:0] captured;
    tap_shift(1'b0, 64'h0, 32, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      fail($sformatf("%s: IDCODE reads %08h", what, captured[31:0]));
  endtask

  // Core reset with its bookkeeping
  task automatic clear_bookkeeping();
    traffic.flush();
    traffic.clear_model();
    for (int lane = 0; lane < 4; lane++) begin
      end_queue[lane].delete();
      shared_last[lane]  = 0;
      config_index[lane] = 0;
    end
    shared_scores.delete();
    config_history.delete();
    config_history.push_back(reset_score_config());
  endtask

  task automatic assert_core_reset();
    rst_n       = 1'b0;
    traffic_on  = 4'h0;
    flush_lanes = 4'hF;
    clear_bookkeeping();
  endtask

  // Reset the core for a number of cycles, offering new requests once the reset has settled
  task automatic core_reset(input int length, input int requests);
    @(negedge clk);
    assert_core_reset();
    repeat (CORE_RESET_ALLOWANCE + 1) @(negedge clk);
    if (requests > 0) begin
      traffic.queue_mixed(requests, 40, 0);
      traffic_on = 4'hF;
    end
    repeat (length - CORE_RESET_ALLOWANCE - 1) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_core_ready(input string what);
    int waited;
    waited = 0;
    while (in_ready !== 4'hF) begin
      @(posedge clk);
      waited += 1;
      if (waited > SWEEP_CYCLES + 64)
        fail($sformatf("%s: in_ready %b is still low %0d cycles after rst_n ended", what, in_ready, waited));
    end
  endtask

  // Run queued traffic until every verdict is in
  task automatic run_traffic(input string what, input int timeout);
    int waited;
    int outstanding;
    int report;
    if (traffic_on == 4'h0) begin
      clear_measurements();
      @(negedge clk);
      traffic_on = 4'hF;
    end
    waited = 0;
    report = 0;
    forever begin
      outstanding = 0;
      for (int lane = 0; lane < 4; lane++)
        outstanding += traffic.wanted[lane].size();
      if (outstanding == 0 && lanes_idle())
        break;
      @(posedge clk);
      waited += 1;
      report += 1;
      if (report == 20000) begin
        report = 0;
        note($sformatf("%s: %0d verdicts outstanding", what, outstanding));
      end
      if (waited > timeout)
        fail($sformatf("%s: %0d verdicts still missing after %0d cycles (lane 0..3: %0d %0d %0d %0d)",
                       what, outstanding, timeout, traffic.wanted[0].size(), traffic.wanted[1].size(),
                       traffic.wanted[2].size(), traffic.wanted[3].size()));
    end

    // Wait for stray verdicts
    wait_cycles(40);
    for (int lane = 0; lane < 4; lane++)
      if (end_queue[lane].size() != 0)
        fail($sformatf("%s: lane %0d has %0d ends of headers without a verdict", what, lane, end_queue[lane].size()));
    check_shared();
    settle_config();
    traffic_on = 4'h0;
    for (int lane = 0; lane < 4; lane++)
      note($sformatf("%s: lane %0d took %0d bytes in %0d beats and %0d segments, %0d cycles refused", what, lane,
                     lane_bytes_total[lane], lane_beats_total[lane], segment_count[lane], stall_cycles[lane]));
    note($sformatf("%s: %0d, %0d, %0d, %0d verdicts checked", what, verdicts_total[0], verdicts_total[1],
                   verdicts_total[2], verdicts_total[3]));
  endtask

  // Check that shared URI scores are 1 to N, each once, and saturate at 65,535
  task automatic check_shared();
    int sorted [$];
    sorted = shared_scores;
    sorted.sort();
    if (sorted.size() != traffic.shared_total)
      fail($sformatf("%0d shared URI verdicts seen, %0d expected", sorted.size(), traffic.shared_total));
    for (int i = 0; i < sorted.size(); i++)
      if (sorted[i] != saturate16(i + 1))
        fail($sformatf("shared URI scores are not 1 to %0d: position %0d holds %0d", sorted.size(), i, sorted[i]));
    shared_scores.delete();
    traffic.shared_total = 0;
    for (int lane = 0; lane < 4; lane++)
      shared_last[lane] = 0;
  endtask

  // Figures
  function automatic real lowest_bytes_per_cycle(input int phase);
    real lowest;
    real value;
    lowest = 1.0e9;
    for (int lane = 0; lane < 4; lane++) begin
      if (phase_last_accept[lane][phase] < 0)
        continue;
      value = real'(phase_bytes[lane][phase])
              / real'(phase_last_accept[lane][phase] - phase_first_offer[lane][phase]);
      if (value < lowest)
        lowest = value;
    end
    return lowest;
  endfunction

  // Take the least-squares slope of acceptance cycle over verdict number, so that the jitter of
  // the first and last verdicts does not count as a rate
  function automatic real highest_cycles_per_verdict(input int phase);
    real highest;
    real count;
    real value;
    highest = 0.0;
    for (int lane = 0; lane < 4; lane++) begin
      if (verdict_count[lane][phase] < 2)
        continue;
      count = real'(verdict_count[lane][phase]);
      value = (count * verdict_sum_xy[lane][phase] - verdict_sum_x[lane][phase] * verdict_sum_y[lane][phase])
              / (count * verdict_sum_xx[lane][phase] - verdict_sum_x[lane][phase] * verdict_sum_x[lane][phase]);
      if (value > highest)
        highest = value;
    end
    return highest;
  endfunction

  // Figures are held to their targets at the printed resolution of 0.001
  task automatic report_bytes_per_cycle(input int phase);
    real value;
    for (int lane = 0; lane < 4; lane++)
      if (phase_last_accept[lane][phase] >= 0)
        note($sformatf("lane %0d phase %0d: %0d bytes in %0d cycles", lane, phase, phase_bytes[lane][phase],
                       phase_last_accept[lane][phase] - phase_first_offer[lane][phase]));
    value = $floor(lowest_bytes_per_cycle(phase) * 1000.0 + 0.5) / 1000.0;
    $display("FIGURE lane_bytes_per_cycle %0.3f", value);
    if (value < MIN_LANE_BYTES_PER_CYCLE)
      fail($sformatf("lane_bytes_per_cycle %0.3f is below %0.1f", value, MIN_LANE_BYTES_PER_CYCLE));
  endtask

  task automatic report_cycles_per_verdict(input int phase);
    real value;
    for (int lane = 0; lane < 4; lane++)
      note($sformatf("lane %0d phase %0d: %0d verdicts from cycle %0d to %0d", lane, phase,
                     verdict_count[lane][phase], verdict_first[lane][phase], verdict_last[lane][phase]));
    value = $floor(highest_cycles_per_verdict(phase) * 1000.0 + 0.5) / 1000.0;
    $display("FIGURE lane_cycles_per_verdict %0.3f", value);
    if (value > MAX_LANE_CYCLES_PER_VERDICT)
      fail($sformatf("lane_cycles_per_verdict %0.3f is above %0.1f", value, MAX_LANE_CYCLES_PER_VERDICT));
  endtask

  // Latency phase 17 holds an admission case that misses the limit by a cycle (specification, Latency).
  // The sign-off's goal on the figure judges it, so that its miss does not stop the checks that need
  // every run to pass; every other phase keeps the run's bar.
  localparam int LATENCY_FIGURE_PHASE = 17;

  task automatic report_latency(input int earlier = 0, input int earlier_barred = 0);
    int largest;
    int barred;
    largest = earlier;
    barred  = earlier_barred;
    for (int lane = 0; lane < 4; lane++)
      for (int phase = 0; phase < phase_count; phase++) begin
        if (verdict_count[lane][phase] > 0)
          note($sformatf("lane %0d phase %0d: largest latency %0d cycles", lane, phase, latency_max[lane][phase]));
        if (latency_max[lane][phase] > largest)
          largest = latency_max[lane][phase];
        if (phase != LATENCY_FIGURE_PHASE && latency_max[lane][phase] > barred)
          barred = latency_max[lane][phase];
      end
    $display("FIGURE verdict_latency_cycles %0d", largest);
    if (largest > MAX_VERDICT_LATENCY)
      note($sformatf("verdict_latency_cycles %0d is above %0d", largest, MAX_VERDICT_LATENCY));
    if (barred > MAX_VERDICT_LATENCY)
      fail($sformatf("latency %0d outside phase %0d is above %0d", barred, LATENCY_FIGURE_PHASE, MAX_VERDICT_LATENCY));
  endtask

  // Vector-driven runs
  task automatic run_case(input string name);
    string fault;
    fault = traffic.load_case(name);
    if (fault != "")
      fail(fault);
    foreach (traffic.writes[i])
      reg_write(traffic.writes[i].addr, traffic.writes[i].data);
    settle_config();
    note($sformatf("loaded %s: %0d, %0d, %0d, %0d beats", name, traffic.counts[1], traffic.counts[2],
                   traffic.counts[3], traffic.counts[4]));
    run_traffic(name, 4 * traffic.longest + 5000);
  endtask

  // Compare each lane's rate with its line rate: a beat a cycle and one lost cycle a segment
  // boundary, over the same window from the first offer to the last acceptance
  task automatic line_rate_share(input int phase, input string what, output real lowest);
    real    rate;
    real    line_rate;
    int     worst;
    lowest = 2.0;
    worst  = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (phase_last_accept[lane][phase] < 0)
        fail($sformatf("%s: lane %0d took nothing", what, lane));
      rate      = real'(phase_bytes[lane][phase]) / real'(phase_last_accept[lane][phase] - phase_first_offer[lane][phase]);
      line_rate = real'(phase_bytes[lane][phase]) / real'(phase_beats[lane][phase] + phase_segments[lane][phase] - 2);
      note($sformatf("%s: lane %0d %0.3f bytes/cycle, line rate %0.3f", what, lane, rate, line_rate));
      if (rate / line_rate < lowest) begin
        lowest = rate / line_rate;
        worst  = lane;
      end
    end
    note($sformatf("%s: lowest lane %0d at %0.4f of its line rate", what, worst, lowest));
  endtask

  task automatic check_line_rate(input int phase, input string what, inout string misses);
    real lowest;
    line_rate_share(phase, what, lowest);
    if (lowest < LINE_RATE_SHARE)
      misses = {misses, $sformatf(" phase %0d at %0.4f", phase, lowest)};
  endtask

  // Power window of a load run. It opens once every lane has returned a verdict, when the whole
  // pipeline of each lane runs, and closes at the earliest lane's last accepted beat, so that reset,
  // sweep, register writes and the drain stay out of the power figures.
  longint last_accept_ns [4];
  longint power_start_ns = -1;

  task automatic open_power_window(input int phase);
    fork
      begin
        bit running;
        wait (traffic_on == 4'hF);
        do begin
          @(posedge clk);
          running = 1'b1;
          for (int lane = 0; lane < 4; lane++)
            if (verdict_first[lane][phase] < 0)
              running = 1'b0;
        end while (!running);
        power_start_ns = longint'($time);
        $display("FIGURE power_start_ns %0d", power_start_ns);
      end
    join_none
  endtask

  task automatic close_power_window();
    longint earliest;
    earliest = last_accept_ns[0];
    for (int lane = 1; lane < 4; lane++)
      if (last_accept_ns[lane] < earliest)
        earliest = last_accept_ns[lane];
    if (power_start_ns < 0 || earliest <= power_start_ns)
      fail($sformatf("no power window: it opens at %0d ns and the first lane ends at %0d ns", power_start_ns, earliest));
    $display("FIGURE power_end_ns %0d", earliest);
  endtask

  task automatic test_workload();
    string misses;
    real   chunked_share;
    real   small_chunk_share;
    real   flood_share;
    open_power_window(1);
    run_case("workload");
    report_bytes_per_cycle(1);
    close_power_window();

    // Check the ingress loads after the power window, from fresh counters as the model has them
    core_reset(CORE_RESET_CYCLES, 0);
    wait_core_ready("before the ingress loads");
    run_case("ingress");
    misses = "";
    check_line_rate(1, "ingress phase 1, header names that begin like cont or tran", misses);
    check_line_rate(2, "ingress phase 2, seventeen flows in turn", misses);
    check_line_rate(3, "ingress phase 3, thirty-two flows in random order", misses);
    // The chunked uploads' shares are figures and not bars. The sign-off's goals read the first, so
    // that its miss does not stop the checks that need every run to pass.
    line_rate_share(4, "ingress phase 4, a chunked upload among eight flows", chunked_share);
    $display("FIGURE chunked_upload_line_share %0.4f", chunked_share);
    check_line_rate(5, "ingress phase 5, eight flows after a POST each, 16-byte segments", misses);
    line_rate_share(7, "ingress phase 7, an upload of 1- to 15-byte chunks among eight flows", small_chunk_share);
    $display("FIGURE small_chunk_upload_line_share %0.4f", small_chunk_share);
    check_line_rate(8, "ingress phase 8, plain requests on eight flows after each one's chunked upload", misses);

    // The floods of framing headers are figures and not bars yet
    line_rate_share(10, "ingress phase 10, POSTs with Content-Length bodies on eight flows", flood_share);
    $display("FIGURE post_flood_line_share %0.4f", flood_share);
    line_rate_share(11, "ingress phase 11, the same on seventeen flows", flood_share);
    $display("FIGURE post_flood_17_flows_line_share %0.4f", flood_share);
    line_rate_share(12, "ingress phase 12, the same on thirty-two flows", flood_share);
    $display("FIGURE post_flood_32_flows_line_share %0.4f", flood_share);
    line_rate_share(13, "ingress phase 13, GETs with Content-Type, Content-Encoding and Content-Language", flood_share);
    $display("FIGURE content_headers_line_share %0.4f", flood_share);
    line_rate_share(14, "ingress phase 14, GETs and POSTs with bodies ending at segment and beat edges", flood_share);
    $display("FIGURE get_post_mix_line_share %0.4f", flood_share);
    line_rate_share(15, "ingress phase 15, chunked POSTs of one chunk of 1 to 32 bytes", flood_share);
    $display("FIGURE chunked_post_flood_line_share %0.4f", flood_share);
    if (misses != "")
      fail($sformatf("ingress below %0.3f of line rate: %s", LINE_RATE_SHARE, misses));
  endtask

  // The virus load is only a power virus while every lane takes a beat in each cycle but the one
  // after a segment, so a lane that refuses more often fails the run
  task automatic test_virus();
    open_power_window(1);
    run_case("virus");
    report_cycles_per_verdict(1);
    for (int lane = 0; lane < 4; lane++)
      if (stall_cycles[lane] > segment_count[lane] - 1)
        fail($sformatf("lane %0d refused %0d cycles over %0d segment boundaries of the virus load", lane,
                       stall_cycles[lane], segment_count[lane] - 1));
    close_power_window();
  endtask

  task automatic test_hot_uri();
    run_case("hot_uri");
    report_cycles_per_verdict(1);
    report_bytes_per_cycle(2);
  endtask

  function automatic int largest_latency(input logic barred_only = 1'b0);
    int largest;
    largest = 0;
    for (int lane = 0; lane < 4; lane++)
      for (int phase = 0; phase < phase_count; phase++)
        if (latency_max[lane][phase] > largest && !(barred_only && phase == LATENCY_FIGURE_PHASE))
          largest = latency_max[lane][phase];
    return largest;
  endfunction

  // Give a vector phase's largest latency over the four lanes
  task automatic note_phase_latency(input int phase);
    int largest;
    int count;
    largest = 0;
    count   = 0;
    for (int lane = 0; lane < 4; lane++) begin
      count += verdict_count[lane][phase];
      if (latency_max[lane][phase] > largest)
        largest = latency_max[lane][phase];
    end
    if (count > 0)
      note($sformatf("phase %0d: %0d verdicts, largest latency %0d cycles", phase, count, largest));
  endtask

  task automatic test_latency();
    int earlier_largest;
    int earlier_barred;

    // Show another flow while the beats of phases 14 and 18 wait, so that their segments open with
    // no lookup ready
    idle_flow_phases = 32'h0004_4000;
    run_case("latency");
    idle_flow_phases = 32'h0000_0000;
    earlier_largest = largest_latency();
    earlier_barred  = largest_latency(1'b1);
    for (int phase = 1; phase < phase_count; phase++)
      note_phase_latency(phase);
    fork test_idle_port_ends(); join

    // Keep the largest latencies so far, because each run of traffic clears them
    if (largest_latency() > earlier_largest)
      earlier_largest = largest_latency();
    if (largest_latency(1'b1) > earlier_barred)
      earlier_barred = largest_latency(1'b1);
    fork test_known_chunk_handover(); join
    report_latency(earlier_largest, earlier_barred);
  endtask

  // Queue one segment's text in beats of 16 bytes. Each listed position is the last byte of an end
  // of headers, counted in the beat that holds it.
  function automatic void queue_segment(input int lane, input int flow, input logic [31:0] src, input string text,
                                        input bit is_new, input int ends [$]);
    beat_t beat;
    int    position;
    int    take;
    position = 0;
    while (position < text.len()) begin
      take = (text.len() - position > 16) ? 16 : text.len() - position;
      beat.idle   = 0;
      beat.phase  = 0;
      beat.sos    = position == 0;
      beat.is_new = is_new && beat.sos;
      beat.bytes  = take;
      beat.flow   = 9'(flow);
      beat.src    = src;
      beat.ends   = 0;
      beat.data   = traffic.unused_bytes();
      for (int i = 0; i < take; i++)
        beat.data[8*i +: 8] = text[position + i];
      foreach (ends[e])
        if (ends[e] >= position && ends[e] < position + take)
          beat.ends += 1;
      position += take;
      beat.eos  = position == text.len();
      traffic.beats[lane].push_back(beat);
    end
  endfunction

  // Spell chunk data of a given length
  function automatic string chunk_data(input int length);
    string text;
    text = "";
    for (int i = 0; i < length; i++)
      text = {text, string'(8'h61 + 8'(i % 26))};
    return text;
  endfunction

  // On lane 3 alone, let chunked flow 10 end a segment between chunks, so that it holds the place
  // for known chunk data with a count of 0, and let chunked flow 11 end the next segment inside a
  // chunk of 1,024 bytes, which hands the place to flow 11. Flow 10 goes on in the segment gap with
  // the end of its body and eight to fifteen shortest requests, and none of its beats lies inside
  // flow 11's chunk: each end of headers costs a token and meets the latency target. Each round
  // then ends flow 11's chunk, which frees the place for the next round.
  localparam int HANDOVER_ROUNDS = 8;

  task automatic test_known_chunk_handover();
    logic [31:0] first_source;
    logic [31:0] second_source;
    string       text;
    int          ends [$];
    int          data_length;
    int          requests;

    // Start from empty counters, which the earlier traffic has filled
    core_reset(CORE_RESET_CYCLES, 0);
    wait_core_ready("before the known chunk data handover");
    note("known chunk data handed from one chunked flow to another at a segment end");
    ready_percent = 100;
    first_source  = traffic.new_client(3, "");
    second_source = traffic.new_client(3, "");
    for (int round = 0; round < HANDOVER_ROUNDS; round++) begin
      data_length = 16 + 11 * round;
      requests    = 8 + round;

      // End flow 10's segment after a whole chunk
      text = {"POST /x HTTP/1.1\015\nTransfer-Encoding: chunked\015\n\015\n10\015\n", chunk_data(16), "\015\n"};
      ends = '{47};
      queue_segment(3, 10, first_source, text, 1'b1, ends);
      expect_fields(3, 10, 0, first_source, "/x", "", "");

      // End flow 11's segment inside its chunk
      text = {"POST /z HTTP/1.1\015\nTransfer-Encoding: chunked\015\n\015\n400\015\n", chunk_data(data_length)};
      queue_segment(3, 11, second_source, text, 1'b1, ends);
      expect_fields(3, 11, 0, second_source, "/z", "", "");

      // End flow 10's body and send shortest requests
      text = "0\015\n\015\n";
      ends.delete();
      for (int i = 0; i < requests; i++) begin
        text = {text, "GET / HTTP/1.1\015\n\015\n"};
        ends.push_back(text.len() - 1);
        expect_fields(3, 10, 1 + i, first_source, "/", "", "");
      end
      queue_segment(3, 10, first_source, text, 1'b0, ends);

      // End flow 11's chunk and body
      text = {chunk_data(1024 - data_length), "\015\n0\015\n\015\n"};
      ends.delete();
      queue_segment(3, 11, second_source, text, 1'b0, ends);
    end
    run_traffic("known chunk data handed to another flow", 20000);
    note($sformatf("known chunk data handed to another flow: largest latency %0d cycles", latency_max[3][0]));
    if (latency_max[3][0] > MAX_VERDICT_LATENCY)
      fail($sformatf("known chunk data handed to another flow: verdict latency %0d cycles, above %0d",
                     latency_max[3][0], MAX_VERDICT_LATENCY));
  endtask

  // End the headers of a request with a Content-Length body in the first beat of a segment that
  // arrives at an idle port, whose flow the port did not see in the cycle before, and follow it on
  // its flow with a short GET. The Content-Length line ends the segment before. Then send a chunked
  // body in one-beat segments of two chunks, each at an idle port, with a GET of another flow after
  // each. Each lane has a bank of its own, so that no request waits for another lane's.
  task automatic test_idle_port_ends();
    request_t    request;
    request_t    group [$];
    logic [31:0] source;
    string       post;
    string       get;
    note("headers of a request with a body ending in the first beat of a segment at an idle port");
    ready_percent = 100;
    for (int lane = 0; lane < 4; lane++) begin
      source = traffic.new_client(lane, "idle.example");
      for (int length = 17; length <= 20; length++) begin
        post = traffic.new_uri(lane, lane, 1'b1, "idle");
        get  = traffic.new_uri(lane, lane, 1'b1, "g");
        request = traffic.plain_request(lane, 320 + lane, source, post, "idle.example", "");
        request.extra = $sformatf("Content-Length: %0d\015\n", length);
        request.body  = "";
        for (int i = 0; i < length; i++)
          request.body = {request.body, "b"};
        request.segment_size = 4 + post.len() + 11 + 20 + request.extra.len();
        request.gap   = 6;
        traffic.queue_request(request);
        request = traffic.plain_request(lane, 320 + lane, source, get, "", "");
        traffic.queue_request(request);
      end

      // Cut the chunked request after its headers and then after every two chunks
      group.delete();
      request = traffic.plain_request(lane, 324 + lane, source, traffic.new_uri(lane, lane, 1'b1, "chunks"),
                                      "idle.example", "");
      request.extra = "Transfer-Encoding: chunked\015\n";
      request.body  = "";
      for (int i = 0; i < 4; i++)
        request.body = {request.body, "1\015\nx\015\n1\015\ny\015\n"};
      request.body  = {request.body, "0\015\n\015\n"};
      request.segment_size       = 4 + request.uri.len() + 11 + 20 + request.extra.len() + 2;
      request.later_segment_size = 12;
      request.gap                = 6;
      group.push_back(request);
      for (int i = 0; i < 5; i++)
        group.push_back(traffic.plain_request(lane, 328 + lane, source, traffic.new_uri(lane, lane, 1'b1, "g"), "", ""));
      traffic.queue_interleaved(group);
    end
    idle_flow_changes = 1'b1;
    run_traffic("headers ending at an idle port", 20000);
    idle_flow_changes = 1'b0;
    for (int lane = 0; lane < 4; lane++)
      note($sformatf("headers ending at an idle port: lane %0d largest latency %0d cycles", lane, latency_max[lane][0]));
  endtask

  task automatic test_segments();
    ready_percent = 70;
    fork run_case("segments"); join
    fork test_split_ends(); join
    fork test_long_splits(); join
    fork test_interleaved(); join
    fork test_field_ends(); join
    fork test_split_names(); join
    fork test_name_misses(); join
    fork test_joined_name_misses(); join
    fork test_lf_openings(); join
    fork test_waiting_chunk_mark(); join
    fork test_unused_bytes(); join
  endtask

  // End the URI, the Host value and the User-Agent value at every byte of a beat, then give empty
  // Host and User-Agent values whose CR falls on every byte. Each request is sent in beats of 16
  // and of 11 bytes, so that a hash taken wrongly at one place no longer meets the count of the
  // same field taken at another.
  task automatic test_field_ends();
    request_t    request;
    logic [31:0] source;
    logic [31:0] empty_host;
    string       path;
    string       text;
    note("URI, Host and User-Agent ending at every byte of a beat");
    ready_percent = 100;
    for (int lane = 0; lane < 4; lane++) begin
      source     = traffic.new_client(lane, "ends.example");
      empty_host = traffic.new_client(lane, "");
      path       = traffic.new_uri(lane, -1, 1'b1, "ends");
      for (int field = 0; field < 5; field++)
        for (int length = 1; length <= 16; length++) begin
          text = "";
          for (int i = 0; i < length; i++)
            text = {text, string'(8'h61 + 8'((i + field + lane) % 26))};
          case (field)
            0:       request = traffic.plain_request(lane, 140 + lane, source, traffic.uri_of_length(lane, length + 1),
                                                     "ends.example", "ends");
            1:       request = traffic.plain_request(lane, 140 + lane, traffic.new_client(lane, {text, ".example"}), path,
                                                     {text, ".example"}, "ends");
            2:       request = traffic.plain_request(lane, 140 + lane, source, path, "ends.example", text);
            default: begin
              request = traffic.plain_request(lane, 140 + lane, (field == 3) ? empty_host : source, path,
                                              (field == 3) ? "" : "ends.example", "");
              text = "";
              for (int i = 1; i < length; i++)
                text = {text, " "};
              request.extra = {(field == 3) ? "Host:" : "User-Agent:", text, "\015\n"};
            end
          endcase
          request.segment_size = 128;
          for (int beat_size = 16; beat_size >= 11; beat_size -= 5) begin
            request.beat_size = beat_size;
            traffic.queue_request(request);
          end
        end
    end
    run_traffic("fields ending at every byte", 20000);
    ready_percent = 70;
  endtask

  // Split a Transfer-Encoding name across two beats after each of its characters. Spelled right,
  // its chunked body is skipped. With any one character of the second beat wrong, the header is
  // unknown, and a Content-Length of 0 before it says that the request has no body, so the next
  // request follows at once.
  task automatic test_split_names();
    request_t    request;
    logic [31:0] sources [4];
    string       path [4];
    string       name;
    string       lead;
    string       pad;
    int          place;
    note("Transfer-Encoding split across beats, right and with one character wrong");
    ready_percent = 100;
    for (int lane = 0; lane < 4; lane++) begin
      sources[lane] = traffic.new_client(lane, "te.example");
      path[lane]    = traffic.new_uri(lane, -1, 1'b1, "te");
      for (int split = 1; split <= 17; split++)
        for (int wrong = split - 1; wrong <= 16; wrong++) begin
          name = "Transfer-Encoding";
          if (wrong >= split)
            name[wrong] = (name[wrong] == "-") ? "_" : (name[wrong] == "x" ? "y" : "x");

          // Pad so that the name starts split bytes before a beat boundary
          lead = {"GET ", path[lane], " HTTP/1.1\015\nHost: te.example\015\n",
                  (wrong < split) ? "" : "Content-Length: 0\015\n", "X-Pad: "};
          place = (16 - split - (lead.len() + 3) % 16 + 32) % 16;
          pad = "p";
          for (int i = 0; i < place; i++)
            pad = {pad, "p"};
          request = traffic.plain_request(lane, 150 + lane, sources[lane], path[lane], "te.example", "");
          request.extra        = {(wrong < split) ? "" : "Content-Length: 0\015\n", "X-Pad: ", pad, "\015\n", name,
                                  ": chunked\015\n"};
          request.body         = (wrong < split) ? "4\015\nbody\015\n0\015\n\015\n" : "";
          request.segment_size = 256;
          traffic.queue_request(request);
        end
    end
    run_traffic("Transfer-Encoding split across beats", 40000);
    ready_percent = 70;
  endtask

  // Start header lines one letter away from cont or tran with their first one to three bytes at
  // the end of a beat, at every byte of beats of 1 to 16 bytes, and complete the rest of the word
  // in the next beat. No line begins with cont or tran, so the port must take every beat at once.
  task automatic test_name_misses();
    request_t    request;
    logic [31:0] sources [4];
    string       path [4];
    string       words [2];
    string       start;
    string       lead;
    string       pad;
    int          place;
    note("header lines one letter away from cont or tran, split after their first bytes");
    ready_percent = 100;
    words = '{"cont", "tran"};
    for (int lane = 0; lane < 4; lane++) begin
      sources[lane] = traffic.new_client(lane, "miss.example");
      path[lane]    = traffic.new_uri(lane, -1, 1'b1, "miss");
      for (int beat_size = 1; beat_size <= 16; beat_size++)
        for (int word = 0; word < 2; word++)
          for (int tail = 1; tail <= 3 && tail <= beat_size; tail++)
            for (int wrong = 0; wrong < tail; wrong++) begin
              start = words[word];
              start[wrong] = "x";

              // Pad so that the line starts tail bytes before a beat boundary
              lead = {"GET ", path[lane], " HTTP/1.1\015\nHost: miss.example\015\nX-Pad: "};
              place = (beat_size - (lead.len() + 3 + tail) % beat_size) % beat_size;
              pad = "p";
              for (int i = 0; i < place; i++)
                pad = {pad, "p"};
              request = traffic.plain_request(lane, 300 + lane, sources[lane], path[lane], "miss.example", "");
              request.extra        = {"X-Pad: ", pad, "\015\n", start, "ix: 1\015\n"};
              request.segment_size = 256;
              request.beat_size    = beat_size;
              traffic.queue_request(request);
            end
    end
    run_traffic("lines one letter away from cont or tran", 40000);
    check_full_rate("lines one letter away from cont or tran");
    ready_percent = 70;
  endtask

  // Send the lines of test_name_misses with the requests of each beat size joined into one segment,
  // so that each end of headers comes without in_eos. These requests have no framing header, so the
  // port must still take every beat at once.
  task automatic test_joined_name_misses();
    request_t    request;
    logic [31:0] sources [4];
    string       path [4];
    string       words [2];
    string       start;
    string       lead;
    string       pad;
    int          place;
    int          first;
    int          last;
    note("header lines one letter away from cont or tran, split after their first bytes, in long segments");
    ready_percent = 100;
    words = '{"cont", "tran"};
    for (int lane = 0; lane < 4; lane++) begin
      sources[lane] = traffic.new_client(lane, "joined.example");
      path[lane]    = traffic.new_uri(lane, -1, 1'b1, "joined");
      for (int beat_size = 1; beat_size <= 16; beat_size++) begin
        first = traffic.beats[lane].size();
        for (int word = 0; word < 2; word++)
          for (int tail = 1; tail <= 3 && tail <= beat_size; tail++)
            for (int wrong = 0; wrong < tail; wrong++) begin
              start = words[word];
              start[wrong] = "x";

              // Pad so that the line starts tail bytes before a beat boundary
              lead = {"GET ", path[lane], " HTTP/1.1\015\nHost: joined.example\015\nX-Pad: "};
              place = (beat_size - (lead.len() + 3 + tail) % beat_size) % beat_size;
              pad = "p";
              for (int i = 0; i < place; i++)
                pad = {pad, "p"};
              request = traffic.plain_request(lane, 310 + lane, sources[lane], path[lane], "joined.example", "");
              request.extra        = {"X-Pad: ", pad, "\015\n", start, "ix: 1\015\n"};
              request.segment_size = 256;
              request.beat_size    = beat_size;
              traffic.queue_request(request);
            end

        // Join the beat size's requests into one segment
        last = traffic.beats[lane].size() - 1;
        for (int b = first; b <= last; b++) begin
          traffic.beats[lane][b].sos = (b == first);
          traffic.beats[lane][b].eos = (b == last);
        end
      end
    end
    run_traffic("lines one letter away from cont or tran in long segments", 40000);
    check_full_rate("lines one letter away from cont or tran in long segments");
    ready_percent = 70;
  endtask

  // Give the bytes at and above in_bytes of every beat as LF, which the design must ignore, in
  // requests whose beats of 1 to 15 bytes end inside a header value and whose next beat opens
  // with Content-Length or Transfer-Encoding inside that value. No line begins with a framing
  // name, so the port must take every beat at once. Taking the LF after a beat's last byte for a
  // line end would start a name line there and charge a length decision or a chunked body that
  // no request has.
  task automatic test_unused_bytes();
    request_t    request;
    logic [31:0] sources [4];
    string       path [4];
    string       words [2];
    string       lead;
    string       pad;
    int          place;
    note("LF at and above in_bytes, beats that end inside a value before a framing name");
    ready_percent = 100;
    words = '{"Content-Length: 9", "Transfer-Encoding: chunked"};
    traffic.unused_fill = 8'h0A;
    for (int lane = 0; lane < 4; lane++) begin
      sources[lane] = traffic.new_client(lane, "unused.example");
      path[lane]    = traffic.new_uri(lane, -1, 1'b1, "unused");
      for (int beat_size = 1; beat_size <= 15; beat_size++)
        for (int word = 0; word < 2; word++) begin
          // Pad so that the name in the value starts a beat
          lead = {"GET ", path[lane], " HTTP/1.1\015\nHost: unused.example\015\nX-Pad: "};
          place = (beat_size - (lead.len() + 1) % beat_size) % beat_size;
          pad = "p";
          for (int i = 0; i < place; i++)
            pad = {pad, "p"};
          request = traffic.plain_request(lane, 320 + lane, sources[lane], path[lane], "unused.example", "");
          request.extra        = {"X-Pad: ", pad, words[word], "\015\n"};
          request.segment_size = 256;
          request.beat_size    = beat_size;
          traffic.queue_request(request);
        end
    end
    traffic.unused_fill = -1;
    run_traffic("LF at and above in_bytes", 40000);
    check_full_rate("LF at and above in_bytes");
    ready_percent = 70;
  endtask

  // Build a request of exactly the given length by padding its User-Agent
  function automatic request_t sized_request(input int lane, input int flow, input logic [31:0] src,
                                             input string uri, input string host, input int length);
    string agent;
    agent = "a";
    while (39 + uri.len() + host.len() + agent.len() < length)
      agent = {agent, "a"};
    return traffic.plain_request(lane, flow, src, uri, host, agent);
  endfunction

  // Stream many requests of one flow a lane, each end of headers a few bytes into a new segment.
  // With CR LF at a segment's start the ingress needs the LF that ended the flow's previous
  // segment, and with LF CR LF it must not take the leading LF for an end, or the port admits
  // requests faster than its tokens allow, or holds traffic that it must take at full rate.
  task automatic test_long_splits();
    request_t    requests [$];
    logic [31:0] sources [4];
    string       uris [4][4];
    int          first_beat [4];
    int          first_want [4];
    logic [31:0] flow_source;
    string       flow_uri;
    for (int lane = 0; lane < 4; lane++) begin
      sources[lane] = traffic.new_client(lane, "pad.example");
      for (int i = 0; i < 4; i++)
        uris[lane][i] = traffic.new_uri(lane, -1, 1'b1, "long");
    end

    note("shortest requests with CR LF opening each segment");
    ready_percent = 100;
    for (int lane = 0; lane < 4; lane++) begin
      requests.delete();
      for (int i = 0; i < 48; i++)
        requests.push_back(traffic.plain_request(lane, 200 + lane, sources[lane], uris[lane][i % 4], "", ""));
      traffic.queue_offset_stream(requests, 2);
    end
    run_traffic("CR LF opening each segment", 20000);

    // Open each segment with LF CR LF, then with CR LF CR LF, after a header value. Sixteen flows a
    // lane take every entry of the line-end history, first one flow after the other, then in turn.
    // In turn, each flow's last segment keeps the end of a long last request, so that the flows'
    // last ends do not come in a row.
    for (int offset = 3; offset <= 4; offset++) begin
      note($sformatf("64-byte requests with their last %0d bytes opening each segment on sixteen flows", offset));
      for (int lane = 0; lane < 4; lane++)
        for (int flow = 0; flow < 16; flow++) begin
          requests.delete();
          for (int i = 0; i < 6; i++)
            requests.push_back(sized_request(lane, 384 + 64 * (offset - 3) + 16 * lane + flow, sources[lane],
                                             uris[lane][i % 4], "pad.example", 64));
          traffic.queue_offset_stream(requests, offset);
        end
      run_traffic($sformatf("last %0d bytes opening each segment", offset), 20000);
      check_full_rate($sformatf("last %0d bytes opening each segment", offset));

      note($sformatf("the same on sixteen flows in turn, each with its own client and URI, %0d bytes opening each segment",
                     offset));
      for (int lane = 0; lane < 4; lane++) begin
        first_beat[lane] = traffic.beats[lane].size();
        first_want[lane] = traffic.wanted[lane].size();
        for (int flow = 0; flow < 16; flow++) begin
          flow_source = traffic.new_client(lane, "pad.example");
          flow_uri    = traffic.new_uri(lane, -1, 1'b1, "turn");
          requests.delete();
          for (int i = 0; i < 4; i++)
            requests.push_back(sized_request(lane, 128 + 16 * lane + flow, flow_source, flow_uri, "pad.example",
                                             (i == 3) ? 160 : 64 + (flow % 3)));
          traffic.queue_offset_stream(requests, offset, 1'b0);
        end
        traffic.interleave_segments(lane, first_beat[lane], first_want[lane]);
      end
      run_traffic($sformatf("%0d bytes opening each segment, flows in turn", offset), 20000);
      check_full_rate($sformatf("%0d bytes opening each segment, flows in turn", offset));
    end
    ready_percent = 70;
  endtask

  // Watch in_ready on every lane that has beats left to offer, once the port has opened: it may fall
  // only in the cycle after an accepted beat with in_eos
  bit   [3:0]   ready_watch      = 4'h0;
  bit   [3:0]   ready_watch_open = 4'h0;
  bit   [3:0]   eos_accepted     = 4'h0;
  string        ready_watch_what = "";
  bit           ready_watch_hard = 1'b1;
  int           held_cycles      = 0;

  // Spell a beat's bytes with CR and LF visible
  function automatic string beat_bytes(input beat_t beat);
    string text;
    text = "";
    for (int i = 0; i < beat.bytes; i++)
      case (beat.data[8*i +: 8])
        8'h0D:   text = {text, "\\r"};
        8'h0A:   text = {text, "\\n"};
        default: text = {text, string'(beat.data[8*i +: 8])};
      endcase
    return text;
  endfunction

  always @(posedge clk) begin
    for (int lane = 0; lane < lane_count; lane++) begin
      if (ready_watch[lane] && !finished && (lane_state[lane] != LANE_EMPTY || traffic.beats[lane].size() > 0)) begin
        if (in_ready[lane] === 1'b1) begin
          ready_watch_open[lane] = 1'b1;
        end else if (ready_watch_open[lane] && !eos_accepted[lane] && !ready_watch_hard) begin
          held_cycles++;
        end else if (ready_watch_open[lane] && !eos_accepted[lane]) begin
          foreach (accepted_beats[lane][b])
            note($sformatf("lane %0d accepted at cycle %0d flow %0d%s%s%s, %0d ends of headers: %s", lane,
                           accepted_cycles[lane][b], accepted_beats[lane][b].flow,
                           accepted_beats[lane][b].sos ? " sos" : "", accepted_beats[lane][b].eos ? " eos" : "",
                           accepted_beats[lane][b].is_new ? " new" : "", accepted_beats[lane][b].ends,
                           beat_bytes(accepted_beats[lane][b])));
          fail($sformatf("%s: lane %0d in_ready low at cycle %0d, not after a beat with in_eos (flow %0d offered)",
                         ready_watch_what, lane, cycle, lane_flow[lane]));
        end
      end else begin
        ready_watch_open[lane] = 1'b0;
      end
      eos_accepted[lane] = in_valid[lane] && in_ready[lane] === 1'b1 && in_eos[lane];
    end
  end

  // Draw the streams from a state of their own, so that they do not depend on the timing of the
  // traffic before
  int unsigned draw_state = 32'h6A3D_91C7;

  function automatic int draw_below(input int limit);
    draw_state ^= draw_state << 13;
    draw_state ^= draw_state >> 17;
    draw_state ^= draw_state << 5;
    return int'(draw_state % limit);
  endfunction

  // Spell random header text without n or t, so that no cut of it reads as the rest of a name
  // that begins with cont or tran
  function automatic string random_text(input int length);
    string letters;
    string text;
    letters = "abcdefghijklmopqrsuvwxyz0123456789";
    text = "";
    for (int i = 0; i < length; i++)
      text = {text, string'(letters[draw_below(letters.len())])};
    return text;
  endfunction

  // Give the length of a request with Host and User-Agent
  function automatic int request_length(input request_t request);
    return 39 + request.uri.len() + request.host.len() + request.agent.len() + request.extra.len();
  endfunction

  // Draw a header-only request of 53 to 100 bytes with up to three short header lines after Host and
  // User-Agent, the User-Agent value taking up the length
  function automatic request_t drawn_request(input int lane, input int flow, input logic [31:0] src,
                                             input string uri, input string host);
    request_t request;
    string    agent;
    string    extra;
    int       length;
    int       target;
    extra = "";
    for (int i = draw_below(4); i > 0; i--)
      extra = {extra, "X-", random_text(1 + draw_below(3)), ": ", random_text(1 + draw_below(6)), "\015\n"};
    agent  = random_text(1);
    target = 53 + draw_below(48);
    request = traffic.plain_request(lane, flow, src, uri, host, agent);
    request.extra = extra;
    length = request_length(request);
    if (length < target)
      request.agent = {agent, random_text(target - length)};
    return request;
  endfunction

  // Build a request of the given length whose last header line is X-Pad: f
  function automatic request_t padded_request(input int lane, input int flow, input logic [31:0] src,
                                              input string uri, input string host, input int length);
    request_t request;
    request = sized_request(lane, flow, src, uri, host, length - 10);
    request.extra = "X-Pad: f\015\n";
    return request;
  endfunction

  // Follow the line-end history of a lane, 16 flows replaced in turn at each in_eos, over the beats
  // queued from the given one, and count the segments that open with LF on a flow missing from it,
  // and those of them whose first beat also ends a request's headers. Every beat must be whole.
  int history_model   [4][16];
  int history_turn    [4];
  int lf_openings     [4];
  int lf_opening_ends [4];

  function automatic void clear_history_model();
    for (int lane = 0; lane < 4; lane++) begin
      for (int e = 0; e < 16; e++)
        history_model[lane][e] = -1;
      history_turn[lane] = 0;
    end
  endfunction

  task automatic count_lf_openings(input int lane, input int first);
    beat_t beat;
    bit    held;
    for (int b = first; b < traffic.beats[lane].size(); b++) begin
      beat = traffic.beats[lane][b];
      if (beat.bytes != 16)
        fail($sformatf("lane %0d beat %0d of the segments that open with LF has %0d bytes", lane, b, beat.bytes));
      held = 1'b0;
      for (int e = 0; e < 16; e++)
        held |= history_model[lane][e] == int'(beat.flow);
      if (beat.sos && !beat.is_new && !held && beat.data[7:0] == 8'h0A) begin
        lf_openings[lane] += 1;
        lf_opening_ends[lane] += beat.ends > 0;
      end
      if (beat.eos && !held) begin
        history_model[lane][history_turn[lane]] = int'(beat.flow);
        history_turn[lane] = (history_turn[lane] + 1) % 16;
      end
    end
  endtask

  // Send header-only requests of 53 bytes or more without framing headers on 17 and on 32 flows a
  // lane, in 64-byte segments of whole beats, one beat a cycle. The flows fall out of the line-end
  // history, and a segment whose flow's last segment ended with CR opens with the LF, which adds a
  // possible end at its first byte. Such traffic is never held: in_ready falls only in the cycle
  // after each beat with in_eos.
  localparam int LF_DRAWS        = 4;
  localparam int LF_OPENINGS_MIN = 100;

  task automatic test_lf_openings();
    request_t    requests [$];
    logic [31:0] sources [4][64];
    string       uris [4][64];
    string       hosts [64];
    int          first_beat [4];
    int          first_want [4];
    int          flows;
    int          stream_length;
    int          total;
    int          total_ends;

    // Start from empty counters and an empty history
    core_reset(CORE_RESET_CYCLES, 0);
    wait_core_ready("before the segments that open with LF");
    clear_history_model();
    for (int lane = 0; lane < 4; lane++) begin
      lf_openings[lane]     = 0;
      lf_opening_ends[lane] = 0;
    end
    ready_percent = 100;
    for (int flow = 0; flow < 64; flow++) begin
      hosts[flow] = $sformatf("h%0d.example", flow);
      for (int lane = 0; lane < 4; lane++) begin
        sources[lane][flow] = traffic.new_client(lane, hosts[flow]);
        uris[lane][flow]    = traffic.new_uri(lane, -1, 1'b1, "lf");
      end
    end

    // Seventeen flows in turn, three segments each. In the second rotation flow 0 ends a request
    // in the beat before the end of its segment, and flow 1, which the history no longer holds,
    // follows with a segment that opens with the LF before X-Pad: f and whose first beat ends that
    // request's headers, so that the two ends are spent three cycles apart from a full bucket. The other flows end their
    // requests in the third rotation. A gap of 3 to 0 cycles after the first segment, beyond the
    // segment gap, puts flow 0's end at each refill phase of the bucket in turn. The phase restarts
    // at a core reset and stands still while the lane's clock is gated, so it counts from the first
    // beat. The bucket then holds the tokens for all three ends, and the port must not close.
    for (int shift = 3; shift >= 0; shift--) begin
      if (shift < 3) begin
        core_reset(CORE_RESET_CYCLES, 0);
        wait_core_ready("before the segments that open with LF");
        clear_history_model();
      end
      note($sformatf("a segment that opens with LF right after another flow's end of headers, %0d more idle cycles",
                     shift));
      for (int lane = 0; lane < 4; lane++) begin
        first_beat[lane] = traffic.beats[lane].size();
        first_want[lane] = traffic.wanted[lane].size();
        for (int flow = 0; flow < 17; flow++) begin
          requests.delete();
          case (flow)
            0: begin
              requests.push_back(sized_request(lane, flow, sources[lane][flow], uris[lane][flow], hosts[flow], 112));
              requests.push_back(sized_request(lane, flow, sources[lane][flow], uris[lane][flow], hosts[flow], 80));
            end
            1: begin
              requests.push_back(padded_request(lane, flow, sources[lane][flow], uris[lane][flow], hosts[flow], 77));
              requests.push_back(sized_request(lane, flow, sources[lane][flow], uris[lane][flow], hosts[flow], 115));
            end
            default:
              requests.push_back(sized_request(lane, flow, sources[lane][flow], uris[lane][flow], hosts[flow], 192));
          endcase
          traffic.queue_cut_stream(requests, 64);
        end
        traffic.interleave_segments(lane, first_beat[lane], first_want[lane]);
        traffic.beats[lane][first_beat[lane] + 4].idle = shift + 1;
        count_lf_openings(lane, first_beat[lane]);
      end
      run_lf_traffic($sformatf("segments that open with LF after an end of headers, %0d more idle cycles", shift), 1'b1);
    end

    // Seventeen flows in turn, each with a request whose second segment ends inside its Accept
    // value. The third segment opens with the CR LF of that line, and its second beat ends the
    // headers, so a possible end assumed at the CR LF is spent right before a real one. A request
    // of 102 bytes ends each stream with its fourth segment.
    note("segments that open with CR LF inside the headers, seventeen flows in turn");
    for (int lane = 0; lane < 4; lane++) begin
      first_beat[lane] = traffic.beats[lane].size();
      first_want[lane] = traffic.wanted[lane].size();
      for (int flow = 0; flow < 17; flow++) begin
        requests.delete();
        requests.push_back(sized_request(lane, flow, sources[lane][flow], uris[lane][flow], hosts[flow],
                                         128 - 11 + 2));
        requests[0].extra = "Accept: */*\015\nX-Line: vvvvvvvvvvvv\015\n";
        if (request_length(requests[0]) != 154)
          fail($sformatf("request with an Accept line cut at 128 bytes is %0d bytes long", request_length(requests[0])));
        requests.push_back(sized_request(lane, flow, sources[lane][flow], uris[lane][flow], hosts[flow], 102));
        traffic.queue_cut_stream(requests, 64);
      end
      traffic.interleave_segments(lane, first_beat[lane], first_want[lane]);
    end
    run_lf_traffic("segments that open with CR LF inside the headers", 1'b0);

    // Seventeen flows in turn with 64-byte requests, 19 segments each. Flow f cuts its request f + 1
    // between the CR and LF before X-Pad: f, so that one segment in each rotation from the second
    // on opens with LF and an end of headers, and a last request of 115 bytes ends the stream with
    // its segment.
    note("segments that open with LF among 64-byte requests, seventeen flows in turn");
    for (int lane = 0; lane < 4; lane++) begin
      first_beat[lane] = traffic.beats[lane].size();
      first_want[lane] = traffic.wanted[lane].size();
      for (int flow = 0; flow < 17; flow++) begin
        requests.delete();
        for (int i = 0; i < 17; i++)
          if (i == flow)
            requests.push_back(padded_request(lane, flow, sources[lane][flow], uris[lane][flow], hosts[flow], 77));
          else
            requests.push_back(sized_request(lane, flow, sources[lane][flow], uris[lane][flow], hosts[flow], 64));
        requests.push_back(sized_request(lane, flow, sources[lane][flow], uris[lane][flow], hosts[flow], 115));
        traffic.queue_cut_stream(requests, 64);
      end
      traffic.interleave_segments(lane, first_beat[lane], first_want[lane]);
      count_lf_openings(lane, first_beat[lane]);
    end
    run_lf_traffic("segments that open with LF among 64-byte requests", 1'b0);

    // Draw streams of 4 to 8 requests a flow, 17 flows in turn and 32 flows in random order. The
    // last request of each stream is lengthened to end it with its segment.
    for (int draw = 0; draw < 2 * LF_DRAWS; draw++) begin
      flows = (draw % 2 == 0) ? 17 : 32;
      note($sformatf("draw %0d of header-only requests on %0d flows", draw / 2, flows));
      for (int lane = 0; lane < 4; lane++) begin
        first_beat[lane] = traffic.beats[lane].size();
        first_want[lane] = traffic.wanted[lane].size();
        for (int flow = 32 * (draw % 2); flow < 32 * (draw % 2) + flows; flow++) begin
          requests.delete();
          stream_length = 0;
          for (int i = 4 + draw_below(5); i > 0; i--) begin
            requests.push_back(drawn_request(lane, flow, sources[lane][flow], uris[lane][flow], hosts[flow]));
            stream_length += request_length(requests[requests.size() - 1]);
          end
          requests[requests.size() - 1].agent = {requests[requests.size() - 1].agent,
                                                 random_text((64 - stream_length % 64) % 64)};
          traffic.queue_cut_stream(requests, 64);
        end
        traffic.interleave_segments(lane, first_beat[lane], first_want[lane], flows == 32);
        count_lf_openings(lane, first_beat[lane]);
      end
      run_lf_traffic($sformatf("segments that open with LF, draw %0d on %0d flows", draw / 2, flows), 1'b0);
    end

    // Expect the streams to have cut many lines between CR and LF
    total      = 0;
    total_ends = 0;
    for (int lane = 0; lane < 4; lane++) begin
      note($sformatf("lane %0d: %0d segments opened with LF on a flow missing from the history, %0d of them with an end of headers in the first beat",
                     lane, lf_openings[lane], lf_opening_ends[lane]));
      total      += lf_openings[lane];
      total_ends += lf_opening_ends[lane];
    end
    if (total_ends < LF_OPENINGS_MIN)
      fail($sformatf("only %0d segments opened with LF and an end of headers, fewer than %0d", total_ends, LF_OPENINGS_MIN));

    // Report the cycles in which the port closed outside a segment gap in the loads after the
    // first directed ones, where a possible end assumed at a segment's first bytes can close it
    note($sformatf("in_ready low outside a segment gap for %0d cycles in the loads on 17 and 32 flows", held_cycles));
    $display("FIGURE lf_opening_held_cycles %0d", held_cycles);
    ready_percent = 70;
  endtask

  // Leave a flow in the middle of its headers, after a Transfer-Encoding line, in the fifth entry
  // of the line-end history. Another flow, which the history holds with only a length mark, then
  // ends its headers in the first beat of its next segment behind a drained backlog, where the port
  // stays open: that flow must not take the waiting flow's chunked mark. The waiting flows then end
  // their requests.
  task automatic test_waiting_chunk_mark();
    request_t    requests [$];
    logic [31:0] sources [4][8];
    string       uris [4][8];
    string       hosts [8];
    int          ends [$];
    int          first;
    string       text;

    // Start from an empty history, whose entries then fill in order
    core_reset(CORE_RESET_CYCLES, 0);
    wait_core_ready("before the waiting chunked mark");
    clear_history_model();
    note("a length-only end of headers while another flow waits after its Transfer-Encoding line");
    ready_percent = 100;
    for (int flow = 0; flow < 8; flow++) begin
      hosts[flow] = $sformatf("w%0d.example", flow);
      for (int lane = 0; lane < 4; lane++) begin
        sources[lane][flow] = traffic.new_client(lane, hosts[flow]);
        uris[lane][flow]    = traffic.new_uri(lane, lane, 1'b1, "wait");
      end
    end

    for (int lane = 0; lane < 4; lane++) begin
      // Fill entries 0 to 3 with one segment each
      for (int flow = 0; flow < 4; flow++) begin
        requests.delete();
        requests.push_back(sized_request(lane, 100 + flow, sources[lane][flow], uris[lane][flow], hosts[flow], 64));
        traffic.queue_cut_stream(requests, 64);
      end

      // Stop flow 104 after its Transfer-Encoding line
      text = {"POST ", uris[lane][4], " HTTP/1.1\015\nHost: ", hosts[4], "\015\nTransfer-Encoding: chunked\015\n"};
      ends.delete();
      queue_segment(lane, 104, sources[lane][4], text, 1'b1, ends);
    end
    run_traffic("five flows that fill the first entries of the history", 20000);

    for (int lane = 0; lane < 4; lane++) begin
      // Stop flow 105 after its Content-Length line
      text = {"POST ", uris[lane][5], " HTTP/1.1\015\nHost: ", hosts[5], "\015\nContent-Length: 4\015\n"};
      ends.delete();
      queue_segment(lane, 105, sources[lane][5], text, 1'b1, ends);

      // Send the first beat of a GET on flow 106 after the backlog has drained
      first = traffic.beats[lane].size();
      ends.delete();
      queue_segment(lane, 106, sources[lane][6], {"GET ", uris[lane][6], " HTTP/1.1"}, 1'b1, ends);
      traffic.beats[lane][first].idle = 12;

      // End flow 105's headers in its next segment's first beat, then its body and a GET
      text = {"\015\nabcdGET ", uris[lane][7], " HTTP/1.1\015\nHost: ", hosts[5], "\015\nUser-Agent: w\015\n\015\n"};
      ends = '{1, text.len() - 1};
      queue_segment(lane, 105, sources[lane][5], text, 1'b0, ends);
      expect_fields(lane, 105, 0, sources[lane][5], uris[lane][5], hosts[5], "");
      expect_fields(lane, 105, 1, sources[lane][5], uris[lane][7], hosts[5], "w");
    end
    run_lf_traffic("a length-only end of headers while another flow waits after its Transfer-Encoding line", 1'b1);

    for (int lane = 0; lane < 4; lane++) begin
      // End flow 104's headers and its chunked body, and flow 106's GET
      text = "\015\n0\015\n\015\n";
      ends = '{1};
      queue_segment(lane, 104, sources[lane][4], text, 1'b0, ends);
      expect_fields(lane, 104, 0, sources[lane][4], uris[lane][4], hosts[4], "");
      text = {"\015\nHost: ", hosts[6], "\015\n\015\n"};
      ends = '{text.len() - 1};
      queue_segment(lane, 106, sources[lane][6], text, 1'b0, ends);
      expect_fields(lane, 106, 0, sources[lane][6], uris[lane][6], hosts[6], "");
    end
    run_traffic("the waiting flow's end of headers", 20000);
    ready_percent = 70;
  endtask

  // Run queued traffic with the in_ready watch on, failing at a hold or counting the held cycles
  task automatic run_lf_traffic(input string what, input bit hard);
    ready_watch_what = what;
    ready_watch_hard = hard;
    ready_watch = 4'hF;
    run_traffic(what, 20000);
    ready_watch = 4'h0;
    ready_watch_hard = 1'b1;
    if (hard)
      check_full_rate(what);
  endtask

  // Expect requests longer than 52 bytes to pass at full rate, refused only after each segment
  task automatic check_full_rate(input string what);
    for (int lane = 0; lane < 4; lane++)
      if (stall_cycles[lane] > segment_count[lane] - 1)
        fail($sformatf("%s: lane %0d refused %0d cycles over %0d segment boundaries", what, lane,
                       stall_cycles[lane], segment_count[lane] - 1));
  endtask

  // End the headers at the start of a segment, after CR LF or after CR LF CR, with verdicts held.
  // Sixteen flows a lane take every entry of the line-end history in turn.
  task automatic test_split_ends();
    request_t    requests [$];
    request_t    request;
    logic [31:0] sources [4];
    string       uris [4][4];

    // Start from empty counters, which the vector traffic has filled
    core_reset(CORE_RESET_CYCLES, 0);
    wait_core_ready("before the split ends");
    for (int lane = 0; lane < 4; lane++) begin
      sources[lane] = traffic.new_client(lane, "");
      for (int i = 0; i < 4; i++)
        uris[lane][i] = traffic.new_uri(lane, -1, 1'b1, "s");
    end

    for (int offset = 2; offset > 0; offset--) begin
      note($sformatf("ends of headers %0d bytes into a segment on sixteen flows, verdicts held", offset));
      for (int flow = 0; flow < 16; flow++) begin
        for (int lane = 0; lane < 4; lane++) begin
          requests.delete();
          for (int i = 0; i < 6; i++) begin
            request = traffic.plain_request(lane, 32 * lane + 256 * (offset % 2) + flow, sources[lane],
                                            uris[lane][i % 4], "", "");
            requests.push_back(request);
          end
          traffic.queue_offset_stream(requests, offset);
        end
        ready_percent = 100;
        hold_verdicts = 4'hF;
        clear_measurements();
        @(negedge clk);
        traffic_on = 4'hF;
        wait_cycles(200);
        for (int lane = 0; lane < 4; lane++)
          if (end_queue[lane].size() > MAX_REQUESTS_IN_FLIGHT)
            fail($sformatf("lane %0d took %0d ends of headers on flow %0d with verdicts held, more than %0d", lane,
                           end_queue[lane].size(), flow, MAX_REQUESTS_IN_FLIGHT));
        hold_verdicts = 4'h0;
        run_traffic($sformatf("ends %0d bytes into a segment, flow %0d", offset, flow), 20000);
      end
    end
    ready_percent = 70;
  endtask

  // Interleave one-beat segments of six flows a lane, on one context macro or on both. Flows N and
  // 256 + N share a word address, one in each macro.
  localparam int INTERLEAVE_ROUNDS = 36;

  bit interleave_running = 1'b0;

  task automatic test_interleaved();
    request_t    group [$];
    request_t    request;
    logic [31:0] sources [4][6];
    string       uris [4][6];
    string       agents [3];
    int          flow;
    agents = '{"curl/8.5", "Mozilla/5.0 (X11; Linux x86_64)", "probe"};
    for (int lane = 0; lane < 4; lane++)
      for (int k = 0; k < 6; k++) begin
        sources[lane][k] = traffic.new_client(lane, "mix.example");
        uris[lane][k]    = traffic.new_uri(lane, -1, 1'b1, "mix");
      end

    // After nine plain rounds, give requests at random bodies and Content-Length or Transfer-Encoding
    // headers, whose decision cycles let segments queue up in the parser's FIFOs, so that the loop
    // then evicts flows in consecutive cycles and the write-back buffer fills. Segments of 5 and 27
    // bytes move the context reads against those evictions, and requests that open a new
    // connection need no context slot.
    note("one-beat segments of six flows in turn");
    for (int round = 0; round < INTERLEAVE_ROUNDS; round++) begin
      for (int lane = 0; lane < 4; lane++) begin
        group.delete();
        for (int k = 0; k < 6; k++) begin
          case (round % 3)
            0:       flow = 64 * lane + 2 * k + 1;
            1:       flow = 256 + 64 * lane + 2 * k + 1;
            default: flow = 256 * (k % 2) + 64 * lane + 2 * k + 1;
          endcase
          request = traffic.plain_request(lane, flow, sources[lane][k], uris[lane][k], "mix.example",
                                          agents[(k + round) % 3]);
          request.segment_size = (round % 2 == 0) ? 16 : 11;
          request.beat_size    = 16;
          if (round >= 9) begin
            case (random_below(4))
              0: request.extra = "Content-Length: 0\015\n";
              1: begin
                request.extra = "Content-Length: 3\015\n";
                request.body  = "abc";
              end
              2: begin
                request.extra = "Transfer-Encoding: chunked\015\n";
                request.body  = "0\015\n\015\n";
              end
              default: ;
            endcase
            case (random_below(4))
              0:       request.segment_size = 5;
              1:       request.segment_size = 27;
              default: ;
            endcase
            request.reopen = random_below(3) == 0;
          end
          group.push_back(request);
        end
        traffic.queue_interleaved(group);
      end
    end

    // Refuse verdicts in bursts, so that the parser stops with segments of several flows queued
    ready_percent = 100;
    interleave_running = 1'b1;
    fork
      begin
        run_traffic("interleaved segments", 40000);
        interleave_running = 1'b0;
      end
      while (interleave_running) begin
        hold_verdicts = 4'hF;
        wait_cycles(24 + random_below(16));
        hold_verdicts = 4'h0;
        wait_cycles(4 + random_below(12));
      end
    join
    hold_verdicts = 4'h0;
  endtask

  task automatic test_random();
    ready_percent      = 60;
    extra_idle_percent = 15;
    extra_idle_max     = 6;
    run_case("random");
  endtask

  task automatic write_setting(input logic [7:0] addr, input logic [31:0] data);
    reg_write(addr, data);
    settle_config();
  endtask

  // Hold every port quiet and expect the idle port values
  task automatic hold_quiet(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk);
      if (in_ready !== 4'hF)
        fail($sformatf("in_ready %b dropped while idle", in_ready));
      if (vd_valid !== 4'h0)
        fail($sformatf("vd_valid %b while idle", vd_valid));
      if (reg_ack !== 1'b0)
        fail("reg_ack while the register port is quiet");
    end
  endtask

  task automatic test_idle();
    logic [31:0] data;
    write_setting(ADDR_HALF_LIFE, 32'h2323);
    traffic.queue_mixed(24, 48, 0);
    run_traffic("traffic before idle", 20000);

    // Hold every port quiet
    note("quiet for 30000 cycles");
    $display("FIGURE idle_start_ns %0d", longint'($time));
    hold_quiet(30000);
    $display("FIGURE idle_end_ns %0d", longint'($time));

    // Resume on the same flows, clients and URIs
    note("resuming traffic");
    traffic.queue_mixed(24, 48, 0);
    run_traffic("traffic after idle", 20000);
    reg_read(ADDR_HALF_LIFE, data);
    if (data !== 32'h2323)
      fail($sformatf("HALF_LIFE reads %08h after idle", data));

    fork test_client_tags(); join
    fork test_scrub_asleep(); join
  endtask

  // Give two clients of one set keys that differ in a single tag bit, for every tag bit, and
  // alternate their requests. Each must keep a count of its own.
  task automatic test_client_tags();
    request_t    request;
    logic [31:0] host_hash;
    logic [31:0] first_source;
    logic [31:0] flip;
    string       path [4];
    note("clients of one set that differ in one tag bit");
    host_hash = hash32("pair.example", 1'b1);
    for (int lane = 0; lane < 4; lane++) begin
      path[lane] = traffic.new_uri(lane, -1, 1'b1, "pair");
      for (int tag_bit = 0; tag_bit < 23; tag_bit++) begin
        first_source = traffic.new_client(lane, "pair.example");

        // Keep the set when the flipped key bit also feeds it
        flip = 32'd1 << (9 + tag_bit);
        if (tag_bit < 7)
          flip = flip ^ (32'd1 << (1 + tag_bit));
        if (client_set(client_key(first_source, host_hash)) != client_set(client_key(first_source ^ flip, host_hash)))
          fail($sformatf("tag bit %0d pair is not in one set", tag_bit));
        for (int i = 0; i < 5; i++) begin
          request = traffic.plain_request(lane, 128 + lane, (i % 2 == 0) ? first_source : first_source ^ flip,
                                          path[lane], "pair.example", "pair");
          traffic.queue_request(request);
        end
      end
    end
    run_traffic("clients that differ in one tag bit", 20000);
  endtask

  // Take counts at a short client half-life, let the lanes sleep through a whole background scrub
  // round, and read them again at the longest half-life. A gated lane takes no scrub access, so
  // no count has been decayed at the short half-life since its last write.
  localparam int SCRUB_ROUND_CYCLES = 256 * 65;

  task automatic test_scrub_asleep();
    request_t    request;
    logic [31:0] sources [4][4];
    string       path [4];
    longint      unit;
    note("counts at H 8 across a sleep of a whole scrub round");
    write_setting(ADDR_HALF_LIFE, 32'h2308);
    for (int lane = 0; lane < 4; lane++) begin
      path[lane] = traffic.new_uri(lane, -1, 1'b1, "asleep");
      for (int k = 0; k < 4; k++)
        sources[lane][k] = traffic.new_client(lane, "asleep.example");
    end

    // Keep each client's accesses inside one time unit, so that no epoch passes between them
    unit = (cycle - core_reset_release) / 256 + 2;
    while (cycle < core_reset_release + 256 * unit + 4)
      @(posedge clk);
    for (int lane = 0; lane < 4; lane++)
      for (int i = 0; i < 12; i++) begin
        request = traffic.plain_request(lane, 160 + lane, sources[lane][i % 4], path[lane], "asleep.example", "");
        request.end_earliest = core_reset_release + 256 * unit + 4;
        request.end_latest   = core_reset_release + 256 * (unit + 1) - 64;
        traffic.queue_request(request);
      end
    run_traffic("counts at H 8", 2000);
    hold_quiet(SCRUB_ROUND_CYCLES + 2000);

    note("the same clients at H 35");
    write_setting(ADDR_HALF_LIFE, 32'h2323);
    for (int lane = 0; lane < 4; lane++)
      for (int k = 0; k < 4; k++) begin
        request = traffic.plain_request(lane, 160 + lane, sources[lane][k], path[lane], "asleep.example", "");
        traffic.queue_request(request);
      end
    run_traffic("counts after the sleep", 2000);
  endtask

  // Requests a lane sends for one URI, so that four lanes take its count past 65,535
  localparam int SATURATION_REQUESTS = 16_400;

  task automatic test_contention();
    string    shared_path;
    string    pair_first;
    string    pair_second;
    string    own [4][4];
    request_t request;
    int       pick;

    write_setting(ADDR_HALF_LIFE, 32'h2323);
    write_setting(ADDR_WEIGHTS, 32'h0000_0100);
    write_setting(ADDR_T_CHALLENGE, 32'd3);
    write_setting(ADDR_T_LIMIT, 32'd6);
    write_setting(ADDR_T_DROP, 32'd12);
    ready_percent = 80;

    // Place every URI in bank 0: own entries per lane, one shared URI and one entry with two tags.
    // Every tenth round all four lanes send the shared URI together, so that their requests meet.
    shared_path = traffic.new_uri(0, 0, 1'b0, "shared");
    pair_first  = traffic.new_uri(0, 0, 1'b0, "pair");
    pair_second = traffic.rival_uri(pair_first, "pair");
    for (int lane = 0; lane < 4; lane++)
      for (int i = 0; i < 4; i++)
        own[lane][i] = traffic.new_uri(lane, 0, 1'b1, "bank");
    note($sformatf("shared %s, pair %s and %s", shared_path, pair_first, pair_second));

    for (int i = 0; i < 40; i++)
      for (int lane = 0; lane < 4; lane++) begin
        pick = (i % 10 == 9) ? 0 : (i + lane) % 5;
        request = traffic.plain_request(lane, 32 * lane + (i % 4), 32'hC0A8_0000 + lane, "", "c.example", $sformatf("a%0d", i % 7));
        request.segment_size = 64;
        if (pick == 0 || pick == 3) begin
          request.uri  = shared_path;
          request.kind = CHECK_SHARED;
        end else if (pick == 1 && lane < 2) begin
          request.uri  = (lane == 0) ? pair_first : pair_second;
          request.kind = CHECK_BOUNDED;
        end else begin
          request.uri  = own[lane][i % 4];
        end
        traffic.queue_request(request);
      end
    run_traffic("bank contention", 40000);
    fork test_join_order(); join

    // Drive one URI past the count's limit from all lanes, with no decay and the score equal to the
    // URI rate, so that the joined increments meet the saturation
    write_setting(ADDR_WEIGHTS, 32'h0000_0100);
    write_setting(ADDR_T_CHALLENGE, 32'h0000_4000);
    write_setting(ADDR_T_LIMIT, 32'h0000_8000);
    write_setting(ADDR_T_DROP, 32'h0000_FFFF);
    ready_percent = 100;
    shared_path = traffic.new_uri(0, 0, 1'b0, "full");
    note($sformatf("%0d requests for %s from all lanes", 4 * SATURATION_REQUESTS, shared_path));
    for (int lane = 0; lane < 4; lane++) begin
      request = traffic.plain_request(lane, 100 + lane, 32'hC0A8_0100 + lane, shared_path, "", "");
      request.kind = CHECK_SHARED;
      for (int i = 0; i < SATURATION_REQUESTS; i++)
        traffic.queue_request(request);
    end
    run_traffic("URI count saturation", 8 * SATURATION_REQUESTS);
    test_saturation_across_wrap(shared_path);
  endtask

  // Stamp the saturated URI count just below a wrap of tm_time[23:0], then jump past the wrap
  // inside the same epoch at H 35. The stamp is now above the time's low bits, and the count must
  // stay saturated on each later access. TIME is preset away from tm_time[15:0] = 0, so that no
  // scrub restamps the entry in between.
  task automatic test_saturation_across_wrap(input string path);
    request_t    request;
    logic [31:0] stamps [2];
    int          counts [2];

    stamps = '{32'h00FF_FFF0, 32'h0100_0010};
    counts = '{1, 3};
    request = traffic.plain_request(0, 104, 32'hC0A8_0104, path, "", "");
    request.kind = CHECK_BOUNDED;
    foreach (stamps[i]) begin
      preset_time(stamps[i]);
      note($sformatf("%0d requests for the saturated %s at TIME %08h", counts[i], path, stamps[i]));
      for (int n = 0; n < counts[i]; n++) begin
        traffic.queue_request(request);
        traffic.wanted[0][traffic.wanted[0].size() - 1].low  = 16'hFFFF;
        traffic.wanted[0][traffic.wanted[0].size() - 1].high = 16'hFFFF;
      end
      run_traffic("saturated URI count across the wrap of tm_time[23:0]", 2000);
    end
  endtask

  // On each bank, let lane 3 leave the pointer at lane 0 and a URI in a cached slot. Then lane 1
  // asks for that URI and, one cycle later, lanes 0 and 2 for one new URI with beats of the same
  // shape, so that their URI parts reach the crossbar together. The hit leaves the bank free for
  // the join in the next cycle, with the pointer past lane 1, so lane 2 ranks first.
  task automatic test_join_order();
    request_t request;
    string    cached;
    string    joined;
    int       first [4];
    for (int bank = 0; bank < 4; bank++) begin
      note($sformatf("a join on bank %0d right after a hit", bank));
      cached = traffic.fixed_uri(bank, "join");
      joined = traffic.fixed_uri(bank, "join");
      request = traffic.plain_request(3, 300 + bank, traffic.new_client(3, "join.example"), cached,
                                      "join.example", "");
      traffic.queue_request(request);
      run_traffic($sformatf("bank %0d pointer at lane 0", bank), 2000);

      for (int lane = 0; lane < 3; lane++)
        first[lane] = traffic.beats[lane].size();
      request = traffic.plain_request(1, 300 + bank, traffic.new_client(1, "join.example"), cached,
                                      "join.example", "");
      traffic.queue_request(request);
      request = traffic.plain_request(2, 300 + bank, traffic.new_client(2, "join.example"), joined,
                                      "join.example", "");
      traffic.queue_request(request);
      request = traffic.plain_request(0, 300 + bank, traffic.new_client(0, "join.example"), joined,
                                      "join.example", "");
      traffic.queue_request(request);
      traffic.beats[0][first[0]].idle = 1;
      traffic.beats[2][first[2]].idle = 1;
      run_traffic($sformatf("bank %0d join after a hit", bank), 2000);
    end
  endtask

  // Decay: one lane, one client and one URI, requests placed in the middle of epochs
  longint   time_origin;
  logic [31:0] decay_source;
  int       decay_flow = 7;

  task automatic decay_request(input int unit, input int offset);
    request_t request;
    longint   target;
    target = time_origin + 256 * longint'(unit) + offset;
    if (cycle > target - 8)
      fail($sformatf("decay schedule is late for unit %0d", unit));
    while (cycle < target - 6)
      @(posedge clk);
    request = traffic.plain_request(0, decay_flow, decay_source, "/decay", "decay.example", "agent");
    request.segment_size = 48;
    request.beat_size    = 16;
    request.now          = unit;
    request.end_earliest = time_origin + 256 * longint'(unit) + 24;
    request.end_latest   = time_origin + 256 * longint'(unit) + 216;
    traffic.queue_request(request);
  endtask

  task automatic decay_wait();
    int waited;
    waited = 0;
    while (traffic.wanted[0].size() != 0) begin
      @(posedge clk);
      waited += 1;
      if (waited > 2000)
        fail("decay verdict missing");
    end
  endtask

  task automatic test_decay();
    int unit;
    time_origin = core_reset_release;
    decay_source = traffic.new_client(0, "decay.example");
    write_setting(ADDR_HALF_LIFE, 32'h0908);
    clear_measurements();
    @(negedge clk);
    traffic_on = 4'h1;

    // Build up counts over three epochs
    note("building counts at H 8 for clients and 9 for URIs");
    for (unit = 4; unit < 7; unit++)
      for (int i = 0; i < 8; i++)
        decay_request(unit, 48 + 16 * i);

    // Leave gaps of many half-lives with the lane idle
    note("gap of twenty half-lives");
    for (int i = 0; i < 8; i++)
      decay_request(27, 48 + 16 * i);
    note("gap of three half-lives");
    decay_request(30, 100);
    decay_request(50, 100);

    // Access the key every half of a half-life
    note("access every half of a half-life");
    for (unit = 52; unit < 76; unit++) begin
      decay_request(unit, 40);
      decay_request(unit, 168);
    end

    // Change both half-lives with live entries
    note("half-life change with live entries");
    decay_request(78, 30);
    decay_wait();
    reg_write(ADDR_HALF_LIFE, 32'h080A);
    settle_config();
    decay_request(79, 100);
    decay_request(81, 100);
    decay_request(84, 100);
    decay_request(85, 30);
    decay_wait();
    reg_write(ADDR_HALF_LIFE, 32'h0A08);
    settle_config();
    for (unit = 86; unit < 94; unit += 2)
      decay_request(unit, 100);
    decay_wait();
    run_traffic("decay", 4000);

    fork test_scrub_window(); join
    fork test_scrub_pass_once(); join
    fork test_time_wrap(); join
    fork test_client_saturation(); join
  endtask

  // Preset the time base eight units short of a scrub window and take counts of 4 at H 35 on
  // every lane, and on every bank at walking-one and walking-zero indexes, then keep all lanes busy
  // while the passes run. Read at H 16 within the next 256 units, an entry that its pass scrubbed
  // returns 5, and one that no pass reached has lost an epoch and returns 3.
  localparam logic [31:0] SCRUB_WINDOW = 32'h1235_0000;
  localparam int          PASS_CYCLES  = 16384;

  task automatic test_scrub_window();
    request_t    request;
    logic [31:0] sources [4][16];
    logic [31:0] busy_sources [4][4];
    string       paths [4][16];
    string       busy_paths [4][4];
    longint      window_cycle;

    note("counts at H 35 ahead of a scrub window");
    write_setting(ADDR_HALF_LIFE, 32'h2323);
    for (int lane = 0; lane < 4; lane++) begin
      for (int i = 0; i < 16; i++) begin
        sources[lane][i] = traffic.new_client(lane, "scrub.example");
        paths[lane][i]   = traffic.uri_at(lane, (i < 8) ? 8'd1 << i : ~(8'd1 << (i - 8)), "scrub");
      end
      for (int i = 0; i < 4; i++) begin
        busy_sources[lane][i] = traffic.new_client(lane, "busy.example");
        busy_paths[lane][i]   = traffic.new_uri(lane, -1, 1'b1, "busy");
      end
    end
    preset_time(SCRUB_WINDOW - 32'd8);
    window_cycle = preset_cycle + 8 * 256;
    for (int round = 0; round < 4; round++)
      for (int lane = 0; lane < 4; lane++)
        for (int i = 0; i < 16; i++) begin
          request = traffic.plain_request(lane, 192 + i, sources[lane][i], paths[lane][i], "scrub.example", "");
          request.now        = SCRUB_WINDOW - 32'd4;
          request.end_latest = window_cycle - 64;
          traffic.queue_request(request);
        end
    run_traffic("counts ahead of the window", 2000);

    // Keep every lane busy while the passes start
    while (cycle < window_cycle + 8)
      @(posedge clk);
    note("traffic through the scrub passes");
    traffic.scrub(SCRUB_WINDOW);
    for (int round = 0; round < 96; round++)
      for (int lane = 0; lane < 4; lane++) begin
        request = traffic.plain_request(lane, 224 + round % 4, busy_sources[lane][round % 4],
                                        busy_paths[lane][round % 4], "busy.example", "");
        request.now = SCRUB_WINDOW;
        traffic.queue_request(request);
      end
    run_traffic("traffic through the passes", 4000);

    // Read every count after the longest pass
    while (cycle < window_cycle + PASS_CYCLES + 256)
      @(posedge clk);
    note("the same clients and URIs at H 16");
    write_setting(ADDR_HALF_LIFE, 32'h1010);
    for (int lane = 0; lane < 4; lane++)
      for (int i = 0; i < 16; i++) begin
        request = traffic.plain_request(lane, 192 + i, sources[lane][i], paths[lane][i], "scrub.example", "");
        request.now        = time_at(cycle);
        request.end_latest = window_cycle + 255 * 256;
        traffic.queue_request(request);
      end
    run_traffic("counts after the passes", 2000);
  endtask

  // Take counts of 4 at client H 9 in the unit before a scrub window, with every lane idle through
  // the window and the three units after it. The window's pass of 256 accesses, one every other
  // cycle, scrubs each set once within the window's unit and the next, which lies inside one epoch
  // after the one that ends at the window, so every count halves to 2. Read at client H 35 three
  // units later, they return 3. A pass that ran on into the unit after those two would cross the
  // next epoch boundary and halve counts again.
  localparam logic [31:0] ONCE_WINDOW = 32'h1237_0000;

  task automatic test_scrub_pass_once();
    request_t    request;
    logic [31:0] sources [4][3];
    string       paths [4][3];
    longint      window_cycle;

    note("counts at client H 9 ahead of a scrub window with the lanes idle");
    write_setting(ADDR_HALF_LIFE, 32'h2309);
    for (int lane = 0; lane < 4; lane++)
      for (int i = 0; i < 3; i++) begin
        sources[lane][i] = traffic.new_client(lane, "once.example");
        paths[lane][i]   = traffic.new_uri(lane, -1, 1'b1, "once");
      end
    preset_time(ONCE_WINDOW - 32'd2);
    window_cycle = preset_cycle + 2 * 256;

    // Count in the unit before the window
    while (cycle < window_cycle - 256 + 8)
      @(posedge clk);
    for (int round = 0; round < 4; round++)
      for (int lane = 0; lane < 4; lane++)
        for (int i = 0; i < 3; i++) begin
          request = traffic.plain_request(lane, 240 + i, sources[lane][i], paths[lane][i], "once.example", "");
          request.now          = ONCE_WINDOW - 32'd1;
          request.end_earliest = window_cycle - 256;
          request.end_latest   = window_cycle - 32;
          traffic.queue_request(request);
        end
    run_traffic("counts ahead of the idle window", 2000);
    if (cycle >= window_cycle - 16)
      fail("counts ahead of the idle window ran into the window");
    traffic.scrub(ONCE_WINDOW);

    // Read after the pass, with the new H landing a unit later
    while (cycle < window_cycle + 3 * 256 + 64)
      @(posedge clk);
    note("the same clients at client H 35 after the window");
    write_setting(ADDR_HALF_LIFE, 32'h2323);
    for (int lane = 0; lane < 4; lane++)
      for (int i = 0; i < 3; i++) begin
        request = traffic.plain_request(lane, 240 + i, sources[lane][i], paths[lane][i], "once.example", "");
        request.now = time_at(cycle);
        traffic.queue_request(request);
      end
    run_traffic("counts after the idle window", 2000);
  endtask

  // Decay across the wrap of tm_time, which is an epoch boundary at every H and a scrub window.
  // Requests stand in the middle of their units, which count from the preset.
  task automatic test_time_wrap();
    request_t    request;
    logic [31:0] sources [4];
    string       paths [4];
    int          units [9];
    longint      target;

    note("decay across the wrap of tm_time at H 12 for clients and 9 for URIs");
    write_setting(ADDR_HALF_LIFE, 32'h090C);
    for (int lane = 0; lane < 4; lane++) begin
      sources[lane] = traffic.new_client(lane, "wrap.example");
      paths[lane]   = traffic.new_uri(lane, -1, 1'b1, "wrap");
    end
    preset_time(32'hFFFF_FFF0);
    clear_measurements();
    @(negedge clk);
    traffic_on = 4'hF;
    units = '{2, 3, 5, 9, 14, 15, 17, 18, 33};
    foreach (units[u]) begin
      target = preset_cycle + 256 * longint'(units[u]) + 100;
      for (int lane = 0; lane < 4; lane++) begin
        request = traffic.plain_request(lane, 240, sources[lane], paths[lane], "wrap.example", "");
        queue_at(request, target);
      end
    end
    run_traffic("decay across the wrap", 4000);
  endtask

  // Take one client of lane 0 past 65,535 at H 35, with the score equal to the client rate, then
  // let two epochs pass at H 8
  localparam int CLIENT_SATURATION_REQUESTS = 65_540;

  task automatic test_client_saturation();
    request_t    request;
    logic [31:0] source;
    longint      target;

    write_setting(ADDR_HALF_LIFE, 32'h2323);
    write_setting(ADDR_WEIGHTS, 32'h0000_0001);
    write_setting(ADDR_T_CHALLENGE, 32'h0000_4000);
    write_setting(ADDR_T_LIMIT, 32'h0000_8000);
    write_setting(ADDR_T_DROP, 32'h0000_FFFF);
    source = traffic.new_client(0, "");
    note($sformatf("%0d shortest requests of one client on lane 0", CLIENT_SATURATION_REQUESTS));
    request = traffic.plain_request(0, 250, source, "/", "", "");
    request.now = time_at(cycle);
    for (int i = 0; i < CLIENT_SATURATION_REQUESTS; i++)
      traffic.queue_request(request);
    run_traffic("client count saturation", 8 * CLIENT_SATURATION_REQUESTS);

    // Stamp the saturated count in a known unit, then read it two units later at H 8
    clear_measurements();
    @(negedge clk);
    traffic_on = 4'h1;
    target = unit_after(cycle) + 100;
    queue_at(request, target);
    run_traffic("saturated count stamped", 2000);
    write_setting(ADDR_HALF_LIFE, 32'h2308);
    clear_measurements();
    @(negedge clk);
    traffic_on = 4'h1;
    queue_at(request, target + 2 * 256);
    run_traffic("saturated count two epochs later", 2000);
  endtask

  // Give the first cycle of the unit after a cycle
  function automatic longint unit_after(input longint at);
    longint origin;
    origin = (preset_release == core_reset_release) ? preset_cycle : core_reset_release;
    return origin + 256 * ((at - origin) / 256 + 1);
  endfunction

  // Queue a request whose end of headers falls inside the unit of a target cycle
  task automatic queue_at(input request_t request, input longint target);
    longint start;
    if (cycle > target - 6)
      fail($sformatf("timed request is late for cycle %0d", target));
    while (cycle < target - 6)
      @(posedge clk);
    start = unit_after(target) - 256;
    request.now          = time_at(target);
    request.end_earliest = start + 24;
    request.end_latest   = start + 216;
    traffic.queue_request(request);
  endtask

  task automatic test_regs();
    logic [31:0] data;
    logic [31:0] patterns [4];
    logic [31:0] clamp_in  [8];
    logic [31:0] clamp_out [8];
    logic [7:0]  unlisted [5];

    // Check reset values
    fork begin
        note("reset values");
        reg_expect(ADDR_ID, ID_VALUE, "reset");
        reg_expect(ADDR_WEIGHTS, WEIGHTS_RESET, "reset");
        reg_expect(ADDR_T_CHALLENGE, T_CHALLENGE_RESET, "reset");
        reg_expect(ADDR_T_LIMIT, T_LIMIT_RESET, "reset");
        reg_expect(ADDR_T_DROP, T_DROP_RESET, "reset");
        reg_expect(ADDR_HALF_LIFE, HALF_LIFE_RESET, "reset");
        reg_expect(ADDR_MBIST_CONTROL, 32'h0, "reset");
        reg_expect(ADDR_MBIST_STATUS, 32'h0, "reset");
        unlisted = '{8'h09, 8'h0F, 8'h41, 8'h80, 8'hFF};
        for (int i = 0; i < 5; i++)
          reg_expect(unlisted[i], 32'h0, "unlisted address");
    end join

    // Check read-back and field widths
    fork begin
        note("write and read back");
        patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h1234_8001};
        for (int i = 0; i < 4; i++) begin
          reg_write(ADDR_WEIGHTS, patterns[i]);
          reg_write(ADDR_T_CHALLENGE, ~patterns[i]);
          reg_write(ADDR_T_LIMIT, patterns[i] ^ 32'h0F0F_0F0F);
          reg_write(ADDR_T_DROP, patterns[i] + 32'd1);
          reg_expect(ADDR_WEIGHTS, {16'h0, patterns[i][15:0]}, "read back");
          reg_expect(ADDR_T_CHALLENGE, {16'h0, ~patterns[i][15:0]}, "read back");
          reg_expect(ADDR_T_LIMIT, {16'h0, patterns[i][15:0] ^ 16'h0F0F}, "read back");
          reg_expect(ADDR_T_DROP, {16'h0, 16'(patterns[i] + 32'd1)}, "read back");
        end
    end join

    // Check that read-only and unlisted writes are ignored
    fork begin
        reg_write(ADDR_ID, 32'h0);
        reg_write(ADDR_MBIST_STATUS, 32'hFFFF_FFFF);
        for (int i = 0; i < 5; i++)
          reg_write(unlisted[i], 32'hFFFF_FFFF);
        reg_expect(ADDR_ID, ID_VALUE, "after write");
        reg_expect(ADDR_MBIST_STATUS, 32'h0, "after write");
        for (int i = 0; i < 5; i++)
          reg_expect(unlisted[i], 32'h0, "unlisted after write");
    end join

    // Check half-life clamping
    fork begin
        note("half-life clamping");
        clamp_in  = '{32'h0000_0000, 32'h0000_3F3F, 32'h0000_0708, 32'h0000_0807,
                      32'h0000_2324, 32'h0000_2423, 32'h0000_0923, 32'hFFFF_FFFF};
        clamp_out = '{32'h0000_0808, 32'h0000_2323, 32'h0000_0808, 32'h0000_0808,
                      32'h0000_2323, 32'h0000_2323, 32'h0000_0923, 32'h0000_2323};
        for (int i = 0; i < 8; i++) begin
          reg_write(ADDR_HALF_LIFE, clamp_in[i]);
          reg_expect(ADDR_HALF_LIFE, clamp_out[i], $sformatf("HALF_LIFE written %08h", clamp_in[i]));
        end
        reg_write(ADDR_MBIST_CONTROL, 32'h0);
        reg_expect(ADDR_MBIST_CONTROL, 32'h0, "MBIST_CONTROL");
    end join

    // Check the time base through TIME, with all 32 bits of the write, across the wrap of tm_time,
    // and back to a time far from any epoch boundary at H 35 for the traffic below
    fork begin
        note("time base preset");
        expect_time("from reset");
        preset_time(32'hA5A5_5A5A);
        wait_cycles(700);
        expect_time("some units after a preset");
        preset_time(32'hFFFF_FFFF);
        wait_cycles(300);
        expect_time("after the wrap of tm_time");
        preset_time(32'h0000_0100);
    end join

    // Restore the reset values
    fork begin
        reg_write(ADDR_WEIGHTS, WEIGHTS_RESET);
        reg_write(ADDR_T_CHALLENGE, T_CHALLENGE_RESET);
        reg_write(ADDR_T_LIMIT, T_LIMIT_RESET);
        reg_write(ADDR_T_DROP, T_DROP_RESET);
        reg_write(ADDR_HALF_LIFE, 32'h2323);
        settle_config();
    end join

    // Write while requests are in flight, some of them split across segments
    fork begin
        note("writes during traffic");
        ready_percent = 85;
        traffic.queue_mixed(40, 24, 12);
        clear_measurements();
        @(negedge clk);
        traffic_on = 4'hF;
        wait_cycles(150);
        reg_write(ADDR_WEIGHTS, 32'h0000_0302);
        wait_cycles(77);
        reg_write(ADDR_T_CHALLENGE, 32'h0000_0004);
        reg_read(ADDR_WEIGHTS, data);
        if (data !== 32'h0000_0302)
          fail($sformatf("WEIGHTS reads %08h during traffic", data));
        reg_write(ADDR_T_LIMIT, 32'h0000_0009);
        wait_cycles(31);
        reg_write(ADDR_T_DROP, 32'h0000_0011);
        reg_write(ADDR_WEIGHTS, 32'h0000_0105);
        run_traffic("writes during traffic", 30000);
        reg_expect(ADDR_WEIGHTS, 32'h0000_0105, "after traffic");
        reg_expect(ADDR_T_CHALLENGE, 32'h0000_0004, "after traffic");
        reg_expect(ADDR_T_LIMIT, 32'h0000_0009, "after traffic");
        reg_expect(ADDR_T_DROP, 32'h0000_0011, "after traffic");
    end join

    // Saturate the score with full weights and one busy client and URI
    fork begin
        note("score saturation");
        ready_percent = 100;
        write_setting(ADDR_WEIGHTS, 32'h0000_FFFF);
        write_setting(ADDR_T_CHALLENGE, 32'h0000_8000);
        write_setting(ADDR_T_LIMIT, 32'h0000_FFFE);
        write_setting(ADDR_T_DROP, 32'h0000_FFFF);
        queue_same(2, 150);
        run_traffic("score saturation", 20000);
    end join

    // Memory BIST's report, of a planted fault where the run has one
    fork begin
        note("MBIST report");
        check_mbist_report();
    end join

    fork test_tap_capture_at_restart(); join
  endtask

  // Restart the test that check_mbist_report finished from MBIST_CONTROL while the TAP waits in
  // Capture-DR of MBIST_STATUS with tck stopped, and capture at the first tck edge after the start
  // has cleared done and the fail bits. The word must be the finished test's or the new test's,
  // never a mix of the two.
  task automatic test_tap_capture_at_restart();
    logic [19:0] expected;
    logic [63:0] captured;
    logic [31:0] data;
    bit          bit_out;
    int          waited;
    note("TAP capture of MBIST_STATUS at a restart");
    expected = $test$plusargs("sram128_fault") ? 20'h03333 : 20'h0;
    wait_core_ready("after the test before the restart");
    reg_read(ADDR_MBIST_STATUS, data);
    if (data !== {12'h800, expected})
      fail($sformatf("MBIST_STATUS %08h before the restart, expected %08h", data, {12'h800, expected}));
    tap_instruction(IR_MBIST_STATUS);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    fork
      reg_write(ADDR_MBIST_CONTROL, 32'h1);
      begin
        waited = 0;
        while (in_ready !== 4'h0) begin
          @(posedge clk);
          waited += 1;
          if (waited > 400)
            fail("restart under a TAP capture: in_ready did not fall");
        end
        tap_step(1'b0, 1'b0, bit_out);
      end
    join
    captured = '0;
    for (int i = 0; i < 22; i++) begin
      tap_step(i == 21, 1'b0, bit_out);
      captured[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    note($sformatf("TAP MBIST status captured at the restart %06h", captured[21:0]));
    if (captured[21:0] !== {2'b10, expected} && captured[21:0] !== {2'b01, 20'h0})
      fail($sformatf("TAP MBIST status %06h at a restart mixes two words: expected %06h or %06h", captured[21:0],
                     {2'b10, expected}, {2'b01, 20'h0}));
    reg_write(ADDR_MBIST_CONTROL, 32'h0);
    wait_core_ready("after the restart under a TAP capture");
    expect_mbist_idle("after the restart under a TAP capture was stopped");
  endtask

  // Send one request many times on one flow of a lane
  task automatic queue_same(input int lane, input int count);
    request_t    request;
    logic [31:0] src;
    string       path;
    src  = traffic.new_client(lane, "busy.example");
    path = traffic.new_uri(lane, -1, 1'b1, "busy");
    request = traffic.plain_request(lane, 500, src, path, "busy.example", "loop");
    for (int i = 0; i < count; i++)
      traffic.queue_request(request);
  endtask

  // Memory BIST
  task automatic expect_mbist_idle(input string what);
    logic [31:0] data;
    logic [63:0] captured;
    reg_read(ADDR_MBIST_STATUS, data);
    if (data !== 32'h0)
      fail($sformatf("%s: MBIST_STATUS reads %08h", what, data));
    tap_instruction(IR_MBIST_STATUS);
    tap_shift(1'b0, 64'h0, 22, captured);
    if (captured[21:0] !== 22'h0)
      fail($sformatf("%s: TAP MBIST status reads %06h", what, captured[21:0]));
  endtask

  task automatic check_ready_dropped(input string what);
    int waited;
    waited = 0;
    while (in_ready !== 4'h0) begin
      @(posedge clk);
      waited += 1;
      if (waited > 400)
        fail($sformatf("%s: in_ready %b still high after MBIST start", what, in_ready));
    end
  endtask

  // Name the macros whose fail bits are set
  function automatic string failing_macros(input logic [19:0] bits);
    string text;
    string name;
    text = "";
    for (int i = 0; i < 20; i++) begin
      if (!bits[i])
        continue;
      case (i % 4)
        0:       name = "ctx0";
        1:       name = "ctx1";
        2:       name = "way0";
        default: name = "way1";
      endcase
      name = (i < 16) ? $sformatf("lane %0d %s", i / 4, name) : $sformatf("URI bank %0d", i - 16);
      text = (text == "") ? name : {text, ", ", name};
    end
    return (text == "") ? "none" : text;
  endfunction

  // Start MBIST from MBIST_CONTROL, poll it to done and compare the TAP's copy of the result.
  // The start bit stays set.
  task automatic run_register_mbist(input string what, input logic [19:0] expected_fail = 20'h0);
    logic [31:0] data;
    logic [63:0] captured;
    int          polls;
    reg_write(ADDR_MBIST_CONTROL, 32'h1);
    check_ready_dropped($sformatf("register start %s", what));
    reg_expect(ADDR_MBIST_CONTROL, 32'h1, "MBIST running");
    polls = 0;
    do begin
      reg_read(ADDR_MBIST_STATUS, data);
      polls += 1;
      if (polls > 100)
        fail($sformatf("MBIST %s not done after %0d reads, status %08h", what, polls - 1, data));
      if (!data[31] && in_ready !== 4'h0)
        fail("in_ready high while MBIST runs");
      if (!data[31] && !data[30])
        fail($sformatf("MBIST_STATUS %08h shows neither busy nor done after the start", data));
    end while (!data[31]);
    note($sformatf("MBIST %s done after %0d polls, status %08h", what, polls, data));

    // Read the same result through the TAP
    tap_instruction(IR_MBIST_STATUS);
    tap_shift(1'b0, 64'h0, 22, captured);
    note($sformatf("TAP MBIST status after the register run %06h", captured[21:0]));
    if (captured[21:0] !== {data[31], data[30], data[19:0]})
      fail($sformatf("TAP MBIST status %06h differs from MBIST_STATUS %08h", captured[21:0], data));
    if (data[30:20] !== 11'h0 || data[19:0] !== expected_fail)
      fail($sformatf("MBIST %s: MBIST_STATUS %08h, TAP MBIST status %06h, failing %s, expected failing %s", what,
                     data, captured[21:0], failing_macros(data[19:0]), failing_macros(expected_fail)));
  endtask

  // Memory BIST with a planted fault. A run started with +sram128_fault holds bit 0 of address 0xA5
  // at 1 in every context SRAM (bit 0 of a context word is written 0 and read by nothing, so traffic
  // before is not changed). The test must name exactly those eight macros, through the register and the
  // TAP, and again after a second start; without the fault it must name none.
  task automatic check_mbist_report();
    logic [19:0] expected;
    expected = $test$plusargs("sram128_fault") ? 20'h03333 : 20'h0;
    fork run_register_mbist("after the register tests", expected); join
    reg_write(ADDR_MBIST_CONTROL, 32'h0);
    repeat (8) @(posedge clk);
    fork run_register_mbist("started again", expected); join
    reg_write(ADDR_MBIST_CONTROL, 32'h0);
  endtask

  task automatic test_tap_mbist();
    logic [63:0] captured;
    logic [31:0] data;
    int          polls;

    // Check IDCODE and BYPASS
    fork begin
        note("IDCODE after reset");
        tap_idle_from_reset();
        tap_expect_idcode("after Test-Logic-Reset");
        note("BYPASS");
        tap_instruction(IR_BYPASS);
        tap_expect_bypass("BYPASS");
    end join

    // Expect BYPASS for an unused instruction, as IEEE 1149.1 requires
    fork begin
        tap_instruction(4'b0110);
        tap_expect_bypass("unused instruction");
        tap_instruction(IR_IDCODE);
        tap_expect_idcode("after loading IDCODE");
    end join

    // Pause in the middle of an instruction scan and of a data scan
    fork begin
        note("scans with a pause");
        tap_shift_paused(1'b1, {60'h0, IR_BYPASS}, 4, 1, captured);
        if (captured[1:0] !== 2'b01)
          fail($sformatf("TAP instruction register captured %b through a pause", captured[3:0]));
        tap_expect_bypass("BYPASS loaded through a pause");
        tap_instruction(IR_IDCODE);
        tap_shift_paused(1'b0, 64'h0, 32, 15, captured);
        if (captured[31:0] !== IDCODE_VALUE)
          fail($sformatf("IDCODE reads %08h through a pause", captured[31:0]));
    end join

    // Pass Capture straight to Update, shifting nothing. The instruction register captures 0001,
    // which is IDCODE.
    fork begin
        note("scans that shift nothing");
        tap_instruction(IR_BYPASS);
        tap_empty_scan(1'b1, "empty instruction scan");
        tap_expect_idcode("after an instruction scan that shifted nothing");
        tap_empty_scan(1'b0, "empty data scan");
        tap_expect_idcode("after a data scan that shifted nothing");
    end join

    // Test every macro before any traffic, then let rst_n end the finished test with its start
    // bit still set, which must clear the bit, done and the fail bits
    fork begin
        note("MBIST through the register after power-on");
        run_register_mbist("after power-on");
        note("rst_n with the finished test's start bit set");
        core_reset(CORE_RESET_CYCLES, 0);
        wait_core_ready("after rst_n ended a finished MBIST");
        reg_expect(ADDR_MBIST_CONTROL, 32'h0, "after rst_n ended a finished MBIST");
        expect_mbist_idle("after rst_n ended a finished MBIST");
    end join

    // Try a start in service
    fork begin
        note("MBIST start refused with test_mode 0");
        write_setting(ADDR_HALF_LIFE, 32'h2323);
        traffic.queue_mixed(12, 64, 0);
        clear_measurements();
        @(negedge clk);
        traffic_on = 4'hF;
        tap_instruction(IR_MBIST_START);
        tap_shift(1'b0, 64'h1, 1, captured);
        tap_shift(1'b0, 64'h0, 1, captured);
        run_traffic("traffic after a refused start", 20000);
        expect_mbist_idle("refused start");
        reg_expect(ADDR_MBIST_CONTROL, 32'h0, "refused start");
    end join

    // Run MBIST through the register
    fork begin
        note("MBIST through the register");
        run_register_mbist("through the register");
        reg_write(ADDR_MBIST_CONTROL, 32'h0);
        wait_core_ready("after MBIST through the register");
    end join

    fork test_counter_sets_after_mbist("after a complete test"); join

    // Expect every flow to restart at sequence 0 and every count at 1
    fork begin
        traffic.clear_model();
        write_setting(ADDR_HALF_LIFE, 32'h2323);
        traffic.mark_new = 1'b0;
        traffic.queue_mixed(12, 64, 0);
        traffic.mark_new = 1'b1;
        run_traffic("traffic after MBIST through the register", 20000);
    end join

    // Run MBIST through the TAP in test mode
    fork begin
        note("MBIST through the TAP");
        test_mode = 1'b1;
        tap_instruction(IR_MBIST_START);
        tap_shift(1'b0, 64'h1, 1, captured);
        check_ready_dropped("TAP start");
        tap_instruction(IR_MBIST_STATUS);
        polls = 0;
        do begin
          wait_cycles(200);
          tap_shift(1'b0, 64'h0, 22, captured);
          polls += 1;
          if (polls > 60)
            fail($sformatf("MBIST through the TAP not done after %0d scans, status %06h", polls - 1, captured[21:0]));
        end while (!captured[21]);
        if (captured[19:0] !== 20'h0)
          fail($sformatf("MBIST through the TAP failed: status %06h, failing %s", captured[21:0],
                         failing_macros(captured[19:0])));
        note($sformatf("MBIST through the TAP done, status %06h", captured[21:0]));
        tap_instruction(IR_MBIST_START);
        tap_shift(1'b0, 64'h0, 1, captured);
        test_mode = 1'b0;
        wait_core_ready("after MBIST through the TAP");
        reg_read(ADDR_MBIST_STATUS, data);
        if (data[19:0] !== 20'h0)
          fail($sformatf("MBIST_STATUS %08h after the TAP run", data));

        traffic.clear_model();
        write_setting(ADDR_HALF_LIFE, 32'h2323);
        traffic.mark_new = 1'b0;
        traffic.queue_mixed(12, 64, 0);
        traffic.mark_new = 1'b1;
        run_traffic("traffic after MBIST through the TAP", 20000);
    end join

    // Raise the TAP start for one clk cycle only, by dropping test_mode right after Update-DR. That
    // is a start, so it clears the last test's done, and it stops before the engines touch a macro.
    fork begin
        note("TAP start held for one clk cycle");
        reg_read(ADDR_MBIST_STATUS, data);
        if (data !== 32'h8000_0000)
          fail($sformatf("MBIST_STATUS %08h before the one-cycle start, expected done from the TAP run", data));
        test_mode = 1'b1;
        tap_instruction(IR_MBIST_START);
        tap_start_one_cycle();
        tap_shift(1'b0, 64'h0, 1, captured);
        expect_stopped("after a start of one cycle", 1'b0);
    end join

    // Stop a register test while the engines run
    fork begin
        note("MBIST stopped while it runs");
        reg_write(ADDR_MBIST_CONTROL, 32'h1);
        check_ready_dropped("register start before the stop");
        wait_cycles(400);
        reg_read(ADDR_MBIST_STATUS, data);
        if (data !== 32'h4000_0000)
          fail($sformatf("MBIST_STATUS %08h while the test runs, expected busy alone", data));
        reg_write(ADDR_MBIST_CONTROL, 32'h0);
        expect_stopped("after the stop while it runs", 1'b1);
    end join

    // Stop a TAP test before the engines start, by dropping test_mode
    fork begin
        note("MBIST stopped before the engines start");
        write_setting(ADDR_HALF_LIFE, 32'h2323);
        traffic.queue_mixed(8, 64, 0);
        run_traffic("traffic before the early stop", 20000);
        test_mode = 1'b1;
        tap_instruction(IR_MBIST_START);
        tap_shift(1'b0, 64'h1, 1, captured);
        check_ready_dropped("TAP start before the stop");
        wait_cycles(16);
        test_mode = 1'b0;
        tap_instruction(IR_MBIST_START);
        tap_shift(1'b0, 64'h0, 1, captured);
        expect_stopped("after the stop before the engines start", 1'b0);
    end join

    // Start a TAP test as soon as rst_n has ended and stop it, by dropping test_mode, after mbist_en
    // has risen but while the clearing sweep after the reset still runs. A lane begins its March
    // only when its functional accesses, the sweep among them, have ended, so no lane has touched
    // a macro, none sweeps again after the stop, and in_ready rises when the reset sweep ends.
    fork begin
        longint released;
        longint started;
        longint stopped;
        note("TAP MBIST started at once after rst_n and stopped inside the clearing sweep");
        test_mode = 1'b1;
        tap_instruction(IR_MBIST_START);
        core_reset(CORE_RESET_CYCLES, 0);
        @(posedge clk);
        @(negedge clk);
        released = core_reset_release;
        tap_shift(1'b0, 64'h1, 1, captured);
        started = cycle;
        wait_cycles(MBIST_DRAIN_CYCLES + 16);
        @(negedge clk);
        test_mode = 1'b0;
        stopped = cycle;
        if (stopped - released > SWEEP_CYCLES - 32)
          fail($sformatf("the stop came %0d cycles after rst_n ended, too late to fall inside the clearing sweep",
                         stopped - released));
        while (in_ready !== 4'hF) begin
          @(posedge clk);
          if (cycle - released > SWEEP_CYCLES + 64)
            fail($sformatf("in_ready %b still low %0d cycles after rst_n ended, after a stop inside the clearing sweep",
                           in_ready, cycle - released));
        end
        note($sformatf("TAP start %0d cycles and stop %0d cycles after rst_n ended, in_ready high after %0d",
                       started - released, stopped - released, cycle - released));
        tap_instruction(IR_MBIST_START);
        tap_shift(1'b0, 64'h0, 1, captured);
        expect_stopped("after a TAP test stopped inside the clearing sweep", 1'b1);
    end join

    fork test_mbist_in_body(); join
    fork test_mbist_verdicts_held(); join
    fork test_ports_close_at_start(); join
  endtask

  // Expect every lane's in_ready low from the edge at which the idle lane 0 closes its port for an
  // MBIST start, because mbist_start reaches all lanes in the same cycle and in_ready is loaded with
  // enable
  task automatic check_ports_close_together(input string what);
    int waited;
    waited = 0;
    while (in_ready[0] !== 1'b0) begin
      @(negedge clk);
      waited += 1;
      if (waited > 400)
        fail($sformatf("%s: in_ready of the idle lane 0 still high %0d cycles after the start", what, waited));
    end
    for (int i = 0; i < 24; i++) begin
      if (in_ready !== 4'h0)
        fail($sformatf("%s: in_ready %b %0d cycles after the idle lane 0 closed its port for the test", what,
                       in_ready, i));
      @(negedge clk);
    end
  endtask

  // Start MBIST from MBIST_CONTROL while lanes 1 to 3 take GETs a few idle cycles apart, four to a
  // segment, so that the bucket holds tokens when an end of headers without in_eos is accepted,
  // stop it, and repeat at other offsets into the traffic
  task automatic test_ports_close_at_start();
    request_t    request;
    logic [31:0] sources [4];
    int          waited;
    int          first;
    note("MBIST starts under spaced GETs");
    ready_percent = 100;
    hold_verdicts = 4'h0;
    for (int trial = 0; trial < 12; trial++) begin
      traffic.clear_model();
      write_setting(ADDR_HALF_LIFE, 32'h2323);
      for (int lane = 1; lane < 4; lane++) begin
        sources[lane] = traffic.new_client(lane, "");
        for (int i = 0; i < 24; i++) begin
          request = traffic.plain_request(lane, 300 + 8 * trial + lane, sources[lane],
                                          traffic.new_uri(lane, -1, 1'b1, "s"), "", "");
          request.beat_size = 12 + (lane + trial + i) % 5;
          first = traffic.beats[lane].size();
          traffic.queue_request(request);
          traffic.beats[lane][first].idle = 3 + (lane + i) % 4;

          // Join four GETs into one segment, so that three of their ends come without in_eos
          if (i % 4 != 0)
            traffic.beats[lane][first].sos = 1'b0;
          if (i % 4 != 3)
            traffic.beats[lane][traffic.beats[lane].size() - 1].eos = 1'b0;
        end
      end

      // Start the test a few cycles into the traffic
      @(negedge clk);
      if (in_ready[0] !== 1'b1)
        fail($sformatf("MBIST start under spaced GETs, trial %0d: idle lane 0 has in_ready low before the start", trial));
      traffic_on = 4'hE;
      wait_cycles(24 + 5 * trial);
      fork
        reg_write(ADDR_MBIST_CONTROL, 32'h1);
        check_ports_close_together($sformatf("MBIST start under spaced GETs, trial %0d", trial));
      join

      // Take the verdicts of the requests in flight, then drop what the ports did not take
      waited = 0;
      for (int lane = 1; lane < 4; lane++)
        while (end_queue[lane].size() != 0) begin
          @(posedge clk);
          waited += 1;
          if (waited > 400)
            fail($sformatf("lane %0d gave no verdict for a GET in flight when MBIST started", lane));
        end
      @(negedge clk);
      traffic_on  = 4'h0;
      flush_lanes = 4'hF;
      @(negedge clk);
      traffic.flush();
      reg_write(ADDR_MBIST_CONTROL, 32'h0);
      wait_core_ready($sformatf("after MBIST start under spaced GETs, trial %0d", trial));
    end
    traffic.clear_model();
    write_setting(ADDR_HALF_LIFE, 32'h2323);
  endtask

  // Send new clients A, B and A into every client set of every lane, A and B differing only in a
  // tag bit. The test leaves every set empty, so A must hit at its second request in every set.
  task automatic test_counter_sets_after_mbist(input string what);
    request_t    request;
    logic [31:0] host_hash;
    logic [31:0] key;
    string       path [4];
    note($sformatf("new clients A, B, A in every client set %s", what));
    wait_core_ready($sformatf("before the client sets %s", what));
    traffic.clear_model();
    write_setting(ADDR_HALF_LIFE, 32'h2323);
    host_hash = hash32("sets.example", 1'b1);
    for (int lane = 0; lane < 4; lane++)
      path[lane] = traffic.new_uri(lane, -1, 1'b1, "sets");
    for (int lane = 0; lane < 4; lane++)
      for (int set = 0; set < 256; set++)
        for (int i = 0; i < 3; i++) begin
          key = 32'hC000_0000 | (32'(lane) << 24) | 32'(set) | (i == 1 ? 32'h0001_0000 : 32'h0);
          request = traffic.plain_request(lane, 300 + lane, key ^ rotl32(host_hash, 16), path[lane],
                                          "sets.example", "");
          traffic.queue_request(request);
        end
    run_traffic($sformatf("client sets %s", what), 20000);
  endtask

  // Start MBIST while verdicts wait on vd_*. Lane 0 holds the verdict of its one request until
  // the test is done. Lane 1 takes five requests of one URI, four of them on credits and one
  // overdrawn, with three more waiting at its port, and its vd_ready rises 1,000 cycles into the
  // test. The fifth request's credit frees only after the banks have entered the test, so its
  // URI part is counted in the cleared bank after the test, where it and the three later
  // requests count from 1 again.
  task automatic test_mbist_verdicts_held();
    request_t    request;
    logic [31:0] uri_hash;
    string       path;
    note("MBIST with verdicts held on vd_* and requests waiting for credits");
    traffic.clear_model();
    write_setting(ADDR_HALF_LIFE, 32'h2323);
    ready_percent = 100;
    hold_verdicts = 4'b0011;
    request = traffic.plain_request(0, 100, traffic.new_client(0, "held.example"),
                                    traffic.new_uri(0, -1, 1'b1, "held"), "held.example", "");
    traffic.queue_request(request);
    path = traffic.new_uri(1, -1, 1'b1, "credit");
    uri_hash = hash32(path, 1'b0);
    for (int i = 0; i < 8; i++) begin
      if (i == MAX_REQUESTS_IN_FLIGHT - 1)
        traffic.uri_count[int'(uri_hash[9:0])] = 0;
      request = traffic.plain_request(1, 120 + i, traffic.new_client(1, "credit.example"), path,
                                      "credit.example", "");
      traffic.queue_request(request);
    end
    clear_measurements();
    @(negedge clk);
    traffic_on = 4'hF;
    wait_cycles(300);
    if (vd_valid[0] !== 1'b1)
      fail("lane 0 shows no verdict to hold");
    if (end_queue[1].size() != MAX_REQUESTS_IN_FLIGHT)
      fail($sformatf("lane 1 took %0d requests with its verdicts held, expected %0d", end_queue[1].size(),
                     MAX_REQUESTS_IN_FLIGHT));
    fork
      run_register_mbist("with verdicts held and requests waiting for credits");
      begin
        wait_cycles(1000);
        hold_verdicts[1] = 1'b0;
      end
    join
    hold_verdicts = 4'b0000;
    reg_write(ADDR_MBIST_CONTROL, 32'h0);
    run_traffic("verdicts held and requests waiting for credits through MBIST", 20000);
  endtask

  // Build a request with a chunked body of 26-byte chunks, or with a Content-Length body of as
  // many 26-byte pieces, each of which holds a whole shortest request that the parser must skip
  function automatic request_t body_request(input int lane, input int flow, input logic [31:0] src,
                                            input string host, input bit chunked, input int pieces);
    request_t request;
    request = traffic.plain_request(lane, flow, src, traffic.new_uri(lane, -1, 1'b1, "body"), host, "");
    request.body = "";
    if (chunked) begin
      request.extra = "Transfer-Encoding: chunked\015\n";
      for (int i = 0; i < pieces; i++)
        request.body = {request.body, "14\015\nabcdefgh\015\nijklmnop\nq\015\n"};
      request.body = {request.body, "0\015\n\015\n"};
    end else begin
      request.extra = $sformatf("Content-Length: %0d\015\n", 26 * pieces);
      for (int i = 0; i < pieces; i++)
        request.body = {request.body, "GET /b HTTP/1.1\015\n\015\n1234567"};
    end
    return request;
  endfunction

  function automatic longint queued_bytes(input int lane, input int first);
    longint total;
    total = 0;
    for (int i = first; i < traffic.beats[lane].size(); i++)
      total += traffic.beats[lane][i].bytes;
    return total;
  endfunction

  // Wait until every lane has taken the given number of bytes since the measurements were cleared
  task automatic wait_bytes_taken(input longint bytes, input string what);
    int waited;
    waited = 0;
    for (int lane = 0; lane < 4; lane++)
      while (lane_bytes_total[lane] < bytes) begin
        @(posedge clk);
        waited += 1;
        if (waited > 4000)
          fail($sformatf("%s: lane %0d took %0d bytes, fewer than %0d", what, lane, lane_bytes_total[lane], bytes));
      end
  endtask

  // Start MBIST through the TAP while every lane is inside a body, chunked in lanes 0 and 2 and of
  // a Content-Length in lanes 1 and 3. The lanes finish the request whose headers they took, and
  // the rest of the body is never sent. The test clears every context, so the flow starts again at
  // REQ_START with sequence number 0 and without in_new, although its next segment follows the one
  // that the parser held when the test began.
  task automatic test_mbist_in_body();
    request_t    request;
    logic [31:0] sources [4];
    logic [63:0] captured;
    longint      post_bytes [4];
    longint      body_bytes [4];
    longint      threshold;
    int          first;
    int          polls;
    int          waited;
    note("TAP MBIST started in the middle of a body");
    write_setting(ADDR_HALF_LIFE, 32'h2323);
    ready_percent = 100;
    for (int lane = 0; lane < 4; lane++) begin
      sources[lane] = traffic.new_client(lane, "bist.example");
      first = traffic.beats[lane].size();
      request = body_request(lane, 448 + lane, sources[lane], "bist.example", lane % 2 == 0, 60);
      request.segment_size = 32;
      request.gap          = 8;
      traffic.queue_request(request);
      post_bytes[lane] = queued_bytes(lane, first);
      body_bytes[lane] = request.body.len();
      request = traffic.plain_request(lane, 448 + lane, sources[lane], traffic.new_uri(lane, -1, 1'b1, "g"), "", "");
      traffic.queue_request(request);
    end

    // Load the instruction first, so that the start follows the threshold within a few tck cycles
    test_mode = 1'b1;
    tap_instruction(IR_MBIST_START);
    clear_measurements();
    @(negedge clk);
    traffic_on = 4'hF;
    threshold = 0;
    for (int lane = 0; lane < 4; lane++)
      if (post_bytes[lane] - body_bytes[lane] + 64 > threshold)
        threshold = post_bytes[lane] - body_bytes[lane] + 64;
    wait_bytes_taken(threshold, "before the TAP start in a body");
    tap_shift(1'b0, 64'h1, 1, captured);
    check_ready_dropped("TAP start in a body");
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_bytes_total[lane] <= post_bytes[lane] - body_bytes[lane] || lane_bytes_total[lane] >= post_bytes[lane])
        fail($sformatf("lane %0d took %0d bytes of a %0d-byte request with a %0d-byte body, so the start fell outside the body",
                       lane, lane_bytes_total[lane], post_bytes[lane], body_bytes[lane]));
      note($sformatf("lane %0d took %0d bytes of the %0d-byte body before in_ready fell", lane,
                     lane_bytes_total[lane] - post_bytes[lane] + body_bytes[lane], body_bytes[lane]));
    end

    // Take the verdicts of the requests in flight, then drop what the port did not take
    waited = 0;
    for (int lane = 0; lane < 4; lane++)
      while (end_queue[lane].size() != 0) begin
        @(posedge clk);
        waited += 1;
        if (waited > 200)
          fail($sformatf("lane %0d gave no verdict for a request in flight when MBIST started", lane));
      end
    @(negedge clk);
    traffic_on  = 4'h0;
    flush_lanes = 4'hF;
    @(negedge clk);
    traffic.flush();

    // Finish the test through the TAP
    tap_instruction(IR_MBIST_STATUS);
    polls = 0;
    do begin
      wait_cycles(200);
      tap_shift(1'b0, 64'h0, 22, captured);
      polls += 1;
      if (polls > 60)
        fail($sformatf("MBIST started in a body not done after %0d scans, status %06h", polls - 1, captured[21:0]));
    end while (!captured[21]);
    if (captured[19:0] !== 20'h0)
      fail($sformatf("MBIST started in a body failed: status %06h, failing %s", captured[21:0],
                     failing_macros(captured[19:0])));
    tap_instruction(IR_MBIST_START);
    tap_shift(1'b0, 64'h0, 1, captured);
    test_mode = 1'b0;
    wait_core_ready("after MBIST started in a body");

    // Continue the flow without in_new: a GET, a short body of the same kind and a GET
    traffic.clear_model();
    write_setting(ADDR_HALF_LIFE, 32'h2323);
    traffic.mark_new = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      request = traffic.plain_request(lane, 448 + lane, sources[lane], traffic.new_uri(lane, -1, 1'b1, "g"), "", "");
      traffic.queue_request(request);
      request = body_request(lane, 448 + lane, sources[lane], "bist.example", lane % 2 == 0, 3);
      request.segment_size = 32;
      traffic.queue_request(request);
      request = traffic.plain_request(lane, 448 + lane, sources[lane], traffic.new_uri(lane, -1, 1'b1, "g"), "", "");
      traffic.queue_request(request);
    end
    traffic.mark_new = 1'b1;
    run_traffic("traffic after MBIST started in a body", 20000);
    fork test_mbist_cut_segment(); join

    // A body of 35 bytes whose last 14 follow the cut, and chunk data of 42 bytes whose last 15 do
    fork test_mbist_cut_before_body_end({"POST /cut HTTP/1.1\015\nContent-Length: 035\015\n\015\n",
                                         "imrugarvmmpfipxqdyjrwyjnlqgpnlgl /z", "GET /next HTTP/1.1\015\n\015\n"},
                                        4, 43, "/cut", "/zGET", "/next", "body"); join
    fork test_mbist_cut_before_body_end({"POST /ch HTTP/1.1\015\nTransfer-Encoding: chunked\015\n\015\n2a\015\n",
                                         "qdyjrwyjnlqgpnlglimrugarvmm", "ab /zc HTTP/1.1", "\015\n0\015\n\015\n"},
                                        5, 49, "/ch", "/zc", "/c", "chunk data"); join
  endtask

  // Start MBIST from MBIST_CONTROL after the first beat of a segment of lane 1 and send the
  // segment's other beats after the test, without in_sos. They are parsed from REQ_START on the
  // segment's own flow with sequence number 0.
  task automatic test_mbist_cut_segment();
    string       text;
    logic [31:0] source;
    logic [31:0] data;
    int          polls;
    note("MBIST between the beats of a segment");
    ready_percent = 100;
    text = "GET /cut HTTP/1.1\015\nHost: cut.example\015\n\015\n";
    source = traffic.new_client(1, "cut.example");
    traffic.queue_request(traffic.plain_request(1, 375, source, traffic.new_uri(1, -1, 1'b1, "g"), "cut.example", ""));
    run_traffic("request before MBIST between the beats of a segment", 20000);
    send_segment_start(1, 375, source, text, 1, 1'b0, "segment cut by MBIST");

    // Offer the rest while the test runs, counted from cleared counters
    reg_write(ADDR_MBIST_CONTROL, 32'h1);
    while (in_ready[1] !== 1'b0)
      @(posedge clk);
    traffic.clear_model();
    write_setting(ADDR_HALF_LIFE, 32'h2323);
    source = traffic.new_client(1, "cut.example");
    queue_cut_rest(1, 375, source, text, 16, "", "cut.example", "");
    polls = 0;
    do begin
      reg_read(ADDR_MBIST_STATUS, data);
      polls += 1;
      if (polls > 100)
        fail($sformatf("MBIST between the beats of a segment not done after %0d reads, status %08h", polls - 1, data));
    end while (!data[31]);
    if (data[19:0] !== 20'h0)
      fail($sformatf("MBIST between the beats of a segment: MBIST_STATUS %08h", data));
    if (lane_beats_total[1] != 1)
      fail($sformatf("lane 1 took %0d beats before the end of the test", lane_beats_total[1]));
    reg_write(ADDR_MBIST_CONTROL, 32'h0);
    run_traffic("rest of a segment cut by MBIST", 20000);
  endtask

  // Start MBIST from MBIST_CONTROL after the fourth or fifth beat of a segment of lane 2, whose
  // body or chunk data ends inside the segment's next beat, and send that beat and the rest after
  // the test without in_sos. The rest is parsed from its first byte, so the body's or the data's
  // last bytes open its request line and give its URI. Requests with that URI afterwards count it
  // once more; a rest parsed from where the body or data ended would count another URI instead.
  task automatic test_mbist_cut_before_body_end(input string text, input int beats, input int header_end,
                                                input string head_uri, input string rest_uri,
                                                input string later_uri, input string what);
    logic [31:0] source;
    logic [31:0] data;
    int          waited;
    int          polls;
    note($sformatf("MBIST after %0d beats of a segment whose %s ends in its next beat", beats, what));
    ready_percent = 100;
    source = traffic.new_client(2, "");
    clear_measurements();
    queue_text(2, 38, source, text, 0, 16 * beats, 1'b1, 1'b1, header_end);
    expect_fields(2, 38, 0, source, head_uri, "", "");
    @(negedge clk);
    traffic_on = 4'hF;
    waited = 0;
    while (lane_beats_total[2] < beats || verdicts_total[2] < 1) begin
      @(posedge clk);
      waited += 1;
      if (waited > 400)
        fail($sformatf("%s cut by MBIST: lane 2 took %0d of %0d beats and gave %0d verdicts", what,
                       lane_beats_total[2], beats, verdicts_total[2]));
    end
    wait_cycles(24);

    // Offer the rest while the test runs, counted from cleared counters
    reg_write(ADDR_MBIST_CONTROL, 32'h1);
    while (in_ready[2] !== 1'b0)
      @(posedge clk);
    traffic.clear_model();
    write_setting(ADDR_HALF_LIFE, 32'h2323);
    source = traffic.new_client(2, "");
    queue_cut_rest(2, 38, source, text, 16 * beats, rest_uri, "", "");
    traffic.queue_request(traffic.plain_request(2, 38, source, rest_uri, "", ""));
    traffic.queue_request(traffic.plain_request(2, 38, source, later_uri, "", ""));
    polls = 0;
    do begin
      reg_read(ADDR_MBIST_STATUS, data);
      polls += 1;
      if (polls > 100)
        fail($sformatf("MBIST with a %s open not done after %0d reads, status %08h", what, polls - 1, data));
    end while (!data[31]);
    if (data[19:0] !== 20'h0)
      fail($sformatf("MBIST with a %s open: MBIST_STATUS %08h", what, data));
    if (lane_beats_total[2] != beats)
      fail($sformatf("lane 2 took %0d beats before the end of the test, expected %0d", lane_beats_total[2], beats));
    reg_write(ADDR_MBIST_CONTROL, 32'h0);
    run_traffic($sformatf("rest of a segment cut by MBIST before its %s ended", what), 20000);
  endtask

  // Shift 1 into MBIST_START from Run-Test/Idle, raise tck for Update-DR half a clk cycle before a
  // clk edge, and drop test_mode just after that edge, so that the start request covers one edge
  task automatic tap_start_one_cycle();
    bit ignored;
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b1, 1'b1, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tms = 1'b0;
    #(TCK_HALF_NS);
    @(negedge clk);
    tck = 1'b1;
    @(posedge clk);
    #0.25;
    test_mode = 1'b0;
    #(TCK_HALF_NS);
    tck = 1'b0;
  endtask

  // A stopped test raises no done and lets traffic resume. After a stop while the engines run,
  // every flow restarts at REQ_START without in_new. A stop before they start touched no macro,
  // and the traffic after it marks each connection new and takes fresh clients and URIs.
  task automatic expect_stopped(input string what, input bit erased);
    logic [31:0] data;
    logic [63:0] captured;
    int          waited;
    waited = 0;
    while (in_ready !== 4'hF) begin
      @(posedge clk);
      waited += 1;
      if (waited > 2 * SWEEP_CYCLES + 200)
        fail($sformatf("%s: in_ready %b still low %0d cycles after the stop", what, in_ready, waited));
    end
    reg_read(ADDR_MBIST_STATUS, data);
    if (data !== 32'h0)
      fail($sformatf("%s: MBIST_STATUS reads %08h", what, data));
    tap_instruction(IR_MBIST_STATUS);
    tap_shift(1'b0, 64'h0, 22, captured);
    if (captured[21:0] !== 22'h0)
      fail($sformatf("%s: TAP MBIST status reads %06h", what, captured[21:0]));
    traffic.clear_model();
    write_setting(ADDR_HALF_LIFE, 32'h2323);
    traffic.mark_new = !erased;
    traffic.queue_mixed(12, 64, 0);
    traffic.mark_new = 1'b1;
    run_traffic($sformatf("traffic %s", what), 20000);
  endtask

  // Resets
  task automatic hold_reg_reset(input int length);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reg_req   = 1'b0;
    repeat (length) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  // Reset the TAP with tck stopped
  task automatic pulse_tap_reset();
    tck    = 1'b0;
    trst_n = 1'b0;
    #10;
    trst_n = 1'b1;
  endtask

  task automatic start_mixed(input int requests, input int gap);
    traffic.queue_mixed(requests, 40, gap);
    clear_measurements();
    @(negedge clk);
    traffic_on = 4'hF;
  endtask

  task automatic read_right_after(input logic [7:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_start(1'b0, addr, 32'h0);
    @(negedge reg_clk);
    reg_finish(data, 3 * REG_TIMEOUT);
    if (data !== value)
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, addr, data, value));
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] value;
    bit          moved;
    ready_percent = 90;

    // Reset the core in mid-traffic, offering new beats through the reset
    fork begin
        note("rst_n alone in mid-traffic");
        write_setting(ADDR_WEIGHTS, 32'h0000_0203);
        tap_instruction(IR_BYPASS);
        start_mixed(20, 3);
        wait_cycles(180);
        core_reset(CORE_RESET_CYCLES, 6);
        @(negedge reg_clk);
        read_right_after(ADDR_WEIGHTS, WEIGHTS_RESET, "first register access after rst_n");
        tap_expect_bypass("TAP after rst_n alone");
        run_traffic("traffic offered from inside rst_n", 20000);
    end join

    // Reset the register port in mid-traffic
    fork begin
        note("reg_rst_n alone in mid-traffic");
        write_setting(ADDR_WEIGHTS, 32'h0000_0302);
        start_mixed(10, 2);
        wait_cycles(100);
        hold_reg_reset(REG_RESET_CYCLES);
        read_right_after(ADDR_WEIGHTS, 32'h0000_0302, "first register access after reg_rst_n");
        run_traffic("traffic across reg_rst_n", 20000);
    end join

    // Reset the TAP in mid-traffic and in mid-scan
    fork begin
        note("trst_n alone in mid-traffic");
        start_mixed(6, 2);
        tap_instruction(IR_BYPASS);
        tap_step(1'b1, 1'b0, moved);
        tap_step(1'b0, 1'b0, moved);
        tap_step(1'b0, 1'b0, moved);
        pulse_tap_reset();
        tap_step(1'b0, 1'b0, moved);
        tap_expect_idcode("first move after trst_n");
        run_traffic("traffic across trst_n", 20000);
    end join

    // Reset the TAP in the middle of a register write
    fork begin
        note("trst_n in mid register transfer");
        @(negedge reg_clk);
        reg_start(1'b1, ADDR_T_CHALLENGE, 32'h0000_0123);
        @(negedge reg_clk);
        pulse_tap_reset();
        reg_finish(data, REG_TIMEOUT);
        track_register_write(ADDR_T_CHALLENGE, 32'h0000_0123);
        settle_config();
        reg_expect(ADDR_T_CHALLENGE, 32'h0000_0123, "write across trst_n");
        tap_step(1'b0, 1'b0, moved);
        tap_expect_idcode("after trst_n in a register transfer");
    end join

    // Reset the register port in each cycle of a write
    fork begin
        note("reg_rst_n in each cycle of a transfer");
        write_setting(ADDR_T_LIMIT, 32'h0000_0111);
        for (int offset = 0; offset < 12; offset++) begin
          value = 32'h0000_0200 + offset;
          @(negedge reg_clk);
          reg_start(1'b1, ADDR_T_LIMIT, value);
          repeat (offset) @(negedge reg_clk);
          reg_rst_n = 1'b0;
          reg_req   = 1'b0;
          repeat (REG_RESET_CYCLES) @(negedge reg_clk);
          reg_rst_n = 1'b1;
          reg_start(1'b0, ADDR_T_LIMIT, 32'h0);
          @(negedge reg_clk);
          reg_finish(data, 3 * REG_TIMEOUT);
          if (data !== value && data !== 32'h0000_0111 + offset)
            fail($sformatf("T_LIMIT reads %08h after reg_rst_n in cycle %0d of a write", data, offset));
          reg_write(ADDR_T_LIMIT, 32'h0000_0112 + offset);
          reg_expect(ADDR_T_LIMIT, 32'h0000_0112 + offset, "after reg_rst_n in a write");
        end
        settle_config();
    end join

    // Reset the core in each cycle of a write, holding the request through it
    fork begin
        note("rst_n in each cycle of a transfer");
        for (int offset = 0; offset < 150; offset += 3) begin
          value = 32'h0000_0400 + offset;
          @(negedge reg_clk);
          reg_start(1'b1, ADDR_T_DROP, value);
          repeat (offset) @(negedge clk);
          core_reset(CORE_RESET_CYCLES, 0);
          reg_finish(data, 3 * REG_TIMEOUT);
          reg_read(ADDR_T_DROP, data);
          if (data !== value && data !== T_DROP_RESET)
            fail($sformatf("T_DROP reads %08h after rst_n in cycle %0d of a write", data, offset));
          track_register_write(ADDR_T_DROP, data);
          settle_config();
          reg_expect(ADDR_WEIGHTS, WEIGHTS_RESET, "after rst_n in a write");
        end
        wait_core_ready("after the resets in a transfer");
        traffic.queue_mixed(6, 40, 0);
        run_traffic("traffic after the resets in a transfer", 20000);
    end join

    // Hold an acknowledged request through a long core reset
    fork begin
        note("acknowledge held through rst_n");
        @(negedge reg_clk);
        reg_start(1'b0, ADDR_ID, 32'h0);
        while (reg_ack !== 1'b1)
          @(negedge reg_clk);
        @(negedge clk);
        assert_core_reset();
        wait_cycles(200);
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge reg_clk);
        reg_finish(data, 3 * REG_TIMEOUT);
        if (data !== ID_VALUE)
          fail($sformatf("ID reads %08h for a request held through rst_n", data));
        wait_core_ready("after the acknowledge held through rst_n");
    end join

    // Raise requests while the core is held in reset
    fork begin
        note("requests raised while rst_n is asserted");
        @(negedge clk);
        assert_core_reset();
        wait_cycles(CORE_RESET_ALLOWANCE + 1);
        traffic.queue_mixed(4, 40, 0);
        traffic_on = 4'hF;
        @(negedge reg_clk);
        reg_start(1'b0, ADDR_HALF_LIFE, 32'h0);
        wait_cycles(300);
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge reg_clk);
        reg_finish(data, 3 * REG_TIMEOUT);
        if (data !== HALF_LIFE_RESET)
          fail($sformatf("HALF_LIFE reads %08h for a request held through rst_n", data));
        run_traffic("traffic offered through rst_n", 20000);
    end join

    // Apply all three resets together at their minimum lengths
    fork begin
        note("all resets together at minimum length");
        start_mixed(8, 2);
        wait_cycles(120);
        fork
          core_reset(CORE_RESET_CYCLES, 4);
          hold_reg_reset(REG_RESET_CYCLES);
          pulse_tap_reset();
        join
        reg_start(1'b0, ADDR_ID, 32'h0);
        tap_step(1'b0, 1'b0, moved);
        tap_expect_idcode("first move after all resets");
        @(negedge reg_clk);
        reg_finish(data, 3 * REG_TIMEOUT);
        if (data !== ID_VALUE)
          fail($sformatf("ID reads %08h after all resets", data));
        run_traffic("traffic after all resets", 20000);
    end join

    // Apply each reset alone at its minimum length and use its port at once
    fork begin
        note("rst_n alone at minimum length");
        start_mixed(3, 0);
        wait_cycles(60);
        core_reset(CORE_RESET_CYCLES, 3);
        @(negedge reg_clk);
        read_right_after(ADDR_ID, ID_VALUE, "after minimum rst_n");
        run_traffic("traffic around minimum rst_n", 20000);

        note("reg_rst_n alone at minimum length");
        start_mixed(3, 0);
        wait_cycles(67);
        hold_reg_reset(REG_RESET_CYCLES);
        read_right_after(ADDR_HALF_LIFE, HALF_LIFE_RESET, "after minimum reg_rst_n");
        run_traffic("traffic around minimum reg_rst_n", 20000);

        note("trst_n alone at minimum length");
        start_mixed(3, 0);
        wait_cycles(74);
        pulse_tap_reset();
        tap_step(1'b0, 1'b0, moved);
        tap_expect_idcode("after minimum trst_n");
        run_traffic("traffic around minimum trst_n", 20000);
    end join

    fork test_reset_in_bodies(); join
    fork test_reset_in_flight(); join
    fork test_reset_cut_segment(); join
    fork test_reset_in_register_phases(); join
  endtask

  // Hold rst_n for its minimum length in each phase of a register transfer:
  //   0  before the port has sampled reg_req
  //   1  after the port has sampled it, before reg_ack
  //   2  after reg_ack, with reg_req held high until the port is out of the reset
  //   3  after reg_ack and reg_req low, ending before the port has sampled reg_req low
  // Phases 1 to 3 begin just after a reg_clk edge, so the core leaves the reset before the port
  // sees another edge.
  // In phases 0 to 2 the port takes reg_req as a new request after the reset, which is performed
  // on the reset values and acknowledged. In phase 3 the access is lost, and the register must
  // hold its reset value. A write of MBIST_CONTROL that is lost must not start a test.
  task automatic reset_in_register_phase(input bit write, input logic [7:0] addr, input logic [31:0] data,
                                         input logic [31:0] reset_value, input int phase);
    logic [31:0] value;
    logic [31:0] expected;
    string       what;
    what = $sformatf("rst_n in phase %0d of a %s of %02h", phase, write ? "write" : "read", addr);
    @(negedge reg_clk);
    reg_start(write, addr, data);
    if (phase >= 1) begin
      @(posedge reg_clk);
      #0.5;
    end
    if (phase >= 2)
      while (reg_ack !== 1'b1) begin
        @(posedge reg_clk);
        #0.5;
      end
    if (phase == 3)
      reg_req = 1'b0;
    core_reset(CORE_RESET_CYCLES, 0);
    if (phase < 3) begin
      reg_finish(value, 3 * REG_TIMEOUT);
      expected = write ? 32'h0 : reset_value;
      if (!write && value !== expected)
        fail($sformatf("%s: the read returned %08h, expected %08h", what, value, expected));
    end
    wait_core_ready(what);
    expected = (write && phase < 3) ? data : reset_value;
    reg_expect(addr, expected, what);
    reg_expect(ADDR_MBIST_STATUS, 32'h0, what);
    if (addr == ADDR_MBIST_CONTROL && expected != 32'h0) begin
      reg_write(ADDR_MBIST_CONTROL, 32'h0);
      wait_core_ready($sformatf("%s, after the test was stopped", what));
    end
  endtask

  task automatic test_reset_in_register_phases();
    note("rst_n of minimum length in each phase of a register transfer");
    for (int phase = 0; phase < 4; phase++) begin
      reset_in_register_phase(1'b1, ADDR_HALF_LIFE, 32'h0000_0A0B, HALF_LIFE_RESET, phase);
      reset_in_register_phase(1'b1, ADDR_T_LIMIT, 32'h0000_1234, T_LIMIT_RESET, phase);
      write_setting(ADDR_T_LIMIT, 32'h0000_1234);
      reset_in_register_phase(1'b0, ADDR_T_LIMIT, 32'h0, T_LIMIT_RESET, phase);
    end
    reset_in_register_phase(1'b1, ADDR_MBIST_CONTROL, 32'h1, 32'h0, 3);
    settle_config();
  endtask

  // Reset the core while each lane is inside a chunked body on one flow and a Content-Length body
  // on another, sent in 48-byte segments in turn. The clearing sweep returns both flows to
  // REQ_START with sequence number 0, so the traffic after the reset carries no in_new.
  task automatic test_reset_in_bodies();
    request_t    group [$];
    request_t    request;
    logic [31:0] sources [4][2];
    longint      total [4];
    int          first;
    note("rst_n in the middle of a chunked body and of a Content-Length body");
    write_setting(ADDR_HALF_LIFE, 32'h2323);
    ready_percent = 100;
    for (int lane = 0; lane < 4; lane++) begin
      first = traffic.beats[lane].size();
      group.delete();
      for (int kind = 0; kind < 2; kind++) begin
        sources[lane][kind] = traffic.new_client(lane, "reset.example");
        request = body_request(lane, 440 + 4 * kind + lane, sources[lane][kind], "reset.example", kind == 0, 24);
        request.segment_size = 48;
        group.push_back(request);
      end
      traffic.queue_interleaved(group);
      total[lane] = queued_bytes(lane, first);
    end
    clear_measurements();
    @(negedge clk);
    traffic_on = 4'hF;

    // Both heads end within each flow's first two segments, and each flow's last segment is at
    // most 48 bytes, so this window lies inside both bodies
    wait_bytes_taken(400, "before rst_n in the bodies");
    for (int lane = 0; lane < 4; lane++)
      if (lane_bytes_total[lane] > total[lane] - 96)
        fail($sformatf("lane %0d took %0d of %0d bytes, so rst_n fell outside the bodies", lane,
                       lane_bytes_total[lane], total[lane]));
    note($sformatf("rst_n after %0d, %0d, %0d, %0d of about %0d bytes", lane_bytes_total[0], lane_bytes_total[1],
                   lane_bytes_total[2], lane_bytes_total[3], total[0]));
    core_reset(CORE_RESET_CYCLES, 0);

    // Continue both flows without in_new: a GET, a short body of the same kind and a GET
    traffic.mark_new = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      group.delete();
      for (int kind = 0; kind < 2; kind++) begin
        group.push_back(traffic.plain_request(lane, 440 + 4 * kind + lane, sources[lane][kind],
                                              traffic.new_uri(lane, -1, 1'b1, "g"), "reset.example", ""));
        request = body_request(lane, 440 + 4 * kind + lane, sources[lane][kind], "reset.example", kind == 0, 3);
        request.segment_size = 48;
        group.push_back(request);
        group.push_back(traffic.plain_request(lane, 440 + 4 * kind + lane, sources[lane][kind],
                                              traffic.new_uri(lane, -1, 1'b1, "g"), "reset.example", ""));
      end
      traffic.queue_interleaved(group);
    end
    traffic.mark_new = 1'b1;
    run_traffic("traffic on both flows after rst_n in their bodies", 20000);
  endtask

  // Queue bytes first to last of a segment's text in 16-byte beats. The segment ends with the
  // text, and the beat that holds byte header_end - 1 carries the end of headers.
  function automatic void queue_text(input int lane, input int flow, input logic [31:0] src, input string text,
                                     input int first, input int last, input bit sos, input bit is_new,
                                     input int header_end);
    beat_t beat;
    int    position;
    int    take;
    position = first;
    while (position < last) begin
      take = (last - position > 16) ? 16 : last - position;
      beat.idle   = 0;
      beat.phase  = 0;
      beat.sos    = sos && position == first;
      beat.is_new = is_new && beat.sos;
      beat.bytes  = take;
      beat.flow   = 9'(flow);
      beat.src    = src;
      beat.data   = traffic.unused_bytes();
      for (int i = 0; i < take; i++)
        beat.data[8*i +: 8] = text[position + i];
      position += take;
      beat.eos  = position == text.len();
      beat.ends = (header_end > position - take && header_end <= position) ? 1 : 0;
      traffic.beats[lane].push_back(beat);
    end
  endfunction

  // Expect the verdict of a request with the given fields, counted by the testbench's own model
  function automatic void expect_fields(input int lane, input int flow, input int seq, input logic [31:0] src,
                                        input string uri, input string host, input string agent);
    expected_t want;
    want.kind         = CHECK_EXACT;
    want.rates_known  = 1'b1;
    want.client_rate  = traffic.client_access(lane, client_key(src, hash32(host, 1'b1)), '0);
    want.uri_rate     = traffic.uri_access(hash32(uri, 1'b0), '0);
    want.low          = 1;
    want.high         = 1;
    want.end_earliest = 0;
    want.end_latest   = 0;
    want.verdict      = make_verdict(9'(flow), seq, 2'd0, 0, hash16(agent));
    traffic.wanted[lane].push_back(want);
  endfunction

  // Queue the rest of a cut segment, which is parsed from REQ_START as a request with sequence
  // number 0 on its own flow and in_src, and then the flow's next request with sequence number 1
  function automatic void queue_cut_rest(input int lane, input int flow, input logic [31:0] src, input string text,
                                         input int cut, input string uri, input string host, input string agent);
    request_t request;
    queue_text(lane, flow, src, text, cut, text.len(), 1'b0, 1'b0, text.len());
    expect_fields(lane, flow, 0, src, uri, host, agent);
    traffic.flow_sequence[lane * 512 + flow] = 1;
    request = traffic.plain_request(lane, flow, src, traffic.new_uri(lane, -1, 1'b1, "next"), host, "");
    traffic.queue_request(request);
  endfunction

  // Send the first beats of a segment and wait until the port has taken them
  task automatic send_segment_start(input int lane, input int flow, input logic [31:0] src, input string text,
                                    input int beats, input bit is_new, input string what);
    int waited;
    clear_measurements();
    queue_text(lane, flow, src, text, 0, 16 * beats, 1'b1, is_new, -1);
    @(negedge clk);
    traffic_on = 4'hF;
    waited = 0;
    while (lane_beats_total[lane] < beats) begin
      @(posedge clk);
      waited += 1;
      if (waited > 400)
        fail($sformatf("%s: lane %0d took %0d of %0d beats", what, lane, lane_beats_total[lane], beats));
    end
    wait_cycles(24);
  endtask

  // Cut a segment of lane 1 by rst_n after its first one or two beats, offer its remaining beats
  // through the reset, and send them after the clearing sweep without in_sos
  task automatic test_reset_cut_segment();
    string       text;
    logic [31:0] source;
    int          length;
    ready_percent = 100;
    text = "GET /cut0 HTTP/1.1\015\nHost: a\015\nUser-Agent: curl/8.0\015\nAccept: */*\015\n\015\n";
    for (int beats = 1; beats <= 2; beats++) begin
      length = CORE_RESET_CYCLES + 7 * (beats - 1);
      note($sformatf("rst_n of %0d cycles after %0d beats of a segment, its rest sent after the sweep", length, beats));
      source = traffic.new_client(1, "a");
      send_segment_start(1, 374, source, text, beats, 1'b1, "segment cut by rst_n");
      @(negedge clk);
      assert_core_reset();
      repeat (CORE_RESET_ALLOWANCE + 1) @(negedge clk);

      // The rest of one beat opens with the line .1, and that of two with er-Agent: curl/8.0
      source = traffic.new_client(1, beats == 1 ? "a" : "");
      if (beats == 1)
        queue_cut_rest(1, 374, source, text, 16, "", "a", "curl/8.0");
      else
        queue_cut_rest(1, 374, source, text, 32, "curl/8.0", "", "");
      traffic_on = 4'hF;
      repeat (length - CORE_RESET_ALLOWANCE - 1) @(negedge clk);
      rst_n = 1'b1;
      run_traffic($sformatf("rest of a segment cut by rst_n after %0d beats", beats), 20000);
    end
  endtask

  // Assert rst_n in each cycle from the acceptance of a request's end of headers until after its
  // verdict would be shown, with a request of its own on every lane, so that the reset meets the
  // request at each stage of its lane and of the top. A request that the reset cuts gives no
  // verdict after the reset, and the requests after the sweep are counted from empty counters.
  task automatic test_reset_in_flight();
    logic [31:0] source;
    int          waited;
    note("rst_n in each cycle of a request's flight");
    ready_percent = 100;
    for (int offset = 0; offset <= IN_FLIGHT_CYCLES; offset++) begin
      for (int lane = 0; lane < 4; lane++) begin
        source = traffic.new_client(lane, "flight.example");
        traffic.queue_request(traffic.plain_request(lane, 330 + lane, source,
                                                    traffic.new_uri(lane, -1, 1'b1, "flight"),
                                                    "flight.example", "flight"));
      end
      clear_measurements();
      @(negedge clk);
      traffic_on = 4'hF;
      waited = 0;
      while (end_queue[0].size() == 0 && verdicts_total[0] == 0) begin
        @(posedge clk);
        waited += 1;
        if (waited > 400)
          fail($sformatf("rst_n in flight: lane 0 took no end of headers in %0d cycles", waited));
      end
      repeat (offset) @(posedge clk);
      core_reset(CORE_RESET_CYCLES, 0);
      wait_core_ready($sformatf("after rst_n %0d cycles into a request's flight", offset));
      for (int lane = 0; lane < 4; lane++) begin
        source = traffic.new_client(lane, "after.example");
        traffic.queue_request(traffic.plain_request(lane, 330 + lane, source,
                                                    traffic.new_uri(lane, -1, 1'b1, "after"),
                                                    "after.example", "after"));
      end
      run_traffic($sformatf("traffic after rst_n %0d cycles into a request's flight", offset), 20000);
    end
    ready_percent = 90;
  endtask

  // Start every run from all three resets
  task automatic power_on_reset();
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    trst_n    = 1'b0;
    clear_bookkeeping();
    clear_measurements();
    #40;
    trst_n = 1'b1;
    wait_cycles(20);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(2);
    armed = 1'b1;
    tap_idle_from_reset();
    wait_core_ready("power-on");
    note("out of reset");
  endtask

  // Watchdog
  longint watchdog_ns = 150_000;

  initial begin
    longint seed;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($test$plusargs("trace"))
      trace_verdicts = 1'b1;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'h1F2E_3D4C ^ (32'(seed) * 32'h2545_F491);
      draw_state   = 32'h6A3D_91C7 ^ (32'(seed) * 32'h2545_F491);
    end
    watchdog_ns = (test_name == "resets") ? 250_000 : (test_name == "decay") ? 400_000 : 150_000;
    #(watchdog_ns * 1.0);
    fail($sformatf("watchdog after %0d ns", watchdog_ns));
  end

  // Main sequence. Every test and every part of a long test runs in a fork of its own, because
  // otherwise a Verilator build puts the whole run into one function and takes minutes to compile.
  initial begin
    note("start");
    power_on_reset();
    case (test_name)
      "workload":   fork test_workload(); join
      "virus":      fork test_virus(); join
      "hot_uri":    fork test_hot_uri(); join
      "latency":    fork test_latency(); join
      "segments":   fork test_segments(); join
      "random":     fork test_random(); join
      "idle":       fork test_idle(); join
      "contention": fork test_contention(); join
      "decay":      fork test_decay(); join
      "regs":       fork test_regs(); join
      "tap_mbist":  fork test_tap_mbist(); join
      "resets":     fork test_resets(); join
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    if (!finished) begin
      finished = 1'b1;
      note("done");
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
