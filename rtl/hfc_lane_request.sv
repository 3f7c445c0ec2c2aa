// Lane request port

module hfc_lane_request (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req_valid,
  input  logic [31:0] req_uri_hash,
  output logic        req_stall,

  input  logic        result_valid,
  input  logic [8:0]  result_flow,
  input  logic [4:0]  result_seq,
  input  logic [15:0] result_ua,
  input  logic [15:0] result_rate,
  input  logic        scrub_stall,

  output logic        rq_uri_valid,
  input  logic        rq_uri_ready,
  output logic [31:0] rq_uri_hash,

  output logic        rq_cl_valid,
  output logic [8:0]  rq_cl_flow,
  output logic [4:0]  rq_cl_seq,
  output logic [15:0] rq_cl_ua,
  output logic [15:0] rq_cl_rate,
  input  logic        rq_done,

  output logic        request_busy
);

  localparam int CREDITS = 4;

  typedef struct packed {
    logic [8:0]  flow;
    logic [4:0]  seq;
    logic [15:0] ua;
    logic [15:0] rate;
  } client_t;

  // URI queue, entry 0 drives the port
  logic [31:0] uri_entry [2];
  logic [1:0]  uri_count;
  logic [1:0]  uri_count_next;
  logic        uri_accept;

  // Client queue
  client_t     client_entry [4];
  logic [1:0]  client_head;
  logic [1:0]  client_tail;
  logic [2:0]  client_count;
  logic        client_push;
  logic        client_pop;
  client_t     incoming_client;

  // Counts
  logic [2:0]  outstanding;
  logic [2:0]  outstanding_next;
  logic [2:0]  uri_ahead;
  logic [2:0]  in_flight;
  logic [2:0]  in_flight_next;
  logic        client_send;

  assign uri_accept     = rq_uri_valid && rq_uri_ready;
  assign uri_count_next = uri_count + 2'(req_valid) - 2'(uri_accept);

  // Shift the URI queue toward the port
  always_ff @(posedge clk) begin
    if (uri_accept) begin
      uri_entry[0] <= uri_count == 2'd2 ? uri_entry[1] : req_uri_hash;
      uri_entry[1] <= req_uri_hash;
    end else if (req_valid) begin
      if (uri_count == 2'd0)
        uri_entry[0] <= req_uri_hash;
      else
        uri_entry[1] <= req_uri_hash;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      uri_count <= 2'd0;
    else
      uri_count <= uri_count_next;
  end

  assign rq_uri_hash = uri_entry[0];

  // Offer the next URI only with a credit free
  assign outstanding_next = outstanding + 3'(uri_accept) - 3'(rq_done);

  always_ff @(posedge clk) begin
    if (!rst_n)
      rq_uri_valid <= 1'b0;
    else if (rq_uri_valid && !rq_uri_ready)
      rq_uri_valid <= 1'b1;
    else
      rq_uri_valid <= uri_count_next != 2'd0 && outstanding_next < 3'(CREDITS);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      outstanding <= 3'd0;
    else
      outstanding <= outstanding_next;
  end

  // Send a client part only after its URI part was taken
  assign client_send = uri_ahead != 3'd0 && (client_count != 3'd0 || result_valid);
  assign client_pop  = client_send && client_count != 3'd0;
  assign client_push = result_valid && !(client_send && client_count == 3'd0);

  assign incoming_client.flow = result_flow;
  assign incoming_client.seq  = result_seq;
  assign incoming_client.ua   = result_ua;
  assign incoming_client.rate = result_rate;

  always_ff @(posedge clk) begin
    if (client_push)
      client_entry[client_tail] <= incoming_client;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      client_head  <= 2'd0;
      client_tail  <= 2'd0;
      client_count <= 3'd0;
    end else begin
      if (client_push)
        client_tail <= client_tail + 2'd1;
      if (client_pop)
        client_head <= client_head + 2'd1;
      client_count <= client_count + 3'(client_push) - 3'(client_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      uri_ahead <= 3'd0;
    else
      uri_ahead <= uri_ahead + 3'(uri_accept) - 3'(client_send);
  end

  // Register the client part
  always_ff @(posedge clk) begin
    if (!rst_n)
      rq_cl_valid <= 1'b0;
    else
      rq_cl_valid <= client_send;
  end

  always_ff @(posedge clk) begin
    if (client_pop) begin
      rq_cl_flow <= client_entry[client_head].flow;
      rq_cl_seq  <= client_entry[client_head].seq;
      rq_cl_ua   <= client_entry[client_head].ua;
      rq_cl_rate <= client_entry[client_head].rate;
    end else if (client_send) begin
      rq_cl_flow <= result_flow;
      rq_cl_seq  <= result_seq;
      rq_cl_ua   <= result_ua;
      rq_cl_rate <= result_rate;
    end
  end

  // Stall the parser before either queue could overflow
  assign in_flight_next = in_flight + 3'(req_valid) - 3'(client_send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 3'd0;
      req_stall <= 1'b0;
    end else begin
      in_flight <= in_flight_next;
      req_stall <= uri_count_next == 2'd2 || in_flight_next >= 3'(CREDITS) || scrub_stall;
    end
  end

  assign request_busy = in_flight != 3'd0 || outstanding != 3'd0 || uri_count != 2'd0;

endmodule
