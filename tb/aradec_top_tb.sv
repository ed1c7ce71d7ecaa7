// ----------------------------------------------------------------------------
// aradec_top_tb.sv
// Self-checking testbench of the decoder top
// ----------------------------------------------------------------------------
module aradec_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  // Clocks and port timing
  localparam real HCLK_PERIOD  = 20.833;
  localparam real HCLK_HIGH    = 10.416;
  localparam real TCK_PERIOD   = 50.0;
  localparam real DRIVE_SKEW   = 1.0;
  localparam real SAMPLE_LEAD  = 0.2;
  localparam real RESET_LENGTH = 200.0;

  // Frame sizes
  localparam int BEATS_IN  = 1024;
  localparam int BEATS_OUT = 64;

  // Last input beat to first output beat
  localparam int LATENCY_BASE     = 85;
  localparam int ITERATION_CYCLES = 398;

  // Symbol frames of the reference cases, stored back to back
  localparam int SYM_CLEAN    = 0;
  localparam int SYM_NOISE    = 8;
  localparam int SYM_MIXED    = 16;
  localparam int SYM_R1       = 32;
  localparam int SYM_R2       = 33;
  localparam int SYM_BOUNDARY = 34;
  localparam int SYM_FRAMES   = 35;

  // Decoded frames of the reference cases, stored back to back
  localparam int OUT_CLEAN    = 0;
  localparam int OUT_NOISE    = 8;
  localparam int OUT_LIMIT5   = 16;
  localparam int OUT_MIXED    = 24;
  localparam int OUT_R1       = 40;
  localparam int OUT_R2       = 41;
  localparam int OUT_BOUNDARY = 42;
  localparam int OUT_FRAMES   = 43;

  // Registers and TAP
  localparam logic [31:0] ID_VALUE          = 32'h4152_4443;
  localparam logic [31:0] IDCODE_VALUE      = 32'h1A2D_C001;
  localparam logic [4:0]  CTRL_RESET        = 5'h1A;
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_FRAME_ERRORS = 12'h008;
  localparam logic [3:0]  IR_IDCODE         = 4'b0001;
  localparam logic [3:0]  IR_BIST_CTRL      = 4'b1000;
  localparam logic [3:0]  IR_BIST_STATUS    = 4'b1001;
  localparam logic [3:0]  IR_BYPASS         = 4'b1111;
  localparam logic [3:0]  IR_CAPTURE        = 4'b0101;
  localparam int          BIST_LIMIT        = 50000;

  // AHB transfer types
  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ    = 2'b11;

  // Output sink behaviour
  localparam int SINK_ALWAYS    = 0;
  localparam int SINK_RANDOM    = 1;
  localparam int SINK_BURSTY    = 2;
  localparam int SINK_STOP      = 3;
  localparam int SINK_HOLD_LAST = 4;

  // Frame records
  localparam int MAX_FRAMES = 1024;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic        dec_clk;
  logic        dec_rst_n;
  logic        sym_valid;
  logic        sym_sof;
  logic [7:0]  sym_data;
  logic        sym_ready;
  logic        out_ready;
  logic        out_valid;
  logic        out_last;
  logic        out_fail;
  logic [15:0] out_data;
  logic        hclk;
  logic        hresetn;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        tck;
  logic        trst_n;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        test_mode;
  logic        scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  aradec_top dut (
    .dec_clk   (dec_clk),
    .dec_rst_n (dec_rst_n),
    .sym_valid (sym_valid),
    .sym_sof   (sym_sof),
    .sym_data  (sym_data),
    .sym_ready (sym_ready),
    .out_ready (out_ready),
    .out_valid (out_valid),
    .out_last  (out_last),
    .out_fail  (out_fail),
    .out_data  (out_data),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .tck       (tck),
    .trst_n    (trst_n),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  real     dec_period     = 8.68;
  bit      clocks_running = 1'b0;
  bit      hclk_running   = 1'b1;
  int      dec_cycle      = 0;
  realtime dec_edge_time  = 0.0;
  realtime hclk_edge_time = 0.0;
  event    dec_sample;
  event    hclk_sample;
  event    tck_sample;

  // Every clock samples SAMPLE_LEAD before its rising edge
  initial begin : dec_clock
    dec_clk = 1'b0;
    wait (clocks_running);
    forever begin
      #(dec_period / 2.0 - SAMPLE_LEAD);
      -> dec_sample;
      #(SAMPLE_LEAD);
      dec_clk = 1'b1;
      dec_cycle = dec_cycle + 1;
      dec_edge_time = $realtime;
      #(dec_period / 2.0);
      dec_clk = 1'b0;
    end
  end

  initial begin : fabric_clock
    hclk = 1'b0;
    wait (clocks_running);
    #(3.1);
    forever begin
      if (!hclk_running) begin
        wait (hclk_running);
      end
      #(HCLK_PERIOD - HCLK_HIGH - SAMPLE_LEAD);
      -> hclk_sample;
      #(SAMPLE_LEAD);
      hclk = 1'b1;
      hclk_edge_time = $realtime;
      #(HCLK_HIGH);
      hclk = 1'b0;
    end
  end

  initial begin : test_clock
    tck = 1'b0;
    wait (clocks_running);
    #(7.3);
    forever begin
      #(TCK_PERIOD / 2.0 - SAMPLE_LEAD);
      -> tck_sample;
      #(SAMPLE_LEAD);
      tck = 1'b1;
      #(TCK_PERIOD / 2.0);
      tck = 1'b0;
    end
  end

  task automatic dec_wait(input int cycles);
    repeat (cycles) @(posedge dec_clk);
    #(DRIVE_SKEW);
  endtask

  task automatic hclk_wait(input int cycles);
    repeat (cycles) @(posedge hclk);
    #(DRIVE_SKEW);
  endtask

  task automatic tck_wait(input int cycles);
    repeat (cycles) @(posedge tck);
    #(DRIVE_SKEW);
  endtask

  // --------------------------------------------------------------------------
  // Reporting, random numbers and watchdog
  // --------------------------------------------------------------------------
  string       test_name     = "";
  bit          verbose       = 1'b0;
  int          error_count   = 0;
  int          unchecked     = 0;
  int          watchdog      = 200000;
  int unsigned random_state  = 32'h1234_5678;

  function automatic void fail(input string message);
    error_count = error_count + 1;
    if (error_count <= 40) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void note(input string message);
    $display("NOTE  %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (unchecked > 0) begin
      note($sformatf("%0d frames had no reference and were checked for framing only", unchecked));
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endtask

  // xorshift32, so that every start of the simulator draws the same sequence
  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random_next() % limit);
  endfunction

  function automatic real random_real();
    return real'(random_next() % 10000) / 10000.0;
  endfunction

  always @(posedge dec_clk) begin
    if (dec_cycle > watchdog) begin
      $display("ERROR %0.3f ns: watchdog, test %s passed its budget of %0d dec_clk cycles", $realtime, test_name, watchdog);
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // Reference vectors
  // --------------------------------------------------------------------------
  logic [8:0]  symbol_vector     [SYM_FRAMES * BEATS_IN];
  logic [19:0] output_vector     [OUT_FRAMES * BEATS_OUT];
  logic [3:0]  output_iterations [OUT_FRAMES];

  task automatic load_case(input string name, input int symbol_frame, input int output_frame, input int frames, input bit symbols);
    string sym_file;
    string out_file;
    string iter_file;
    int    missing;
    sym_file = {"tests/cases/", name, ".sym.hex"};
    out_file = {"tests/cases/", name, ".out.hex"};
    iter_file = {"tests/cases/", name, ".iter.hex"};
    if (symbols) begin
      $readmemh(sym_file, symbol_vector, symbol_frame * BEATS_IN, (symbol_frame + frames) * BEATS_IN - 1);
    end
    $readmemh(out_file, output_vector, output_frame * BEATS_OUT, (output_frame + frames) * BEATS_OUT - 1);
    $readmemh(iter_file, output_iterations, output_frame, output_frame + frames - 1);
    missing = 0;
    for (int i = symbol_frame * BEATS_IN; symbols && i < (symbol_frame + frames) * BEATS_IN; i++) begin
      if (symbol_vector[i][8]) begin
        missing = missing + 1;
      end
    end
    for (int i = output_frame * BEATS_OUT; i < (output_frame + frames) * BEATS_OUT; i++) begin
      if (output_vector[i][19:17] != 3'b000) begin
        missing = missing + 1;
      end
    end
    for (int i = output_frame; i < output_frame + frames; i++) begin
      if (output_iterations[i] == 4'd0) begin
        missing = missing + 1;
      end
    end
    if (missing != 0) begin
      fail($sformatf("reference case %s is incomplete: %0d lines missing", name, missing));
    end
  endtask

  // Lines that the files do not fill keep an out-of-range marker
  task automatic load_vectors();
    for (int i = 0; i < SYM_FRAMES * BEATS_IN; i++) begin
      symbol_vector[i] = 9'h100;
    end
    for (int i = 0; i < OUT_FRAMES * BEATS_OUT; i++) begin
      output_vector[i] = 20'hFFFFF;
    end
    for (int i = 0; i < OUT_FRAMES; i++) begin
      output_iterations[i] = 4'd0;
    end
    load_case("clean", SYM_CLEAN, OUT_CLEAN, 8, 1'b1);
    load_case("noise", SYM_NOISE, OUT_NOISE, 8, 1'b1);
    load_case("limit5", SYM_NOISE, OUT_LIMIT5, 8, 1'b0);
    load_case("mixed", SYM_MIXED, OUT_MIXED, 16, 1'b1);
    load_case("r1", SYM_R1, OUT_R1, 1, 1'b1);
    load_case("r2", SYM_R2, OUT_R2, 1, 1'b1);
    load_case("boundary", SYM_BOUNDARY, OUT_BOUNDARY, 1, 1'b1);
  endtask

  function automatic bit vector_fail(input int output_frame);
    return output_vector[output_frame * BEATS_OUT][16];
  endfunction

  // Decoded frame for a symbol frame and a configuration, or -1 where no case holds it.
  // A noise frame runs to the limit either way, so EARLY_STOP does not change it.
  function automatic int reference_frame(input int symbol_frame, input logic [4:0] configuration);
    int max_iter;
    bit early_stop;
    max_iter = int'(configuration[3:0]);
    early_stop = configuration[4];
    if (symbol_frame >= SYM_NOISE && symbol_frame < SYM_NOISE + 8) begin
      if (max_iter == 10 && vector_fail(OUT_NOISE + symbol_frame - SYM_NOISE)) begin
        return OUT_NOISE + symbol_frame - SYM_NOISE;
      end
      if (max_iter == 5 && vector_fail(OUT_LIMIT5 + symbol_frame - SYM_NOISE)) begin
        return OUT_LIMIT5 + symbol_frame - SYM_NOISE;
      end
      if (max_iter == 10 && early_stop) begin
        return OUT_NOISE + symbol_frame - SYM_NOISE;
      end
      if (max_iter == 5 && early_stop) begin
        return OUT_LIMIT5 + symbol_frame - SYM_NOISE;
      end
      return -1;
    end
    // The boundary frame never converges, so it runs to the limit either way
    if (symbol_frame == SYM_BOUNDARY) begin
      return max_iter == 10 ? OUT_BOUNDARY : -1;
    end

    // Every clean case converges before the limit of 10 and keeps its
    // decisions after that, so the model gives the same output without early stop
    if (symbol_frame < SYM_NOISE && max_iter == 10) begin
      return OUT_CLEAN + symbol_frame - SYM_CLEAN;
    end
    if (max_iter != 10 || !early_stop) begin
      return -1;
    end
    if (symbol_frame >= SYM_MIXED && symbol_frame < SYM_MIXED + 16) begin
      return OUT_MIXED + symbol_frame - SYM_MIXED;
    end
    if (symbol_frame == SYM_R1) begin
      return OUT_R1;
    end
    if (symbol_frame == SYM_R2) begin
      return OUT_R2;
    end
    return -1;
  endfunction

  // With early stop, a frame that converged within 10 iterations stops in
  // the same iteration under any higher limit
  function automatic int expected_frame(input int symbol_frame, input logic [4:0] configuration);
    int converged;
    if (configuration[4] && configuration[3:0] > 4'd10) begin
      converged = reference_frame(symbol_frame, {1'b1, 4'd10});
      if (converged >= 0 && !vector_fail(converged)) begin
        return converged;
      end
      return -1;
    end
    return reference_frame(symbol_frame, configuration);
  endfunction

  // --------------------------------------------------------------------------
  // Configuration model
  // --------------------------------------------------------------------------
  // Each entry may apply to frames that start from its first time and does
  // apply from its second, until a later entry takes over.
  realtime     config_from [$];
  realtime     config_sure [$];
  logic [4:0]  config_value [$];
  logic [4:0]  ctrl_register = CTRL_RESET;

  function automatic void config_push(input realtime from_time, input realtime sure_time, input logic [4:0] value);
    config_from.push_back(from_time);
    config_sure.push_back(sure_time);
    config_value.push_back(value);
  endfunction

  function automatic void config_possible(input realtime start_time, output logic [4:0] values [$]);
    int settled;
    values.delete();
    settled = 0;
    for (int i = 0; i < config_sure.size(); i++) begin
      if (config_sure[i] <= start_time) begin
        settled = i;
      end
    end
    values.push_back(config_value[settled]);
    for (int i = settled + 1; i < config_from.size(); i++) begin
      if (config_from[i] <= start_time) begin
        values.push_back(config_value[i]);
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Frame error count model
  // --------------------------------------------------------------------------
  // Departures of failing frames before the ambiguous window are no longer
  // counted, those inside it may be, and later ones must be within 8 hclk.
  realtime     departure_time [$];
  logic [15:0] count_base           = 16'h0000;
  realtime     count_ambiguous_from = 0.0;
  realtime     count_ambiguous_to   = 0.0;

  function automatic void count_rebase(input logic [15:0] value, input realtime ambiguous_from, input realtime ambiguous_to);
    count_base = value;
    count_ambiguous_from = ambiguous_from;
    count_ambiguous_to = ambiguous_to;
    while (departure_time.size() > 0 && departure_time[0] < ambiguous_from) begin
      void'(departure_time.pop_front());
    end
  endfunction

  function automatic void count_range(input realtime read_time, output int low, output int high);
    low = int'(count_base);
    high = int'(count_base);
    foreach (departure_time[i]) begin
      if (departure_time[i] >= count_ambiguous_from && departure_time[i] < read_time) begin
        high = high + 1;
        if (departure_time[i] >= count_ambiguous_to && departure_time[i] + 8.0 * HCLK_PERIOD <= read_time) begin
          low = low + 1;
        end
      end
    end
  endfunction

  function automatic bit count_fits(input logic [15:0] value, input int low, input int high);
    logic [15:0] offset;
    offset = value - low[15:0];
    return int'(offset) <= high - low;
  endfunction

  // --------------------------------------------------------------------------
  // Frame records
  // --------------------------------------------------------------------------
  // frame_matched: decoded frame that matched, -1 accepted unchecked,
  // -2 in flight, -3 wrong, -4 lost to dec_rst_n
  int      frame_count = 0;
  int      frames_done = 0;
  int      frame_symbol      [MAX_FRAMES];
  int      frame_candidate   [MAX_FRAMES][3];
  int      frame_candidates  [MAX_FRAMES];
  int      frame_matched     [MAX_FRAMES];
  int      frame_start_cycle [MAX_FRAMES];
  int      frame_load_cycle  [MAX_FRAMES];
  int      frame_out_cycle   [MAX_FRAMES];
  int      frame_done_cycle  [MAX_FRAMES];
  realtime frame_start_time  [MAX_FRAMES];
  realtime frame_done_time   [MAX_FRAMES];
  int      in_flight [$];
  int      most_in_flight = 0;

  // Decoded frames that the configurations possible at the frame's start allow
  function automatic void frame_expect(input int serial);
    logic [4:0] values [$];
    int         found;
    bit         known;
    bit         repeated;
    frame_candidates[serial] = 0;
    config_possible(frame_start_time[serial], values);
    known = 1'b1;
    foreach (values[i]) begin
      found = expected_frame(frame_symbol[serial], values[i]);
      if (found < 0) begin
        known = 1'b0;
      end else begin
        repeated = 1'b0;
        for (int c = 0; c < frame_candidates[serial]; c++) begin
          repeated = repeated || frame_candidate[serial][c] == found;
        end
        if (!repeated && frame_candidates[serial] < 3) begin
          frame_candidate[serial][frame_candidates[serial]] = found;
          frame_candidates[serial] = frame_candidates[serial] + 1;
        end
      end
    end
    if (!known) begin
      frame_candidates[serial] = 0;
    end
  endfunction

  function automatic void frame_open(input int serial, input int symbol_frame, input int cycle, input realtime start_time);
    frame_symbol[serial] = symbol_frame;
    frame_start_cycle[serial] = cycle;
    frame_start_time[serial] = start_time;
    frame_load_cycle[serial] = -1;
    frame_out_cycle[serial] = -1;
    frame_done_cycle[serial] = -1;
    frame_matched[serial] = -2;
    frame_expect(serial);
  endfunction

  // --------------------------------------------------------------------------
  // Symbol source
  // --------------------------------------------------------------------------
  int      source_queue [$];
  bit      source_active        = 1'b0;
  int      source_serial        = 0;
  int      source_beat          = 0;
  bit      source_offered_frame = 1'b0;
  int      source_valid_percent = 100;
  int      source_junk_percent  = 0;
  int      source_sof_percent   = 0;
  int      source_eight_percent = 0;
  realtime source_hold_until    = 0.0;

  // A received -8 is taken as -7, so either may stand for -7
  function automatic logic [3:0] minus_eight(input logic [3:0] symbol);
    if (source_eight_percent > 0 && symbol == 4'b1001 && random_below(100) < source_eight_percent) begin
      return 4'b1000;
    end
    return symbol;
  endfunction

  function automatic void source_drive();
    int  frame;
    bit  offer;
    source_offered_frame = 1'b0;
    sym_valid = 1'b0;
    sym_sof = random_next() % 2 == 0;
    sym_data = 8'(random_next());
    if (source_queue.size() > 0 && (source_active || $realtime >= source_hold_until)) begin
      offer = random_below(100) < source_valid_percent;
      if (offer) begin
        frame = source_queue[0];
        sym_valid = 1'b1;
        sym_data = symbol_vector[frame * BEATS_IN + source_beat][7:0];
        sym_data[3:0] = minus_eight(sym_data[3:0]);
        sym_data[7:4] = minus_eight(sym_data[7:4]);
        sym_sof = source_beat == 0 || random_below(100) < source_sof_percent;
        source_offered_frame = 1'b1;
      end
    end else if (random_below(100) < source_junk_percent) begin
      sym_valid = 1'b1;
      sym_sof = 1'b0;
    end
  endfunction

  function automatic void source_accept(input int cycle, input realtime edge_time);
    if (!source_offered_frame) begin
      return;
    end
    if (source_beat == 0) begin
      if (frame_count >= MAX_FRAMES) begin
        fail("frame records are full");
        return;
      end
      source_serial = frame_count;
      frame_count = frame_count + 1;
      frame_open(source_serial, source_queue[0], cycle, edge_time);
      in_flight.push_back(source_serial);
      source_active = 1'b1;
      if (verbose) begin
        note($sformatf("frame %0d (symbol frame %0d) starts, %0d candidates", source_serial, source_queue[0], frame_candidates[source_serial]));
      end
      if (in_flight.size() > most_in_flight) begin
        most_in_flight = in_flight.size();
      end
    end
    if (source_beat == BEATS_IN - 1) begin
      frame_load_cycle[source_serial] = cycle;
      source_active = 1'b0;
      source_beat = 0;
      void'(source_queue.pop_front());
    end else begin
      source_beat = source_beat + 1;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Output sink
  // --------------------------------------------------------------------------
  int  sink_mode          = SINK_ALWAYS;
  int  sink_percent       = 50;
  int  sink_low_most      = 200;
  int  sink_stretch       = 0;
  bit  sink_stretch_high  = 1'b0;
  int  sink_release_cycle = -1;
  bit  sink_holding       = 1'b0;

  // Runs just after the edge, when the outputs for the next edge are settled
  function automatic void sink_drive();
    case (sink_mode)
      SINK_ALWAYS: begin
        out_ready = 1'b1;
      end
      SINK_RANDOM: begin
        out_ready = random_below(100) < sink_percent;
      end
      SINK_BURSTY: begin
        if (sink_stretch == 0) begin
          sink_stretch_high = !sink_stretch_high;
          sink_stretch = sink_stretch_high ? 1 + random_below(64) : 1 + random_below(sink_low_most);
        end
        sink_stretch = sink_stretch - 1;
        out_ready = sink_stretch_high;
      end
      SINK_STOP: begin
        out_ready = 1'b0;
      end
      default: begin
        if (out_valid === 1'b1 && out_last === 1'b1 && dec_rst_n) begin
          out_ready = dec_cycle + 1 == sink_release_cycle;
          sink_holding = !out_ready;
        end else begin
          out_ready = 1'b1;
          sink_holding = 1'b0;
        end
      end
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Decode-domain checks
  // --------------------------------------------------------------------------
  localparam int READY_GRACE = 16;

  bit          dec_checks_on     = 1'b0;
  bit          dec_reset_armed   = 1'b0;
  bit          dec_watch         = 1'b1;
  bit          dec_in_reset      = 1'b0;
  int          dec_release_count = 0;
  bit          input_in_frame    = 1'b0;
  int          input_beats       = 0;
  int          ready_wait        = 0;
  bit          output_held       = 1'b0;
  logic [17:0] output_held_value = '0;
  int          head_beat         = 0;
  bit          head_fail         = 1'b0;
  bit [2:0]    head_alive        = '0;
  bit          head_reported     = 1'b0;
  bit          bist_pending      = 1'b0;
  realtime     bist_request_time = 0.0;
  realtime     bist_ready_high   = 0.0;
  bit          bist_ready_seen   = 1'b0;

  function automatic void dec_reset_seen();
    if (verbose) begin
      note($sformatf("dec_rst_n asserted with %0d frames in flight", in_flight.size()));
    end
    foreach (in_flight[i]) begin
      frame_matched[in_flight[i]] = -4;
    end
    in_flight.delete();
    head_beat = 0;
    if (source_active) begin
      void'(source_queue.pop_front());
    end
    source_active = 1'b0;
    source_beat = 0;
    input_in_frame = 1'b0;
    input_beats = 0;
    output_held = 1'b0;
    bist_pending = 1'b0;
  endfunction

  function automatic void output_beat(input int cycle, input realtime edge_time);
    int          serial;
    int          frame;
    logic [19:0] expected;
    serial = in_flight[0];
    if (head_beat == 0) begin
      frame_out_cycle[serial] = cycle;
      head_fail = out_fail;
      head_alive = 3'b000;
      for (int c = 0; c < frame_candidates[serial]; c++) begin
        head_alive[c] = 1'b1;
      end
      head_reported = 1'b0;
    end
    if (out_last !== (head_beat == BEATS_OUT - 1)) begin
      fail($sformatf("frame %0d beat %0d: out_last is %b", serial, head_beat, out_last));
    end
    if (out_fail !== head_fail) begin
      fail($sformatf("frame %0d beat %0d: out_fail changed within the frame", serial, head_beat));
    end
    for (int c = 0; c < frame_candidates[serial]; c++) begin
      expected = output_vector[frame_candidate[serial][c] * BEATS_OUT + head_beat];
      if (out_data !== expected[15:0] || out_fail !== expected[16]) begin
        head_alive[c] = 1'b0;
      end
    end
    if (frame_candidates[serial] > 0 && head_alive == 3'b000 && !head_reported) begin
      frame = frame_candidate[serial][0];
      expected = output_vector[frame * BEATS_OUT + head_beat];
      fail($sformatf("frame %0d (symbol frame %0d, %0d candidates) beat %0d: data %h fail %b, expected data %h fail %b (decoded frame %0d)",
                     serial, frame_symbol[serial], frame_candidates[serial], head_beat, out_data, out_fail, expected[15:0], expected[16], frame));
      head_reported = 1'b1;
    end
    if (head_beat < BEATS_OUT - 1) begin
      head_beat = head_beat + 1;
      return;
    end
    frame_matched[serial] = -3;
    if (frame_candidates[serial] == 0) begin
      frame_matched[serial] = -1;
      unchecked = unchecked + 1;
    end
    for (int c = frame_candidates[serial] - 1; c >= 0; c--) begin
      if (head_alive[c]) begin
        frame_matched[serial] = frame_candidate[serial][c];
      end
    end
    frame_done_time[serial] = edge_time;
    frame_done_cycle[serial] = cycle;
    if (out_fail) begin
      departure_time.push_back(edge_time);
    end
    void'(in_flight.pop_front());
    head_beat = 0;
    frames_done = frames_done + 1;
    if (verbose) begin
      note($sformatf("frame %0d leaves, fail %b, result %0d", serial, out_fail, frame_matched[serial]));
    end
  endfunction

  function automatic void dec_observe();
    int      cycle;
    realtime edge_time;
    bit      reset_window;
    bit      between_frames;
    if (!dec_watch) begin
      return;
    end
    cycle = dec_cycle + 1;
    edge_time = $realtime + SAMPLE_LEAD;

    // Reset and the 4 cycles after its release
    if (dec_rst_n !== 1'b1) begin
      if (!dec_in_reset) begin
        dec_reset_seen();
      end
      dec_in_reset = 1'b1;
      dec_checks_on = dec_checks_on || dec_reset_armed;
      dec_release_count = 0;
    end else begin
      dec_in_reset = 1'b0;
      dec_release_count = dec_release_count + 1;
    end
    if (!dec_checks_on) begin
      return;
    end
    reset_window = dec_in_reset || dec_release_count <= 4;
    if (reset_window) begin
      if (sym_ready !== 1'b0) begin
        fail("sym_ready is high during dec_rst_n or within 4 cycles of its release");
      end
      if (out_valid !== 1'b0) begin
        fail("out_valid is high during dec_rst_n or within 4 cycles of its release");
      end
      ready_wait = 0;
      return;
    end

    // Symbol input
    if (sym_ready !== 1'b1 && sym_ready !== 1'b0) begin
      fail("sym_ready is unknown");
    end
    if (input_in_frame && sym_ready !== 1'b1) begin
      fail($sformatf("sym_ready fell inside a frame, after %0d beats", input_beats));
    end
    between_frames = !input_in_frame;
    if (sym_valid && sym_ready === 1'b1) begin
      if (input_in_frame) begin
        input_beats = input_beats + 1;
        input_in_frame = input_beats < BEATS_IN;
      end else if (sym_sof) begin
        input_in_frame = 1'b1;
        input_beats = 1;
      end
      source_accept(cycle, edge_time);
    end
    if (between_frames && !bist_pending && in_flight.size() < 4 && sym_ready !== 1'b1) begin
      ready_wait = ready_wait + 1;
      if (ready_wait == READY_GRACE) begin
        fail($sformatf("sym_ready stays low between frames with %0d frames in flight and no BIST", in_flight.size()));
      end
    end else begin
      ready_wait = 0;
    end
    if (bist_pending && !bist_ready_seen && between_frames && sym_ready === 1'b1 && edge_time > bist_request_time + READY_GRACE * dec_period) begin
      bist_ready_seen = 1'b1;
      bist_ready_high = edge_time;
      if (verbose) begin
        note("sym_ready high between frames after the BIST request");
      end
    end
    if (in_flight.size() > 5) begin
      fail($sformatf("%0d frames in flight, more than the four cores and the output stage hold", in_flight.size()));
    end

    // Decoded output
    if (out_valid !== 1'b1 && out_valid !== 1'b0) begin
      fail("out_valid is unknown");
    end
    if (output_held && out_valid === 1'b1 && {out_data, out_last, out_fail} !== output_held_value) begin
      fail($sformatf("output beat changed while out_ready was low: %h to %h", output_held_value, {out_data, out_last, out_fail}));
    end
    if (out_valid === 1'b1 && out_ready) begin
      if (in_flight.size() == 0) begin
        fail($sformatf("output beat %h with no frame in flight", out_data));
      end else begin
        output_beat(cycle, edge_time);
      end
    end
    output_held = out_valid === 1'b1 && !out_ready;
    output_held_value = {out_data, out_last, out_fail};
  endfunction

  initial begin : decode_domain
    sym_valid = 1'b0;
    sym_sof = 1'b0;
    sym_data = 8'h00;
    out_ready = 1'b0;
    wait (clocks_running);
    forever begin
      @(dec_sample);
      dec_observe();
      @(posedge dec_clk);
      #(DRIVE_SKEW);
      source_drive();
      sink_drive();
    end
  end

  task automatic queue_frames(input int first, input int count);
    for (int i = 0; i < count; i++) begin
      source_queue.push_back(first + i);
    end
  endtask

  // Drops queued frames but never the one being loaded
  function automatic void source_flush();
    while (source_queue.size() > (source_active ? 1 : 0)) begin
      void'(source_queue.pop_back());
    end
  endfunction

  task automatic wait_idle(input int limit);
    int start;
    start = dec_cycle;
    while (source_queue.size() > 0 || source_active || in_flight.size() > 0) begin
      dec_wait(1);
      if (dec_cycle - start > limit) begin
        fail($sformatf("frames still pending after %0d cycles: %0d queued, %0d in flight", limit, source_queue.size(), in_flight.size()));
        return;
      end
    end
  endtask

  task automatic wait_holding(input int limit);
    int start;
    start = dec_cycle;
    while (!sink_holding) begin
      dec_wait(1);
      if (dec_cycle - start > limit) begin
        fail($sformatf("no last beat offered within %0d cycles", limit));
        return;
      end
    end
  endtask

  // Accepts the held last beat at the edge numbered cycle
  task automatic release_last(input int cycle);
    int done;
    done = frames_done;
    sink_release_cycle = cycle;
    while (frames_done == done) begin
      dec_wait(1);
      if (dec_cycle > cycle + 2) begin
        fail("the held last beat was not taken at its release");
        return;
      end
    end
  endtask

  task automatic check_all_matched(input int first_serial);
    for (int s = first_serial; s < frame_count; s++) begin
      if (frame_matched[s] == -3 || frame_matched[s] == -2) begin
        fail($sformatf("frame %0d (symbol frame %0d) did not end correctly: state %0d", s, frame_symbol[s], frame_matched[s]));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Decode latency
  // --------------------------------------------------------------------------
  function automatic int decode_latency(input int iterations);
    return LATENCY_BASE + ITERATION_CYCLES * iterations;
  endfunction

  function automatic void check_latency(input int serial, input int iterations, input string what);
    int latency;
    latency = frame_out_cycle[serial] - frame_load_cycle[serial];
    if (latency != decode_latency(iterations)) begin
      fail($sformatf("%s (frame %0d): first output beat %0d cycles after the last input beat, expected %0d for %0d iterations",
                     what, serial, latency, decode_latency(iterations), iterations));
    end
  endfunction

  // For frames decoded at the cases' own MAX_ITER 10 and EARLY_STOP 1 and
  // drained with out_ready high. The merger keeps frame order, so a frame is
  // held to the exact latency only when the frame before it left before its
  // own last iteration ended, and may otherwise only be later.
  task automatic check_all_latencies(input int first_serial);
    int iterations;
    int decoded;
    int checked;
    checked = 0;
    for (int s = first_serial; s < frame_count; s++) begin
      if (frame_matched[s] < 0) begin
        continue;
      end
      iterations = int'(output_iterations[frame_matched[s]]);
      decoded = frame_load_cycle[s] + ITERATION_CYCLES * iterations;
      if (s == first_serial || frame_done_cycle[s - 1] <= decoded) begin
        check_latency(s, iterations, $sformatf("symbol frame %0d", frame_symbol[s]));
        checked = checked + 1;
      end else if (frame_out_cycle[s] - frame_load_cycle[s] < decode_latency(iterations)) begin
        fail($sformatf("frame %0d (symbol frame %0d): first output beat %0d cycles after the last input beat, before the %0d of %0d iterations",
                       s, frame_symbol[s], frame_out_cycle[s] - frame_load_cycle[s], decode_latency(iterations), iterations));
      end
    end
    note($sformatf("%0d frames left exactly at the latency of their iteration count", checked));
  endtask

  // --------------------------------------------------------------------------
  // AHB-Lite master and register model
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
    logic [1:0]  trans;
    logic        select;
    logic        ready;
    logic [2:0]  size;
  } ahb_transfer_t;

  ahb_transfer_t ahb_plan [$];
  logic [31:0]   ahb_result [$];
  realtime       ahb_address_edge [$];
  bit            ahb_taken [$];
  bit            ahb_checks_on = 1'b0;

  function automatic ahb_transfer_t ahb_make(input bit write, input logic [11:0] address, input logic [31:0] data);
    ahb_transfer_t transfer;
    transfer.write = write;
    transfer.address = address;
    transfer.data = data;
    transfer.trans = TRANS_NONSEQ;
    transfer.select = 1'b1;
    transfer.ready = 1'b1;
    transfer.size = 3'b010;
    return transfer;
  endfunction

  function automatic void ahb_idle_bus();
    hsel = 1'b0;
    haddr = 12'(random_next());
    htrans = TRANS_IDLE;
    hwrite = random_next() % 2 == 0;
    hsize = 3'b010;
    hready = 1'b1;
  endfunction

  function automatic void ahb_apply_write(input ahb_transfer_t transfer, input realtime address_edge, input realtime data_edge);
    logic [4:0] value;
    case (transfer.address[11:2])
      10'd1: begin
        value[4] = transfer.data[4];
        value[3:0] = transfer.data[3:0] == 4'd0 ? ctrl_register[3:0] : transfer.data[3:0];
        ctrl_register = value;
        config_push(address_edge, data_edge + 20.0 * HCLK_PERIOD, value);
      end
      10'd2: begin
        count_rebase(transfer.data[15:0], data_edge - 8.0 * HCLK_PERIOD, data_edge);
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void ahb_check_read(input logic [11:0] address, input logic [31:0] value, input realtime address_edge);
    logic [31:0] expected;
    int          low;
    int          high;
    case (address[11:2])
      10'd0: expected = ID_VALUE;
      10'd1: expected = {27'd0, ctrl_register};
      10'd2: begin
        count_range(address_edge, low, high);
        if (value[31:16] !== 16'd0 || !count_fits(value[15:0], low, high)) begin
          fail($sformatf("FRAME_ERRORS reads %h, expected %h to %h", value, 16'(low), 16'(high)));
        end
        return;
      end
      default: expected = 32'd0;
    endcase
    if (value !== expected) begin
      fail($sformatf("read of %h gives %h, expected %h", address, value, expected));
    end
  endfunction

  // Runs ahb_plan back to back. An aligned caller stands just after an hclk
  // edge, and its first address phase is sampled at the next edge.
  task automatic ahb_burst(input bit aligned);
    int count;
    count = ahb_plan.size();
    ahb_result.delete();
    ahb_address_edge.delete();
    ahb_taken.delete();
    if (!aligned) begin
      hclk_wait(1);
    end
    for (int i = 0; i <= count; i++) begin
      if (i < count) begin
        hsel = ahb_plan[i].select;
        haddr = ahb_plan[i].address;
        htrans = ahb_plan[i].trans;
        hwrite = ahb_plan[i].write;
        hsize = ahb_plan[i].size;
        hready = ahb_plan[i].ready;
      end else begin
        ahb_idle_bus();
      end
      hwdata = random_next();
      if (i > 0 && ahb_taken[i - 1] && ahb_plan[i - 1].write) begin
        hwdata = ahb_plan[i - 1].data;
      end
      @(hclk_sample);
      if (i > 0) begin
        ahb_result.push_back(hrdata);
        if (ahb_taken[i - 1] && !ahb_plan[i - 1].write) begin
          ahb_check_read(ahb_plan[i - 1].address, hrdata, ahb_address_edge[i - 1]);
        end
      end
      @(posedge hclk);
      if (i > 0 && ahb_taken[i - 1] && ahb_plan[i - 1].write) begin
        ahb_apply_write(ahb_plan[i - 1], ahb_address_edge[i - 1], $realtime);
      end
      if (i < count) begin
        ahb_taken.push_back(hresetn === 1'b1 && hsel && hready && htrans[1]);
        ahb_address_edge.push_back($realtime);
      end
      #(DRIVE_SKEW);
    end
    hwdata = random_next();
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    ahb_plan.delete();
    ahb_plan.push_back(ahb_make(1'b1, address, data));
    ahb_burst(1'b0);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_plan.delete();
    ahb_plan.push_back(ahb_make(1'b0, address, 32'd0));
    ahb_burst(1'b0);
    data = ahb_result[0];
  endtask

  always @(hclk_sample) begin
    if (ahb_checks_on && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
      fail($sformatf("hreadyout %b hresp %b, expected 1 and 0", hreadyout, hresp));
    end
  end

  // --------------------------------------------------------------------------
  // TAP driver
  // --------------------------------------------------------------------------
  bit          tap_checks_on       = 1'b0;
  bit          tap_in_reset_state  = 1'b1;
  logic        tdo_seen            = 1'b0;
  realtime     tap_edge            = 0.0;
  realtime     tap_capture_time    = 0.0;
  realtime     tap_update_time     = 0.0;
  logic [3:0]  tap_instruction     = IR_IDCODE;
  bit          bist_run_written    = 1'b0;
  bit          bist_busy_seen      = 1'b0;
  realtime     bist_last_busy      = 0.0;
  int          bist_cycles         = 0;
  logic [19:0] bist_expected_fail  = '0;

  // dec_rst_n clears RUN, outside test mode
  always @(negedge dec_rst_n) begin
    if (test_mode !== 1'b1) begin
      bist_run_written = 1'b0;
    end
  end

  always @(tdo) begin
    if (tap_checks_on && trst_n === 1'b1 && tck === 1'b1) begin
      fail("tdo changed while tck is high");
    end
  end

  // One tck cycle from just after a rising edge to just after the next
  task automatic tap_step(input logic tms_value, input logic tdi_value);
    tms = tms_value;
    tdi = tdi_value;
    @(tck_sample);
    tdo_seen = tdo;
    @(posedge tck);
    tap_edge = $realtime;
    #(DRIVE_SKEW);
  endtask

  task automatic tap_start();
    tck_wait(1);
    if (tap_in_reset_state) begin
      tap_step(1'b0, 1'b0);
      tap_in_reset_state = 1'b0;
    end
  endtask

  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    tap_start();

    // Select-DR, Select-IR, Capture-IR, Shift-IR
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int k = 0; k < 4; k++) begin
      tap_step(k == 3, code[k]);
      captured[k] = tdo_seen;
    end

    // Update-IR, Run-Test/Idle
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_instruction = code;
    if (captured !== IR_CAPTURE) begin
      fail($sformatf("instruction register captured %b, expected %b", captured, IR_CAPTURE));
    end
  endtask

  task automatic tap_select(input logic [3:0] code);
    logic [3:0] captured;
    if (tap_instruction != code || tap_in_reset_state) begin
      tap_ir(code, captured);
    end
  endtask

  // From Run-Test/Idle through Capture-DR, length shifts and Update-DR
  task automatic tap_dr_body(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    data_out = '0;

    // Select-DR, Capture-DR, Shift-DR
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_capture_time = tap_edge;
    for (int k = 0; k < length; k++) begin
      tap_step(k == length - 1, data_in[k]);
      data_out[k] = tdo_seen;
    end

    // Update-DR, Run-Test/Idle
    tap_step(1'b1, 1'b0);
    tap_update_time = tap_edge + TCK_PERIOD / 2.0;
    tap_step(1'b0, 1'b0);
  endtask

  task automatic tap_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    tap_start();
    tap_dr_body(length, data_in, data_out);
  endtask

  // IR scan that rests in Pause-IR after two bits and after the last
  task automatic tap_ir_paused(input logic [3:0] code);
    logic [3:0] captured;
    tap_start();

    // Select-DR, Select-IR, Capture-IR, Shift-IR
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int k = 0; k < 4; k++) begin
      tap_step(k == 1 || k == 3, code[k]);
      captured[k] = tdo_seen;
      if (k == 1) begin
        // Pause-IR twice, Exit2-IR, Shift-IR
        tap_step(1'b0, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
      end
    end

    // Pause-IR, Exit2-IR, Update-IR, Run-Test/Idle
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_instruction = code;
    if (captured !== IR_CAPTURE) begin
      fail($sformatf("instruction register captured %b through Pause-IR, expected %b", captured, IR_CAPTURE));
    end
  endtask

  // IR scan from Capture-IR straight to Exit1-IR, so the captured value is the instruction
  task automatic tap_ir_unshifted();
    tap_start();

    // Select-DR, Select-IR, Capture-IR, Exit1-IR, Update-IR, Run-Test/Idle
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_instruction = IR_CAPTURE;
  endtask

  // DR scan that rests in Pause-DR after split bits and after the last
  task automatic tap_dr_paused(input int length, input int split, input logic [31:0] data_in, output logic [31:0] data_out);
    data_out = '0;
    tap_start();

    // Select-DR, Capture-DR, Shift-DR
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_capture_time = tap_edge;
    for (int k = 0; k < length; k++) begin
      tap_step(k == split - 1 || k == length - 1, data_in[k]);
      data_out[k] = tdo_seen;
      if (k == split - 1 && k < length - 1) begin
        // Pause-DR twice, Exit2-DR, Shift-DR
        tap_step(1'b0, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
      end
    end

    // Pause-DR, Exit2-DR, Update-DR, Run-Test/Idle
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_update_time = tap_edge + TCK_PERIOD / 2.0;
    tap_step(1'b0, 1'b0);
  endtask

  // DR scan from Capture-DR straight to Exit1-DR and Update-DR
  task automatic tap_dr_unshifted();
    tap_start();

    // Select-DR, Capture-DR, Exit1-DR, Update-DR, Run-Test/Idle
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_update_time = tap_edge + TCK_PERIOD / 2.0;
    tap_step(1'b0, 1'b0);
  endtask

  task automatic tap_check_idcode();
    logic [31:0] value;
    tap_select(IR_IDCODE);
    tap_dr(32, 32'hFFFF_FFFF, value);
    if (value !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE reads %h, expected %h", value, IDCODE_VALUE));
    end
  endtask

  // Five TMS = 1 clocks reach Test-Logic-Reset from any state
  task automatic tap_reset_by_tms();
    tck_wait(1);
    for (int k = 0; k < 5; k++) begin
      tap_step(1'b1, 1'b0);
    end
    tap_in_reset_state = 1'b1;
    tap_instruction = IR_IDCODE;
    bist_run_written = 1'b0;
  endtask

  // Straight after trst_n is released: TMS from the first edge, IDCODE selected
  task automatic tap_first_idcode();
    logic [31:0] value;
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_in_reset_state = 1'b0;
    tap_dr_body(32, 32'h0, value);
    if (value !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE from the first tck edge after trst_n reads %h, expected %h", value, IDCODE_VALUE));
    end
  endtask

  task automatic bist_write_run(input bit value);
    logic [31:0] captured;
    tap_select(IR_BIST_CTRL);
    tap_dr(1, {31'd0, value}, captured);
    if (captured[0] !== bist_run_written) begin
      fail($sformatf("BIST_CTRL captured %b, expected the written %b", captured[0], bist_run_written));
    end
    if (value && !bist_run_written) begin
      if (verbose) begin
        note($sformatf("RUN raised at Update-DR, %0.3f ns", tap_update_time));
      end
      bist_pending = 1'b1;
      bist_request_time = tap_update_time;
      bist_ready_seen = 1'b0;
      bist_busy_seen = 1'b0;
    end
    bist_run_written = value;
  endtask

  task automatic bist_read_status(output logic [21:0] status);
    logic [31:0] value;
    tap_select(IR_BIST_STATUS);
    tap_dr(22, 32'd0, value);
    status = value[21:0];
  endtask

  // Polls DONE and BUSY, then checks the whole status of a finished run
  task automatic bist_wait_done(input int limit);
    logic [31:0] value;
    logic [21:0] status;
    bit          done;
    realtime     start;
    start = $realtime;
    done = 1'b0;
    tap_select(IR_BIST_STATUS);
    while (!done) begin
      tap_dr(2, 32'd0, value);
      if (value[1] === 1'b1) begin
        bist_busy_seen = 1'b1;
        bist_last_busy = tap_capture_time;
      end
      if (value[0] === 1'b1 && bist_busy_seen && tap_capture_time > bist_request_time + 4.0 * TCK_PERIOD) begin
        done = 1'b1;
      end
      if ($realtime - start > limit * dec_period) begin
        fail($sformatf("BIST not done within %0d dec_clk cycles", limit));
        return;
      end
    end
    bist_cycles = int'($ceil((tap_capture_time - bist_request_time) / dec_period));
    bist_pending = 1'b0;
    if (bist_ready_seen && bist_ready_high < bist_last_busy - 3.0 * TCK_PERIOD) begin
      fail($sformatf("sym_ready was high between frames at %0.3f ns, while the BIST ran", bist_ready_high));
    end
    bist_read_status(status);
    if (status[1:0] !== 2'b01) begin
      fail($sformatf("BIST_STATUS after the run has DONE %b and BUSY %b", status[0], status[1]));
    end
    if (status[21:2] !== bist_expected_fail) begin
      fail($sformatf("BIST_STATUS FAIL is %b, expected %b", status[21:2], bist_expected_fail));
    end
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  realtime hreset_release = 0.0;

  // Asserted now, released after exactly length
  task automatic dec_reset_now(input real length);
    dec_rst_n = 1'b0;
    #(length);
    dec_rst_n = 1'b1;
  endtask

  // Asserted now, released just after the first hclk edge that ends length
  task automatic hreset_now(input real length);
    realtime start;
    start = $realtime;
    hresetn = 1'b0;
    ctrl_register = CTRL_RESET;
    config_push(start - 8.0 * dec_period, start + 6.0 * dec_period, CTRL_RESET);

    // A frame that started just before may take the reset values too
    foreach (in_flight[i]) begin
      if (frame_start_time[in_flight[i]] >= start - 8.0 * dec_period) begin
        frame_expect(in_flight[i]);
      end
    end
    @(posedge hclk);
    while ($realtime + DRIVE_SKEW < start + length - 0.001) begin
      @(posedge hclk);
    end
    #(DRIVE_SKEW);
    hresetn = 1'b1;
    hreset_release = $realtime;
    count_rebase(16'h0000, start - 8.0 * HCLK_PERIOD, hreset_release + 3.0 * HCLK_PERIOD);
  endtask

  // Asserted now with TMS toggling, released with TMS high just after a tck edge
  task automatic treset_now(input real length);
    realtime start;
    start = $realtime;
    trst_n = 1'b0;
    tap_in_reset_state = 1'b1;
    tap_instruction = IR_IDCODE;
    bist_run_written = 1'b0;
    @(posedge tck);
    while ($realtime + DRIVE_SKEW < start + length - 0.001) begin
      #(DRIVE_SKEW);
      tms = random_next() % 2 == 0;
      tdi = random_next() % 2 == 0;
      @(posedge tck);
    end
    #(DRIVE_SKEW);
    tms = 1'b1;
    trst_n = 1'b1;
  endtask

  // Exactly the minimum length, as 200 ns is four tck periods
  task automatic treset_minimum();
    @(posedge tck);
    #(DRIVE_SKEW);
    treset_now(RESET_LENGTH);
  endtask

  // The resets fall 1 ns after time zero, ahead of the first clock edges,
  // as a system holds them at power-up. Asserted only at 5 ns, after the
  // first decode clock edge, they left a partition out of reset in the
  // gate-level runs' random start states, and its write-back assertion
  // fired. A falling edge is given, since a register with an asynchronous
  // reset is cleared on the edge in simulation, whatever level the reset
  // starts at. The partitions see the reset synchronizer's output instead,
  // which reset_start() releases and asserts again for the same reason.
  initial begin : power_up
    dec_rst_n = 1'b1;
    hresetn = 1'b1;
    trst_n = 1'b1;
    #(1.0);
    dec_rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
  end

  task automatic reset_start();
    #(5.0);

    // Release dec_rst_n for two decode edges and assert it again before the
    // third, so that the reset synchronizer's output rises and falls. Left
    // low from the start, it gives the partitions no falling edge, and a
    // register whose clock is gated off in reset keeps its start value.
    dec_rst_n = 1'b1;
    dec_wait(2);

    // The reset checks start with the reset that follows. The power-up reset
    // reaches a register only where the synchronizer's output fell, so a
    // gate-level start state may hold out_valid high until then.
    dec_reset_armed = 1'b1;
    tms = 1'b1;
    fork
      dec_reset_now(RESET_LENGTH);
      hreset_now(RESET_LENGTH);
      treset_now(RESET_LENGTH);
    join
    ahb_checks_on = 1'b1;
    tap_checks_on = 1'b1;
    hclk_wait(1);
    dec_wait(6);
  endtask

  // --------------------------------------------------------------------------
  // Run: decode
  // --------------------------------------------------------------------------
  task automatic test_decode();
    logic [31:0] value;
    int          failing;
    watchdog = 80000;
    reset_start();
    source_valid_percent = 90;
    source_junk_percent = 20;
    source_sof_percent = 1;
    source_eight_percent = 50;

    // Only the two checks that lanes close with a handed-over q decision
    // fail, so out_fail rests on those checks alone
    source_queue.push_back(SYM_BOUNDARY);

    // Slow and fast frames interleaved, so that cores finish out of order
    for (int i = 0; i < 8; i++) begin
      source_queue.push_back(SYM_CLEAN + i);
      source_queue.push_back(SYM_MIXED + 2 * i);
      source_queue.push_back(SYM_MIXED + 2 * i + 1);
      if (i == 2) begin
        source_queue.push_back(SYM_R1);
      end
      if (i == 5) begin
        source_queue.push_back(SYM_R2);
      end
    end
    wait_idle(75000);
    check_all_matched(0);
    check_all_latencies(0);

    // Error counter against the reference
    failing = 0;
    for (int s = 0; s < frame_count; s++) begin
      if (frame_matched[s] >= 0 && vector_fail(frame_matched[s])) begin
        failing = failing + 1;
      end
    end
    hclk_wait(12);
    ahb_read(ADDR_FRAME_ERRORS, value);
    if (value !== 32'(failing)) begin
      fail($sformatf("FRAME_ERRORS is %0d after %0d failing frames", value, failing));
    end
    note($sformatf("%0d frames decoded, %0d failing", frames_done, failing));
  endtask

  // --------------------------------------------------------------------------
  // Run: workload
  // --------------------------------------------------------------------------
  task automatic test_workload();
    int first;
    int clean;
    int latency_10;
    int latency_5;
    int latency_1;
    int frame_cycles;
    int iteration_cycles;
    watchdog = 70000;
    reset_start();

    // Half of the -7 symbols are sent as -8. A noise frame at the limit
    // depends on every symbol, so a -8 taken as anything but -7 shows.
    source_eight_percent = 50;

    // Clean frame that converges in a forward iteration. Its early stop
    // rests on the checks 64l that a forward pass closes last, with the q
    // decision handed over by the lane below.
    clean = -1;
    for (int i = 7; i >= 0; i--) begin
      if (output_iterations[OUT_CLEAN + i] % 2 == 1) begin
        clean = i;
      end
    end
    if (clean < 0) begin
      fail("no clean case converges in a forward iteration");
      return;
    end

    // Latency on an idle decoder, of the clean frame and of one noise frame
    // at 10, 5 and 1 iterations. The noise frame loads behind the clean one,
    // which has left before the noise frame's decoding ends.
    queue_frames(SYM_CLEAN + clean, 1);
    queue_frames(SYM_NOISE, 1);
    wait_idle(12000);
    check_latency(frame_count - 2, int'(output_iterations[OUT_CLEAN + clean]), "clean frame with early stop");
    check_latency(frame_count - 1, int'(output_iterations[OUT_NOISE]), "noise frame at MAX_ITER 10");
    latency_10 = frame_out_cycle[frame_count - 1] - frame_load_cycle[frame_count - 1];
    ahb_write(ADDR_CTRL, 32'h15);
    hclk_wait(21);
    queue_frames(SYM_NOISE, 1);
    wait_idle(12000);
    check_latency(frame_count - 1, int'(output_iterations[OUT_LIMIT5]), "noise frame at MAX_ITER 5");
    latency_5 = frame_out_cycle[frame_count - 1] - frame_load_cycle[frame_count - 1];
    ahb_write(ADDR_CTRL, 32'h11);
    hclk_wait(21);
    queue_frames(SYM_NOISE, 1);
    wait_idle(12000);
    check_latency(frame_count - 1, 1, "noise frame at MAX_ITER 1");
    latency_1 = frame_out_cycle[frame_count - 1] - frame_load_cycle[frame_count - 1];
    if (5 * (latency_5 - latency_1) != 4 * (latency_10 - latency_5)) begin
      fail($sformatf("latency %0d cycles at 1 iteration does not fit %0d at 5 and %0d at 10", latency_1, latency_5, latency_10));
    end
    ahb_write(ADDR_CTRL, 32'h1A);
    hclk_wait(21);

    // Sustained noise at the iteration limit on all four cores
    first = frame_count;
    for (int i = 0; i < 12; i++) begin
      queue_frames(SYM_NOISE + i % 8, 1);
    end
    wait_idle(40000);
    check_all_matched(0);
    if (frame_count != first + 12) begin
      fail("the workload did not start 12 frames");
      return;
    end

    // Steady state is one turn of the four cores after the pipeline has filled
    frame_cycles = int'($ceil(real'(frame_start_cycle[first + 11] - frame_start_cycle[first + 7]) / 4.0));
    iteration_cycles = int'($ceil(real'(latency_10 - latency_5) / 5.0));
    note($sformatf("latency %0d cycles at 10 iterations, %0d at 5, %0d at 1", latency_10, latency_5, latency_1));
    $display("FIGURE frame_cycles %0d", frame_cycles);
    $display("FIGURE iteration_cycles %0d", iteration_cycles);
    $display("FIGURE steady_from_ns %0.1f", frame_start_time[first + 7]);
    $display("FIGURE steady_to_ns %0.1f", frame_start_time[first + 11]);
  endtask

  // --------------------------------------------------------------------------
  // Run: backpressure
  // --------------------------------------------------------------------------
  task automatic test_backpressure();
    int started;
    watchdog = 70000;
    reset_start();
    source_valid_percent = 95;
    source_junk_percent = 10;
    for (int i = 0; i < 8; i++) begin
      queue_frames(SYM_CLEAN + i, 1);
      queue_frames(SYM_MIXED + i, 1);
    end

    sink_mode = SINK_RANDOM;
    sink_percent = 50;
    dec_wait(3000);

    // A long stall fills every core and closes the input
    sink_mode = SINK_STOP;
    dec_wait(8000);
    started = frame_count;
    dec_wait(1500);
    if (frame_count != started || sym_ready !== 1'b0) begin
      fail("the input stayed open through a stall of 9,500 cycles");
    end
    if (most_in_flight < 4) begin
      fail($sformatf("the stall held only %0d frames", most_in_flight));
    end

    sink_mode = SINK_BURSTY;
    sink_low_most = 400;
    dec_wait(6000);
    sink_mode = SINK_RANDOM;
    sink_percent = 10;
    dec_wait(4000);
    sink_mode = SINK_ALWAYS;
    wait_idle(40000);
    check_all_matched(0);
    if (frames_done != 16) begin
      fail($sformatf("%0d of 16 frames came out", frames_done));
    end
  endtask

  // --------------------------------------------------------------------------
  // Run: ahb
  // --------------------------------------------------------------------------
  function automatic ahb_transfer_t ahb_variant(input ahb_transfer_t base, input logic [1:0] trans, input bit select, input bit ready);
    ahb_transfer_t transfer;
    transfer = base;
    transfer.trans = trans;
    transfer.select = select;
    transfer.ready = ready;
    return transfer;
  endfunction

  function automatic ahb_transfer_t ahb_read_of(input logic [11:0] address);
    return ahb_make(1'b0, address, 32'd0);
  endfunction

  function automatic ahb_transfer_t ahb_write_of(input logic [11:0] address, input logic [31:0] data);
    return ahb_make(1'b1, address, data);
  endfunction

  // Distance from time to the nearest rising edge of hclk
  function automatic real hclk_distance(input realtime time_point);
    real phase;
    phase = time_point - hclk_edge_time;
    phase = phase - HCLK_PERIOD * $floor(phase / HCLK_PERIOD);
    return phase < HCLK_PERIOD - phase ? phase : HCLK_PERIOD - phase;
  endfunction

  function automatic realtime dec_edge_at(input int cycle);
    return dec_edge_time + real'(cycle - dec_cycle) * dec_period;
  endfunction

  // First edge from cycle on whose next 40 edges all stay 0.3 ns from hclk
  // edges, so that a repeat 12 cycles later crosses in the same hclk cycle
  function automatic int quiet_cycle(input int cycle, input int step);
    bit quiet;
    for (int c = cycle; c < cycle + 6000; c = c + step) begin
      quiet = 1'b1;
      for (int n = 0; n < 40; n++) begin
        if (hclk_distance(dec_edge_at(c + n)) < 0.3) begin
          quiet = 1'b0;
        end
      end
      if (quiet) begin
        return c;
      end
    end
    return -1;
  endfunction

  // Stands just after the last hclk edge before time_point
  task automatic hclk_align_before(input realtime time_point);
    @(posedge hclk);
    while ($realtime + HCLK_PERIOD < time_point) begin
      @(posedge hclk);
    end
    #(DRIVE_SKEW);
  endtask

  // Releases the next held last beat a whole number of 12-cycle steps after
  // cycle_first, and writes FRAME_ERRORS after reads_ahead reads of it.
  // Eight reads follow the write.
  task automatic write_at_repeat(input int cycle_first, input int reads_ahead, input logic [15:0] written, output bit placed);
    int cycle_next;
    placed = 1'b0;
    wait_holding(20000);
    cycle_next = cycle_first + 12 * ((dec_cycle + 3 - cycle_first + 11) / 12);
    if (quiet_cycle(cycle_next, 12) != cycle_next) begin
      fail("the repeat edge is no longer quiet");
      return;
    end
    fork
      release_last(cycle_next);
      begin
        hclk_align_before(dec_edge_at(cycle_next));
        ahb_plan.delete();
        for (int i = 0; i < reads_ahead; i++) begin
          ahb_plan.push_back(ahb_read_of(ADDR_FRAME_ERRORS));
        end
        ahb_plan.push_back(ahb_write_of(ADDR_FRAME_ERRORS, {16'hFFFF, written}));
        for (int i = 0; i < 8; i++) begin
          ahb_plan.push_back(ahb_read_of(ADDR_FRAME_ERRORS));
        end
        ahb_burst(1'b1);
      end
    join
    for (int i = 1; i < reads_ahead; i++) begin
      if (ahb_result[i][15:0] != ahb_result[0][15:0]) begin
        fail("the count moved before the write, earlier than the first frame showed");
      end
    end
    placed = 1'b1;
  endtask

  // A failing frame whose last beat is accepted 12 cycles after another one
  // crosses to hclk in the same cycle, so the first shows when the second's
  // increment is due and a write is placed on that edge
  task automatic test_write_with_increment();
    int          cycle_first;
    int          due;
    int          reads_ahead;
    logic [15:0] baseline;
    logic [15:0] observed;
    logic [15:0] written;
    logic [15:0] expected;
    bit          placed;
    bit          settled;

    wait_holding(20000);
    cycle_first = quiet_cycle(dec_cycle + 3, 1);
    if (cycle_first < 0) begin
      fail("no quiet edge for the increment timing");
      return;
    end
    fork
      release_last(cycle_first);
      begin
        hclk_align_before(dec_edge_at(cycle_first));
        ahb_plan.delete();
        for (int i = 0; i < 20; i++) begin
          ahb_plan.push_back(ahb_read_of(ADDR_FRAME_ERRORS));
        end
        ahb_burst(1'b1);
      end
    join
    baseline = ahb_result[0][15:0];
    due = 0;
    for (int i = 19; i >= 0; i--) begin
      if (ahb_result[i][15:0] != baseline) begin
        due = i + 1;
      end
    end
    if (due < 3) begin
      fail($sformatf("the increment shows %0d hclk edges after the last beat, too early to place a write", due));
      return;
    end
    note($sformatf("the increment shows on hclk edge %0d after the last beat", due));

    settled = 1'b0;
    for (int attempt = 0; attempt < 2 && !settled; attempt++) begin
      written = 16'h0A00 + 16'(attempt);
      reads_ahead = due - 2;
      write_at_repeat(cycle_first, reads_ahead, written, placed);
      if (!placed) begin
        return;
      end
      observed = ahb_result[reads_ahead + 1][15:0];
      if (observed == written + 16'd1) begin
        settled = 1'b1;
        note("a write and an increment in one hclk cycle gave the written value plus one");
      end else if (observed == written && ahb_result[reads_ahead + 8][15:0] == written + 16'd1) begin
        note("the increment came one hclk cycle after the write; trying again one cycle later");
        due = due + 1;
      end else begin
        fail($sformatf("write %h in the hclk cycle of an increment left the count at %h, then %h", written, observed, ahb_result[reads_ahead + 8][15:0]));
        return;
      end
    end
    if (!settled) begin
      fail("the increment could not be placed in the cycle of a write");
      return;
    end

    // 0xFFFF written in the cycle of an increment, then 0x0B00 to show
    // that the timing held
    for (int k = 0; k < 2; k++) begin
      written = k == 0 ? 16'hFFFF : 16'h0B00;
      expected = written + 16'd1;
      write_at_repeat(cycle_first, reads_ahead, written, placed);
      if (!placed) begin
        return;
      end
      for (int i = reads_ahead + 1; i <= reads_ahead + 8; i++) begin
        if (ahb_result[i][15:0] != expected) begin
          fail($sformatf("write %h in the hclk cycle of an increment gave %h on read %0d after it, expected %h",
                         written, ahb_result[i][15:0], i - reads_ahead, expected));
          break;
        end
      end
    end
  endtask

  task automatic test_ahb();
    logic [31:0]   value;
    ahb_transfer_t held;
    watchdog = 60000;
    reset_start();

    // Reset values, aliases of haddr[1:0] and unmapped words
    ahb_plan.delete();
    ahb_plan.push_back(ahb_read_of(ADDR_ID));
    ahb_plan.push_back(ahb_read_of(ADDR_CTRL));
    ahb_plan.push_back(ahb_read_of(ADDR_FRAME_ERRORS));
    ahb_plan.push_back(ahb_read_of(12'h00C));
    ahb_plan.push_back(ahb_read_of(12'h010));
    ahb_plan.push_back(ahb_read_of(12'h100));
    ahb_plan.push_back(ahb_read_of(12'h404));
    ahb_plan.push_back(ahb_read_of(12'h808));
    ahb_plan.push_back(ahb_read_of(12'hFFC));
    ahb_plan.push_back(ahb_read_of(12'h003));
    ahb_plan.push_back(ahb_read_of(12'h006));
    ahb_burst(1'b0);

    // CTRL fields and the MAX_ITER = 0 rule
    ahb_write(ADDR_CTRL, 32'h0000_0015);
    ahb_read(ADDR_CTRL, value);
    ahb_write(ADDR_CTRL, 32'hFFFF_FFE7);
    ahb_read(ADDR_CTRL, value);
    ahb_write(ADDR_CTRL, 32'h0000_0010);
    ahb_read(ADDR_CTRL, value);
    ahb_write(ADDR_CTRL, 32'h0000_0000);
    ahb_read(ADDR_CTRL, value);
    if (value !== 32'h07) begin
      fail($sformatf("CTRL is %h after writes of E7, 10 and 00, expected 07", value));
    end

    // Byte address and size are ignored
    held = ahb_write_of(12'h006, 32'h0000_001C);
    held.size = 3'b000;
    ahb_plan.delete();
    ahb_plan.push_back(held);
    ahb_plan.push_back(ahb_read_of(12'h005));
    held = ahb_write_of(12'h00A, 32'h1234_0077);
    held.size = 3'b001;
    ahb_plan.push_back(held);
    held = ahb_read_of(12'h009);
    held.size = 3'b000;
    ahb_plan.push_back(held);
    held = ahb_read_of(12'h007);
    held.size = 3'b011;
    ahb_plan.push_back(held);
    held = ahb_write_of(12'h005, 32'h0000_0003);
    held.size = 3'b111;
    ahb_plan.push_back(held);
    held = ahb_read_of(12'h002);
    held.size = 3'b001;
    ahb_plan.push_back(held);
    ahb_plan.push_back(ahb_read_of(ADDR_CTRL));
    ahb_burst(1'b0);

    // Read-only and unmapped writes change nothing
    ahb_plan.delete();
    ahb_plan.push_back(ahb_write_of(ADDR_ID, 32'h1234_5678));
    ahb_plan.push_back(ahb_write_of(12'h00C, 32'hFFFF_FFFF));
    ahb_plan.push_back(ahb_write_of(12'h404, 32'hFFFF_FFFF));
    ahb_plan.push_back(ahb_write_of(12'h408, 32'hFFFF_FFFF));
    ahb_plan.push_back(ahb_write_of(12'hC04, 32'hFFFF_FFFF));
    ahb_plan.push_back(ahb_read_of(ADDR_ID));
    ahb_plan.push_back(ahb_read_of(ADDR_CTRL));
    ahb_plan.push_back(ahb_read_of(ADDR_FRAME_ERRORS));
    ahb_plan.push_back(ahb_read_of(12'h00C));
    ahb_plan.push_back(ahb_read_of(12'h404));
    ahb_burst(1'b0);

    // FRAME_ERRORS keeps 16 bits
    ahb_write(ADDR_FRAME_ERRORS, 32'hFFFF_ABCD);
    ahb_read(ADDR_FRAME_ERRORS, value);
    ahb_write(ADDR_FRAME_ERRORS, 32'h0000_0000);

    // Back to back, reads straight after writes
    ahb_plan.delete();
    ahb_plan.push_back(ahb_write_of(ADDR_CTRL, 32'h13));
    ahb_plan.push_back(ahb_read_of(ADDR_CTRL));
    ahb_plan.push_back(ahb_write_of(ADDR_FRAME_ERRORS, 32'h55));
    ahb_plan.push_back(ahb_read_of(ADDR_FRAME_ERRORS));
    ahb_plan.push_back(ahb_read_of(ADDR_ID));
    ahb_plan.push_back(ahb_variant(ahb_write_of(ADDR_CTRL, 32'h15), TRANS_SEQ, 1'b1, 1'b1));
    ahb_plan.push_back(ahb_variant(ahb_read_of(ADDR_CTRL), TRANS_SEQ, 1'b1, 1'b1));
    ahb_plan.push_back(ahb_variant(ahb_write_of(ADDR_FRAME_ERRORS, 32'h0), TRANS_SEQ, 1'b1, 1'b1));
    ahb_plan.push_back(ahb_variant(ahb_read_of(ADDR_FRAME_ERRORS), TRANS_SEQ, 1'b1, 1'b1));
    ahb_burst(1'b0);

    // Transfers that are not taken: BUSY, IDLE, not selected, hready low
    ahb_plan.delete();
    ahb_plan.push_back(ahb_variant(ahb_write_of(ADDR_CTRL, 32'h0B), TRANS_BUSY, 1'b1, 1'b1));
    ahb_plan.push_back(ahb_variant(ahb_write_of(ADDR_CTRL, 32'h0C), TRANS_IDLE, 1'b1, 1'b1));
    ahb_plan.push_back(ahb_variant(ahb_write_of(ADDR_CTRL, 32'h0D), TRANS_NONSEQ, 1'b0, 1'b1));
    ahb_plan.push_back(ahb_variant(ahb_write_of(ADDR_CTRL, 32'h0E), TRANS_NONSEQ, 1'b1, 1'b0));
    ahb_plan.push_back(ahb_variant(ahb_write_of(ADDR_FRAME_ERRORS, 32'h0E), TRANS_NONSEQ, 1'b1, 1'b0));
    ahb_plan.push_back(ahb_variant(ahb_read_of(ADDR_CTRL), TRANS_IDLE, 1'b1, 1'b1));
    ahb_plan.push_back(ahb_read_of(ADDR_CTRL));
    ahb_plan.push_back(ahb_read_of(ADDR_FRAME_ERRORS));
    ahb_burst(1'b0);

    // hready low holds an address phase until it rises
    held = ahb_variant(ahb_write_of(ADDR_CTRL, 32'h19), TRANS_NONSEQ, 1'b1, 1'b0);
    ahb_plan.delete();
    ahb_plan.push_back(held);
    ahb_plan.push_back(held);
    ahb_plan.push_back(ahb_variant(held, TRANS_NONSEQ, 1'b1, 1'b1));
    ahb_plan.push_back(ahb_variant(ahb_read_of(ADDR_CTRL), TRANS_NONSEQ, 1'b1, 1'b0));
    ahb_plan.push_back(ahb_read_of(ADDR_CTRL));
    ahb_plan.push_back(ahb_read_of(ADDR_ID));
    ahb_burst(1'b0);
    ahb_read(ADDR_CTRL, value);
    if (value !== 32'h19) begin
      fail($sformatf("CTRL is %h after the held write, expected 19", value));
    end

    // Counting failing frames through the wrap
    ahb_write(ADDR_CTRL, 32'h15);
    hclk_wait(21);
    ahb_write(ADDR_FRAME_ERRORS, 32'hFFFE);
    sink_mode = SINK_HOLD_LAST;
    queue_frames(SYM_NOISE, 8);
    for (int k = 0; k < 3; k++) begin
      wait_holding(20000);
      release_last(dec_cycle + 2);
      hclk_wait(10);
      ahb_read(ADDR_FRAME_ERRORS, value);
      if (value !== {16'd0, 16'hFFFF + 16'(k)}) begin
        fail($sformatf("FRAME_ERRORS is %h after %0d failing frames from FFFE", value, k + 1));
      end
    end

    test_write_with_increment();
    sink_mode = SINK_ALWAYS;
    wait_idle(20000);
    check_all_matched(0);
    hclk_wait(10);
    ahb_read(ADDR_FRAME_ERRORS, value);
  endtask

  // --------------------------------------------------------------------------
  // Run: config
  // --------------------------------------------------------------------------
  task automatic wait_loading(input int serial, input int beat);
    while (!(source_active && source_serial == serial && source_beat >= beat)) begin
      dec_wait(1);
    end
  endtask

  task automatic test_config();
    realtime written;
    int      first;
    int      converging;
    watchdog = 40000;
    reset_start();
    first = frame_count;

    // MAX_ITER 5 written while three frames decode and a fourth loads
    queue_frames(SYM_NOISE, 3);
    wait_loading(first + 2, 980);
    source_hold_until = 1.0e12;
    ahb_write(ADDR_CTRL, 32'h15);
    written = ahb_address_edge[0] + HCLK_PERIOD;
    source_hold_until = written + 20.0 * HCLK_PERIOD;
    queue_frames(SYM_NOISE + 3, 3);

    // Back to 10, with one frame inside the window and one after it
    wait_loading(first + 5, 1000);
    source_hold_until = 1.0e12;
    ahb_write(ADDR_CTRL, 32'h1A);
    written = ahb_address_edge[0] + HCLK_PERIOD;
    source_hold_until = written + 4.0 * HCLK_PERIOD;
    queue_frames(SYM_NOISE + 6, 1);
    while (frame_count < first + 7) begin
      dec_wait(1);
    end
    source_hold_until = written + 20.0 * HCLK_PERIOD;
    queue_frames(SYM_NOISE + 7, 1);

    // MAX_ITER 15 with early stop, on frames that converge within 10
    converging = SYM_MIXED;
    while (vector_fail(OUT_MIXED + converging - SYM_MIXED)) begin
      converging = converging + 1;
    end
    while (frame_count < first + 8) begin
      dec_wait(1);
    end
    source_hold_until = 1.0e12;
    ahb_write(ADDR_CTRL, 32'h1F);
    written = ahb_address_edge[0] + HCLK_PERIOD;
    source_hold_until = written + 20.0 * HCLK_PERIOD;
    queue_frames(SYM_CLEAN + 4, 1);
    queue_frames(converging, 1);
    wait_idle(30000);
    check_all_matched(first);

    for (int i = 0; i < 8; i++) begin
      if (i < 3 && frame_matched[first + i] != OUT_NOISE + i) begin
        fail($sformatf("frame %0d, started before the write, did not keep 10 iterations", i));
      end
      if (i >= 3 && i < 6 && frame_matched[first + i] != OUT_LIMIT5 + i) begin
        fail($sformatf("frame %0d, started 20 hclk cycles after the write, did not use 5 iterations", i));
      end
      if (i == 7 && frame_matched[first + i] != OUT_NOISE + i) begin
        fail("the last frame did not return to 10 iterations");
      end
    end
    if (frame_out_cycle[first + 2] < frame_start_cycle[first + 3]) begin
      fail("the first frames were no longer decoding at the write");
    end
    note($sformatf("frame inside the window decoded as %s", frame_matched[first + 6] == OUT_NOISE + 6 ? "10 iterations" : "5 iterations"));
    for (int i = 8; i < 10; i++) begin
      if (frame_matched[first + i] < 0) begin
        fail($sformatf("frame %0d at MAX_ITER 15 did not match its reference at 10 (state %0d)", i, frame_matched[first + i]));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Runs: resets
  // --------------------------------------------------------------------------
  // The caller stands just after a dec_clk edge. The assertion falls in this
  // cycle and clear of the sampling point.
  task automatic dec_reset_in_cycle();
    #(random_real() * (dec_period - 2.0));
    dec_reset_now(RESET_LENGTH);
  endtask

  // Moves off the sampling point and the edge of dec_clk
  task automatic dec_clear_of_edge();
    while ($realtime - dec_edge_time < 0.5 || $realtime - dec_edge_time > dec_period - 0.5) begin
      #(0.3);
    end
  endtask

  task automatic bist_wait_busy(input int limit);
    logic [31:0] value;
    realtime     start;
    start = $realtime;
    tap_select(IR_BIST_STATUS);
    value = '0;
    while (value[1] !== 1'b1) begin
      tap_dr(2, 32'd0, value);
      if ($realtime - start > limit * dec_period) begin
        fail($sformatf("BIST_STATUS shows no BUSY within %0d cycles", limit));
        return;
      end
    end
    bist_busy_seen = 1'b1;
    bist_last_busy = tap_capture_time;
  endtask

  // Update-DR of a write of 1 placed from 3 tck periods before the release
  // of dec_rst_n to 10 after it. RUN either reads 0 and no run starts, or
  // reads 1 and a run starts. The first run after a refused write goes on
  // to DONE, and the later ones are cut by the next reset.
  task automatic bist_release_sweep();
    logic [31:0] value;
    logic        run;
    realtime     update_edge;
    realtime     release_time;
    real         lead;
    bit          refused_before;
    int          refused;
    int          started;
    refused_before = 1'b0;
    refused = 0;
    started = 0;
    for (int step = 0; step <= 32; step++) begin
      lead = (-3.0 + 0.4 * real'(step)) * TCK_PERIOD;

      // Reset from a tck edge, Update-DR left 18 edges later
      tck_wait(1);
      update_edge = $realtime - DRIVE_SKEW + 18.0 * TCK_PERIOD;
      release_time = update_edge - lead;
      fork
        dec_reset_now(release_time - $realtime);
        begin
          tap_select(IR_BIST_CTRL);
          while ($realtime < update_edge - 7.0 * TCK_PERIOD) begin
            tck_wait(1);
          end
          tap_dr(1, 32'd1, value);
          if (value[0] !== 1'b0) begin
            fail("RUN reads 1 during dec_rst_n, before the write of 1");
          end
          bist_pending = 1'b1;
          bist_request_time = tap_update_time;
          bist_ready_seen = 1'b0;
          bist_busy_seen = 1'b0;
        end
      join
      lead = tap_update_time + TCK_PERIOD / 2.0 - release_time;

      // RUN as captured, then the status
      tap_dr(1, 32'd0, value);
      run = value[0];
      tap_select(IR_BIST_STATUS);
      tap_dr(2, 32'd0, value);
      if (run !== 1'b1) begin
        if (run !== 1'b0 || value[1:0] !== 2'b00) begin
          fail($sformatf("Update-DR %0.1f ns after the release of dec_rst_n: RUN reads %b and BIST_STATUS %b", lead, run, value[1:0]));
        end
        refused = refused + 1;
        refused_before = 1'b1;
        bist_pending = 1'b0;
        continue;
      end
      for (int poll = 0; poll < 3 && value[1] !== 1'b1; poll++) begin
        tap_dr(2, 32'd0, value);
      end
      if (value[1:0] !== 2'b10) begin
        fail($sformatf("Update-DR %0.1f ns after the release of dec_rst_n: RUN reads 1 but no run started (BIST_STATUS %b)", lead, value[1:0]));
        bist_pending = 1'b0;
        continue;
      end
      started = started + 1;
      bist_busy_seen = 1'b1;
      bist_last_busy = tap_capture_time;
      if (bist_ready_seen) begin
        fail($sformatf("sym_ready was high between frames at %0.3f ns, after a run had started", bist_ready_high));
      end
      if (refused_before) begin
        note($sformatf("a run started with Update-DR %0.1f ns after the release of dec_rst_n goes on to DONE", lead));
        bist_wait_done(BIST_LIMIT);
        refused_before = 1'b0;
      end
    end
    note($sformatf("writes of 1 across the release of dec_rst_n: %0d refused, %0d started a run", refused, started));

    // The last run is cut short
    dec_wait(1);
    dec_reset_in_cycle();
    dec_wait(8);
  endtask

  task automatic test_reset_dec();
    logic [21:0] status;
    logic [31:0] value;
    int          first;
    int          latency;
    int          latency_early;
    int          offsets [10] = '{0, 1, 2, 3, 4, 6, 8, 11, 15, 20};
    watchdog = 100000;
    reset_start();

    // A reset during a BIST run clears the status and starts no second run
    queue_frames(SYM_CLEAN, 1);
    wait_idle(6000);
    bist_write_run(1'b1);
    bist_wait_busy(6000);
    dec_wait(200 + random_below(1500));
    dec_reset_in_cycle();
    tck_wait(4);
    bist_read_status(status);
    if (status !== 22'd0) begin
      fail($sformatf("BIST_STATUS is %h after dec_rst_n, expected 0", status));
    end
    queue_frames(SYM_CLEAN + 1, 1);
    wait_idle(6000);
    bist_read_status(status);
    if (status !== 22'd0) begin
      fail($sformatf("BIST_STATUS is %h after decoding resumed, so a BIST ran again", status));
    end
    bist_write_run(1'b0);
    bist_release_sweep();

    // Each round resets 0 to 20 cycles after a failing frame leaves
    ahb_write(ADDR_CTRL, 32'h15);
    ahb_write(ADDR_FRAME_ERRORS, 32'h0100);
    hclk_wait(21);
    sink_mode = SINK_HOLD_LAST;
    for (int i = 0; i < 64; i++) begin
      queue_frames(SYM_NOISE + i % 8, 1);
    end
    for (int r = 0; r < 10; r++) begin
      wait_holding(15000);
      release_last(dec_cycle + 2);
      if (offsets[r] > 0) begin
        dec_wait(offsets[r]);
      end
      if (r == 0) begin
        // The other domains carry on through the reset
        fork
          dec_reset_in_cycle();
          tap_check_idcode();
          begin
            for (int k = 0; k < 14; k++) begin
              ahb_read(k % 2 == 0 ? ADDR_CTRL : ADDR_FRAME_ERRORS, value);
            end
          end
        join
      end else if (r == 1 || r == 3) begin
        // CTRL written while the decode domain is in reset
        fork
          dec_reset_in_cycle();
          begin
            #(60.0);
            ahb_write(ADDR_CTRL, r == 1 ? 32'h1A : 32'h15);
          end
        join
      end else begin
        dec_reset_in_cycle();
      end
      hclk_wait(10);
      ahb_read(ADDR_FRAME_ERRORS, value);
    end
    sink_mode = SINK_ALWAYS;
    source_flush();
    queue_frames(SYM_NOISE, 2);
    wait_idle(20000);
    check_all_matched(0);
    hclk_wait(10);
    ahb_read(ADDR_FRAME_ERRORS, value);

    // The first frame after a reset takes EARLY_STOP = 0 from CTRL, so a
    // clean frame that stops early with 1 runs on to the limit
    first = frame_count;
    ahb_write(ADDR_CTRL, 32'h1A);
    hclk_wait(21);
    queue_frames(SYM_CLEAN + 7, 1);
    wait_idle(8000);
    latency_early = frame_out_cycle[first] - frame_load_cycle[first];
    ahb_write(ADDR_CTRL, 32'h0A);
    hclk_wait(21);
    source_hold_until = 1.0e12;
    queue_frames(SYM_CLEAN + 7, 1);
    dec_wait(1);
    dec_reset_in_cycle();
    source_hold_until = 0.0;
    wait_idle(10000);
    check_all_matched(first);
    latency = frame_out_cycle[first + 1] - frame_load_cycle[first + 1];
    note($sformatf("clean frame latency %0d cycles with early stop, %0d without it after dec_rst_n", latency_early, latency));
    if (frame_count != first + 2 || latency <= latency_early) begin
      fail("the first frame after dec_rst_n did not run to the limit with EARLY_STOP = 0 in CTRL");
    end
  endtask

  task automatic test_reset_h();
    real     offsets [8] = '{1.0, 10.0, 20.0, 30.0, 45.0, 65.0, 110.0, 190.0};
    realtime assert_time;
    realtime lead;
    int      release_cycle;
    int      first;
    logic [31:0] value;
    watchdog = 80000;
    reset_start();
    ahb_write(ADDR_CTRL, 32'h15);
    hclk_wait(21);
    sink_mode = SINK_HOLD_LAST;
    for (int i = 0; i < 64; i++) begin
      queue_frames(SYM_NOISE + i % 8, 1);
    end

    // The assertion phase gives exactly 200 ns to a release just after an edge
    lead = HCLK_PERIOD * $ceil(RESET_LENGTH / HCLK_PERIOD) + DRIVE_SKEW - RESET_LENGTH;
    for (int r = 0; r < 8; r++) begin
      wait_holding(15000);
      first = frame_count;
      assert_time = hclk_edge_time + lead;
      while (assert_time - offsets[r] < $realtime + 4.0 * dec_period) begin
        assert_time = assert_time + HCLK_PERIOD;
      end
      release_cycle = dec_cycle + int'($floor((assert_time - offsets[r] - dec_edge_time) / dec_period));
      fork
        release_last(release_cycle);
        begin
          #(assert_time - $realtime);
          fork
            hreset_now(RESET_LENGTH);
            begin
              // Transfers while hresetn is low are not taken
              hclk_wait(2);
              ahb_plan.delete();
              ahb_plan.push_back(ahb_write_of(ADDR_CTRL, 32'h03));
              ahb_plan.push_back(ahb_write_of(ADDR_FRAME_ERRORS, 32'h7777));
              ahb_plan.push_back(ahb_read_of(ADDR_CTRL));
              ahb_burst(1'b1);
            end
            begin
              if (r % 3 == 1) begin
                source_hold_until = assert_time + 8.0 * dec_period;
              end
            end
          join

          // First hclk cycle after the release
          ahb_plan.delete();
          ahb_plan.push_back(ahb_write_of(ADDR_CTRL, 32'h15));
          ahb_plan.push_back(ahb_read_of(ADDR_CTRL));
          ahb_plan.push_back(ahb_read_of(ADDR_FRAME_ERRORS));
          ahb_plan.push_back(ahb_read_of(ADDR_ID));
          ahb_burst(1'b1);
        end
      join
      hclk_wait(10);
      ahb_read(ADDR_FRAME_ERRORS, value);

      // Every third round starts a frame while hresetn is low
      if (r % 3 == 1 && !(frame_count > first && frame_start_time[first] > assert_time + 6.0 * dec_period && frame_start_time[first] < hreset_release)) begin
        fail("no frame started while hresetn was low");
      end
      if (r % 3 == 0) begin
        source_hold_until = 1.0e12;
      end
    end
    sink_mode = SINK_ALWAYS;
    source_hold_until = 0.0;
    source_flush();
    wait_idle(20000);
    check_all_matched(0);
    hclk_wait(10);
    ahb_read(ADDR_FRAME_ERRORS, value);
  endtask

  task automatic test_reset_t();
    logic [21:0] status;
    logic [31:0] value;
    bit          started;
    realtime     start;
    watchdog = 75000;
    reset_start();
    sink_mode = SINK_RANDOM;
    sink_percent = 70;
    for (int i = 0; i < 16; i++) begin
      queue_frames(SYM_CLEAN + i % 8, 1);
    end

    // Alone, in traffic, with no BIST
    dec_wait(1000 + random_below(1500));
    fork
      begin
        treset_minimum();
        tap_first_idcode();
      end
      begin
        for (int k = 0; k < 16; k++) begin
          ahb_read(k % 2 == 0 ? ADDR_CTRL : ADDR_ID, value);
        end
      end
    join
    bist_read_status(status);
    if (status !== 22'd0) begin
      fail($sformatf("BIST_STATUS is %h after trst_n with no run", status));
    end

    // During a BIST run, which goes on to its end
    bist_write_run(1'b1);
    bist_wait_busy(20000);
    tck_wait(20 + random_below(150));
    treset_minimum();
    tap_first_idcode();
    bist_read_status(status);
    if (status[1:0] === 2'b00) begin
      fail("BIST_STATUS shows neither BUSY nor DONE after trst_n during a run");
    end
    bist_wait_done(BIST_LIMIT);
    bist_write_run(1'b0);
    dec_wait(3000);
    bist_read_status(status);
    if (status !== 22'h1) begin
      fail($sformatf("BIST_STATUS is %h some time after the run, so it did not hold or a run restarted", status));
    end

    // Cut short just after the Update-DR that raises RUN, a run starts whole or not at all
    tap_select(IR_BIST_CTRL);
    tap_start();
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b1);
    tap_step(1'b1, 1'b0);
    #(TCK_PERIOD / 2.0 - DRIVE_SKEW + 1.0 + random_real() * 20.0);
    bist_pending = 1'b1;
    bist_request_time = tap_edge + TCK_PERIOD / 2.0;
    bist_ready_seen = 1'b0;
    bist_busy_seen = 1'b0;
    treset_now(RESET_LENGTH);
    tap_first_idcode();
    tap_select(IR_BIST_STATUS);
    started = 1'b0;
    start = $realtime;
    while (!started && $realtime - start < 2500.0 * dec_period) begin
      tap_dr(2, 32'd0, value);
      if (tap_capture_time > bist_request_time + 4.0 * TCK_PERIOD && value[1:0] !== 2'b01) begin
        started = 1'b1;
      end
    end
    if (started) begin
      note("the RUN pulse cut short by trst_n started a run");
      bist_wait_done(BIST_LIMIT);
    end else begin
      note("the RUN pulse cut short by trst_n started no run");
      bist_pending = 1'b0;
    end
    sink_mode = SINK_ALWAYS;
    wait_idle(20000);
    check_all_matched(0);
  endtask

  task automatic test_reset_all();
    real offset_dec;
    real offset_h;
    real offset_t;
    int  serial;
    logic [31:0] value;
    watchdog = 60000;
    reset_start();
    for (int r = 0; r < 4; r++) begin
      // Random traffic
      source_valid_percent = 80 + random_below(21);
      sink_mode = SINK_BURSTY;
      sink_low_most = 100;
      for (int i = 0; i < 4; i++) begin
        queue_frames(random_below(2) == 0 ? SYM_NOISE + random_below(8) : SYM_CLEAN + random_below(8), 1);
      end
      dec_wait(300 + random_below(2500));

      // The first frame after the resets is a clean one
      source_hold_until = 1.0e12;
      source_flush();
      queue_frames(SYM_CLEAN + r, 1);

      // Together, then in random overlapping order
      offset_dec = r == 0 ? 0.0 : random_real() * 300.0;
      offset_h = r == 0 ? 0.0 : random_real() * 300.0;
      offset_t = r == 0 ? 0.0 : random_real() * 300.0;
      dec_clear_of_edge();
      fork
        begin
          #(offset_dec);
          dec_clear_of_edge();
          dec_reset_now(RESET_LENGTH);
          source_hold_until = 0.0;
        end
        begin
          #(offset_h);
          hreset_now(RESET_LENGTH);
          ahb_plan.delete();
          ahb_plan.push_back(ahb_read_of(ADDR_CTRL));
          ahb_plan.push_back(ahb_read_of(ADDR_FRAME_ERRORS));
          ahb_plan.push_back(ahb_write_of(ADDR_FRAME_ERRORS, 32'h0002));
          ahb_plan.push_back(ahb_read_of(ADDR_FRAME_ERRORS));
          ahb_plan.push_back(ahb_read_of(ADDR_ID));
          ahb_burst(1'b1);
        end
        begin
          #(offset_t);
          treset_now(RESET_LENGTH);
          tap_first_idcode();
        end
      join

      // Normal decoding of the clean frame
      sink_mode = SINK_ALWAYS;
      wait_idle(15000);
      serial = frame_count - 1;
      if (frame_symbol[serial] != SYM_CLEAN + r || frame_matched[serial] != OUT_CLEAN + r) begin
        fail($sformatf("round %0d: the clean frame after the resets did not decode (state %0d)", r, frame_matched[serial]));
      end
      hclk_wait(10);
      ahb_read(ADDR_FRAME_ERRORS, value);
    end
    check_all_matched(0);
  endtask

  // --------------------------------------------------------------------------
  // Run: bist
  // --------------------------------------------------------------------------
  task automatic test_bist();
    logic [3:0]  captured;
    logic [31:0] value;
    logic [21:0] status;
    logic [3:0]  codes [7] = '{IR_BYPASS, 4'b0000, 4'b0010, 4'b0011, 4'b0110, 4'b1010, 4'b1110};
    logic [7:0]  pattern;
    int          serial;
    realtime     done_time;
    watchdog = 50000;
    reset_start();

    // IDCODE straight from Test-Logic-Reset, then each instruction
    tap_start();
    tap_dr_body(32, 32'h0, value);
    if (value !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE after reset reads %h", value));
    end
    tap_ir(IR_IDCODE, captured);
    tap_dr(32, 32'h0, value);
    if (value !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE reads %h", value));
    end
    foreach (codes[i]) begin
      tap_ir(codes[i], captured);
      pattern = 8'(random_next());
      tap_dr(9, {23'd0, 1'b0, pattern}, value);
      if (value[8:0] !== {pattern, 1'b0}) begin
        fail($sformatf("instruction %b shifts %b for %b, expected one bypass bit capturing 0", codes[i], value[8:0], pattern));
      end
    end

    // Scans that rest in the pause states
    tap_ir_paused(IR_IDCODE);
    tap_dr_paused(32, 13, 32'h0, value);
    if (value !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE read through Pause-DR reads %h", value));
    end
    tap_ir_paused(IR_BIST_STATUS);
    tap_dr_paused(22, 7, 32'h0, value);
    if (value[21:0] !== 22'd0) begin
      fail($sformatf("BIST_STATUS read through Pause-DR is %h before any run", value[21:0]));
    end

    // An IR scan that skips Shift-IR selects the captured 0101, a BYPASS code
    tap_ir_unshifted();
    pattern = 8'(random_next());
    tap_dr_paused(9, 4, {24'd0, pattern}, value);
    if (value[8:0] !== {pattern, 1'b0}) begin
      fail($sformatf("after an IR scan without Shift-IR, %b shifts %b, expected one bypass bit capturing 0", pattern, value[8:0]));
    end

    tap_ir(IR_BIST_CTRL, captured);
    tap_dr(1, 32'd0, value);
    if (value[0] !== 1'b0) begin
      fail("BIST_CTRL RUN is not 0 after reset");
    end
    bist_read_status(status);
    if (status !== 22'd0) begin
      fail($sformatf("BIST_STATUS is %h before any run", status));
    end

    // A write of 1 during dec_rst_n is refused, so the next write of 1 must
    // capture RUN = 0 and start a run
    tap_select(IR_BIST_CTRL);
    queue_frames(SYM_CLEAN, 1);
    wait_idle(6000);
    fork
      dec_reset_now(3000.0);
      begin
        tck_wait(20);
        tap_dr(1, 32'd1, value);
      end
    join
    dec_wait(300);
    if (sym_ready !== 1'b1) begin
      fail($sformatf("sym_ready is %b 300 cycles after dec_rst_n, with a write of 1 to BIST_CTRL during the reset", sym_ready));
    end
    bist_read_status(status);
    if (status !== 22'd0) begin
      fail($sformatf("BIST_STATUS is %h after a write of 1 to BIST_CTRL during dec_rst_n, expected 0", status));
    end

    // From idle, with a frame offered once the request has crossed
    bist_write_run(1'b1);
    dec_wait(READY_GRACE);
    queue_frames(SYM_CLEAN, 1);
    bist_wait_done(BIST_LIMIT + 2000);
    $display("FIGURE mbist_cycles %0d", bist_cycles);
    if (bist_cycles > BIST_LIMIT) begin
      fail($sformatf("BIST took %0d dec_clk cycles, over %0d", bist_cycles, BIST_LIMIT));
    end
    wait_idle(6000);
    serial = frame_count - 1;
    if (frame_start_time[serial] < bist_last_busy - 3.0 * TCK_PERIOD) begin
      fail("a frame was accepted while the BIST ran");
    end

    // A BIST_CTRL scan that skips Shift-DR writes the captured RUN back
    tap_select(IR_BIST_CTRL);
    tap_dr_unshifted();
    tap_dr(1, 32'd1, value);
    if (value[0] !== 1'b1) begin
      fail($sformatf("RUN is %b after a BIST_CTRL scan without Shift-DR, expected 1", value[0]));
    end

    // Test-Logic-Reset reached by TMS selects IDCODE and clears RUN, so the
    // next write of 1 starts a run without a write of 0
    tap_reset_by_tms();
    tap_start();
    tap_dr_body(32, 32'h0, value);
    if (value !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE after Test-Logic-Reset by TMS reads %h", value));
    end

    // Requested while a frame loads, the frame finishes before the BIST and decoding follows it
    queue_frames(SYM_CLEAN + 1, 3);
    wait_loading(serial + 2, 440);
    bist_write_run(1'b1);
    note($sformatf("BIST requested at beat %0d of a frame", source_beat));
    bist_wait_done(BIST_LIMIT + 4000);
    done_time = tap_capture_time;
    wait_idle(8000);
    check_all_matched(0);
    if (frame_done_time[serial + 2] > done_time) begin
      fail("the frame loaded before the BIST came out only after it");
    end
    if (frame_start_time[serial + 3] < bist_last_busy - 3.0 * TCK_PERIOD) begin
      fail("the frame after the request started while the BIST ran");
    end
  endtask

  // --------------------------------------------------------------------------
  // Run: bist_fault
  // --------------------------------------------------------------------------
  // FAIL bits of the SRAMs that +sram_fault names (u_core1.u_e2:A:lost, ...)
  function automatic logic [19:0] fault_bits(input string list);
    string       names [5] = '{"e0", "e1", "e2", "l", "d"};
    logic [19:0] bits;
    string       item;
    string       path;
    int          start;
    int          found;
    bits = '0;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        item = list.substr(start, i - 1);
        start = i + 1;
        path = item;
        for (int c = item.len() - 1; c >= 0; c--) begin
          if (item.getc(c) == ":") begin
            path = item.substr(0, c - 1);
          end
        end
        found = -1;
        for (int k = 0; k < 4; k++) begin
          for (int m = 0; m < 5; m++) begin
            if (path == $sformatf("u_core%0d.u_%s", k, names[m])) begin
              found = 5 * k + m;
            end
          end
        end
        if (found < 0) begin
          fail($sformatf("SRAM fault %s names no SRAM of the design", item));
        end else begin
          bits[found] = 1'b1;
        end
      end
    end
    return bits;
  endfunction

  task automatic test_bist_fault();
    logic [21:0] status;
    watchdog = 30000;
    reset_start();
    if (bist_expected_fail == '0) begin
      fail("no SRAM fault given with +sram_fault");
    end

    // Each faulty SRAM sets its own FAIL bit and no other
    bist_write_run(1'b1);
    bist_wait_done(BIST_LIMIT);

    // The next run clears DONE and FAIL at its start and finds the same faults
    bist_write_run(1'b0);
    bist_write_run(1'b1);
    bist_wait_busy(6000);
    bist_read_status(status);
    if (status !== 22'b10) begin
      fail($sformatf("BIST_STATUS is %h during the second run, expected BUSY alone", status));
    end
    bist_wait_done(BIST_LIMIT);
  endtask

  // --------------------------------------------------------------------------
  // Run: test_mode
  // --------------------------------------------------------------------------
  // One AHB-Lite transfer timed on tck, which clocks the registers in test
  // mode. The caller stands just after a tck edge.
  task automatic tck_transfer(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data);
    hsel = 1'b1;
    haddr = address;
    htrans = TRANS_NONSEQ;
    hwrite = write;
    hsize = 3'b010;
    hready = 1'b1;
    hwdata = random_next();
    tck_wait(1);
    ahb_idle_bus();
    hwdata = write ? data : random_next();
    @(tck_sample);
    read_data = hrdata;
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      fail($sformatf("hreadyout %b hresp %b in test mode, expected 1 and 0", hreadyout, hresp));
    end
    tck_wait(1);
  endtask

  task automatic tck_check(input logic [11:0] address, input logic [31:0] expected, input string when);
    logic [31:0] value;
    tck_transfer(1'b0, address, 32'd0, value);
    if (value !== expected) begin
      fail($sformatf("%s: read of %h on tck gives %h, expected %h", when, address, value, expected));
    end
  endtask

  task automatic test_test_mode();
    logic [31:0] value;
    watchdog = 20000;
    reset_start();

    // The decode-domain checks stand aside, as dec_clk no longer clocks it
    dec_watch = 1'b0;

    // Values written in functional mode
    ahb_write(ADDR_CTRL, 32'h15);
    ahb_write(ADDR_FRAME_ERRORS, 32'h0042);
    ahb_read(ADDR_CTRL, value);

    // hclk stops low and test_mode rises while tck is low, so that neither
    // root mux makes a clock edge
    hclk_running = 1'b0;
    #(2.0 * HCLK_PERIOD);
    @(negedge tck);
    #(DRIVE_SKEW);
    test_mode = 1'b1;
    scan_en = 1'b0;
    tck_wait(1);

    // Registers on tck keep their values and take writes
    tck_check(ADDR_CTRL, 32'h15, "entering test mode");
    tck_check(ADDR_FRAME_ERRORS, 32'h42, "entering test mode");
    tck_transfer(1'b1, ADDR_CTRL, 32'h0B, value);
    tck_transfer(1'b1, ADDR_FRAME_ERRORS, 32'hFFFF_1234, value);
    tck_check(ADDR_CTRL, 32'h0B, "after a write on tck");
    tck_check(ADDR_FRAME_ERRORS, 32'h1234, "after a write on tck");
    tck_check(ADDR_ID, ID_VALUE, "in test mode");

    // Asynchronous resets are held inactive
    fork
      dec_reset_now(RESET_LENGTH);
      begin
        hresetn = 1'b0;
        tck_wait(4);
        hresetn = 1'b1;
      end
    join
    tck_wait(2);
    tck_check(ADDR_CTRL, 32'h0B, "after hresetn in test mode");
    tck_check(ADDR_FRAME_ERRORS, 32'h1234, "after hresetn in test mode");
    tap_check_idcode();

    // Back to functional mode through a full reset
    @(negedge tck);
    #(DRIVE_SKEW);
    test_mode = 1'b0;
    hclk_running = 1'b1;
    reset_start();
    dec_watch = 1'b1;
    ahb_read(ADDR_CTRL, value);
    ahb_read(ADDR_FRAME_ERRORS, value);
    queue_frames(SYM_CLEAN + 5, 1);
    wait_idle(6000);
    check_all_matched(0);
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  initial begin : main
    int    seed;
    string fault_list;
    dec_rst_n = 1'b1;
    hresetn = 1'b1;
    trst_n = 1'b1;
    tms = 1'b1;
    tdi = 1'b0;
    hsel = 1'b0;
    haddr = 12'h000;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = 32'd0;
    hready = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 20'd0;
    config_push(0.0, 0.0, CTRL_RESET);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "decode";
    end
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'(seed) * 32'd2654435761 + 32'd1;
    end
    if (!$value$plusargs("period_ns=%f", dec_period)) begin
      dec_period = 8.68;
    end
    load_vectors();
    if ($value$plusargs("sram_fault=%s", fault_list)) begin
      bist_expected_fail = fault_bits(fault_list);
    end
    if (error_count > 0) begin
      finish_run();
    end
    clocks_running = 1'b1;
    case (test_name)
      "decode":       test_decode();
      "workload":     test_workload();
      "backpressure": test_backpressure();
      "ahb":          test_ahb();
      "config":       test_config();
      "reset_dec":    test_reset_dec();
      "reset_h":      test_reset_h();
      "reset_t":      test_reset_t();
      "reset_all":    test_reset_all();
      "bist":         test_bist();
      "bist_fault":   test_bist_fault();
      "test_mode":    test_test_mode();
      default:        fail({"unknown test ", test_name});
    endcase
    dec_wait(20);
    finish_run();
  end

endmodule
