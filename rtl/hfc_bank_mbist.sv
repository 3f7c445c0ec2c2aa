// URI bank March C- engine

module hfc_bank_mbist #(
  parameter int BANKS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,

  // BIST port, shared by every bank
  output logic               bist_ce,
  output logic               bist_we,
  output logic [7:0]         bist_addr,
  output logic [63:0]        bist_wdata,
  input  logic [64*BANKS-1:0] bank_rdata,

  output logic               done,
  output logic [BANKS-1:0]   fail
);

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_RUN,
    ENGINE_FINISH,
    ENGINE_DONE
  } engine_state_t;

  engine_state_t engine_state;
  logic          start_seen;
  logic [2:0]    element;
  logic [7:0]    address;
  logic          write_phase;
  logic          check_valid;
  logic          check_value;

  logic          element_reads;
  logic          element_writes;
  logic          element_down;
  logic          read_value;
  logic          last_address;

  // Describe the March C- elements
  always_comb begin
    element_reads  = element != 3'd0;
    element_writes = element != 3'd5;
    element_down   = element == 3'd3 || element == 3'd4;
    read_value     = element == 3'd2 || element == 3'd4;
    last_address   = element_down ? address == 8'd0 : address == 8'hFF;
  end

  // Drive the BIST port
  always_comb begin
    bist_ce    = engine_state == ENGINE_RUN;
    bist_we    = engine_state == ENGINE_RUN && (!element_reads || write_phase);
    bist_addr  = address;
    bist_wdata = (element == 3'd0 || read_value) ? 64'd0 : {64{1'b1}};
  end

  // Step through the elements
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
      start_seen   <= 1'b0;
      element      <= '0;
      address      <= '0;
      write_phase  <= 1'b0;
    end else begin
      start_seen <= start;
      if (!start && engine_state != ENGINE_IDLE) begin
        engine_state <= ENGINE_IDLE;
      end else begin
        case (engine_state)
          ENGINE_IDLE: begin
            if (start && !start_seen) begin
              engine_state <= ENGINE_RUN;
              element      <= '0;
              address      <= '0;
              write_phase  <= 1'b0;
            end
          end

          ENGINE_RUN: begin
            if (element_reads && element_writes && !write_phase) begin
              write_phase <= 1'b1;
            end else begin
              write_phase <= 1'b0;
              if (last_address) begin
                if (element == 3'd5) begin
                  engine_state <= ENGINE_FINISH;
                end else begin
                  element <= element + 3'd1;
                  address <= (element == 3'd2 || element == 3'd3) ? 8'hFF : 8'd0;
                end
              end else begin
                address <= element_down ? address - 8'd1 : address + 8'd1;
              end
            end
          end

          ENGINE_FINISH: begin
            engine_state <= ENGINE_DONE;
          end

          default: begin
          end
        endcase
      end
    end
  end

  assign done = engine_state == ENGINE_DONE;

  // Compare read data in the cycle after each read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_value <= 1'b0;
    end else begin
      check_valid <= engine_state == ENGINE_RUN && element_reads && !write_phase;
      check_value <= read_value;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!rst_n)
        fail[bank] <= 1'b0;
      else if (engine_state == ENGINE_IDLE && start && !start_seen)
        fail[bank] <= 1'b0;
      else if (check_valid && bank_rdata[64*bank +: 64] != {64{check_value}})
        fail[bank] <= 1'b1;
    end
  end

endmodule
