// ----------------------------------------------------------------------------
// scan_top_tb.sv
// Scan shift testbench of the top netlist
// ----------------------------------------------------------------------------
module scan_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real TCK_PERIOD = 50.0;

  logic        tck;
  logic [19:0] scan_in;
  logic [19:0] scan_out;
  logic        sym_ready;
  logic        out_valid;
  logic        out_last;
  logic        out_fail;
  logic [15:0] out_data;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        tdo;

  // Shift mode: tck clocks every chained register through the root muxes,
  // which also hold the internal resets inactive. The other clocks stand
  // still and the TAP stays in Test-Logic-Reset.
  aradec_top dut (
    .dec_clk   (1'b0),
    .dec_rst_n (1'b1),
    .sym_valid (1'b0),
    .sym_sof   (1'b0),
    .sym_data  (8'd0),
    .sym_ready (sym_ready),
    .out_ready (1'b0),
    .out_valid (out_valid),
    .out_last  (out_last),
    .out_fail  (out_fail),
    .out_data  (out_data),
    .hclk      (1'b0),
    .hresetn   (1'b1),
    .hsel      (1'b0),
    .haddr     (12'd0),
    .htrans    (2'b00),
    .hwrite    (1'b0),
    .hsize     (3'b010),
    .hwdata    (32'd0),
    .hready    (1'b1),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .tck       (tck),
    .trst_n    (1'b1),
    .tms       (1'b1),
    .tdi       (1'b0),
    .tdo       (tdo),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_checker #(
    .CHAINS (20)
  ) u_checker (
    .clk      (tck),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin : test_clock
    tck = 1'b0;
    forever begin
      #(TCK_PERIOD / 2.0);
      tck = ~tck;
    end
  end

endmodule
