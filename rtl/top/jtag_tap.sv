// ----------------------------------------------------------------------------
// jtag_tap.sv
// IEEE 1149.1 TAP with IDCODE and BIST registers
// ----------------------------------------------------------------------------
module jtag_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  input  logic [21:0] status,
  input  logic        run_ready,
  output logic        run
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_BIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_CAPTURE     = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE   = 32'h1A2D_C001;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;

  // State machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tap_state_t'(tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE);
      RUN_TEST_IDLE:    state_next = tap_state_t'(tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE);
      SELECT_DR_SCAN:   state_next = tap_state_t'(tms ? SELECT_IR_SCAN   : CAPTURE_DR);
      CAPTURE_DR:       state_next = tap_state_t'(tms ? EXIT1_DR         : SHIFT_DR);
      SHIFT_DR:         state_next = tap_state_t'(tms ? EXIT1_DR         : SHIFT_DR);
      EXIT1_DR:         state_next = tap_state_t'(tms ? UPDATE_DR        : PAUSE_DR);
      PAUSE_DR:         state_next = tap_state_t'(tms ? EXIT2_DR         : PAUSE_DR);
      EXIT2_DR:         state_next = tap_state_t'(tms ? UPDATE_DR        : SHIFT_DR);
      UPDATE_DR:        state_next = tap_state_t'(tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE);
      SELECT_IR_SCAN:   state_next = tap_state_t'(tms ? TEST_LOGIC_RESET : CAPTURE_IR);
      CAPTURE_IR:       state_next = tap_state_t'(tms ? EXIT1_IR         : SHIFT_IR);
      SHIFT_IR:         state_next = tap_state_t'(tms ? EXIT1_IR         : SHIFT_IR);
      EXIT1_IR:         state_next = tap_state_t'(tms ? UPDATE_IR        : PAUSE_IR);
      PAUSE_IR:         state_next = tap_state_t'(tms ? EXIT2_IR         : PAUSE_IR);
      EXIT2_IR:         state_next = tap_state_t'(tms ? UPDATE_IR        : SHIFT_IR);
      UPDATE_IR:        state_next = tap_state_t'(tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE);
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // Data registers
  // One shift register serves every instruction. TDI enters at the top bit
  // of the selected length, and TDO is always bit 0.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:      dr_shift       <= IDCODE_VALUE;
        IR_BIST_CTRL:   dr_shift[0]    <= run;
        IR_BIST_STATUS: dr_shift[21:0] <= status;
        default:        dr_shift[0]    <= 1'b0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE:      dr_shift       <= {tdi, dr_shift[31:1]};
        IR_BIST_STATUS: dr_shift[21:0] <= {tdi, dr_shift[21:1]};
        default:        dr_shift[0]    <= tdi;
      endcase
    end
  end

  // RUN
  // While the decode domain is in reset or settling, RUN is cleared and a
  // write of 1 is refused, since the decode side could not see its edge
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      run <= 1'b0;
    end else if (state == TEST_LOGIC_RESET || !run_ready) begin
      run <= 1'b0;
    end else if (state == UPDATE_DR && instruction == IR_BIST_CTRL) begin
      run <= dr_shift[0];
    end
  end

  // TDO on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
