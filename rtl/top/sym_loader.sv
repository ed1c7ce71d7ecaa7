// ----------------------------------------------------------------------------
// sym_loader.sv
// Soft-symbol input registers and frame framing
// ----------------------------------------------------------------------------
module sym_loader (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       sym_valid,
  input  logic       sym_sof,
  input  logic [7:0] sym_data,
  output logic       sym_ready,

  input  logic       open,

  output logic       beat_valid,
  output logic       beat_first,
  output logic [7:0] beat_data,
  output logic       idle
);

  localparam logic [9:0] LAST_BEAT = 10'd1023;

  logic       pin_valid;
  logic       pin_sof;
  logic [7:0] pin_data;
  logic       ready_seen;

  logic       in_frame;
  logic [9:0] beat_count;

  logic       taken;
  logic       start;
  logic       framed;
  logic       last;
  logic       in_frame_next;
  logic [9:0] beat_count_next;
  logic       last_pending;
  logic       ready_next;

  logic       data_clk;

  // Pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid  <= 1'b0;
      pin_sof    <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      pin_valid  <= sym_valid;
      pin_sof    <= sym_sof;
      ready_seen <= sym_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= sym_data;
  end

  // Framing
  assign taken  = pin_valid & ready_seen;
  assign start  = taken & ~in_frame & pin_sof;
  assign framed = taken & (in_frame | pin_sof);
  assign last   = taken & in_frame & (beat_count == LAST_BEAT);

  assign in_frame_next = start | (in_frame & ~last);

  always_comb begin
    beat_count_next = beat_count;
    if (start) begin
      beat_count_next = 10'd1;
    end else if (taken & in_frame) begin
      beat_count_next = beat_count + 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame   <= 1'b0;
      beat_count <= '0;
    end else begin
      in_frame   <= in_frame_next;
      beat_count <= beat_count_next;
    end
  end

  // Ready decision
  // The beat on the pins in this cycle is known only one cycle later, so the
  // next ready value looks at sym_valid and sym_sof directly. This keeps ready
  // high after a start or before a last beat that the registers have not yet
  // seen, and ready never falls inside a frame. The outcomes for no beat, a
  // start beat and any other beat come from registers alone, and the pins
  // select among them through two multiplexer cells. Left to synthesis, the
  // selection was merged into the outcomes' logic and sym_valid reached the
  // ready register through nine levels (runs 21 and 22).
  logic ready_idle;
  logic ready_beat;
  logic ready_start;
  logic ready_valid;

  assign last_pending = in_frame_next & (beat_count_next == LAST_BEAT);

  assign ready_idle  = open | in_frame_next;
  assign ready_beat  = open | (in_frame_next & ~last_pending);
  assign ready_start = open | (in_frame_next ? ~last_pending : sym_ready);

  sg13g2_mux2_1 u_ready_sof (
    .A0 (ready_beat),
    .A1 (ready_start),
    .S  (sym_sof),
    .X  (ready_valid)
  );

  sg13g2_mux2_1 u_ready_valid (
    .A0 (ready_idle),
    .A1 (ready_valid),
    .S  (sym_valid),
    .X  (ready_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_ready <= 1'b0;
    end else begin
      sym_ready <= ready_next;
    end
  end

  // Beat output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
    end else begin
      beat_valid <= framed;
      beat_first <= start;
    end
  end

  clk_gate u_data_gate (
    .clk         (clk),
    .enable      (framed),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    beat_data <= pin_data;
  end

  assign idle = ~sym_ready & ~ready_seen & ~in_frame & ~beat_valid;

endmodule
