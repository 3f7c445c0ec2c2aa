// Classifier lane

module hfc_lane (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [8:0]   in_flow,
  input  logic [4:0]   in_bytes,
  input  logic         in_sos,
  input  logic         in_eos,
  input  logic         in_new,
  input  logic [31:0]  in_src,

  output logic         rq_uri_valid,
  input  logic         rq_uri_ready,
  output logic [31:0]  rq_uri_hash,

  output logic         rq_cl_valid,
  output logic [8:0]   rq_cl_flow,
  output logic [4:0]   rq_cl_seq,
  output logic [15:0]  rq_cl_ua,
  output logic [15:0]  rq_cl_rate,
  input  logic         rq_done,

  input  logic [5:0]   cfg_half_life,
  input  logic [31:0]  tm_time,

  input  logic         mbist_en,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic [3:0]   mbist_fail,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic         lane_clk;
  logic         lane_enable;

  // Beat stream
  logic         bt_valid;
  logic         bt_ready;
  logic [127:0] bt_data;
  logic [4:0]   bt_bytes;
  logic [8:0]   bt_flow;
  logic         bt_sos;
  logic         bt_eos;
  logic         bt_new;
  logic [31:0]  bt_src;

  logic         accept_enable;
  logic         ingress_hold;
  logic         ingress_busy;

  // Aligner to parser
  logic         head_valid;
  logic [127:0] head_data;
  logic [4:0]   head_bytes;
  logic [8:0]   head_flow;
  logic         head_sos;
  logic         head_eos;
  logic         head_new;
  logic [31:0]  head_src;
  logic         head_pop;

  // Parser and context store
  logic         context_ready;
  logic         context_sweep;
  logic         context_valid;
  logic [127:0] context_data;
  logic         context_pop;
  logic         evict_valid;
  logic [8:0]   evict_flow;
  logic [127:0] evict_data;
  logic [255:0] context_bist_rdata;
  logic         beat_retired;
  logic         beat_step;
  logic         chunks_done;
  logic [8:0]   chunks_done_flow;
  logic         segment_done;
  logic [3:0]   data_beats;
  logic         parser_busy;
  logic         context_busy;

  // Request record
  logic         req_valid;
  logic [8:0]   req_flow;
  logic [4:0]   req_seq;
  logic [31:0]  req_uri_hash;
  logic [31:0]  req_host_hash;
  logic [15:0]  req_ua_hash;
  logic [31:0]  req_src;
  logic         req_done_early;
  logic         req_stall;

  // Client counter
  logic         result_valid;
  logic [8:0]   result_flow;
  logic [4:0]   result_seq;
  logic [15:0]  result_ua;
  logic [15:0]  result_rate;
  logic         scrub_stall;
  logic         counter_sweep;
  logic         counter_busy;
  logic         scrub_pass;
  logic         request_busy;

  // Memory BIST
  logic         lane_idle;
  logic         mbist_busy;
  logic         bist_select;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic         bist_pattern;
  logic [127:0] context_rdata [2];
  logic [63:0]  way_rdata [2];

  // Open the lane clock for traffic, tests, resets, sweeps and the scrub wake-up, and until
  // in_ready has risen, because a port closed when the gate shuts would stay closed
  assign lane_enable = !rst_n || test_mode || in_valid || !in_ready || ingress_busy
                       || parser_busy || context_busy || counter_busy || scrub_pass || request_busy || context_sweep
                       || mbist_start || mbist_busy || mbist_done || tm_time[15:0] == 16'd0;

  hfc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Refuse beats during sweeps and around the memory test
  assign accept_enable = !context_sweep && !counter_sweep && !mbist_start && !mbist_busy && !mbist_done;
  assign ingress_hold  = 1'b0;

  hfc_ingress u_ingress (
    .clk            (lane_clk),
    .rst_n          (rst_n),
    .accept_enable  (accept_enable),
    .ingress_hold   (ingress_hold),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_flow        (in_flow),
    .in_bytes       (in_bytes),
    .in_sos         (in_sos),
    .in_eos         (in_eos),
    .in_new         (in_new),
    .in_src         (in_src),
    .bt_valid       (bt_valid),
    .bt_ready       (bt_ready),
    .bt_data        (bt_data),
    .bt_bytes       (bt_bytes),
    .bt_flow        (bt_flow),
    .bt_sos         (bt_sos),
    .bt_eos         (bt_eos),
    .bt_new         (bt_new),
    .bt_src         (bt_src),
    .req_done_early (req_done_early),
    .beat_retired   (beat_retired),
    .rq_done        (rq_done),
    .beat_step      (beat_step),
    .chunks_done    (chunks_done),
    .chunks_done_flow (chunks_done_flow),
    .segment_done   (segment_done),
    .data_beats     (data_beats),
    .ingress_busy   (ingress_busy)
  );

  hfc_aligner u_aligner (
    .clk           (lane_clk),
    .rst_n         (rst_n),
    .hold          (1'b0),
    .context_ready (context_ready),
    .bt_valid      (bt_valid),
    .bt_ready      (bt_ready),
    .bt_data       (bt_data),
    .bt_bytes      (bt_bytes),
    .bt_flow       (bt_flow),
    .bt_sos        (bt_sos),
    .bt_eos        (bt_eos),
    .bt_new        (bt_new),
    .bt_src        (bt_src),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_bytes    (head_bytes),
    .head_flow     (head_flow),
    .head_sos      (head_sos),
    .head_eos      (head_eos),
    .head_new      (head_new),
    .head_src      (head_src),
    .head_pop      (head_pop)
  );

  hfc_parser u_parser (
    .clk            (lane_clk),
    .rst_n          (rst_n),
    .flush          (bist_select),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_bytes     (head_bytes),
    .head_flow      (head_flow),
    .head_sos       (head_sos),
    .head_eos       (head_eos),
    .head_new       (head_new),
    .head_src       (head_src),
    .head_pop       (head_pop),
    .context_valid  (context_valid),
    .context_data   (context_data),
    .context_pop    (context_pop),
    .evict_valid    (evict_valid),
    .evict_flow     (evict_flow),
    .evict_data     (evict_data),
    .req_valid      (req_valid),
    .req_flow       (req_flow),
    .req_seq        (req_seq),
    .req_uri_hash   (req_uri_hash),
    .req_host_hash  (req_host_hash),
    .req_ua_hash    (req_ua_hash),
    .req_src        (req_src),
    .req_stall      (req_stall),
    .req_done_early (req_done_early),
    .beat_retired   (beat_retired),
    .beat_step      (beat_step),
    .chunks_done    (chunks_done),
    .chunks_done_flow (chunks_done_flow),
    .segment_done   (segment_done),
    .data_beats     (data_beats),
    .parser_busy    (parser_busy)
  );

  hfc_context u_context (
    .clk            (lane_clk),
    .rst_n          (rst_n),
    .mbist_en       (bist_select),
    .sweep_busy     (context_sweep),
    .context_busy   (context_busy),
    .bt_valid       (bt_valid),
    .bt_ready       (bt_ready),
    .bt_flow        (bt_flow),
    .bt_sos         (bt_sos),
    .bt_new         (bt_new),
    .context_ready  (context_ready),
    .context_valid  (context_valid),
    .context_data   (context_data),
    .context_pop    (context_pop),
    .evict_valid    (evict_valid),
    .evict_flow     (evict_flow),
    .evict_data     (evict_data),
    .ctx_bist_ce    ({2{bist_ce}}),
    .ctx_bist_we    ({2{bist_we}}),
    .ctx_bist_addr  ({2{bist_addr}}),
    .ctx_bist_wdata ({256{bist_pattern}}),
    .ctx_bist_rdata (context_bist_rdata)
  );

  assign context_rdata[0] = context_bist_rdata[127:0];
  assign context_rdata[1] = context_bist_rdata[255:128];

  // Let the scrub take the first free read slot. That delays at most one request by a cycle, where
  // waiting for a quiet lane never ends at full rate and the forced slot then stalls the parser.
  hfc_client_counter u_client_counter (
    .clk           (lane_clk),
    .rst_n         (rst_n),
    .scrub_hold    (mbist_busy),
    .request_soon  (1'b0),
    .cfg_half_life (cfg_half_life),
    .tm_time       (tm_time),
    .req_valid     (req_valid),
    .req_flow      (req_flow),
    .req_seq       (req_seq),
    .req_host_hash (req_host_hash),
    .req_ua_hash   (req_ua_hash),
    .req_src       (req_src),
    .result_valid  (result_valid),
    .result_flow   (result_flow),
    .result_seq    (result_seq),
    .result_ua     (result_ua),
    .result_rate   (result_rate),
    .scrub_stall   (scrub_stall),
    .sweep_active  (counter_sweep),
    .counter_busy  (counter_busy),
    .scrub_pass    (scrub_pass),
    .bist_select   (bist_select),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    ({64{bist_pattern}}),
    .way_rdata     (way_rdata)
  );

  hfc_lane_request u_lane_request (
    .clk          (lane_clk),
    .rst_n        (rst_n),
    .req_valid    (req_valid),
    .req_uri_hash (req_uri_hash),
    .req_stall    (req_stall),
    .result_valid (result_valid),
    .result_flow  (result_flow),
    .result_seq   (result_seq),
    .result_ua    (result_ua),
    .result_rate  (result_rate),
    .scrub_stall  (scrub_stall),
    .rq_uri_valid (rq_uri_valid),
    .rq_uri_ready (rq_uri_ready),
    .rq_uri_hash  (rq_uri_hash),
    .rq_cl_valid  (rq_cl_valid),
    .rq_cl_flow   (rq_cl_flow),
    .rq_cl_seq    (rq_cl_seq),
    .rq_cl_ua     (rq_cl_ua),
    .rq_cl_rate   (rq_cl_rate),
    .rq_done      (rq_done),
    .request_busy (request_busy)
  );

  // Wait only for the beats and requests that still reach a macro. Credits, URI parts and verdicts
  // touch no lane macro, and waiting for them would hold the test as long as vd_ready is low.
  assign lane_idle = !bt_valid && !head_valid && !parser_busy && !context_busy && !context_sweep && !counter_busy;

  hfc_mbist u_mbist (
    .clk           (lane_clk),
    .rst_n         (rst_n),
    .mbist_en      (mbist_en),
    .mbist_start   (mbist_start),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .lane_idle     (lane_idle),
    .mbist_busy    (mbist_busy),
    .bist_select   (bist_select),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .context_rdata (context_rdata),
    .way_rdata     (way_rdata)
  );

  assign scan_out = 8'd0;

endmodule
