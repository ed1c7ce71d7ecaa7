// ----------------------------------------------------------------------------
// load_shift.sv
// LLR loader against a copy with free-running shift
// ----------------------------------------------------------------------------
module load_shift (
  input logic        dec_rst_n,
  input logic        scan_en,
  input logic [3:0]  cfg_max_iter_in,
  input logic        cfg_early_stop_in,
  input logic        d_busy_in,
  input logic        parity_fail_in,
  input logic        flip_in,
  input logic        frame_start_in,
  input logic        load_done_in,
  input logic        ld_valid_in,
  input logic        ld_sof_in,
  input logic [7:0]  ld_data_in,
  input logic [31:0] l_b_dout_in,
  input logic        e0_hold_in
);

  // Decode clock and the partition's reset as the top delivers it
  logic clk;
  logic rst_n;

  global_toggle u_clock (
    .clk (clk)
  );

  rst_sync u_rst_sync (
    .clk         (clk),
    .async_rst_n (dec_rst_n),
    .test_mode   (1'b0),
    .sync_rst_n  (rst_n)
  );

  // Inputs change after a clock edge, as they leave flops or the L macro
  logic [3:0]  cfg_max_iter;
  logic        cfg_early_stop;
  logic        d_busy;
  logic        parity_fail;
  logic        flip;
  logic        frame_start;
  logic        load_done;
  logic        ld_valid;
  logic        ld_sof;
  logic [7:0]  ld_data;
  logic [31:0] l_b_dout;
  logic        e0_hold;

  always_ff @(posedge clk) begin
    cfg_max_iter   <= cfg_max_iter_in;
    cfg_early_stop <= cfg_early_stop_in;
    d_busy         <= d_busy_in;
    parity_fail    <= parity_fail_in;
    flip           <= flip_in;
    frame_start    <= frame_start_in;
    load_done      <= load_done_in;
    ld_valid       <= ld_valid_in;
    ld_sof         <= ld_sof_in;
    ld_data        <= ld_data_in;
    l_b_dout       <= l_b_dout_in;
    e0_hold        <= e0_hold_in;
  end

  // Scheduler and clock gates as the partition connects them. The frame
  // events come from free inputs rather than the loader, which allows the
  // scheduler every sequence that the loader can give and more.
  logic       open;
  logic       in_chain;
  logic       stage_enable;
  logic [1:0] stage_select;
  logic       stage_shift;
  logic       lane_on;
  logic       path_on;
  logic       path_clk;
  logic       lane_clk;
  logic       chain_clk;

  layer_sched u_sched (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_max_iter   (cfg_max_iter),
    .cfg_early_stop (cfg_early_stop),
    .frame_start    (frame_start),
    .load_done      (load_done),
    .d_busy         (d_busy),
    .open           (open),
    .parity_fail    (parity_fail),
    .flip           (flip),
    .in_chain       (in_chain),
    .stage_enable   (stage_enable),
    .stage_select   (stage_select),
    .stage_shift    (stage_shift),
    .lane_on        (lane_on),
    .path_on        (path_on)
  );

  clk_gate u_path_gate (
    .clk         (clk),
    .enable      (path_on | e0_hold),
    .test_enable (scan_en),
    .gated_clk   (path_clk)
  );

  clk_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_on),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // A lane takes its chain input through this gate, the only place where
  // it reads llr_q_prev
  clk_gate u_chain_gate (
    .clk         (lane_clk),
    .enable      (in_chain),
    .test_enable (scan_en),
    .gated_clk   (chain_clk)
  );

  // Real and mutated loader on the same inputs
  logic                    real_frame_start;
  logic                    real_load_done;
  logic                    real_l_a_men;
  logic [7:0]              real_l_a_addr;
  logic [31:0]             real_l_a_din;
  logic                    real_app_write;
  logic [5:0]              real_app_write_group;
  logic [15:0][6:0]        real_app_write_data;
  logic [31:0]             real_l_b_word;
  logic [15:0][3:0]        real_llr_q;
  logic [15:0][3:0]        real_llr_q_prev;
  logic [15:0][3:0]        real_llr_b;
  logic                    mutant_frame_start;
  logic                    mutant_load_done;
  logic                    mutant_l_a_men;
  logic [7:0]              mutant_l_a_addr;
  logic [31:0]             mutant_l_a_din;
  logic                    mutant_app_write;
  logic [5:0]              mutant_app_write_group;
  logic [15:0][6:0]        mutant_app_write_data;
  logic [31:0]             mutant_l_b_word;
  logic [15:0][3:0]        mutant_llr_q;
  logic [15:0][3:0]        mutant_llr_q_prev;
  logic [15:0][3:0]        mutant_llr_b;

  llr_load u_real (
    .clk             (clk),
    .rst_n           (rst_n),
    .read_clk        (path_clk),
    .scan_en         (scan_en),
    .ld_valid        (ld_valid),
    .ld_sof          (ld_sof),
    .ld_data         (ld_data),
    .open            (open),
    .frame_start     (real_frame_start),
    .load_done       (real_load_done),
    .l_a_men         (real_l_a_men),
    .l_a_addr        (real_l_a_addr),
    .l_a_din         (real_l_a_din),
    .app_write       (real_app_write),
    .app_write_group (real_app_write_group),
    .app_write_data  (real_app_write_data),
    .l_b_dout        (l_b_dout),
    .l_b_word        (real_l_b_word),
    .stage_enable    (stage_enable),
    .stage_select    (stage_select),
    .stage_shift     (stage_shift),
    .llr_q           (real_llr_q),
    .llr_q_prev      (real_llr_q_prev),
    .llr_b           (real_llr_b)
  );

  llr_load_mutant u_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .read_clk        (path_clk),
    .scan_en         (scan_en),
    .ld_valid        (ld_valid),
    .ld_sof          (ld_sof),
    .ld_data         (ld_data),
    .open            (open),
    .frame_start     (mutant_frame_start),
    .load_done       (mutant_load_done),
    .l_a_men         (mutant_l_a_men),
    .l_a_addr        (mutant_l_a_addr),
    .l_a_din         (mutant_l_a_din),
    .app_write       (mutant_app_write),
    .app_write_group (mutant_app_write_group),
    .app_write_data  (mutant_app_write_data),
    .l_b_dout        (l_b_dout),
    .l_b_word        (mutant_l_b_word),
    .stage_enable    (stage_enable),
    .stage_select    (stage_select),
    .stage_shift     (stage_shift),
    .llr_q           (mutant_llr_q),
    .llr_q_prev      (mutant_llr_q_prev),
    .llr_b           (mutant_llr_b)
  );

  // The column before as each copy's lanes would take it
  logic [15:0][3:0] real_taken;
  logic [15:0][3:0] mutant_taken;

  always_ff @(posedge chain_clk) begin
    real_taken   <= real_llr_q_prev;
    mutant_taken <= mutant_llr_q_prev;
  end

  // Set when the last clock edge loaded the real shift register
  logic loaded;

  always_ff @(posedge clk) begin
    loaded <= (path_on | e0_hold | scan_en) && stage_enable && stage_select[1];
  end

  // Solver steps
  logic first;

  global_first u_first (
    .first (first)
  );

  // Both copies start from one state
  always_comb begin
    if (first) begin
      assume (u_mutant.beat_valid == u_real.beat_valid);
      assume (u_mutant.beat_sof == u_real.beat_sof);
      assume (u_mutant.beat_data == u_real.beat_data);
      assume (u_mutant.loading == u_real.loading);
      assume (u_mutant.beat_count == u_real.beat_count);
      assume (u_mutant.symbols == u_real.symbols);
      assume (u_mutant.l_a_men == u_real.l_a_men);
      assume (u_mutant.l_a_addr == u_real.l_a_addr);
      assume (u_mutant.app_write == u_real.app_write);
      assume (u_mutant.app_write_group == u_real.app_write_group);
      assume (u_mutant.l_b_word == u_real.l_b_word);
      assume (u_mutant.g_stage[0].word == u_real.g_stage[0].word);
      assume (u_mutant.g_stage[1].word == u_real.g_stage[1].word);
      assume (u_mutant.g_stage[2].word == u_real.g_stage[2].word);
      assume (u_mutant.g_stage[3].word == u_real.g_stage[3].word);
      assume (u_mutant.shift == u_real.shift);
      assume (mutant_taken == real_taken);
    end
  end

  // Interface rules
  always_comb begin
    // Power-up: dec_rst_n is asserted at the start (interface, section 7)
    if (first) begin
      assume (!dec_rst_n);
    end

    // scan_en is 0 in functional use (interface, section 1.1)
    assume (!scan_en);
  end

  // Scheduler counters, which make the proof inductive: the count stays in
  // its iteration, and while decoding the row counters follow it, with the
  // LLR reads three cycles ahead
  always_comb begin
    assert (u_sched.count <= 9'd397);
    if (u_sched.state == 2'd2 && !u_sched.prestart) begin
      assert (u_sched.inner_row == 3'(u_sched.count % 9'd5));
    end
    if (u_sched.state == 2'd2 && u_sched.count <= 9'd394) begin
      assert (u_sched.l_row == 3'((u_sched.count + 9'd3) % 9'd5));
    end
    if (u_sched.state == 2'd2 && u_sched.count >= 9'd395) begin
      assert (u_sched.l_row == 3'(u_sched.count - 9'd395));
    end
  end

  // A chain input is taken only in the cycle after the real shift register
  // was loaded, so both shift registers then hold the same value
  always_comb begin
    if (!first) begin
      assert (!(lane_on && in_chain) || loaded);
    end
    assert (!loaded || (u_mutant.shift == u_real.shift));
  end

  // Every other register of the loader is equal
  always_comb begin
    assert (u_mutant.beat_valid == u_real.beat_valid);
    assert (u_mutant.beat_sof == u_real.beat_sof);
    assert (u_mutant.beat_data == u_real.beat_data);
    assert (u_mutant.loading == u_real.loading);
    assert (u_mutant.beat_count == u_real.beat_count);
    assert (u_mutant.symbols == u_real.symbols);
    assert (u_mutant.l_a_men == u_real.l_a_men);
    assert (u_mutant.l_a_addr == u_real.l_a_addr);
    assert (u_mutant.app_write == u_real.app_write);
    assert (u_mutant.app_write_group == u_real.app_write_group);
    assert (u_mutant.l_b_word == u_real.l_b_word);
    assert (u_mutant.g_stage[0].word == u_real.g_stage[0].word);
    assert (u_mutant.g_stage[1].word == u_real.g_stage[1].word);
    assert (u_mutant.g_stage[2].word == u_real.g_stage[2].word);
    assert (u_mutant.g_stage[3].word == u_real.g_stage[3].word);
  end

  // Every output is equal, and the column before wherever a lane takes it
  always_comb begin
    assert ({real_frame_start, real_load_done, real_l_a_men, real_l_a_addr, real_l_a_din, real_app_write,
             real_app_write_group, real_app_write_data, real_l_b_word, real_llr_q, real_llr_b}
            == {mutant_frame_start, mutant_load_done, mutant_l_a_men, mutant_l_a_addr,
                mutant_l_a_din, mutant_app_write, mutant_app_write_group, mutant_app_write_data,
                mutant_l_b_word, mutant_llr_q, mutant_llr_b});
    assert (real_taken == mutant_taken);
  end

  // The fault task asks for the column before in every cycle, which the
  // mutation does change
`ifdef PREVIOUS_ALWAYS
  always_comb begin
    previous_always : assert (real_llr_q_prev == mutant_llr_q_prev);
  end
`endif

  // A lane takes the column before of column 0, which the shift moves
  always_comb begin
    if (!first) begin
      cover (lane_on && in_chain && u_real.shift);
    end
  end

endmodule
