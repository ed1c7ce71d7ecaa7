// ----------------------------------------------------------------------------
// sched_write_group.sv
// Row scheduler against a copy with unreset write group
// ----------------------------------------------------------------------------
module sched_write_group (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] cfg_max_iter,
  input logic       cfg_early_stop,
  input logic       frame_start,
  input logic       load_done,
  input logic       d_busy,
  input logic       parity_fail,
  input logic       flip
);

  logic       real_open;
  logic       real_ld_ready;
  logic       real_idle;
  logic       real_e_read;
  logic [8:0] real_e_read_addr;
  logic       real_e_write;
  logic [8:0] real_e_write_addr;
  logic [5:0] real_app_read_group;
  logic       real_app_write;
  logic [5:0] real_app_write_group;
  logic       real_var_zero_next;
  logic       real_var_rep_next;
  logic       real_var_pre_message_next;
  logic [3:0] real_cross_rotation;
  logic [3:0] real_return_rotation;
  logic       real_lane_forward;
  logic       real_in_chain;
  logic       real_in_rep;
  logic [1:0] real_in_slot;
  logic       real_in_pre_chain;
  logic       real_in_pre_message;
  logic       real_pos_first;
  logic       real_pos_last;
  logic       real_step_first;
  logic       real_frame_clear;
  logic       real_q_event;
  logic       real_parity_event;
  logic       real_parity_pos_first;
  logic       real_parity_step_first;
  logic       real_parity_step_last;
  logic       real_end_event;
  logic       real_pre_end_event;
  logic       real_out_rep;
  logic       real_out_chain;
  logic [1:0] real_out_slot;
  logic       real_l_read;
  logic [7:0] real_l_read_addr;
  logic       real_stage_enable;
  logic [1:0] real_stage_select;
  logic       real_stage_shift;
  logic       real_pack_write;
  logic       real_pack_hold;
  logic       real_pack_b_word;
  logic [5:0] real_pack_word;
  logic       real_pack_last;
  logic       real_frame_fail;
  logic       real_lane_on;
  logic       real_path_on;

  logic       mutant_open;
  logic       mutant_ld_ready;
  logic       mutant_idle;
  logic       mutant_e_read;
  logic [8:0] mutant_e_read_addr;
  logic       mutant_e_write;
  logic [8:0] mutant_e_write_addr;
  logic [5:0] mutant_app_read_group;
  logic       mutant_app_write;
  logic [5:0] mutant_app_write_group;
  logic       mutant_var_zero_next;
  logic       mutant_var_rep_next;
  logic       mutant_var_pre_message_next;
  logic [3:0] mutant_cross_rotation;
  logic [3:0] mutant_return_rotation;
  logic       mutant_lane_forward;
  logic       mutant_in_chain;
  logic       mutant_in_rep;
  logic [1:0] mutant_in_slot;
  logic       mutant_in_pre_chain;
  logic       mutant_in_pre_message;
  logic       mutant_pos_first;
  logic       mutant_pos_last;
  logic       mutant_step_first;
  logic       mutant_frame_clear;
  logic       mutant_q_event;
  logic       mutant_parity_event;
  logic       mutant_parity_pos_first;
  logic       mutant_parity_step_first;
  logic       mutant_parity_step_last;
  logic       mutant_end_event;
  logic       mutant_pre_end_event;
  logic       mutant_out_rep;
  logic       mutant_out_chain;
  logic [1:0] mutant_out_slot;
  logic       mutant_l_read;
  logic [7:0] mutant_l_read_addr;
  logic       mutant_stage_enable;
  logic [1:0] mutant_stage_select;
  logic       mutant_stage_shift;
  logic       mutant_pack_write;
  logic       mutant_pack_hold;
  logic       mutant_pack_b_word;
  logic [5:0] mutant_pack_word;
  logic       mutant_pack_last;
  logic       mutant_frame_fail;
  logic       mutant_lane_on;
  logic       mutant_path_on;

  // Real and mutated scheduler on the same inputs
  layer_sched u_real (
    .clk                  (clk),
    .rst_n                (rst_n),
    .cfg_max_iter         (cfg_max_iter),
    .cfg_early_stop       (cfg_early_stop),
    .frame_start          (frame_start),
    .load_done            (load_done),
    .d_busy               (d_busy),
    .open                 (real_open),
    .ld_ready             (real_ld_ready),
    .idle                 (real_idle),
    .parity_fail          (parity_fail),
    .flip                 (flip),
    .e_read               (real_e_read),
    .e_read_addr          (real_e_read_addr),
    .e_write              (real_e_write),
    .e_write_addr         (real_e_write_addr),
    .app_read_group       (real_app_read_group),
    .app_write            (real_app_write),
    .app_write_group      (real_app_write_group),
    .var_zero_next        (real_var_zero_next),
    .var_rep_next         (real_var_rep_next),
    .var_pre_message_next (real_var_pre_message_next),
    .cross_rotation       (real_cross_rotation),
    .return_rotation      (real_return_rotation),
    .lane_forward         (real_lane_forward),
    .in_chain             (real_in_chain),
    .in_rep               (real_in_rep),
    .in_slot              (real_in_slot),
    .in_pre_chain         (real_in_pre_chain),
    .in_pre_message       (real_in_pre_message),
    .pos_first            (real_pos_first),
    .pos_last             (real_pos_last),
    .step_first           (real_step_first),
    .frame_clear          (real_frame_clear),
    .q_event              (real_q_event),
    .parity_event         (real_parity_event),
    .parity_pos_first     (real_parity_pos_first),
    .parity_step_first    (real_parity_step_first),
    .parity_step_last     (real_parity_step_last),
    .end_event            (real_end_event),
    .pre_end_event        (real_pre_end_event),
    .out_rep              (real_out_rep),
    .out_chain            (real_out_chain),
    .out_slot             (real_out_slot),
    .l_read               (real_l_read),
    .l_read_addr          (real_l_read_addr),
    .stage_enable         (real_stage_enable),
    .stage_select         (real_stage_select),
    .stage_shift          (real_stage_shift),
    .pack_write           (real_pack_write),
    .pack_hold            (real_pack_hold),
    .pack_b_word          (real_pack_b_word),
    .pack_word            (real_pack_word),
    .pack_last            (real_pack_last),
    .frame_fail           (real_frame_fail),
    .lane_on              (real_lane_on),
    .path_on              (real_path_on)
  );

  layer_sched_mutant u_mutant (
    .clk                  (clk),
    .rst_n                (rst_n),
    .cfg_max_iter         (cfg_max_iter),
    .cfg_early_stop       (cfg_early_stop),
    .frame_start          (frame_start),
    .load_done            (load_done),
    .d_busy               (d_busy),
    .open                 (mutant_open),
    .ld_ready             (mutant_ld_ready),
    .idle                 (mutant_idle),
    .parity_fail          (parity_fail),
    .flip                 (flip),
    .e_read               (mutant_e_read),
    .e_read_addr          (mutant_e_read_addr),
    .e_write              (mutant_e_write),
    .e_write_addr         (mutant_e_write_addr),
    .app_read_group       (mutant_app_read_group),
    .app_write            (mutant_app_write),
    .app_write_group      (mutant_app_write_group),
    .var_zero_next        (mutant_var_zero_next),
    .var_rep_next         (mutant_var_rep_next),
    .var_pre_message_next (mutant_var_pre_message_next),
    .cross_rotation       (mutant_cross_rotation),
    .return_rotation      (mutant_return_rotation),
    .lane_forward         (mutant_lane_forward),
    .in_chain             (mutant_in_chain),
    .in_rep               (mutant_in_rep),
    .in_slot              (mutant_in_slot),
    .in_pre_chain         (mutant_in_pre_chain),
    .in_pre_message       (mutant_in_pre_message),
    .pos_first            (mutant_pos_first),
    .pos_last             (mutant_pos_last),
    .step_first           (mutant_step_first),
    .frame_clear          (mutant_frame_clear),
    .q_event              (mutant_q_event),
    .parity_event         (mutant_parity_event),
    .parity_pos_first     (mutant_parity_pos_first),
    .parity_step_first    (mutant_parity_step_first),
    .parity_step_last     (mutant_parity_step_last),
    .end_event            (mutant_end_event),
    .pre_end_event        (mutant_pre_end_event),
    .out_rep              (mutant_out_rep),
    .out_chain            (mutant_out_chain),
    .out_slot             (mutant_out_slot),
    .l_read               (mutant_l_read),
    .l_read_addr          (mutant_l_read_addr),
    .stage_enable         (mutant_stage_enable),
    .stage_select         (mutant_stage_select),
    .stage_shift          (mutant_stage_shift),
    .pack_write           (mutant_pack_write),
    .pack_hold            (mutant_pack_hold),
    .pack_b_word          (mutant_pack_b_word),
    .pack_word            (mutant_pack_word),
    .pack_last            (mutant_pack_last),
    .frame_fail           (mutant_frame_fail),
    .lane_on              (mutant_lane_on),
    .path_on              (mutant_path_on)
  );

  // Solver steps
  logic first;

  global_first u_first (
    .first (first)
  );

  // Both copies start from one state
  always_comb begin
    if (first) begin
      assume (u_mutant.app_read_group == u_real.app_read_group);
      assume (u_mutant.cfg_early_stop_pin == u_real.cfg_early_stop_pin);
      assume (u_mutant.cfg_max_iter_pin == u_real.cfg_max_iter_pin);
      assume (u_mutant.count == u_real.count);
      assume (u_mutant.early_stop == u_real.early_stop);
      assume (u_mutant.ended == u_real.ended);
      assume (u_mutant.finishing == u_real.finishing);
      assume (u_mutant.flag == u_real.flag);
      assume (u_mutant.forward == u_real.forward);
      assume (u_mutant.frame_fail == u_real.frame_fail);
      assume (u_mutant.idle == u_real.idle);
      assume (u_mutant.inner_row == u_real.inner_row);
      assume (u_mutant.inner_step == u_real.inner_step);
      assume (u_mutant.issued == u_real.issued);
      assume (u_mutant.issued_valid == u_real.issued_valid);
      assume (u_mutant.iter_count == u_real.iter_count);
      assume (u_mutant.l_issue == u_real.l_issue);
      assume (u_mutant.l_pre_row == u_real.l_pre_row);
      assume (u_mutant.l_pre_step == u_real.l_pre_step);
      assume (u_mutant.l_read == u_real.l_read);
      assume (u_mutant.l_read_addr == u_real.l_read_addr);
      assume (u_mutant.l_row == u_real.l_row);
      assume (u_mutant.l_stages == u_real.l_stages);
      assume (u_mutant.l_step == u_real.l_step);
      assume (u_mutant.ld_ready == u_real.ld_ready);
      assume (u_mutant.max_iter == u_real.max_iter);
      assume (u_mutant.pack_count == u_real.pack_count);
      assume (u_mutant.pack_stages == u_real.pack_stages);
      assume (u_mutant.pre_row == u_real.pre_row);
      assume (u_mutant.pre_step == u_real.pre_step);
      assume (u_mutant.prestart == u_real.prestart);
      assume (u_mutant.rows == u_real.rows);
      assume (u_mutant.state == u_real.state);
      assume (u_mutant.valid == u_real.valid);
      assume (u_mutant.group_unreset == u_real.rows[7].group);
    end
  end

  // The scheduler's registers stay equal, and the extra group register
  // equals the last row's group while that row is valid. These make the
  // proof inductive.
  always_comb begin
    assert (u_mutant.app_read_group == u_real.app_read_group);
    assert (u_mutant.cfg_early_stop_pin == u_real.cfg_early_stop_pin);
    assert (u_mutant.cfg_max_iter_pin == u_real.cfg_max_iter_pin);
    assert (u_mutant.count == u_real.count);
    assert (u_mutant.early_stop == u_real.early_stop);
    assert (u_mutant.ended == u_real.ended);
    assert (u_mutant.finishing == u_real.finishing);
    assert (u_mutant.flag == u_real.flag);
    assert (u_mutant.forward == u_real.forward);
    assert (u_mutant.frame_fail == u_real.frame_fail);
    assert (u_mutant.idle == u_real.idle);
    assert (u_mutant.inner_row == u_real.inner_row);
    assert (u_mutant.inner_step == u_real.inner_step);
    assert (u_mutant.issued == u_real.issued);
    assert (u_mutant.issued_valid == u_real.issued_valid);
    assert (u_mutant.iter_count == u_real.iter_count);
    assert (u_mutant.l_issue == u_real.l_issue);
    assert (u_mutant.l_pre_row == u_real.l_pre_row);
    assert (u_mutant.l_pre_step == u_real.l_pre_step);
    assert (u_mutant.l_read == u_real.l_read);
    assert (u_mutant.l_read_addr == u_real.l_read_addr);
    assert (u_mutant.l_row == u_real.l_row);
    assert (u_mutant.l_stages == u_real.l_stages);
    assert (u_mutant.l_step == u_real.l_step);
    assert (u_mutant.ld_ready == u_real.ld_ready);
    assert (u_mutant.max_iter == u_real.max_iter);
    assert (u_mutant.pack_count == u_real.pack_count);
    assert (u_mutant.pack_stages == u_real.pack_stages);
    assert (u_mutant.pre_row == u_real.pre_row);
    assert (u_mutant.pre_step == u_real.pre_step);
    assert (u_mutant.prestart == u_real.prestart);
    assert (u_mutant.rows == u_real.rows);
    assert (u_mutant.state == u_real.state);
    assert (u_mutant.valid == u_real.valid);
    assert (!u_real.valid[7] || (u_mutant.group_unreset == u_real.rows[7].group));
  end

  // Every other output is equal, and the write group wherever a write
  // enables it
  always_comb begin
    assert ({real_open, real_ld_ready, real_idle, real_e_read, real_e_read_addr, real_e_write,
             real_e_write_addr, real_app_read_group, real_app_write, real_var_zero_next,
             real_var_rep_next, real_var_pre_message_next, real_cross_rotation,
             real_return_rotation, real_lane_forward, real_in_chain, real_in_rep, real_in_slot,
             real_in_pre_chain, real_in_pre_message, real_pos_first, real_pos_last,
             real_step_first, real_frame_clear, real_q_event, real_parity_event,
             real_parity_pos_first, real_parity_step_first, real_parity_step_last,
             real_end_event, real_pre_end_event, real_out_rep, real_out_chain, real_out_slot,
             real_l_read, real_l_read_addr, real_stage_enable, real_stage_select,
             real_stage_shift, real_pack_write, real_pack_hold, real_pack_b_word, real_pack_word,
             real_pack_last, real_frame_fail, real_lane_on, real_path_on}
            == {mutant_open, mutant_ld_ready, mutant_idle, mutant_e_read, mutant_e_read_addr,
                mutant_e_write, mutant_e_write_addr, mutant_app_read_group, mutant_app_write,
                mutant_var_zero_next, mutant_var_rep_next, mutant_var_pre_message_next,
                mutant_cross_rotation, mutant_return_rotation, mutant_lane_forward,
                mutant_in_chain, mutant_in_rep, mutant_in_slot, mutant_in_pre_chain,
                mutant_in_pre_message, mutant_pos_first, mutant_pos_last, mutant_step_first,
                mutant_frame_clear, mutant_q_event, mutant_parity_event, mutant_parity_pos_first,
                mutant_parity_step_first, mutant_parity_step_last, mutant_end_event,
                mutant_pre_end_event, mutant_out_rep, mutant_out_chain, mutant_out_slot,
                mutant_l_read, mutant_l_read_addr, mutant_stage_enable, mutant_stage_select,
                mutant_stage_shift, mutant_pack_write, mutant_pack_hold, mutant_pack_b_word,
                mutant_pack_word, mutant_pack_last, mutant_frame_fail, mutant_lane_on,
                mutant_path_on});
    assert (!real_app_write || (real_app_write_group == mutant_app_write_group));
  end

  // A row writes its APP group
  always_comb begin
    cover (real_app_write);
  end

  // The fault task asks for the group in every cycle, which the mutation
  // does change after a reset
`ifdef GROUP_ALWAYS
  always_comb begin
    group_always : assert (real_app_write_group == mutant_app_write_group);
  end
`endif

endmodule
