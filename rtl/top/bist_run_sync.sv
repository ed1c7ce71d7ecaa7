// ----------------------------------------------------------------------------
// bist_run_sync.sv
// BIST RUN level from the test clock, start edge detect
// ----------------------------------------------------------------------------
module bist_run_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic run,
  output logic ready,
  output logic start
);

  logic       run_seen;
  logic       run_last;
  logic [1:0] settle;

  sync_2ff u_run_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (run),
    .sync_out (run_seen)
  );

  // The edge detector only reloads for three cycles after reset, so a RUN
  // already at 1 in the TAP does not start a run. Until then ready keeps
  // the TAP from taking RUN = 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
      ready  <= 1'b0;
    end else begin
      if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end
      ready <= (settle == 2'd3);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_last <= 1'b0;
      start    <= 1'b0;
    end else begin
      run_last <= run_seen;
      start    <= run_seen & ~run_last & (settle == 2'd3);
    end
  end

endmodule
