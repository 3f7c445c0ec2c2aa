// Register file

module hfc_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        async_rst_n,     // core reset pin, ahead of its synchronizer

  // register port
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // configuration
  output logic [7:0]  weight_client,
  output logic [7:0]  weight_uri,
  output logic [15:0] threshold_challenge,
  output logic [15:0] threshold_limit,
  output logic [15:0] threshold_drop,
  output logic [5:0]  half_life_client,
  output logic [5:0]  half_life_uri,

  // time base
  input  logic [31:0] tm_time,
  output logic        time_preset,
  output logic [31:0] time_preset_value,

  // memory BIST
  output logic        mbist_start,
  input  logic [31:0] mbist_status
);

  localparam logic [31:0] IDENTIFIER = 32'h4846_4301;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_ACK,
    PORT_DROP
  } port_state_t;

  port_state_t port_state;
  logic        port_reset_n;
  logic        core_ready;
  logic        port_clear_n;
  logic        ack_flop;
  logic        request_out;
  logic        request_send;
  logic        request_we;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;
  logic        ack_seen;

  logic        request_core;
  logic        ack_core;
  logic [31:0] rdata_core;
  logic [31:0] read_value;

  // Synchronize the port reset
  hfc_sync u_port_reset_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (1'b1),
    .q     (port_reset_n)
  );

  // Follow the core reset in the port clock, asserted at once and released after the core's own
  hfc_sync u_core_reset_sync (
    .clk   (reg_clk),
    .rst_n (async_rst_n),
    .d     (1'b1),
    .q     (core_ready)
  );

  assign port_clear_n = port_reset_n && core_ready;

  // Bring the acknowledge to the port clock
  hfc_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (port_reset_n),
    .d     (ack_core),
    .q     (ack_seen)
  );

  // Run the port side of the handshake
  always_ff @(posedge reg_clk) begin
    if (!port_clear_n) begin
      port_state  <= PORT_IDLE;
      request_out <= 1'b0;
      ack_flop    <= 1'b0;
      reg_rdata   <= '0;
      request_we  <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (reg_req) begin
            port_state    <= PORT_WAIT;
            request_out   <= 1'b1;
            request_we    <= reg_we;
            request_addr  <= reg_addr;
            request_wdata <= reg_wdata;
          end
        end

        PORT_WAIT: begin
          if (ack_seen) begin
            port_state <= PORT_ACK;
            ack_flop   <= 1'b1;
            reg_rdata  <= rdata_core;
          end
        end

        PORT_ACK: begin
          if (!reg_req) begin
            port_state  <= PORT_DROP;
            request_out <= 1'b0;
          end
        end

        PORT_DROP: begin
          if (!ack_seen) begin
            port_state <= PORT_IDLE;
            ack_flop   <= 1'b0;
          end
        end

        default: begin
          port_state <= PORT_IDLE;
        end
      endcase
    end
  end

  // Drop the acknowledge as soon as the core enters reset
  assign reg_ack = ack_flop && core_ready;

  // Bring the request to the core clock. A short rst_n can end before any reg_clk edge has cleared
  // request_out, so the request is withheld until the port has left the core reset, or the core
  // would perform the access again on its reset values.
  assign request_send = request_out && core_ready;

  hfc_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_send),
    .q     (request_core)
  );

  // Select the read data
  always_comb begin
    case (request_addr)
      8'h00:   read_value = IDENTIFIER;
      8'h01:   read_value = {16'd0, weight_uri, weight_client};
      8'h02:   read_value = {16'd0, threshold_challenge};
      8'h03:   read_value = {16'd0, threshold_limit};
      8'h04:   read_value = {16'd0, threshold_drop};
      8'h05:   read_value = {18'd0, half_life_uri, 2'd0, half_life_client};
      8'h06:   read_value = {31'd0, mbist_start};
      8'h07:   read_value = mbist_status;
      8'h08:   read_value = tm_time;
      default: read_value = '0;
    endcase
  end

  // Perform each access once and acknowledge it
  always_ff @(posedge clk) begin
    if (!rst_n)
      ack_core <= 1'b0;
    else if (request_core && !ack_core)
      ack_core <= 1'b1;
    else if (!request_core)
      ack_core <= 1'b0;
  end

  // Hold the read data while the acknowledge is up
  always_ff @(posedge clk) begin
    if (request_core && !ack_core)
      rdata_core <= request_we ? 32'd0 : read_value;
  end

  // Write the registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_client       <= 8'h01;
      weight_uri          <= 8'h01;
      threshold_challenge <= 16'h0100;
      threshold_limit     <= 16'h0400;
      threshold_drop      <= 16'h1000;
      half_life_client    <= 6'd20;
      half_life_uri       <= 6'd20;
      mbist_start         <= 1'b0;
    end else if (request_core && !ack_core && request_we) begin
      case (request_addr)
        8'h01: begin
          weight_client <= request_wdata[7:0];
          weight_uri    <= request_wdata[15:8];
        end
        8'h02: threshold_challenge <= request_wdata[15:0];
        8'h03: threshold_limit     <= request_wdata[15:0];
        8'h04: threshold_drop      <= request_wdata[15:0];
        8'h05: begin
          half_life_client <= clamp_half_life(request_wdata[5:0]);
          half_life_uri    <= clamp_half_life(request_wdata[13:8]);
        end
        8'h06: mbist_start <= request_wdata[0];
        default: begin
        end
      endcase
    end
  end

  // Load the time base at the edge of the access
  assign time_preset       = request_core && !ack_core && request_we && request_addr == 8'h08;
  assign time_preset_value = request_wdata;

  // Clamp a half-life to 8..35
  function automatic logic [5:0] clamp_half_life(input logic [5:0] value);
    if (value < 6'd8)
      return 6'd8;
    else if (value > 6'd35)
      return 6'd35;
    else
      return value;
  endfunction

endmodule
