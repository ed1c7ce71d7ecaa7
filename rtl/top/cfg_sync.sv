// ----------------------------------------------------------------------------
// cfg_sync.sv
// CTRL handshake into the decode-clock shadow
// ----------------------------------------------------------------------------
module cfg_sync (
  input  logic       hclk,
  input  logic       hclk_rst_n,
  input  logic [3:0] max_iter,
  input  logic       early_stop,

  input  logic       dec_clk,
  input  logic       dec_rst_n,
  input  logic       fabric_rst_level_n,
  output logic [3:0] cfg_max_iter,
  output logic       cfg_early_stop
);

  localparam logic [3:0] MAX_ITER_INIT = 4'd10;

  logic [3:0] hold_max_iter;
  logic       hold_early_stop;
  logic       request;
  logic       ack;
  logic       ack_seen;

  logic       request_seen;
  logic       request_last;
  logic       fabric_in_reset_n;

  // ---------------------------------------------------------------------------
  // Fabric clock side
  // ---------------------------------------------------------------------------

  sync_2ff u_ack_sync (
    .clk      (hclk),
    .rst_n    (hclk_rst_n),
    .async_in (ack),
    .sync_out (ack_seen)
  );

  // Free-running four-phase loop
  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      request <= 1'b0;
    end else if (!request && !ack_seen) begin
      request <= 1'b1;
    end else if (request && ack_seen) begin
      request <= 1'b0;
    end
  end

  // The held fields have no reset and do not load during the fabric reset,
  // so that reset never changes them while the decode side may load them
  always_ff @(posedge hclk) begin
    if (hclk_rst_n && !request && !ack_seen) begin
      hold_max_iter   <= max_iter;
      hold_early_stop <= early_stop;
    end
  end

  // ---------------------------------------------------------------------------
  // Decode clock side
  // ---------------------------------------------------------------------------

  sync_2ff u_request_sync (
    .clk      (dec_clk),
    .rst_n    (dec_rst_n),
    .async_in (request),
    .sync_out (request_seen)
  );

  assign ack = request_seen;

  // Fabric reset level, sampled on hclk, seen in this domain
  sync_2ff u_fabric_reset_sync (
    .clk      (dec_clk),
    .rst_n    (dec_rst_n),
    .async_in (fabric_rst_level_n),
    .sync_out (fabric_in_reset_n)
  );

  always_ff @(posedge dec_clk or negedge dec_rst_n) begin
    if (!dec_rst_n) begin
      request_last <= 1'b0;
    end else begin
      request_last <= request_seen;
    end
  end

  // Shadow
  // The cores sample the shadow on every edge, so the fabric reset loads
  // the reset values synchronously, from its synchronized level, and never
  // clears the shadow asynchronously
  always_ff @(posedge dec_clk or negedge dec_rst_n) begin
    if (!dec_rst_n) begin
      cfg_max_iter   <= MAX_ITER_INIT;
      cfg_early_stop <= 1'b1;
    end else if (!fabric_in_reset_n) begin
      cfg_max_iter   <= MAX_ITER_INIT;
      cfg_early_stop <= 1'b1;
    end else if (request_seen && !request_last) begin
      cfg_max_iter   <= hold_max_iter;
      cfg_early_stop <= hold_early_stop;
    end
  end

endmodule
