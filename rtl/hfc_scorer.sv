// Verdict scorer

module hfc_scorer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,

  // client parts from the lanes
  input  logic [3:0]   rq_cl_valid,
  input  logic [35:0]  rq_cl_flow,
  input  logic [19:0]  rq_cl_seq,
  input  logic [63:0]  rq_cl_ua,
  input  logic [63:0]  rq_cl_rate,

  // URI counts from the crossbar
  input  logic [3:0]   uri_valid,
  input  logic [63:0]  uri_count,

  // configuration
  input  logic [7:0]   weight_client,
  input  logic [7:0]   weight_uri,
  input  logic [15:0]  threshold_challenge,
  input  logic [15:0]  threshold_limit,
  input  logic [15:0]  threshold_drop,

  // verdicts
  output logic [3:0]   vd_valid,
  input  logic [3:0]   vd_ready,
  output logic [191:0] vd_data,
  output logic [3:0]   rq_done
);

  localparam int DEPTH = 4;

  logic        scorer_clk;
  logic        scorer_enable;
  logic        busy;

  logic [45:0] client_store [4][DEPTH];
  logic [2:0]  client_fill [4];
  logic [15:0] uri_store [4][DEPTH];
  logic [2:0]  uri_fill [4];
  logic [3:0]  head_valid;
  logic [3:0]  head_load;
  logic [47:0] head_source [4];
  logic [3:0]  tail_push;
  logic [3:0]  tail_pop;
  logic [47:0] head_verdict [4];
  logic [47:0] tail_store [4][DEPTH-1];
  logic [1:0]  tail_fill [4];
  logic [1:0]  tail_read [4];
  logic [1:0]  tail_write [4];

  logic [3:0]  pair;
  logic [3:0]  verdict_pop;

  logic [3:0]  product_valid;
  logic [15:0] client_low [4];
  logic [15:0] client_high [4];
  logic [15:0] uri_low [4];
  logic [15:0] uri_high [4];
  logic [29:0] product_tag [4];

  logic [47:0] verdict [4];

  // Gate the scorer clock
  always_comb begin
    busy = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      busy = busy || client_fill[lane] != 3'd0 || uri_fill[lane] != 3'd0 || head_valid[lane]
          || tail_fill[lane] != 2'd0;
    end
    scorer_enable = !rst_n || test_mode || busy || (|rq_cl_valid) || (|uri_valid)
                 || (|product_valid) || (|rq_done);
  end

  hfc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (scorer_enable),
    .test_enable (scan_en),
    .gated_clk   (scorer_clk)
  );

  // Join the two parts in request order
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      pair[lane]        = client_fill[lane] != 3'd0 && uri_fill[lane] != 3'd0;
      verdict_pop[lane] = vd_valid[lane] && vd_ready[lane];
    end
  end

  // Queue client parts
  always_ff @(posedge scorer_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!rst_n)
        client_fill[lane] <= '0;
      else
        client_fill[lane] <= client_fill[lane] + 3'(rq_cl_valid[lane]) - 3'(pair[lane]);
    end
  end

  always_ff @(posedge scorer_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (pair[lane] && slot + 1 < int'(client_fill[lane]))
          client_store[lane][slot] <= client_store[lane][(slot + 1) % DEPTH];
        else if (rq_cl_valid[lane] && slot + int'(pair[lane]) == int'(client_fill[lane]))
          client_store[lane][slot] <= {rq_cl_flow[9*lane +: 9], rq_cl_seq[5*lane +: 5],
                                       rq_cl_ua[16*lane +: 16], rq_cl_rate[16*lane +: 16]};
      end
    end
  end

  // Queue URI counts
  always_ff @(posedge scorer_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!rst_n)
        uri_fill[lane] <= '0;
      else
        uri_fill[lane] <= uri_fill[lane] + 3'(uri_valid[lane]) - 3'(pair[lane]);
    end
  end

  always_ff @(posedge scorer_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (pair[lane] && slot + 1 < int'(uri_fill[lane]))
          uri_store[lane][slot] <= uri_store[lane][(slot + 1) % DEPTH];
        else if (uri_valid[lane] && slot + int'(pair[lane]) == int'(uri_fill[lane]))
          uri_store[lane][slot] <= uri_count[16*lane +: 16];
      end
    end
  end

  // Multiply rates by weights, a byte of each rate apart, to keep the multipliers shallow
  always_ff @(posedge scorer_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!rst_n)
        product_valid[lane] <= 1'b0;
      else
        product_valid[lane] <= pair[lane];
    end
  end

  always_ff @(posedge scorer_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (pair[lane]) begin
        client_low[lane]  <= 16'(weight_client) * 16'(client_store[lane][0][7:0]);
        client_high[lane] <= 16'(weight_client) * 16'(client_store[lane][0][15:8]);
        uri_low[lane]     <= 16'(weight_uri) * 16'(uri_store[lane][0][7:0]);
        uri_high[lane]    <= 16'(weight_uri) * 16'(uri_store[lane][0][15:8]);
        product_tag[lane] <= client_store[lane][0][45:16];
      end
    end
  end

  // Sum and compare with the thresholds
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [24:0] sum;
      logic [15:0] score;
      logic [1:0]  action;

      sum   = 25'(client_low[lane]) + {1'b0, client_high[lane], 8'd0} + 25'(uri_low[lane])
            + {1'b0, uri_high[lane], 8'd0};
      score = (sum[24:16] != 9'd0) ? 16'hFFFF : sum[15:0];
      if (score >= threshold_drop)
        action = 2'd3;
      else if (score >= threshold_limit)
        action = 2'd2;
      else if (score >= threshold_challenge)
        action = 2'd1;
      else
        action = 2'd0;
      verdict[lane] = {product_tag[lane][29:16], action, score, product_tag[lane][15:0]};
    end
  end

  // Queue verdicts behind a head register on the port
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      head_load[lane]   = !head_valid[lane] || vd_ready[lane];
      if (tail_fill[lane] == 2'd0)
        head_source[lane] = verdict[lane];
      else if (tail_read[lane] == 2'd0)
        head_source[lane] = tail_store[lane][0];
      else if (tail_read[lane] == 2'd1)
        head_source[lane] = tail_store[lane][1];
      else
        head_source[lane] = tail_store[lane][2];
      tail_push[lane]   = product_valid[lane] && (head_valid[lane] || tail_fill[lane] != 2'd0);
      tail_pop[lane]    = head_load[lane] && tail_fill[lane] != 2'd0;
    end
  end

  // Load the head straight from vd_ready, which arrives late. A verdict that arrives while the
  // head is full goes to the tail even if the head leaves in that cycle, so the tail never waits
  // for vd_ready.
  always_ff @(posedge scorer_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!rst_n) begin
        head_valid[lane]   <= 1'b0;
        head_verdict[lane] <= '0;
      end else if (head_load[lane]) begin
        head_valid[lane]   <= tail_fill[lane] != 2'd0 || (product_valid[lane] && !head_valid[lane]);
        head_verdict[lane] <= head_source[lane];
      end
    end
  end

  always_ff @(posedge scorer_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!rst_n) begin
        tail_fill[lane]  <= '0;
        tail_read[lane]  <= '0;
        tail_write[lane] <= '0;
      end else begin
        if (tail_pop[lane])
          tail_read[lane] <= next_slot(tail_read[lane]);
        if (tail_push[lane])
          tail_write[lane] <= next_slot(tail_write[lane]);
        tail_fill[lane] <= tail_fill[lane] + 2'(tail_push[lane]) - 2'(tail_pop[lane]);
      end
    end
  end

  always_ff @(posedge scorer_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int slot = 0; slot < DEPTH - 1; slot++) begin
        if (tail_push[lane] && int'(tail_write[lane]) == slot)
          tail_store[lane][slot] <= verdict[lane];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      vd_valid[lane]         = head_valid[lane];
      vd_data[48*lane +: 48] = head_verdict[lane];
    end
  end

  // Step a tail pointer through three slots
  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  // Return a credit per verdict taken
  always_ff @(posedge scorer_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!rst_n)
        rq_done[lane] <= 1'b0;
      else
        rq_done[lane] <= verdict_pop[lane];
    end
  end

endmodule
