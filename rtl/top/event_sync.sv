// ----------------------------------------------------------------------------
// event_sync.sv
// Frame-error events from the decode clock to the fabric clock
// ----------------------------------------------------------------------------
module event_sync (
  input  logic dec_clk,
  input  logic event_pulse,

  input  logic hclk,
  input  logic hclk_rst_n,
  input  logic hresetn_raw,
  input  logic test_mode,
  output logic increment
);

  logic       toggle_rst_n;
  logic       toggle;
  logic       toggle_seen;
  logic       toggle_last;
  logic [1:0] settle;
  logic       counting;

  // Decode clock side. hresetn_raw is a scan register's output, which
  // shifts data in test mode, so test mode holds the synchronizer's own
  // reset inactive, as it holds every other reset
  rst_sync u_toggle_reset_sync (
    .clk         (dec_clk),
    .async_rst_n (hresetn_raw | test_mode),
    .test_mode   (test_mode),
    .sync_rst_n  (toggle_rst_n)
  );

  // The toggle is cleared with the receiving domain only. A decode reset
  // leaves it alone, so an event just before that reset is still counted and
  // the reset itself makes no event.
  always_ff @(posedge dec_clk or negedge toggle_rst_n) begin
    if (!toggle_rst_n) begin
      toggle <= 1'b0;
    end else if (event_pulse) begin
      toggle <= ~toggle;
    end
  end

  // Fabric clock side
  sync_2ff u_toggle_sync (
    .clk      (hclk),
    .rst_n    (hclk_rst_n),
    .async_in (toggle),
    .sync_out (toggle_seen)
  );

  // The reference follows the toggle without counting for three cycles after
  // this domain's reset, while both sides leave reset
  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      settle <= '0;
    end else if (settle != 2'd3) begin
      settle <= settle + 2'd1;
    end
  end

  assign counting = (settle == 2'd3);

  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      toggle_last <= 1'b0;
    end else begin
      toggle_last <= toggle_seen;
    end
  end

  assign increment = counting & (toggle_seen ^ toggle_last);

endmodule
