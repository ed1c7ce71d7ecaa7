// ----------------------------------------------------------------------------
// layer_sched.sv
// Frame control, iteration schedule and row pipeline control
// ----------------------------------------------------------------------------
module layer_sched (
  input  logic       clk,
  input  logic       rst_n,

  // Configuration, sampled with the load beats
  input  logic [3:0] cfg_max_iter,
  input  logic       cfg_early_stop,

  // Frame events
  input  logic       frame_start,
  input  logic       load_done,
  input  logic       d_busy,
  output logic       open,
  output logic       ld_ready,
  output logic       idle,

  // Iteration events
  input  logic       parity_fail,
  input  logic       flip,

  // Edge memory
  output logic       e_read,
  output logic [8:0] e_read_addr,
  output logic       e_write,
  output logic [8:0] e_write_addr,

  // APP array
  output logic [5:0] app_read_group,
  output logic       app_write,
  output logic [5:0] app_write_group,

  // Variable units and crossbar, flags one stage ahead
  output logic       var_zero_next,
  output logic       var_rep_next,
  output logic       var_pre_message_next,
  output logic [3:0] cross_rotation,
  output logic [3:0] return_rotation,

  // Lanes
  output logic       lane_forward,
  output logic       in_chain,
  output logic       in_rep,
  output logic [1:0] in_slot,
  output logic       in_pre_chain,
  output logic       in_pre_message,
  output logic       pos_first,
  output logic       pos_last,
  output logic       step_first,
  output logic       frame_clear,
  output logic       q_event,
  output logic       parity_event,
  output logic       parity_pos_first,
  output logic       parity_step_first,
  output logic       parity_step_last,
  output logic       end_event,
  output logic       pre_end_event,
  output logic       out_rep,
  output logic       out_chain,
  output logic [1:0] out_slot,

  // Channel LLR reads
  output logic       l_read,
  output logic [7:0] l_read_addr,
  output logic       stage_enable,
  output logic [1:0] stage_select,
  output logic       stage_shift,

  // Packing
  output logic       pack_write,
  output logic       pack_hold,
  output logic       pack_b_word,
  output logic [5:0] pack_word,
  output logic       pack_last,
  output logic       frame_fail,

  // Clock enables
  output logic       lane_on,
  output logic       path_on
);

  localparam logic [8:0] INNER_END   = 9'd320;
  localparam logic [8:0] PRE_START   = 9'd327;
  localparam logic [8:0] PRE_END     = 9'd390;
  localparam logic [8:0] LAST_CYCLE  = 9'd397;
  localparam logic [8:0] SNAPSHOT    = 9'd2;

  // Row kinds
  localparam logic [1:0] CHAIN       = 2'd0;
  localparam logic [1:0] REPETITION  = 2'd1;
  localparam logic [1:0] PRE_CHAIN   = 2'd2;
  localparam logic [1:0] PRE_MESSAGE = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    DECODE,
    PACK
  } state_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [1:0] slot;
    logic [8:0] address;
    logic [5:0] group;
    logic [3:0] rotation;
    logic       pos_first;
    logic       pos_last;
    logic       step_first;
    logic       step_last;
    logic       zero;
  } row_t;

  // ==========================================================================
  // Frame state
  // ==========================================================================

  state_t     state;
  logic [3:0] cfg_max_iter_pin;
  logic       cfg_early_stop_pin;
  logic [3:0] max_iter;
  logic       early_stop;

  // Sampled with the beat registers, so that they pair with ld_sof
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_max_iter_pin   <= '0;
      cfg_early_stop_pin <= 1'b0;
    end else begin
      cfg_max_iter_pin   <= cfg_max_iter;
      cfg_early_stop_pin <= cfg_early_stop;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      max_iter   <= '0;
      early_stop <= 1'b0;
    end else if (frame_start) begin
      max_iter   <= cfg_max_iter_pin;
      early_stop <= cfg_early_stop_pin;
    end
  end

  // ==========================================================================
  // Iteration counters
  // ==========================================================================

  logic [8:0] count;
  logic       prestart;
  logic       finishing;
  logic       ended;
  logic       forward;
  logic [3:0] iter_count;
  logic       flag;
  logic       last_iteration;
  logic       wrap;
  logic       snapshot;
  logic       converged;
  logic       stop;
  logic       decoding;

  // Counters of the current cycle: inner step and row, precoder step and row
  logic [5:0] inner_step;
  logic [2:0] inner_row;
  logic [4:0] pre_step;
  logic       pre_row;

  // Channel LLR reads run three cycles ahead of the inner rows
  logic [5:0] l_step;
  logic [2:0] l_row;
  logic [4:0] l_pre_step;
  logic       l_pre_row;

  assign decoding       = (state == DECODE);
  assign wrap           = (count == LAST_CYCLE);
  assign last_iteration = (iter_count + 4'd1 == max_iter) || (iter_count == 4'd14);
  assign snapshot       = decoding && ended && (count == SNAPSHOT);
  assign converged      = !flag;
  assign stop           = snapshot && (finishing || (early_stop && converged));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count      <= '0;
      prestart   <= 1'b0;
      finishing  <= 1'b0;
      ended      <= 1'b0;
      forward    <= 1'b0;
      iter_count <= '0;
      inner_step <= '0;
      inner_row  <= '0;
      pre_step   <= '0;
      pre_row    <= 1'b0;
      l_step     <= '0;
      l_row      <= '0;
      l_pre_step <= '0;
      l_pre_row  <= 1'b0;
    end else if (state == LOAD) begin
      // The first three cycles read the LLRs of the first step
      count      <= 9'd395;
      prestart   <= 1'b1;
      finishing  <= 1'b0;
      ended      <= 1'b0;
      forward    <= 1'b0;
      iter_count <= '0;
      l_step     <= '0;
      l_row      <= '0;
    end else if (decoding) begin
      count <= wrap ? 9'd0 : count + 9'd1;

      if (wrap) begin
        inner_row  <= '0;
        inner_step <= '0;
      end else if (inner_row == 3'd4) begin
        inner_row  <= '0;
        inner_step <= inner_step + 6'd1;
      end else begin
        inner_row <= inner_row + 3'd1;
      end

      if (count == PRE_START - 9'd1) begin
        pre_row  <= 1'b0;
        pre_step <= '0;
      end else begin
        pre_row  <= !pre_row;
        pre_step <= pre_step + 5'(pre_row);
      end

      if (count == LAST_CYCLE - 9'd3) begin
        l_row  <= '0;
        l_step <= '0;
      end else if (l_row == 3'd4) begin
        l_row  <= '0;
        l_step <= l_step + 6'd1;
      end else begin
        l_row <= l_row + 3'd1;
      end

      if (count == PRE_START - 9'd2) begin
        l_pre_row  <= 1'b0;
        l_pre_step <= '0;
      end else begin
        l_pre_row  <= !l_pre_row;
        l_pre_step <= l_pre_step + 5'(l_pre_row);
      end

      if (wrap) begin
        forward <= !forward;
        if (prestart) begin
          prestart <= 1'b0;
        end else begin
          ended      <= 1'b1;
          iter_count <= iter_count + 4'd1;
          finishing  <= finishing || last_iteration;
        end
      end else if (snapshot) begin
        ended <= 1'b0;
      end
    end
  end

  // Convergence of the iteration: no failed check and no changed decision.
  // The last write of an iteration lands in the second cycle of the next.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag <= 1'b0;
    end else if (state == LOAD || snapshot) begin
      flag <= 1'b0;
    end else begin
      flag <= flag || parity_fail || flip;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_fail <= 1'b0;
    end else if (stop) begin
      frame_fail <= !converged;
    end
  end

  // ==========================================================================
  // Frame sequence
  // ==========================================================================

  logic [6:0] pack_count;
  logic       packing;
  logic       pack_done;
  state_t     state_next;

  always_comb begin
    state_next = state;
    case (state)
      IDLE:    if (frame_start) state_next = LOAD;
      LOAD:    if (load_done) state_next = DECODE;
      DECODE:  if (stop) state_next = PACK;
      default: if (pack_done) state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= IDLE;
      ld_ready <= 1'b0;
      idle     <= 1'b0;
    end else begin
      state    <= state_next;
      ld_ready <= (state_next == IDLE);
      idle     <= (state == IDLE) && !d_busy;
    end
  end

  assign open        = (state == IDLE);
  assign lane_on     = decoding;
  assign path_on     = decoding || (state == PACK);
  assign frame_clear = decoding && prestart && (count == 9'd395);

  // ==========================================================================
  // Row issue
  // ==========================================================================

  row_t       issue_row;
  logic       issue_valid;
  logic [5:0] step;
  logic [4:0] column;
  logic [7:0] rom_address;
  logic [3:0] rom_rotation;
  logic       issuing;

  assign issuing = decoding && !prestart && !finishing;
  assign step    = forward ? inner_step : 6'd63 - inner_step;
  assign column  = forward ? pre_step : 5'd31 - pre_step;

  row_map_rom u_rom (
    .step     (step),
    .slot     (2'(inner_row - 3'd1)),
    .address  (rom_address),
    .rotation (rom_rotation)
  );

  always_comb begin
    issue_row            = '0;
    issue_valid          = 1'b0;
    issue_row.zero       = (iter_count == 4'd0);
    if (count < INNER_END) begin
      issue_valid          = issuing;
      issue_row.pos_first  = (inner_step == 6'd0);
      issue_row.pos_last   = (inner_step == 6'd63);
      issue_row.step_first = (step == 6'd0);
      issue_row.step_last  = (step == 6'd63);
      if (inner_row == 3'd0) begin
        issue_row.kind    = CHAIN;
        issue_row.address = 9'd256 + 9'(step);
      end else begin
        issue_row.kind     = REPETITION;
        issue_row.slot     = 2'(inner_row - 3'd1);
        issue_row.address  = {1'b0, rom_address};
        issue_row.group    = rom_address[7:2];
        issue_row.rotation = rom_rotation;
      end
    end else if (count >= PRE_START && count <= PRE_END) begin
      issue_valid         = issuing;
      issue_row.pos_first = (pre_step == 5'd0);
      issue_row.pos_last  = (pre_step == 5'd31);
      if (!pre_row) begin
        issue_row.kind    = PRE_CHAIN;
        issue_row.address = 9'd320 + 9'(column);
      end else begin
        issue_row.kind    = PRE_MESSAGE;
        issue_row.address = 9'd352 + 9'(column);
        issue_row.group   = 6'd32 + 6'(column);
      end
    end
  end

  // ==========================================================================
  // Row pipeline
  // ==========================================================================

  // Stage n holds the row read at edge t in the cycle after edge t + n; the
  // issue register drives the read address before edge t. A stop clears
  // every row in flight before its first write.
  row_t       issued;
  logic       issued_valid;
  row_t [7:0] rows;
  logic [7:0] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued       <= '0;
      issued_valid <= 1'b0;
      rows         <= '0;
      valid        <= '0;
    end else begin
      issued       <= issue_row;
      issued_valid <= issue_valid && !stop;
      rows         <= {rows[6:0], issued};
      valid        <= {valid[6:0], issued_valid} & {8{!stop}};
    end
  end

  assign e_read      = issued_valid;
  assign e_read_addr = issued.address;

  // Stage 1: variable units and crossbar
  // Each variable unit registers its own copy of the stage-1 flags, so the
  // flags leave here from stage 0
  assign var_zero_next        = rows[0].zero;
  assign var_rep_next         = rows[0].kind == REPETITION;
  assign var_pre_message_next = rows[0].kind == PRE_MESSAGE;
  assign cross_rotation       = rows[1].rotation;

  // Stage 2: lane input
  assign lane_forward   = forward;
  assign in_chain       = valid[2] && (rows[2].kind == CHAIN);
  assign in_rep         = valid[2] && (rows[2].kind == REPETITION);
  assign in_slot        = rows[2].slot;
  assign in_pre_chain   = valid[2] && (rows[2].kind == PRE_CHAIN);
  assign in_pre_message = valid[2] && (rows[2].kind == PRE_MESSAGE);
  assign pos_first      = rows[2].pos_first;
  assign pos_last       = rows[2].pos_last;
  assign step_first     = rows[2].step_first;

  // Stages 3 to 5: events after the last input of a check
  assign q_event           = valid[3] && (rows[3].kind == REPETITION) && (rows[3].slot == 2'd3);
  assign pre_end_event     = valid[3] && (rows[3].kind == PRE_MESSAGE) && rows[3].pos_last && !forward;
  assign parity_event      = valid[4] && (rows[4].kind == REPETITION) && (rows[4].slot == 2'd3);
  assign parity_pos_first  = rows[4].pos_first;
  assign parity_step_first = rows[4].step_first;
  assign parity_step_last  = rows[4].step_last;
  assign end_event         = valid[5] && (rows[5].kind == REPETITION) && (rows[5].slot == 2'd3)
                             && rows[5].pos_last;
  assign out_rep           = rows[5].kind == REPETITION;
  assign out_chain         = rows[5].kind == CHAIN;
  assign out_slot          = rows[5].slot;

  // Stage 6: inverse crossbar; stage 7: write port
  assign return_rotation = rows[6].rotation;
  assign e_write         = valid[7];
  assign e_write_addr    = rows[7].address;
  assign app_write       = valid[7] && ((rows[7].kind == REPETITION) || (rows[7].kind == PRE_MESSAGE));
  assign app_write_group = rows[7].group;

  // ==========================================================================
  // Channel LLR reads
  // ==========================================================================

  // Step k of the inner layer reads its own column in cycles 5k - 3 and
  // 5k - 2 and the column before in 5k - 1 and 5k. The first step of an
  // iteration is read at the end of the one before, in its direction.
  logic       l_inner;
  logic       l_forward;
  logic [5:0] l_column;
  logic [5:0] l_previous;
  logic [4:0] l_pre_column;
  logic       l_pre;

  typedef struct packed {
    logic       valid;
    logic [1:0] select;
    logic       shift;
  } stage_t;

  stage_t l_issue;
  stage_t l_issue_next;
  stage_t [1:0] l_stages;

  assign l_inner      = decoding && (count <= 9'd316 || count >= LAST_CYCLE - 9'd2) && (l_row != 3'd4);
  assign l_forward    = (count >= LAST_CYCLE - 9'd2) ? !forward : forward;
  assign l_column     = l_forward ? l_step : 6'd63 - l_step;
  assign l_previous   = l_column - 6'd1;
  assign l_pre        = decoding && (count >= PRE_START - 9'd1) && (count <= PRE_END - 9'd1);
  assign l_pre_column = forward ? l_pre_step : 5'd31 - l_pre_step;

  logic [7:0] l_address;

  always_comb begin
    l_issue_next.valid = l_inner || l_pre;
    l_issue_next.shift = (l_column == 6'd0);
    if (l_pre) begin
      l_address           = {2'b10, l_pre_column, l_pre_row};
      l_issue_next.select = {1'b0, l_pre_row};
    end else begin
      l_address           = {1'b0, l_row[1] ? l_previous : l_column, l_row[0]};
      l_issue_next.select = l_row[1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l_read      <= 1'b0;
      l_read_addr <= '0;
      l_issue     <= '0;
      l_stages    <= '0;
    end else begin
      l_read      <= l_issue_next.valid;
      l_read_addr <= l_address;
      l_issue     <= l_issue_next;
      l_stages    <= {l_stages[0], l_issue};
    end
  end

  assign stage_enable = l_stages[1].valid;
  assign stage_select = l_stages[1].select;
  assign stage_shift  = l_stages[1].shift;

  // ==========================================================================
  // APP group read select and packing
  // ==========================================================================

  // Pack order: groups 0 to 31 to D words 0 to 31, then group 63, then
  // groups 32 to 63 to D words 32 to 63
  typedef struct packed {
    logic       write;
    logic       hold;
    logic       b_word;
    logic [5:0] word;
    logic       last;
  } pack_t;

  pack_t pack_issue;
  pack_t [1:0] pack_stages;
  logic [5:0] pack_group;

  assign packing   = (state == PACK) && !d_busy && (pack_count <= 7'd64);
  assign pack_done = (state == PACK) && pack_stages[1].last;

  always_comb begin
    pack_issue        = '0;
    pack_issue.write  = packing && (pack_count != 7'd32);
    pack_issue.hold   = packing && (pack_count == 7'd32);
    pack_issue.b_word = packing && (pack_count > 7'd32);
    pack_issue.word   = (pack_count > 7'd32) ? 6'(pack_count - 7'd1) : pack_count[5:0];
    pack_issue.last   = packing && (pack_count == 7'd64);
    if (pack_count < 7'd32) begin
      pack_group = pack_count[5:0];
    end else if (pack_count == 7'd32) begin
      pack_group = 6'd63;
    end else begin
      pack_group = 6'(pack_count - 7'd1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_count     <= '0;
      pack_stages    <= '0;
      app_read_group <= '0;
    end else begin
      if (state != PACK) begin
        pack_count <= '0;
      end else if (packing) begin
        pack_count <= pack_count + 7'd1;
      end
      pack_stages    <= {pack_stages[0], pack_issue};
      app_read_group <= (state == PACK) ? pack_group : issued.group;
    end
  end

  assign pack_write  = pack_stages[1].write;
  assign pack_hold   = pack_stages[1].hold;
  assign pack_b_word = pack_stages[1].b_word;
  assign pack_word   = pack_stages[1].word;
  assign pack_last   = pack_stages[1].last;

endmodule
