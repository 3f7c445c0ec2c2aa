// Lane memory BIST

module hfc_mbist (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         mbist_en,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic [3:0]   mbist_fail,

  input  logic         lane_idle,
  output logic         mbist_busy,

  output logic         bist_select,
  output logic         bist_ce,
  output logic         bist_we,
  output logic [7:0]   bist_addr,
  output logic         bist_pattern,

  input  logic [127:0] context_rdata [2],
  input  logic [63:0]  way_rdata [2]
);

  typedef enum logic [2:0] {
    TEST_IDLE,
    TEST_DRAIN,
    TEST_RUN,
    TEST_FLUSH,
    TEST_DONE,
    TEST_CLEAR
  } test_state_t;

  test_state_t test_state;
  logic        start_now;
  logic        enable_now;
  logic        start_seen;
  logic [2:0]  element;
  logic [7:0]  address;
  logic        write_step;
  logic        last_address;
  logic        descending;
  logic [1:0]  flush_count;

  logic        next_ce;
  logic        next_we;
  logic        next_pattern;
  logic        next_check;

  logic        check_valid;
  logic        check_pattern;
  logic        read_issued;
  logic        read_pattern;
  logic [3:0]  mismatch;

  // March C- elements: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up
  assign descending   = element == 3'd3 || element == 3'd4;
  assign last_address = descending ? address == 8'd0 : address == 8'd255;

  // Decode the operation of this step
  always_comb begin
    next_ce      = test_state == TEST_RUN || test_state == TEST_CLEAR;
    next_we      = 1'b0;
    next_pattern = 1'b0;
    next_check   = 1'b0;
    case (element)
      3'd0: begin
        next_we = 1'b1;
      end
      3'd1, 3'd3: begin
        next_we      = write_step;
        next_pattern = write_step;
        next_check   = !write_step;
      end
      3'd2, 3'd4: begin
        next_we      = write_step;
        next_pattern = !write_step;
        next_check   = !write_step;
      end
      default: begin
        next_check = 1'b1;
      end
    endcase
    if (test_state == TEST_CLEAR) begin
      next_we      = 1'b1;
      next_pattern = 1'b0;
    end
    if (test_state != TEST_RUN) begin
      next_check = 1'b0;
      if (test_state != TEST_CLEAR)
        next_we = 1'b0;
    end
  end

  // Register the controls from the top
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_now  <= 1'b0;
      enable_now <= 1'b0;
    end else begin
      start_now  <= mbist_start;
      enable_now <= mbist_en;
    end
  end

  // Step through the elements
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_state  <= TEST_IDLE;
      start_seen  <= 1'b0;
      element     <= 3'd0;
      address     <= 8'd0;
      write_step  <= 1'b0;
      flush_count <= 2'd0;
      mbist_done  <= 1'b0;
    end else begin
      start_seen <= start_now;
      case (test_state)
        TEST_IDLE: begin
          if (start_now && !start_seen) begin
            test_state <= TEST_DRAIN;
            mbist_done <= 1'b0;
          end
        end

        TEST_DRAIN: begin
          element    <= 3'd0;
          address    <= 8'd0;
          write_step <= 1'b0;
          if (!start_now)
            test_state <= TEST_IDLE;
          else if (lane_idle && enable_now)
            test_state <= TEST_RUN;
        end

        TEST_RUN: begin
          if (!start_now || !enable_now) begin
            test_state <= TEST_CLEAR;
            address    <= 8'd0;
          end else if (element == 3'd0 || element == 3'd5 || write_step) begin
            write_step <= 1'b0;
            if (last_address) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
              if (element == 3'd5)
                test_state <= TEST_FLUSH;
            end else if (descending) begin
              address <= address - 8'd1;
            end else begin
              address <= address + 8'd1;
            end
          end else begin
            write_step <= 1'b1;
          end
          flush_count <= 2'd0;
        end

        TEST_FLUSH: begin
          flush_count <= flush_count + 2'd1;
          if (flush_count == 2'd2) begin
            test_state <= TEST_DONE;
            mbist_done <= 1'b1;
          end
        end

        // Clear the macros after an aborted test, so no March pattern is left as context
        TEST_CLEAR: begin
          address <= address + 8'd1;
          if (address == 8'd255)
            test_state <= TEST_IDLE;
        end

        default: begin
          if (!start_now) begin
            test_state <= TEST_IDLE;
            mbist_done <= 1'b0;
          end
        end
      endcase
    end
  end

  // Register the macro controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_select  <= 1'b0;
      bist_ce      <= 1'b0;
      bist_we      <= 1'b0;
      bist_addr    <= 8'd0;
      bist_pattern <= 1'b0;
      read_issued  <= 1'b0;
      read_pattern <= 1'b0;
      check_valid  <= 1'b0;
      check_pattern <= 1'b0;
    end else begin
      bist_select   <= test_state == TEST_RUN || test_state == TEST_FLUSH || test_state == TEST_CLEAR;
      bist_ce       <= next_ce;
      bist_we       <= next_we;
      bist_addr     <= address;
      bist_pattern  <= next_pattern;
      read_issued   <= next_check;
      read_pattern  <= next_pattern;
      check_valid   <= read_issued;
      check_pattern <= read_pattern;
    end
  end

  // Compare read data with the expected background
  assign mismatch[0] = context_rdata[0] != {128{check_pattern}};
  assign mismatch[1] = context_rdata[1] != {128{check_pattern}};
  assign mismatch[2] = way_rdata[0] != {64{check_pattern}};
  assign mismatch[3] = way_rdata[1] != {64{check_pattern}};

  always_ff @(posedge clk) begin
    if (!rst_n)
      mbist_fail <= 4'd0;
    else if (test_state == TEST_DRAIN)
      mbist_fail <= 4'd0;
    else if (check_valid)
      mbist_fail <= mbist_fail | mismatch;
  end

  // Stay busy while the wrappers still take the BIST port, which is one cycle past the last step,
  // because a functional access in that cycle would reach the idle BIST port and be lost
  assign mbist_busy = test_state == TEST_DRAIN || test_state == TEST_RUN || test_state == TEST_FLUSH
                      || test_state == TEST_CLEAR || bist_select;

endmodule
