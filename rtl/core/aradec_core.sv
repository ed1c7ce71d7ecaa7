// ----------------------------------------------------------------------------
// aradec_core.sv
// Decoder partition: one frame at a time, sixteen lanes
// ----------------------------------------------------------------------------
module aradec_core (
  input  logic        dec_clk,
  input  logic        rst_n,

  input  logic        ld_valid,
  input  logic        ld_sof,
  input  logic [7:0]  ld_data,
  output logic        ld_ready,

  input  logic        dq_ready,
  output logic        dq_valid,
  output logic        dq_last,
  output logic        dq_fail,
  output logic [15:0] dq_data,

  input  logic [3:0]  cfg_max_iter,
  input  logic        cfg_early_stop,
  output logic        idle,

  input  logic        bist_en,
  input  logic [13:0] bist_cmd,
  output logic [4:0]  bist_fail,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Chains are stitched by the flow
  assign scan_out = '0;

  // ==========================================================================
  // Control
  // ==========================================================================

  logic       open;
  logic       frame_start;
  logic       load_done;
  logic       d_busy;
  logic       parity_fail;
  logic       flip;

  logic       e_read;
  logic [8:0] e_read_addr;
  logic       e_write;
  logic [8:0] e_write_addr;

  logic [5:0] app_read_group;
  logic       decode_write;
  logic [5:0] decode_write_group;

  logic       var_zero_next;
  logic       var_rep_next;
  logic       var_pre_message_next;
  logic [3:0] cross_rotation;
  logic [3:0] return_rotation;

  logic       lane_forward;
  logic       in_chain;
  logic       in_rep;
  logic [1:0] in_slot;
  logic       in_pre_chain;
  logic       in_pre_message;
  logic       pos_first;
  logic       pos_last;
  logic       step_first;
  logic       frame_clear;
  logic       q_event;
  logic       parity_event;
  logic       parity_pos_first;
  logic       parity_step_first;
  logic       parity_step_last;
  logic       end_event;
  logic       pre_end_event;
  logic       out_rep;
  logic       out_chain;
  logic [1:0] out_slot;

  logic       l_read;
  logic [7:0] l_read_addr;
  logic       stage_enable;
  logic [1:0] stage_select;
  logic       stage_shift;

  logic       pack_write;
  logic       pack_hold;
  logic       pack_b_word;
  logic [5:0] pack_word;
  logic       pack_last;
  logic       frame_fail;

  logic       lane_on;
  logic       path_on;

  layer_sched u_sched (
    .clk                  (dec_clk),
    .rst_n                (rst_n),
    .cfg_max_iter         (cfg_max_iter),
    .cfg_early_stop       (cfg_early_stop),
    .frame_start          (frame_start),
    .load_done            (load_done),
    .d_busy               (d_busy),
    .open                 (open),
    .ld_ready             (ld_ready),
    .idle                 (idle),
    .parity_fail          (parity_fail),
    .flip                 (flip),
    .e_read               (e_read),
    .e_read_addr          (e_read_addr),
    .e_write              (e_write),
    .e_write_addr         (e_write_addr),
    .app_read_group       (app_read_group),
    .app_write            (decode_write),
    .app_write_group      (decode_write_group),
    .var_zero_next        (var_zero_next),
    .var_rep_next         (var_rep_next),
    .var_pre_message_next (var_pre_message_next),
    .cross_rotation       (cross_rotation),
    .return_rotation      (return_rotation),
    .lane_forward         (lane_forward),
    .in_chain             (in_chain),
    .in_rep               (in_rep),
    .in_slot              (in_slot),
    .in_pre_chain         (in_pre_chain),
    .in_pre_message       (in_pre_message),
    .pos_first            (pos_first),
    .pos_last             (pos_last),
    .step_first           (step_first),
    .frame_clear          (frame_clear),
    .q_event              (q_event),
    .parity_event         (parity_event),
    .parity_pos_first     (parity_pos_first),
    .parity_step_first    (parity_step_first),
    .parity_step_last     (parity_step_last),
    .end_event            (end_event),
    .pre_end_event        (pre_end_event),
    .out_rep              (out_rep),
    .out_chain            (out_chain),
    .out_slot             (out_slot),
    .l_read               (l_read),
    .l_read_addr          (l_read_addr),
    .stage_enable         (stage_enable),
    .stage_select         (stage_select),
    .stage_shift          (stage_shift),
    .pack_write           (pack_write),
    .pack_hold            (pack_hold),
    .pack_b_word          (pack_b_word),
    .pack_word            (pack_word),
    .pack_last            (pack_last),
    .frame_fail           (frame_fail),
    .lane_on              (lane_on),
    .path_on              (path_on)
  );

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic lane_clk;
  logic path_clk;
  logic e0_hold;
  logic e1_hold;
  logic e2_hold;
  logic l_hold;
  logic d_hold;

  clk_gate u_lane_gate (
    .clk         (dec_clk),
    .enable      (lane_on),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // The read path also captures BIST read data on port B
  clk_gate u_path_gate (
    .clk         (dec_clk),
    .enable      (path_on | e0_hold),
    .test_enable (scan_en),
    .gated_clk   (path_clk)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================

  logic [95:0] e_a_dout;
  logic [95:0] e_b_dout;
  logic [95:0] e_word;
  logic [95:0] e_din;
  logic [31:0] l_a_dout;
  logic [31:0] l_b_dout;
  logic [31:0] l_b_word;
  logic [31:0] d_a_dout;
  logic [31:0] d_b_dout;
  logic [31:0] d_b_word;

  logic        l_a_men;
  logic [7:0]  l_a_addr;
  logic [31:0] l_a_din;
  logic        d_a_men;
  logic [7:0]  d_a_addr;
  logic [31:0] d_a_din;
  logic        d_b_men;
  logic [7:0]  d_b_addr;

  // BIST pins of each SRAM, collar side
  logic [4:0]  bist_enable;
  logic [4:0]  bist_a_men;
  logic [4:0]  bist_a_wen;
  logic [4:0]  bist_a_ren;
  logic [4:0]  bist_b_men;
  logic [4:0]  bist_b_wen;
  logic [4:0]  bist_b_ren;
  logic [4:0][8:0] bist_addr;
  logic [4:0][31:0] bist_data;
  logic [4:0][31:0] bist_mask;

  // Functional enables after the BIST hold
  logic [4:0]  func_a_men;
  logic [4:0]  func_b_men;

  assign func_a_men[0] = e_write && !e0_hold;
  assign func_a_men[1] = e_write && !e1_hold;
  assign func_a_men[2] = e_write && !e2_hold;
  assign func_a_men[3] = l_a_men && !l_hold;
  assign func_a_men[4] = d_a_men && !d_hold;
  assign func_b_men[0] = e_read && !e0_hold;
  assign func_b_men[1] = e_read && !e1_hold;
  assign func_b_men[2] = e_read && !e2_hold;
  assign func_b_men[3] = l_read && !l_hold;
  assign func_b_men[4] = d_b_men && !d_hold;

  // Edge memory: read on port B, written on port A. E0 holds bits 31:0 of
  // a row, E1 bits 63:32 and E2 bits 95:64.
  sram_512x32 u_e0 (
    .clk         (dec_clk),
    .a_men       (func_a_men[0]),
    .a_wen       (1'b1),
    .a_ren       (1'b0),
    .a_addr      (e_write_addr),
    .a_din       (e_din[31:0]),
    .a_bm        ('1),
    .a_dout      (e_a_dout[31:0]),
    .b_men       (func_b_men[0]),
    .b_wen       (1'b0),
    .b_ren       (1'b1),
    .b_addr      (e_read_addr),
    .b_din       ('0),
    .b_bm        ('1),
    .b_dout      (e_b_dout[31:0]),
    .a_bist_en   (bist_enable[0]),
    .a_bist_men  (bist_a_men[0]),
    .a_bist_wen  (bist_a_wen[0]),
    .a_bist_ren  (bist_a_ren[0]),
    .a_bist_addr (bist_addr[0]),
    .a_bist_din  (bist_data[0]),
    .a_bist_bm   (bist_mask[0]),
    .b_bist_en   (bist_enable[0]),
    .b_bist_men  (bist_b_men[0]),
    .b_bist_wen  (bist_b_wen[0]),
    .b_bist_ren  (bist_b_ren[0]),
    .b_bist_addr (bist_addr[0]),
    .b_bist_din  (bist_data[0]),
    .b_bist_bm   (bist_mask[0])
  );

  sram_512x32 u_e1 (
    .clk         (dec_clk),
    .a_men       (func_a_men[1]),
    .a_wen       (1'b1),
    .a_ren       (1'b0),
    .a_addr      (e_write_addr),
    .a_din       (e_din[63:32]),
    .a_bm        ('1),
    .a_dout      (e_a_dout[63:32]),
    .b_men       (func_b_men[1]),
    .b_wen       (1'b0),
    .b_ren       (1'b1),
    .b_addr      (e_read_addr),
    .b_din       ('0),
    .b_bm        ('1),
    .b_dout      (e_b_dout[63:32]),
    .a_bist_en   (bist_enable[1]),
    .a_bist_men  (bist_a_men[1]),
    .a_bist_wen  (bist_a_wen[1]),
    .a_bist_ren  (bist_a_ren[1]),
    .a_bist_addr (bist_addr[1]),
    .a_bist_din  (bist_data[1]),
    .a_bist_bm   (bist_mask[1]),
    .b_bist_en   (bist_enable[1]),
    .b_bist_men  (bist_b_men[1]),
    .b_bist_wen  (bist_b_wen[1]),
    .b_bist_ren  (bist_b_ren[1]),
    .b_bist_addr (bist_addr[1]),
    .b_bist_din  (bist_data[1]),
    .b_bist_bm   (bist_mask[1])
  );

  sram_512x32 u_e2 (
    .clk         (dec_clk),
    .a_men       (func_a_men[2]),
    .a_wen       (1'b1),
    .a_ren       (1'b0),
    .a_addr      (e_write_addr),
    .a_din       (e_din[95:64]),
    .a_bm        ('1),
    .a_dout      (e_a_dout[95:64]),
    .b_men       (func_b_men[2]),
    .b_wen       (1'b0),
    .b_ren       (1'b1),
    .b_addr      (e_read_addr),
    .b_din       ('0),
    .b_bm        ('1),
    .b_dout      (e_b_dout[95:64]),
    .a_bist_en   (bist_enable[2]),
    .a_bist_men  (bist_a_men[2]),
    .a_bist_wen  (bist_a_wen[2]),
    .a_bist_ren  (bist_a_ren[2]),
    .a_bist_addr (bist_addr[2]),
    .a_bist_din  (bist_data[2]),
    .a_bist_bm   (bist_mask[2]),
    .b_bist_en   (bist_enable[2]),
    .b_bist_men  (bist_b_men[2]),
    .b_bist_wen  (bist_b_wen[2]),
    .b_bist_ren  (bist_b_ren[2]),
    .b_bist_addr (bist_addr[2]),
    .b_bist_din  (bist_data[2]),
    .b_bist_bm   (bist_mask[2])
  );

  // Channel LLRs
  sram_256x32 u_l (
    .clk         (dec_clk),
    .a_men       (func_a_men[3]),
    .a_wen       (1'b1),
    .a_ren       (1'b0),
    .a_addr      (l_a_addr),
    .a_din       (l_a_din),
    .a_bm        ('1),
    .a_dout      (l_a_dout),
    .b_men       (func_b_men[3]),
    .b_wen       (1'b0),
    .b_ren       (1'b1),
    .b_addr      (l_read_addr),
    .b_din       ('0),
    .b_bm        ('1),
    .b_dout      (l_b_dout),
    .a_bist_en   (bist_enable[3]),
    .a_bist_men  (bist_a_men[3]),
    .a_bist_wen  (bist_a_wen[3]),
    .a_bist_ren  (bist_a_ren[3]),
    .a_bist_addr (bist_addr[3][7:0]),
    .a_bist_din  (bist_data[3]),
    .a_bist_bm   (bist_mask[3]),
    .b_bist_en   (bist_enable[3]),
    .b_bist_men  (bist_b_men[3]),
    .b_bist_wen  (bist_b_wen[3]),
    .b_bist_ren  (bist_b_ren[3]),
    .b_bist_addr (bist_addr[3][7:0]),
    .b_bist_din  (bist_data[3]),
    .b_bist_bm   (bist_mask[3])
  );

  // Decided bits
  sram_256x32 u_d (
    .clk         (dec_clk),
    .a_men       (func_a_men[4]),
    .a_wen       (1'b1),
    .a_ren       (1'b0),
    .a_addr      (d_a_addr),
    .a_din       (d_a_din),
    .a_bm        ('1),
    .a_dout      (d_a_dout),
    .b_men       (func_b_men[4]),
    .b_wen       (1'b0),
    .b_ren       (1'b1),
    .b_addr      (d_b_addr),
    .b_din       ('0),
    .b_bm        ('1),
    .b_dout      (d_b_dout),
    .a_bist_en   (bist_enable[4]),
    .a_bist_men  (bist_a_men[4]),
    .a_bist_wen  (bist_a_wen[4]),
    .a_bist_ren  (bist_a_ren[4]),
    .a_bist_addr (bist_addr[4][7:0]),
    .a_bist_din  (bist_data[4]),
    .a_bist_bm   (bist_mask[4]),
    .b_bist_en   (bist_enable[4]),
    .b_bist_men  (bist_b_men[4]),
    .b_bist_wen  (bist_b_wen[4]),
    .b_bist_ren  (bist_b_ren[4]),
    .b_bist_addr (bist_addr[4][7:0]),
    .b_bist_din  (bist_data[4]),
    .b_bist_bm   (bist_mask[4])
  );

  // ==========================================================================
  // BIST collars
  // ==========================================================================

  // The request is registered at the port, because it enables clock gates
  // whose clock arrives near the root of the tree. The command is registered
  // with it, so that the collars see both in step, one cycle late.
  logic        bist_request;
  logic [13:0] bist_command;

  always_ff @(posedge dec_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_request <= 1'b0;
      bist_command <= '0;
    end else begin
      bist_request <= bist_en;
      bist_command <= bist_cmd;
    end
  end

  logic [4:0]  hold;
  logic [4:0][31:0] a_dout;
  logic [4:0][31:0] b_word;

  assign a_dout[0] = e_a_dout[31:0];
  assign a_dout[1] = e_a_dout[63:32];
  assign a_dout[2] = e_a_dout[95:64];
  assign a_dout[3] = l_a_dout;
  assign a_dout[4] = d_a_dout;
  assign b_word[0] = e_word[31:0];
  assign b_word[1] = e_word[63:32];
  assign b_word[2] = e_word[95:64];
  assign b_word[3] = l_b_word;
  assign b_word[4] = d_b_word;

  for (genvar m = 0; m < 5; m++) begin : g_collar
    localparam int ADDR_BITS = (m < 3) ? 9 : 8;

    logic [ADDR_BITS-1:0] address;

    bist_collar #(
      .ADDR_BITS (ADDR_BITS)
    ) u_collar (
      .clk         (dec_clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .bist_en     (bist_request),
      .bist_cmd    (bist_command),
      .hold        (hold[m]),
      .bist_enable (bist_enable[m]),
      .a_men       (bist_a_men[m]),
      .a_wen       (bist_a_wen[m]),
      .a_ren       (bist_a_ren[m]),
      .b_men       (bist_b_men[m]),
      .b_wen       (bist_b_wen[m]),
      .b_ren       (bist_b_ren[m]),
      .address     (address),
      .data        (bist_data[m]),
      .mask        (bist_mask[m]),
      .a_dout      (a_dout[m]),
      .b_word      (b_word[m]),
      .fail        (bist_fail[m])
    );

    assign bist_addr[m] = 9'(address);
  end

  assign e0_hold = hold[0];
  assign e1_hold = hold[1];
  assign e2_hold = hold[2];
  assign l_hold  = hold[3];
  assign d_hold  = hold[4];

  // ==========================================================================
  // Loader
  // ==========================================================================

  logic       load_write;
  logic [5:0] load_write_group;
  logic [15:0][6:0] load_write_data;
  logic [15:0][3:0] llr_q;
  logic [15:0][3:0] llr_q_prev;
  logic [15:0][3:0] llr_b;

  llr_load u_load (
    .clk             (dec_clk),
    .rst_n           (rst_n),
    .read_clk        (path_clk),
    .scan_en         (scan_en),
    .ld_valid        (ld_valid),
    .ld_sof          (ld_sof),
    .ld_data         (ld_data),
    .open            (open),
    .frame_start     (frame_start),
    .load_done       (load_done),
    .l_a_men         (l_a_men),
    .l_a_addr        (l_a_addr),
    .l_a_din         (l_a_din),
    .app_write       (load_write),
    .app_write_group (load_write_group),
    .app_write_data  (load_write_data),
    .l_b_dout        (l_b_dout),
    .l_b_word        (l_b_word),
    .stage_enable    (stage_enable),
    .stage_select    (stage_select),
    .stage_shift     (stage_shift),
    .llr_q           (llr_q),
    .llr_q_prev      (llr_q_prev),
    .llr_b           (llr_b)
  );

  // ==========================================================================
  // Read path: pin flops, APP array and variable units
  // ==========================================================================

  // No logic between the macro outputs and these flops
  always_ff @(posedge path_clk) begin
    e_word <= e_b_dout;
  end

  logic [15:0][6:0] app_read;
  wire  [15:0][6:0] app_new;
  logic [15:0][6:0] app_write_data;
  logic       app_write;
  logic [5:0] app_write_group;
  logic [15:0][5:0] message;
  wire  [15:0][6:0] to_lanes;
  wire  [15:0] flips;

  assign app_write       = load_write || decode_write;
  assign app_write_group = load_write ? load_write_group : decode_write_group;
  assign app_write_data  = load_write ? load_write_data : app_new;

  app_array u_app (
    .clk          (dec_clk),
    .read_clk     (path_clk),
    .scan_en      (scan_en),
    .read_group   (app_read_group),
    .read_data    (app_read),
    .write_enable (app_write),
    .write_group  (app_write_group),
    .write_data   (app_write_data)
  );

  for (genvar k = 0; k < 16; k++) begin : g_slot
    var_unit u_var (
      .clk              (path_clk),
      .flag_clk         (dec_clk),
      .rst_n            (rst_n),
      .stored           (e_word[6*k +: 6]),
      .app              (app_read[k]),
      .zero_next        (var_zero_next),
      .repetition_next  (var_rep_next),
      .pre_message_next (var_pre_message_next),
      .cross_out        (to_lanes[k]),
      .message          (message[k]),
      .app_new          (app_new[k]),
      .flip             (flips[k])
    );
  end

  assign flip = decode_write && (|flips);

  // ==========================================================================
  // Crossbar and lanes
  // ==========================================================================

  logic [15:0][6:0] lane_in;
  wire  [15:0][5:0] lane_out;
  logic [15:0][5:0] slot_out;
  wire  [15:0][5:0] boundary_fwd;
  wire  [15:0][5:0] boundary_bwd;
  wire  [15:0][5:0] pre_fwd;
  wire  [15:0][5:0] pre_bwd;
  wire  [15:0] q_last;
  wire  [15:0] lane_fail;

  xbar #(
    .WIDTH (7)
  ) u_xbar (
    .rotation  (cross_rotation),
    .slot_data (to_lanes),
    .lane_data (lane_in)
  );

  for (genvar l = 0; l < 16; l++) begin : g_lane
    // Known chain ends: check 0 starts from q(-1) = 0, p(0) from +31, and
    // the backward chains end in q(1023) and p(511) with nothing beyond
    localparam logic [5:0] KNOWN = 6'b011111;
    localparam logic       HEAD  = (l == 0);

    logic [5:0] boundary_fwd_in;
    logic [5:0] boundary_bwd_in;
    logic [5:0] pre_fwd_in;
    logic [5:0] pre_bwd_in;
    logic       q_last_in;

    if (l == 0) begin : g_head
      assign boundary_fwd_in = '0;
      assign pre_fwd_in      = KNOWN;
      assign q_last_in       = 1'b0;
    end else begin : g_body
      assign boundary_fwd_in = boundary_fwd[l - 1];
      assign pre_fwd_in      = pre_fwd[l - 1];
      assign q_last_in       = q_last[l - 1];
    end

    if (l == 15) begin : g_tail
      assign boundary_bwd_in = '0;
      assign pre_bwd_in      = '0;
    end else begin : g_rest
      assign boundary_bwd_in = boundary_bwd[l + 1];
      assign pre_bwd_in      = pre_bwd[l + 1];
    end

    lane u_lane (
      .clk               (lane_clk),
      .scan_en           (scan_en),
      .chain_head        (HEAD),
      .cross_in          (lane_in[l]),
      .in_chain          (in_chain),
      .in_rep            (in_rep),
      .in_slot           (in_slot),
      .in_pre_chain      (in_pre_chain),
      .in_pre_message    (in_pre_message),
      .forward           (lane_forward),
      .pos_first         (pos_first),
      .pos_last          (pos_last),
      .step_first        (step_first),
      .frame_clear       (frame_clear),
      .q_event           (q_event),
      .parity_event      (parity_event),
      .parity_pos_first  (parity_pos_first),
      .parity_step_first (parity_step_first),
      .parity_step_last  (parity_step_last),
      .end_event         (end_event),
      .pre_end_event     (pre_end_event),
      .out_rep           (out_rep),
    .out_chain         (out_chain),
      .out_slot          (out_slot),
      .llr_q             (llr_q[l]),
      .llr_q_prev        (llr_q_prev[l]),
      .llr_b             (llr_b[l]),
      .boundary_fwd_in   (boundary_fwd_in),
      .boundary_bwd_in   (boundary_bwd_in),
      .pre_fwd_in        (pre_fwd_in),
      .pre_bwd_in        (pre_bwd_in),
      .q_last_in         (q_last_in),
      .boundary_fwd_out  (boundary_fwd[l]),
      .boundary_bwd_out  (boundary_bwd[l]),
      .pre_fwd_out       (pre_fwd[l]),
      .pre_bwd_out       (pre_bwd[l]),
      .q_last_out        (q_last[l]),
      .parity_fail       (lane_fail[l]),
      .message_out       (lane_out[l])
    );
  end

  assign parity_fail = |lane_fail;

  xbar_inv #(
    .WIDTH (6)
  ) u_xbar_inv (
    .rotation  (return_rotation),
    .lane_data (lane_out),
    .slot_data (slot_out)
  );

  // Write data, one cycle before the write
  always_ff @(posedge path_clk) begin
    message <= slot_out;
  end

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      e_din[6*k +: 6] = message[k];
    end
  end

  // ==========================================================================
  // Output
  // ==========================================================================

  logic [15:0] pack_signs;

  for (genvar n = 0; n < 16; n++) begin : g_sign
    assign pack_signs[n] = app_read[n][6];
  end

  dec_out u_out (
    .clk         (dec_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .bist_active (d_hold),
    .pack_write  (pack_write),
    .pack_hold   (pack_hold),
    .pack_b_word (pack_b_word),
    .pack_word   (pack_word),
    .pack_signs  (pack_signs),
    .pack_last   (pack_last),
    .frame_fail  (frame_fail),
    .busy        (d_busy),
    .d_a_men     (d_a_men),
    .d_a_addr    (d_a_addr),
    .d_a_din     (d_a_din),
    .d_b_men     (d_b_men),
    .d_b_addr    (d_b_addr),
    .d_b_dout    (d_b_dout),
    .d_b_word    (d_b_word),
    .dq_ready    (dq_ready),
    .dq_valid    (dq_valid),
    .dq_last     (dq_last),
    .dq_fail     (dq_fail),
    .dq_data     (dq_data)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic [4:0] access;
  logic [7:0] read_history;
  logic [7:0][8:0] address_history;
  logic [4:0] previous_access;
  logic [4:0] previous_enable;

  assign access = func_a_men | func_b_men | bist_a_men | bist_b_men;

  always_ff @(posedge dec_clk) begin
    address_history <= {address_history[6:0], e_read_addr};
  end

  always @(posedge dec_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_history    <= '0;
      previous_access <= '0;
      previous_enable <= '0;
    end else begin
      // Every edge row is written back exactly eight cycles after its read
      assert (!func_a_men[0] || (read_history[7] && (address_history[7] == e_write_addr)));

      // The macros have no conflict logic for one address on both ports
      assert (!(func_a_men[0] && func_b_men[0] && (e_write_addr == e_read_addr)));
      assert (!(func_a_men[3] && func_b_men[3] && (l_a_addr == l_read_addr)));
      assert (!(func_a_men[4] && func_b_men[4] && (d_a_addr == d_b_addr)));

      // No access in the cycle before or after a BIST_EN change
      assert (((bist_enable ^ previous_enable) & (access | previous_access)) == '0);

      read_history    <= {read_history[6:0], func_b_men[0]};
      previous_access <= access;
      previous_enable <= bist_enable;
    end
  end

endmodule
