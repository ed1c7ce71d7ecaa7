// ----------------------------------------------------------------------------
// scan_core_tb.sv
// Scan shift testbench of the partition netlist
// ----------------------------------------------------------------------------
module scan_core_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real TCK_PERIOD = 50.0;

  logic        tck;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic        ld_ready;
  logic        dq_valid;
  logic        dq_last;
  logic        dq_fail;
  logic [15:0] dq_data;
  logic        idle;
  logic [4:0]  bist_fail;

  // In shift mode the top's root mux drives the partition's clock port from
  // tck and holds its reset inactive
  aradec_core dut (
    .dec_clk        (tck),
    .rst_n          (1'b1),
    .ld_valid       (1'b0),
    .ld_sof         (1'b0),
    .ld_data        (8'd0),
    .ld_ready       (ld_ready),
    .dq_ready       (1'b0),
    .dq_valid       (dq_valid),
    .dq_last        (dq_last),
    .dq_fail        (dq_fail),
    .dq_data        (dq_data),
    .cfg_max_iter   (4'd10),
    .cfg_early_stop (1'b1),
    .idle           (idle),
    .bist_en        (1'b0),
    .bist_cmd       (14'd0),
    .bist_fail      (bist_fail),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scan_checker #(
    .CHAINS (4)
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
