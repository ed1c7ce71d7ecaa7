// ----------------------------------------------------------------------------
// aradec_top.sv
// Four-core ARA decoder top level
// ----------------------------------------------------------------------------
module aradec_top (
  input  logic        dec_clk,
  input  logic        dec_rst_n,
  input  logic        sym_valid,
  input  logic        sym_sof,
  input  logic [7:0]  sym_data,
  output logic        sym_ready,
  input  logic        out_ready,
  output logic        out_valid,
  output logic        out_last,
  output logic        out_fail,
  output logic [15:0] out_data,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  logic        dclk;
  logic        fabric_clk;
  logic        dec_rst_sync_n;
  logic        hclk_rst_n;
  logic        fabric_rst_level_n;

  logic        loader_open;
  logic        beat_valid;
  logic        beat_first;
  logic [7:0]  beat_data;
  logic        loader_idle;
  logic        load_idle;
  logic        bist_hold;

  logic [3:0]  ld_valid;
  logic        ld_sof;
  logic [7:0]  ld_data;
  logic [3:0]  ld_ready;

  logic [1:0]  head_core;
  logic        head_valid;
  logic        head_pop;
  logic        order_empty;
  logic        merger_empty;
  logic        frame_error;

  logic [3:0]  dq_ready;
  logic [3:0]  dq_valid;
  logic [3:0]  dq_last;
  logic [3:0]  dq_fail;
  logic [63:0] dq_data;

  logic [3:0]  max_iter;
  logic        early_stop;
  logic [3:0]  cfg_max_iter;
  logic        cfg_early_stop;
  logic        error_increment;

  logic        bist_run;
  logic        bist_run_ready;
  logic        bist_run_ready_seen;
  logic        bist_start;
  logic        bist_en;
  logic [13:0] bist_cmd;
  logic [3:0]  core_idle;
  logic [19:0] bist_fail;
  logic        bist_done;
  logic        bist_busy;
  logic [19:0] bist_result;
  logic [21:0] bist_status;
  logic [21:0] bist_status_seen;

  // ---------------------------------------------------------------------------
  // Clock roots and resets
  // ---------------------------------------------------------------------------

  clk_mux u_dec_clk_mux (
    .func_clk  (dec_clk),
    .test_clk  (tck),
    .test_mode (test_mode),
    .clk_out   (dclk)
  );

  clk_mux u_hclk_mux (
    .func_clk  (hclk),
    .test_clk  (tck),
    .test_mode (test_mode),
    .clk_out   (fabric_clk)
  );

  rst_sync u_dec_rst_sync (
    .clk         (dclk),
    .async_rst_n (dec_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (dec_rst_sync_n)
  );

  // hresetn arrives released on an hclk edge and is used as delivered
  assign hclk_rst_n = hresetn | test_mode;

  // The fabric reset as a level on hclk, which the decode domain takes up.
  // The pin thus ends at hclk registers alone.
  always_ff @(posedge fabric_clk) begin
    fabric_rst_level_n <= hclk_rst_n;
  end

  // ---------------------------------------------------------------------------
  // Symbol input and dispatch
  // ---------------------------------------------------------------------------

  sym_loader u_loader (
    .clk        (dclk),
    .rst_n      (dec_rst_sync_n),
    .scan_en    (scan_en),
    .sym_valid  (sym_valid),
    .sym_sof    (sym_sof),
    .sym_data   (sym_data),
    .sym_ready  (sym_ready),
    .open       (loader_open),
    .beat_valid (beat_valid),
    .beat_first (beat_first),
    .beat_data  (beat_data),
    .idle       (loader_idle)
  );

  frame_dispatch u_dispatch (
    .clk         (dclk),
    .rst_n       (dec_rst_sync_n),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_first  (beat_first),
    .beat_data   (beat_data),
    .loader_idle (loader_idle),
    .open        (loader_open),
    .hold        (bist_hold),
    .load_idle   (load_idle),
    .ld_ready    (ld_ready),
    .ld_valid    (ld_valid),
    .ld_sof      (ld_sof),
    .ld_data     (ld_data),
    .head_core   (head_core),
    .head_valid  (head_valid),
    .pop         (head_pop),
    .order_empty (order_empty)
  );

  // ---------------------------------------------------------------------------
  // Output merge
  // ---------------------------------------------------------------------------

  out_merger u_merger (
    .clk         (dclk),
    .rst_n       (dec_rst_sync_n),
    .scan_en     (scan_en),
    .head_core   (head_core),
    .head_valid  (head_valid),
    .pop         (head_pop),
    .dq_ready    (dq_ready),
    .dq_valid    (dq_valid),
    .dq_last     (dq_last),
    .dq_fail     (dq_fail),
    .dq_data     (dq_data),
    .out_ready   (out_ready),
    .out_valid   (out_valid),
    .out_last    (out_last),
    .out_fail    (out_fail),
    .out_data    (out_data),
    .frame_error (frame_error),
    .empty       (merger_empty)
  );

  // ---------------------------------------------------------------------------
  // AHB registers and their crossings
  // ---------------------------------------------------------------------------

  ahb_regs u_ahb (
    .hclk            (fabric_clk),
    .rst_n           (hclk_rst_n),
    .scan_en         (scan_en),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .error_increment (error_increment),
    .max_iter        (max_iter),
    .early_stop      (early_stop)
  );

  cfg_sync u_cfg_sync (
    .hclk           (fabric_clk),
    .hclk_rst_n     (hclk_rst_n),
    .max_iter       (max_iter),
    .early_stop     (early_stop),
    .dec_clk        (dclk),
    .dec_rst_n          (dec_rst_sync_n),
    .fabric_rst_level_n (fabric_rst_level_n),
    .cfg_max_iter   (cfg_max_iter),
    .cfg_early_stop (cfg_early_stop)
  );

  event_sync u_event_sync (
    .dec_clk     (dclk),
    .event_pulse (frame_error),
    .hclk        (fabric_clk),
    .hclk_rst_n  (hclk_rst_n),
    .hresetn_raw (fabric_rst_level_n),
    .test_mode   (test_mode),
    .increment   (error_increment)
  );

  // ---------------------------------------------------------------------------
  // Memory BIST and TAP
  // ---------------------------------------------------------------------------

  bist_run_sync u_run_sync (
    .clk   (dclk),
    .rst_n (dec_rst_sync_n),
    .run   (bist_run),
    .ready (bist_run_ready),
    .start (bist_start)
  );

  // The TAP takes RUN = 1 only while the decode domain can see its edge
  sync_2ff u_run_ready_sync (
    .clk      (tck),
    .rst_n    (trst_n),
    .async_in (bist_run_ready),
    .sync_out (bist_run_ready_seen)
  );

  mbist_ctrl u_mbist (
    .clk          (dclk),
    .rst_n        (dec_rst_sync_n),
    .scan_en      (scan_en),
    .start        (bist_start),
    .load_idle    (load_idle),
    .order_empty  (order_empty),
    .merger_empty (merger_empty),
    .core_idle    (core_idle),
    .core_fail    (bist_fail),
    .hold         (bist_hold),
    .bist_en      (bist_en),
    .bist_cmd     (bist_cmd),
    .done         (bist_done),
    .busy         (bist_busy),
    .fail         (bist_result)
  );

  assign bist_status = {bist_result, bist_busy, bist_done};

  bist_status_sync u_status_sync (
    .tck         (tck),
    .trst_n      (trst_n),
    .status      (bist_status),
    .status_seen (bist_status_seen)
  );

  jtag_tap u_tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo),
    .status    (bist_status_seen),
    .run_ready (bist_run_ready_seen),
    .run       (bist_run)
  );

  // ---------------------------------------------------------------------------
  // Decoder cores
  // ---------------------------------------------------------------------------

  aradec_core u_core0 (
    .dec_clk        (dclk),
    .rst_n          (dec_rst_sync_n),
    .ld_valid       (ld_valid[0]),
    .ld_sof         (ld_sof),
    .ld_data        (ld_data),
    .ld_ready       (ld_ready[0]),
    .dq_ready       (dq_ready[0]),
    .dq_valid       (dq_valid[0]),
    .dq_last        (dq_last[0]),
    .dq_fail        (dq_fail[0]),
    .dq_data        (dq_data[15:0]),
    .cfg_max_iter   (cfg_max_iter),
    .cfg_early_stop (cfg_early_stop),
    .idle           (core_idle[0]),
    .bist_en        (bist_en),
    .bist_cmd       (bist_cmd),
    .bist_fail      (bist_fail[4:0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  aradec_core u_core1 (
    .dec_clk        (dclk),
    .rst_n          (dec_rst_sync_n),
    .ld_valid       (ld_valid[1]),
    .ld_sof         (ld_sof),
    .ld_data        (ld_data),
    .ld_ready       (ld_ready[1]),
    .dq_ready       (dq_ready[1]),
    .dq_valid       (dq_valid[1]),
    .dq_last        (dq_last[1]),
    .dq_fail        (dq_fail[1]),
    .dq_data        (dq_data[31:16]),
    .cfg_max_iter   (cfg_max_iter),
    .cfg_early_stop (cfg_early_stop),
    .idle           (core_idle[1]),
    .bist_en        (bist_en),
    .bist_cmd       (bist_cmd),
    .bist_fail      (bist_fail[9:5]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  aradec_core u_core2 (
    .dec_clk        (dclk),
    .rst_n          (dec_rst_sync_n),
    .ld_valid       (ld_valid[2]),
    .ld_sof         (ld_sof),
    .ld_data        (ld_data),
    .ld_ready       (ld_ready[2]),
    .dq_ready       (dq_ready[2]),
    .dq_valid       (dq_valid[2]),
    .dq_last        (dq_last[2]),
    .dq_fail        (dq_fail[2]),
    .dq_data        (dq_data[47:32]),
    .cfg_max_iter   (cfg_max_iter),
    .cfg_early_stop (cfg_early_stop),
    .idle           (core_idle[2]),
    .bist_en        (bist_en),
    .bist_cmd       (bist_cmd),
    .bist_fail      (bist_fail[14:10]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  aradec_core u_core3 (
    .dec_clk        (dclk),
    .rst_n          (dec_rst_sync_n),
    .ld_valid       (ld_valid[3]),
    .ld_sof         (ld_sof),
    .ld_data        (ld_data),
    .ld_ready       (ld_ready[3]),
    .dq_ready       (dq_ready[3]),
    .dq_valid       (dq_valid[3]),
    .dq_last        (dq_last[3]),
    .dq_fail        (dq_fail[3]),
    .dq_data        (dq_data[63:48]),
    .cfg_max_iter   (cfg_max_iter),
    .cfg_early_stop (cfg_early_stop),
    .idle           (core_idle[3]),
    .bist_en        (bist_en),
    .bist_cmd       (bist_cmd),
    .bist_fail      (bist_fail[19:15]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16])
  );

  // Top-level chains are stitched by the scan insertion step
  assign scan_out[3:0] = '0;

endmodule
