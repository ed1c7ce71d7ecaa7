// ----------------------------------------------------------------------------
// cfg_sync_hold.sv
// CTRL crossing against a copy with unreset hold
// ----------------------------------------------------------------------------
module cfg_sync_hold (
  input logic       dec_clk,
  input logic       hclk,
  input logic       dec_rst_n,
  input logic       hresetn,
  input logic       test_mode,
  input logic [3:0] max_iter,
  input logic       early_stop
);

  logic       dec_rst_sync_n;
  logic       hclk_rst_n;
  logic [3:0] real_max_iter;
  logic       real_early_stop;
  logic [3:0] mutant_max_iter;
  logic       mutant_early_stop;

  // Resets as the top builds them
  rst_sync u_dec_rst_sync (
    .clk         (dec_clk),
    .async_rst_n (dec_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (dec_rst_sync_n)
  );

  assign hclk_rst_n = hresetn | test_mode;

  // Real and mutated crossing on the same inputs
  cfg_sync u_real (
    .hclk           (hclk),
    .hclk_rst_n     (hclk_rst_n),
    .max_iter       (max_iter),
    .early_stop     (early_stop),
    .dec_clk        (dec_clk),
    .dec_rst_n      (dec_rst_sync_n),
    .hresetn        (hresetn),
    .test_mode      (test_mode),
    .cfg_max_iter   (real_max_iter),
    .cfg_early_stop (real_early_stop)
  );

  cfg_sync_mutant u_mutant (
    .hclk           (hclk),
    .hclk_rst_n     (hclk_rst_n),
    .max_iter       (max_iter),
    .early_stop     (early_stop),
    .dec_clk        (dec_clk),
    .dec_rst_n      (dec_rst_sync_n),
    .hresetn        (hresetn),
    .test_mode      (test_mode),
    .cfg_max_iter   (mutant_max_iter),
    .cfg_early_stop (mutant_early_stop)
  );

  // Solver steps
  logic first;
  logic test_mode_past;

  global_first u_first (
    .first (first)
  );

  global_past u_test_mode_past (
    .value (test_mode),
    .past  (test_mode_past)
  );

  // Both copies start from one state, reset or not
  always_comb begin
    if (first) begin
      assume (u_mutant.hold_max_iter == u_real.hold_max_iter);
      assume (u_mutant.hold_early_stop == u_real.hold_early_stop);
      assume (u_mutant.request == u_real.request);
      assume (u_mutant.u_ack_sync.stage1 == u_real.u_ack_sync.stage1);
      assume (u_mutant.u_ack_sync.stage2 == u_real.u_ack_sync.stage2);
      assume (u_mutant.u_request_sync.stage1 == u_real.u_request_sync.stage1);
      assume (u_mutant.u_request_sync.stage2 == u_real.u_request_sync.stage2);
      assume (u_mutant.u_hresetn_sync.stage1 == u_real.u_hresetn_sync.stage1);
      assume (u_mutant.u_hresetn_sync.stage2 == u_real.u_hresetn_sync.stage2);
      assume (u_mutant.request_last == u_real.request_last);
      assume (u_mutant.cfg_max_iter == u_real.cfg_max_iter);
      assume (u_mutant.cfg_early_stop == u_real.cfg_early_stop);
    end
  end

  // test_mode is static (interface, section 1.1). The fault task drops
  // this rule and must fail.
`ifndef TEST_MODE_FREE
  always_comb begin
    if (!first) begin
      assume (test_mode == test_mode_past);
    end
  end
`endif

  // The decode domain sees the same configuration
  always_comb begin
    same_max_iter   : assert (real_max_iter == mutant_max_iter);
    same_early_stop : assert (real_early_stop == mutant_early_stop);
  end

  // A new value reaches the decode domain
  always_comb begin
    cover (real_max_iter != 4'd10);
  end

endmodule
