// ----------------------------------------------------------------------------
// sg13g2_slgcp_1.v
// Clock gate cell model for netlist simulation
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  // Latch open while the clock is low, as in the cell's Liberty state table
  reg enable;

  always @(*) begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
