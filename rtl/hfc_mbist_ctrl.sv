// Memory BIST sequencer

module hfc_mbist_ctrl #(
  parameter int BANKS = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  // start requests
  input  logic             register_start,
  input  logic             tap_start,

  // lanes
  output logic             lane_start,
  output logic             mbist_en,
  input  logic [3:0]       lane_done,
  input  logic [15:0]      lane_fail,

  // bank BIST port
  output logic             bist_ce,
  output logic             bist_we,
  output logic [7:0]       bist_addr,
  output logic [63:0]      bist_wdata,
  input  logic [64*BANKS-1:0] bank_rdata,

  // status
  output logic [19:0]      fail,
  output logic             busy,
  output logic             done,

  // status word toward tck
  input  logic             status_request,
  output logic             status_ack,
  output logic [21:0]      status_word
);

  localparam int DRAIN_CYCLES = 64;

  typedef enum logic [1:0] {
    BIST_IDLE,
    BIST_DRAIN,
    BIST_RUN,
    BIST_DONE
  } bist_state_t;

  bist_state_t bist_state;
  logic        tap_start_sync;
  logic        request;
  logic        request_seen;
  logic [5:0]  drain_count;
  logic        bank_done;
  logic [BANKS-1:0] bank_fail;
  logic [3:0]  bank_fail_wide;
  logic        status_request_clk;

  // Bring the TAP start to clk
  hfc_sync u_tap_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tap_start),
    .q     (tap_start_sync)
  );

  assign request = register_start || tap_start_sync;

  always_comb begin
    bank_fail_wide = '0;
    for (int bank = 0; bank < BANKS && bank < 4; bank++)
      bank_fail_wide[bank] = bank_fail[bank];
  end

  // Sequence drain, test and report
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_state   <= BIST_IDLE;
      request_seen <= 1'b0;
      drain_count  <= '0;
      lane_start   <= 1'b0;
      mbist_en     <= 1'b0;
      busy         <= 1'b0;
      done         <= 1'b0;
      fail         <= '0;
    end else begin
      request_seen <= request;
      if (!request) begin
        bist_state <= BIST_IDLE;
        lane_start <= 1'b0;
        mbist_en   <= 1'b0;
        busy       <= 1'b0;
      end else begin
        case (bist_state)
          BIST_IDLE: begin
            if (!request_seen) begin
              bist_state  <= BIST_DRAIN;
              drain_count <= '0;
              lane_start  <= 1'b1;
              busy        <= 1'b1;
              done        <= 1'b0;
              fail        <= '0;
            end
          end

          BIST_DRAIN: begin
            drain_count <= drain_count + 6'd1;
            if (drain_count == 6'(DRAIN_CYCLES - 1)) begin
              bist_state <= BIST_RUN;
              mbist_en   <= 1'b1;
            end
          end

          BIST_RUN: begin
            if (&lane_done && bank_done) begin
              bist_state <= BIST_DONE;
              busy       <= 1'b0;
              done       <= 1'b1;
              fail       <= {bank_fail_wide, lane_fail};
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  // Copy the status for the TAP on each change of its request, and hold the copy until the next
  // one, so that the TAP reads busy, done and fail of one cycle
  hfc_sync u_status_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_request),
    .q     (status_request_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      status_ack <= 1'b0;
    else
      status_ack <= status_request_clk;
  end

  always_ff @(posedge clk) begin
    if (status_request_clk != status_ack)
      status_word <= {done, busy, fail};
  end

  // Test the banks together
  hfc_bank_mbist #(.BANKS(BANKS)) u_bank_mbist (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (mbist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bank_rdata (bank_rdata),
    .done       (bank_done),
    .fail       (bank_fail)
  );

endmodule
