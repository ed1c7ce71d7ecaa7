// ----------------------------------------------------------------------------
// global_clock.v
// First-step flag and past values on the solver step
// ----------------------------------------------------------------------------

// High in the first step of a trace
module global_first (
  output reg first
);

  initial first = 1'b1;

  always @($global_clock) begin
    first <= 1'b0;
  end

endmodule

// The input's value in the step before
module global_past (
  input      value,
  output reg past
);

  always @($global_clock) begin
    past <= value;
  end

endmodule

// A clock that changes in every step
module global_toggle (
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

endmodule
