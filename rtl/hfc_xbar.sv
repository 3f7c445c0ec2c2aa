// URI request crossbar

module hfc_xbar #(
  parameter int BANKS = 4
) (
  input  logic               clk,
  input  logic               rst_n,

  // lane requests
  input  logic [3:0]         rq_uri_valid,
  output logic [3:0]         rq_uri_ready,
  input  logic [127:0]       rq_uri_hash,

  // bank grants
  input  logic [BANKS-1:0]   bank_available,
  output logic [BANKS-1:0]   bank_pending,
  output logic [BANKS-1:0]   grant_valid,
  output logic [4*BANKS-1:0] grant_lanes,
  output logic [2*BANKS-1:0] grant_pointer,
  output logic [32*BANKS-1:0] grant_hash,

  // bank results
  input  logic [4*BANKS-1:0] result_lanes,
  input  logic [16*BANKS-1:0] result_base,
  input  logic [8*BANKS-1:0] result_rank,

  // counts to the scorer
  output logic [3:0]         uri_valid,
  output logic [63:0]        uri_count
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int JOIN_LSB  = (BANKS == 8) ? 3 : 2;

  logic [3:0]        head_valid;
  logic [3:0]        second_valid;
  logic [31:0]       head_hash [4];
  logic [31:0]       second_hash [4];
  logic [3:0]        push;
  logic [3:0]        pop;
  logic [1:0]        pointer [BANKS];
  logic [3:0]        same_entry [4];
  logic [3:0]        request [BANKS];
  logic [3:0]        winner [BANKS];
  logic [3:0]        joined [BANKS];
  logic [1:0]        next_pointer [BANKS];

  // Compare heads for joins
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int other = 0; other < 4; other++) begin
        same_entry[lane][other] = head_hash[lane][31:JOIN_LSB] == head_hash[other][31:JOIN_LSB];
      end
    end
  end

  // Arbitrate each bank
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic       found;
      logic [1:0] lane;
      logic [1:0] last;

      for (int l = 0; l < 4; l++) begin
        request[bank][l] = head_valid[l] && head_hash[l][BANK_BITS-1:0] == bank[BANK_BITS-1:0];
      end
      bank_pending[bank] = |request[bank];

      // Pick the first requester from the pointer on
      found = 1'b0;
      winner[bank] = '0;
      for (int step = 0; step < 4; step++) begin
        lane = pointer[bank] + step[1:0];
        if (!found && request[bank][lane]) begin
          winner[bank][lane] = 1'b1;
          found = 1'b1;
        end
      end

      // Join requesters for the winner's entry
      for (int l = 0; l < 4; l++) begin
        joined[bank][l] = 1'b0;
        for (int w = 0; w < 4; w++) begin
          if (winner[bank][w] && request[bank][l] && same_entry[w][l])
            joined[bank][l] = 1'b1;
        end
        joined[bank][l] = joined[bank][l] && bank_available[bank];
      end

      // Move the pointer past the last lane granted
      last = pointer[bank];
      for (int step = 0; step < 4; step++) begin
        lane = pointer[bank] + step[1:0];
        if (joined[bank][lane])
          last = lane;
      end
      next_pointer[bank] = last + 2'd1;

      grant_valid[bank]          = |joined[bank];
      grant_lanes[4*bank +: 4]   = joined[bank];
      grant_pointer[2*bank +: 2] = pointer[bank];
      grant_hash[32*bank +: 32]  = '0;
      for (int w = 0; w < 4; w++) begin
        if (winner[bank][w])
          grant_hash[32*bank +: 32] = head_hash[w];
      end
    end
  end

  // Advance the round-robin pointers
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!rst_n)
        pointer[bank] <= '0;
      else if (grant_valid[bank])
        pointer[bank] <= next_pointer[bank];
    end
  end

  // Pop every lane granted by some bank
  always_comb begin
    pop = '0;
    for (int bank = 0; bank < BANKS; bank++)
      pop = pop | joined[bank];
  end

  assign push = rq_uri_valid & rq_uri_ready;

  // Buffer two requests per lane
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!rst_n) begin
        head_valid[lane]   <= 1'b0;
        second_valid[lane] <= 1'b0;
        rq_uri_ready[lane] <= 1'b0;
      end else begin
        if (second_valid[lane]) begin
          if (pop[lane]) begin
            head_valid[lane]   <= 1'b1;
            second_valid[lane] <= 1'b0;
            rq_uri_ready[lane] <= 1'b1;
          end
        end else if (head_valid[lane]) begin
          if (push[lane] && !pop[lane]) begin
            second_valid[lane] <= 1'b1;
            rq_uri_ready[lane] <= 1'b0;
          end else if (!push[lane] && pop[lane]) begin
            head_valid[lane] <= 1'b0;
          end
        end else begin
          head_valid[lane]   <= push[lane];
          rq_uri_ready[lane] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (second_valid[lane] && pop[lane])
        head_hash[lane] <= second_hash[lane];
      else if (push[lane] && (!head_valid[lane] || pop[lane]))
        head_hash[lane] <= rq_uri_hash[32*lane +: 32];

      if (push[lane] && head_valid[lane] && !pop[lane])
        second_hash[lane] <= rq_uri_hash[32*lane +: 32];
    end
  end

  // Return each lane's count from the bank that served it
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [15:0] base;
      logic [1:0]  rank;
      logic [16:0] sum;

      base = '0;
      rank = '0;
      uri_valid[lane] = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (result_lanes[4*bank + lane]) begin
          uri_valid[lane] = 1'b1;
          base = base | result_base[16*bank +: 16];
          rank = rank | result_rank[8*bank + 2*lane +: 2];
        end
      end

      sum = {1'b0, base} + {15'd0, rank} + 17'd1;
      uri_count[16*lane +: 16] = sum[16] ? 16'hFFFF : sum[15:0];
    end
  end

endmodule
