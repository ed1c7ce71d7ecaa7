// ----------------------------------------------------------------------------
// var_unit.sv
// Variable-node update for one slot of a row
// ----------------------------------------------------------------------------
module var_unit (
  input  logic       clk,
  input  logic       flag_clk,
  input  logic       rst_n,

  // Read side, the row flags one cycle ahead
  input  logic [5:0] stored,
  input  logic [6:0] app,
  input  logic       zero_next,
  input  logic       repetition_next,
  input  logic       pre_message_next,
  output logic [6:0] cross_out,

  // Write side, six cycles later
  input  logic [5:0] message,
  output logic [6:0] app_new,
  output logic       flip
);

  localparam int DELAY = 6;

  localparam logic [6:0] APP_MAX = 7'd63;
  localparam logic [6:0] APP_MIN = 7'h41;

  // Row flags
  // A copy of the scheduler's stage-1 flags beside this unit. One shared
  // register fanned out across the partition and was the start of its worst
  // setup path. The copy runs on the ungated clock and reset of the
  // scheduler's row pipeline, so it always equals that stage.
  logic zero_stored;
  logic repetition;
  logic pre_message;

  always_ff @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_stored <= 1'b0;
      repetition  <= 1'b0;
      pre_message <= 1'b0;
    end else begin
      zero_stored <= zero_next;
      repetition  <= repetition_next;
      pre_message <= pre_message_next;
    end
  end

  // Read side
  logic [5:0] old_message;
  logic [7:0] old_operand;
  logic signed [7:0] full;
  logic       saturated;
  logic [4:0] x_magnitude;
  logic [6:0] rest;

  // full = app - old as one adder: the magnitude is added for a negative
  // old message, and its complement plus one for a positive one
  assign old_message = zero_stored ? 6'd0 : stored;
  assign old_operand = old_message[5] ? {3'b000, old_message[4:0]} : ~{3'b000, old_message[4:0]};
  assign full        = signed'(8'(({app[6], app, 1'b1} + {old_operand, !old_message[5]}) >> 1));

  // Check input: the full message saturated to +-31, in sign-magnitude
  assign saturated   = (full[7:5] != 3'b000 && full[7:5] != 3'b111) || (full == -8'sd32);
  assign x_magnitude = saturated ? 5'd31 : (full[7] ? 5'(-full[4:0]) : full[4:0]);

  always_comb begin
    if (full > 8'sd63) begin
      rest = APP_MAX;
    end else if (full < -8'sd63) begin
      rest = APP_MIN;
    end else begin
      rest = full[6:0];
    end
  end

  // The decision travels with the check input, since their signs can differ
  always_comb begin
    if (repetition) begin
      cross_out = {app[6], full[7] & (|x_magnitude), x_magnitude};
    end else if (pre_message) begin
      cross_out = rest;
    end else begin
      cross_out = {1'b0, old_message};
    end
  end

  // Full message and old decision wait for the write
  logic [DELAY-1:0][8:0] held;

  always_ff @(posedge clk) begin
    held <= {held[DELAY-2:0], app[6], full};
  end

  // Write side, the same way: app = full + message
  logic [8:0] message_operand;
  logic signed [8:0] sum;

  assign message_operand = message[5] ? ~{4'b0000, message[4:0]} : {4'b0000, message[4:0]};
  assign sum             = signed'(9'(({held[DELAY - 1][7], held[DELAY - 1][7:0], 1'b1}
                                           + {message_operand, message[5]}) >> 1));

  always_comb begin
    if (sum > 9'sd63) begin
      app_new = APP_MAX;
    end else if (sum < -9'sd63) begin
      app_new = APP_MIN;
    end else begin
      app_new = sum[6:0];
    end
  end

  assign flip = app_new[6] ^ held[DELAY - 1][8];

endmodule
