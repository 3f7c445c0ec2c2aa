// Test access port

module hfc_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        test_mode,

  // memory BIST, start toward clk and status word from clk
  output logic        mbist_start,
  output logic        status_request,
  input  logic        status_ack,
  input  logic [21:0] status_word
);

  localparam logic [31:0] IDCODE_VALUE = 32'h1484_6001;

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_START  = 4'b0010;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  tap_state_t next_state;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] data_shift;
  logic [31:0] data_shifted;
  logic        start_flag;
  logic        status_ack_tck;
  logic [21:0] status_tck;

  // Step the state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= next_state;
  end

  // Take the BIST status word when its acknowledge arrives, and ask for the next one at once. The
  // request leaves trst_n at 1, so the first word taken after a TAP reset is one that clk has copied.
  hfc_sync u_status_ack_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (status_ack),
    .q     (status_ack_tck)
  );

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_request <= 1'b1;
      status_tck     <= '0;
    end else if (status_ack_tck == status_request) begin
      status_request <= !status_request;
      status_tck     <= status_word;
    end
  end

  // Load the instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction       <= IR_IDCODE;
      instruction_shift <= '0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR:       instruction_shift <= 4'b0001;
        SHIFT_IR:         instruction_shift <= {tdi, instruction_shift[3:1]};
        UPDATE_IR:        instruction <= instruction_shift;
        default: begin
        end
      endcase
    end
  end

  // Shift in tdi at the selected register's length
  always_comb begin
    data_shifted = {1'b0, data_shift[31:1]};
    case (instruction)
      IR_IDCODE:       data_shifted[31] = tdi;
      IR_MBIST_STATUS: data_shifted[21] = tdi;
      default:         data_shifted[0]  = tdi;
    endcase
  end

  // Capture, shift and update the data registers
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
      start_flag <= 1'b0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: start_flag <= 1'b0;
        CAPTURE_DR: begin
          case (instruction)
            IR_IDCODE:       data_shift <= IDCODE_VALUE;
            IR_MBIST_START:  data_shift <= {31'd0, start_flag};
            IR_MBIST_STATUS: data_shift <= {10'd0, status_tck};
            default:         data_shift <= '0;
          endcase
        end
        SHIFT_DR: data_shift <= data_shifted;
        UPDATE_DR: begin
          if (instruction == IR_MBIST_START)
            start_flag <= data_shift[0] && test_mode;
        end
        default: begin
        end
      endcase
    end
  end

  assign mbist_start = start_flag && test_mode;

  // Drive tdo on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else if (state == SHIFT_IR)
      tdo <= instruction_shift[0];
    else if (state == SHIFT_DR)
      tdo <= data_shift[0];
    else
      tdo <= 1'b0;
  end

endmodule
