// ----------------------------------------------------------------------------
// aradec_core_bist_tb.sv
// Partition BIST port commands and address range
// ----------------------------------------------------------------------------
module aradec_core_bist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  // bist_cmd fields
  localparam int PORT  = 9;
  localparam int WRITE = 10;
  localparam int READ  = 11;
  localparam int DATA  = 12;
  localparam int CLEAR = 13;

  localparam real RESET_LENGTH = 200.0;
  localparam int  SETTLE       = 8;
  localparam int  WATCHDOG     = 2000;

  // FAIL bits of the 512-word and the 256-word SRAMs
  localparam logic [4:0] EDGE_SRAMS = 5'b00111;
  localparam logic [4:0] ALL_SRAMS  = 5'b11111;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic        dec_clk;
  logic        rst_n;
  logic        ld_valid;
  logic        ld_sof;
  logic [7:0]  ld_data;
  logic        ld_ready;
  logic        dq_ready;
  logic        dq_valid;
  logic        dq_last;
  logic        dq_fail;
  logic [15:0] dq_data;
  logic [3:0]  cfg_max_iter;
  logic        cfg_early_stop;
  logic        idle;
  logic        bist_en;
  logic [13:0] bist_cmd;
  logic [4:0]  bist_fail;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  aradec_core dut (
    .dec_clk        (dec_clk),
    .rst_n          (rst_n),
    .ld_valid       (ld_valid),
    .ld_sof         (ld_sof),
    .ld_data        (ld_data),
    .ld_ready       (ld_ready),
    .dq_ready       (dq_ready),
    .dq_valid       (dq_valid),
    .dq_last        (dq_last),
    .dq_fail        (dq_fail),
    .dq_data        (dq_data),
    .cfg_max_iter   (cfg_max_iter),
    .cfg_early_stop (cfg_early_stop),
    .idle           (idle),
    .bist_en        (bist_en),
    .bist_cmd       (bist_cmd),
    .bist_fail      (bist_fail),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clock, reporting and watchdog
  // --------------------------------------------------------------------------
  real dec_period = 8.68;
  int  cycle      = 0;
  int  errors     = 0;

  initial begin : clock
    dec_clk = 1'b0;
    forever begin
      #(dec_period / 2.0);
      dec_clk = !dec_clk;
    end
  end

  always @(posedge dec_clk) begin
    cycle = cycle + 1;
    if (cycle > WATCHDOG) begin
      $display("ERROR %0.3f ns: watchdog", $realtime);
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

  function automatic void fail(input string message);
    errors = errors + 1;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // Inputs change 1 ns after the rising edge
  task automatic dec_wait(input int cycles);
    repeat (cycles) @(posedge dec_clk);
    #(1.0);
  endtask

  // --------------------------------------------------------------------------
  // BIST operations
  // --------------------------------------------------------------------------

  // One operation for one cycle, then no operation
  task automatic operate(input bit port, input bit write, input bit read, input bit data, input logic [8:0] address);
    bist_cmd = '0;
    bist_cmd[8:0]  = address;
    bist_cmd[PORT]  = port;
    bist_cmd[WRITE] = write;
    bist_cmd[READ]  = read;
    bist_cmd[DATA]  = data;
    dec_wait(1);
    bist_cmd = '0;
  endtask

  task automatic clear_fail();
    bist_cmd = '0;
    bist_cmd[CLEAR] = 1'b1;
    dec_wait(1);
    bist_cmd = '0;
    dec_wait(SETTLE);
    if (bist_fail !== 5'b00000) begin
      fail($sformatf("bist_fail is %b after a clear", bist_fail));
    end
  endtask

  task automatic expect_fail(input logic [4:0] expected, input string what);
    dec_wait(SETTLE);
    if (bist_fail !== expected) begin
      fail($sformatf("bist_fail is %b after %s, expected %b", bist_fail, what, expected));
    end
  endtask

  // Word 5 written with zeros and word 261 with ones. A 256-word SRAM
  // ignores the second write and the read of 261, so only the 512-word
  // SRAMs see a one where zeros are expected.
  task automatic check_range(input bit port);
    clear_fail();
    operate(port, 1'b1, 1'b0, 1'b0, 9'd5);
    operate(port, 1'b1, 1'b0, 1'b1, 9'd261);
    operate(port, 1'b0, 1'b1, 1'b0, 9'd5);
    operate(port, 1'b0, 1'b1, 1'b0, 9'd261);
    expect_fail(EDGE_SRAMS, $sformatf("reads of words 5 and 261 on port %s", port ? "B" : "A"));
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin : main
    if (!$value$plusargs("period_ns=%f", dec_period)) begin
      dec_period = 8.68;
    end
    rst_n = 1'b1;
    ld_valid = 1'b0;
    ld_sof = 1'b0;
    ld_data = 8'd0;
    dq_ready = 1'b1;
    cfg_max_iter = 4'd10;
    cfg_early_stop = 1'b1;
    bist_en = 1'b0;
    bist_cmd = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'd0;

    // Reset, released just after an edge as the top's synchronizer does
    #(1.0);
    rst_n = 1'b0;
    #(RESET_LENGTH);
    @(posedge dec_clk);
    #(1.0);
    rst_n = 1'b1;
    dec_wait(8);

    // BIST owns the memories, with idle cycles before the first operation
    bist_en = 1'b1;
    dec_wait(4);

    // A read of the wrong value is flagged by every SRAM on either port
    for (int port = 0; port < 2; port++) begin
      clear_fail();
      operate(1'(port), 1'b1, 1'b0, 1'b0, 9'd5);
      operate(1'(port), 1'b0, 1'b1, 1'b1, 9'd5);
      expect_fail(ALL_SRAMS, $sformatf("a read expecting ones from zeros on port %s", port ? "B" : "A"));
    end

    // The upper half of the address space misses the 256-word SRAMs
    check_range(1'b0);
    check_range(1'b1);

    // A read of the right value leaves FAIL clear
    clear_fail();
    operate(1'b0, 1'b1, 1'b0, 1'b1, 9'd100);
    operate(1'b1, 1'b0, 1'b1, 1'b1, 9'd100);
    expect_fail(5'b00000, "a read of the written ones");

    bist_en = 1'b0;
    dec_wait(8);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
