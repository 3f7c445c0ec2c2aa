// Classifier top level

module hfc_top #(
  parameter int URI_BANKS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   in_valid,
  output logic [3:0]   in_ready,
  input  logic [511:0] in_data,
  input  logic [35:0]  in_flow,
  input  logic [19:0]  in_bytes,
  input  logic [3:0]   in_sos,
  input  logic [3:0]   in_eos,
  input  logic [3:0]   in_new,
  input  logic [127:0] in_src,
  output logic [3:0]   vd_valid,
  input  logic [3:0]   vd_ready,
  output logic [191:0] vd_data,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  logic                   reset_sync_n;
  logic                   reset_stage_n;
  logic [3:0]             lane_reset_n;
  logic                   core_reset_n;
  logic [3:0]             lane_in_ready;

  logic [31:0]            tm_time;
  logic                   time_preset;
  logic [31:0]            time_preset_value;

  logic [3:0]             rq_uri_valid;
  logic [3:0]             rq_uri_ready;
  logic [127:0]           rq_uri_hash;
  logic [3:0]             rq_cl_valid;
  logic [35:0]            rq_cl_flow;
  logic [19:0]            rq_cl_seq;
  logic [63:0]            rq_cl_ua;
  logic [63:0]            rq_cl_rate;
  logic [3:0]             rq_done;

  logic [7:0]             weight_client;
  logic [7:0]             weight_uri;
  logic [15:0]            threshold_challenge;
  logic [15:0]            threshold_limit;
  logic [15:0]            threshold_drop;
  logic [5:0]             half_life_client;
  logic [5:0]             half_life_uri;

  logic [URI_BANKS-1:0]   bank_available;
  logic [URI_BANKS-1:0]   bank_pending;
  logic [URI_BANKS-1:0]   grant_valid;
  logic [4*URI_BANKS-1:0] grant_lanes;
  logic [2*URI_BANKS-1:0] grant_pointer;
  logic [32*URI_BANKS-1:0] grant_hash;
  logic [4*URI_BANKS-1:0] result_lanes;
  logic [16*URI_BANKS-1:0] result_base;
  logic [8*URI_BANKS-1:0] result_rank;
  logic [3:0]             uri_valid;
  logic [63:0]            uri_count;

  logic                   register_mbist_start;
  logic                   tap_mbist_start;
  logic                   lane_mbist_start;
  logic                   mbist_en;
  logic [3:0]             lane_mbist_done;
  logic [15:0]            lane_mbist_fail;
  logic                   bist_ce;
  logic                   bist_we;
  logic [7:0]             bist_addr;
  logic [63:0]            bist_wdata;
  logic [64*URI_BANKS-1:0] bank_rdata;
  logic [19:0]            mbist_fail;
  logic                   mbist_busy;
  logic                   mbist_done;
  logic                   tap_status_request;
  logic                   tap_status_ack;
  logic [21:0]            tap_status_word;

  // Banks of 128 entries need their own wrapper
  if (URI_BANKS != 2 && URI_BANKS != 4) begin : g_bank_count_check
    $error("hfc_top: URI_BANKS must be 2 or 4");
  end

  // Synchronize the core reset
  hfc_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (reset_sync_n)
  );

  // Stage it to every lane and the top alike
  always_ff @(posedge clk) begin
    reset_stage_n <= reset_sync_n;
    lane_reset_n  <= {4{reset_stage_n}};
    core_reset_n  <= reset_stage_n;
  end

  // Close ingress from the cycle in which the lanes enter reset, one stage ahead of their rst_n
  assign in_ready = lane_in_ready & {4{reset_stage_n}};

  // Time base
  hfc_time u_time (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .preset_valid (time_preset),
    .preset_time  (time_preset_value),
    .tm_time      (tm_time)
  );

  // Lanes
  hfc_lane u_lane0 (
    .clk           (clk),
    .rst_n         (lane_reset_n[0]),
    .in_valid      (in_valid[0]),
    .in_ready      (lane_in_ready[0]),
    .in_data       (in_data[127:0]),
    .in_flow       (in_flow[8:0]),
    .in_bytes      (in_bytes[4:0]),
    .in_sos        (in_sos[0]),
    .in_eos        (in_eos[0]),
    .in_new        (in_new[0]),
    .in_src        (in_src[31:0]),
    .rq_uri_valid  (rq_uri_valid[0]),
    .rq_uri_ready  (rq_uri_ready[0]),
    .rq_uri_hash   (rq_uri_hash[31:0]),
    .rq_cl_valid   (rq_cl_valid[0]),
    .rq_cl_flow    (rq_cl_flow[8:0]),
    .rq_cl_seq     (rq_cl_seq[4:0]),
    .rq_cl_ua      (rq_cl_ua[15:0]),
    .rq_cl_rate    (rq_cl_rate[15:0]),
    .rq_done       (rq_done[0]),
    .cfg_half_life (half_life_client),
    .tm_time       (tm_time),
    .mbist_en      (mbist_en),
    .mbist_start   (lane_mbist_start),
    .mbist_done    (lane_mbist_done[0]),
    .mbist_fail    (lane_mbist_fail[3:0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0])
  );

  hfc_lane u_lane1 (
    .clk           (clk),
    .rst_n         (lane_reset_n[1]),
    .in_valid      (in_valid[1]),
    .in_ready      (lane_in_ready[1]),
    .in_data       (in_data[255:128]),
    .in_flow       (in_flow[17:9]),
    .in_bytes      (in_bytes[9:5]),
    .in_sos        (in_sos[1]),
    .in_eos        (in_eos[1]),
    .in_new        (in_new[1]),
    .in_src        (in_src[63:32]),
    .rq_uri_valid  (rq_uri_valid[1]),
    .rq_uri_ready  (rq_uri_ready[1]),
    .rq_uri_hash   (rq_uri_hash[63:32]),
    .rq_cl_valid   (rq_cl_valid[1]),
    .rq_cl_flow    (rq_cl_flow[17:9]),
    .rq_cl_seq     (rq_cl_seq[9:5]),
    .rq_cl_ua      (rq_cl_ua[31:16]),
    .rq_cl_rate    (rq_cl_rate[31:16]),
    .rq_done       (rq_done[1]),
    .cfg_half_life (half_life_client),
    .tm_time       (tm_time),
    .mbist_en      (mbist_en),
    .mbist_start   (lane_mbist_start),
    .mbist_done    (lane_mbist_done[1]),
    .mbist_fail    (lane_mbist_fail[7:4]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8])
  );

  hfc_lane u_lane2 (
    .clk           (clk),
    .rst_n         (lane_reset_n[2]),
    .in_valid      (in_valid[2]),
    .in_ready      (lane_in_ready[2]),
    .in_data       (in_data[383:256]),
    .in_flow       (in_flow[26:18]),
    .in_bytes      (in_bytes[14:10]),
    .in_sos        (in_sos[2]),
    .in_eos        (in_eos[2]),
    .in_new        (in_new[2]),
    .in_src        (in_src[95:64]),
    .rq_uri_valid  (rq_uri_valid[2]),
    .rq_uri_ready  (rq_uri_ready[2]),
    .rq_uri_hash   (rq_uri_hash[95:64]),
    .rq_cl_valid   (rq_cl_valid[2]),
    .rq_cl_flow    (rq_cl_flow[26:18]),
    .rq_cl_seq     (rq_cl_seq[14:10]),
    .rq_cl_ua      (rq_cl_ua[47:32]),
    .rq_cl_rate    (rq_cl_rate[47:32]),
    .rq_done       (rq_done[2]),
    .cfg_half_life (half_life_client),
    .tm_time       (tm_time),
    .mbist_en      (mbist_en),
    .mbist_start   (lane_mbist_start),
    .mbist_done    (lane_mbist_done[2]),
    .mbist_fail    (lane_mbist_fail[11:8]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16])
  );

  hfc_lane u_lane3 (
    .clk           (clk),
    .rst_n         (lane_reset_n[3]),
    .in_valid      (in_valid[3]),
    .in_ready      (lane_in_ready[3]),
    .in_data       (in_data[511:384]),
    .in_flow       (in_flow[35:27]),
    .in_bytes      (in_bytes[19:15]),
    .in_sos        (in_sos[3]),
    .in_eos        (in_eos[3]),
    .in_new        (in_new[3]),
    .in_src        (in_src[127:96]),
    .rq_uri_valid  (rq_uri_valid[3]),
    .rq_uri_ready  (rq_uri_ready[3]),
    .rq_uri_hash   (rq_uri_hash[127:96]),
    .rq_cl_valid   (rq_cl_valid[3]),
    .rq_cl_flow    (rq_cl_flow[35:27]),
    .rq_cl_seq     (rq_cl_seq[19:15]),
    .rq_cl_ua      (rq_cl_ua[63:48]),
    .rq_cl_rate    (rq_cl_rate[63:48]),
    .rq_done       (rq_done[3]),
    .cfg_half_life (half_life_client),
    .tm_time       (tm_time),
    .mbist_en      (mbist_en),
    .mbist_start   (lane_mbist_start),
    .mbist_done    (lane_mbist_done[3]),
    .mbist_fail    (lane_mbist_fail[15:12]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24])
  );
  assign scan_out[39:32] = '0;

  // Crossbar and URI banks
  hfc_xbar #(.BANKS(URI_BANKS)) u_xbar (
    .clk            (clk),
    .rst_n          (core_reset_n),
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

  for (genvar i = 0; i < URI_BANKS; i++) begin : g_bank
    hfc_uri_bank u_bank (
      .clk           (clk),
      .rst_n         (core_reset_n),
      .test_mode     (test_mode),
      .scan_en       (scan_en),
      .mbist_en      (mbist_en),
      .half_life     (half_life_uri),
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
      .bist_ce       (bist_ce),
      .bist_we       (bist_we),
      .bist_addr     (bist_addr),
      .bist_wdata    (bist_wdata),
      .bist_rdata    (bank_rdata[64*i +: 64])
    );
  end

  // Scorer
  hfc_scorer u_scorer (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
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

  // Registers
  hfc_regs u_regs (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .async_rst_n          (rst_n),
    .reg_clk              (reg_clk),
    .reg_rst_n            (reg_rst_n),
    .reg_req              (reg_req),
    .reg_we               (reg_we),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .weight_client        (weight_client),
    .weight_uri           (weight_uri),
    .threshold_challenge  (threshold_challenge),
    .threshold_limit      (threshold_limit),
    .threshold_drop       (threshold_drop),
    .half_life_client     (half_life_client),
    .half_life_uri        (half_life_uri),
    .tm_time              (tm_time),
    .time_preset          (time_preset),
    .time_preset_value    (time_preset_value),
    .mbist_start          (register_mbist_start),
    .mbist_status         ({mbist_done, mbist_busy, 10'd0, mbist_fail})
  );

  // Test access port
  hfc_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .test_mode   (test_mode),
    .mbist_start    (tap_mbist_start),
    .status_request (tap_status_request),
    .status_ack     (tap_status_ack),
    .status_word    (tap_status_word)
  );

  // Memory BIST
  hfc_mbist_ctrl #(.BANKS(URI_BANKS)) u_mbist_ctrl (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .register_start (register_mbist_start),
    .tap_start      (tap_mbist_start),
    .lane_start     (lane_mbist_start),
    .mbist_en       (mbist_en),
    .lane_done      (lane_mbist_done),
    .lane_fail      (lane_mbist_fail),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wdata     (bist_wdata),
    .bank_rdata     (bank_rdata),
    .fail           (mbist_fail),
    .busy           (mbist_busy),
    .done           (mbist_done),
    .status_request (tap_status_request),
    .status_ack     (tap_status_ack),
    .status_word    (tap_status_word)
  );

endmodule
