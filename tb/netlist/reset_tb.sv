// ----------------------------------------------------------------------------
// reset_tb.sv
// Four-state reset testbench of the decoder top
// ----------------------------------------------------------------------------
module reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Clocks, resets and the window checked after release
  localparam real DEC_PERIOD   = 8.68;
  localparam real HCLK_PERIOD  = 20.833;
  localparam real TCK_PERIOD   = 50.0;
  localparam real RESET_LENGTH = 200.0;
  localparam real RESET_START  = 30.0;
  localparam real DRIVE_SKEW   = 1.0;
  localparam real WATCH_LENGTH = 3000.0;
  localparam real SAMPLE_STEP  = 0.5;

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
  initial begin : decode_clock
    dec_clk = 1'b0;
    forever begin
      #(DEC_PERIOD / 2.0);
      dec_clk = ~dec_clk;
    end
  end

  initial begin : fabric_clock
    hclk = 1'b0;
    #(3.1);
    forever begin
      #(HCLK_PERIOD / 2.0);
      hclk = ~hclk;
    end
  end

  initial begin : test_clock
    tck = 1'b0;
    #(7.3);
    forever begin
      #(TCK_PERIOD / 2.0);
      tck = ~tck;
    end
  end

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------
  localparam int OUTPUTS = 27;

  string   names [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  int      unknown_count [OUTPUTS];
  bit      checking;

  function automatic logic [OUTPUTS-1:0] control_outputs();
    return {scan_out, tdo, hresp, hreadyout, out_fail, out_last, out_valid, sym_ready};
  endfunction

  initial begin : output_names
    names[0] = "sym_ready";
    names[1] = "out_valid";
    names[2] = "out_last";
    names[3] = "out_fail";
    names[4] = "hreadyout";
    names[5] = "hresp";
    names[6] = "tdo";
    for (int i = 0; i < 20; i++) begin
      names[7 + i] = $sformatf("scan_out[%0d]", i);
    end
  end

  task automatic sample();
    logic [OUTPUTS-1:0] value;
    value = control_outputs();
    for (int i = 0; i < OUTPUTS; i++) begin
      if ($isunknown(value[i])) begin
        if (unknown_count[i] == 0) begin
          first_unknown[i] = $realtime;
        end
        unknown_count[i] = unknown_count[i] + 1;
      end
    end
  endtask

  initial begin : periodic_sample
    wait (checking);
    while (checking) begin
      sample();
      #(SAMPLE_STEP);
    end
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // dec_rst_n and trst_n are released asynchronously, hresetn just after a
  // rising edge of hclk as an AHB system delivers it. +omit=NAME leaves one
  // reset inactive, which must make the check fail.
  string omitted;

  task automatic apply_resets();
    dec_rst_n = omitted == "dec_rst_n";
    hresetn = omitted == "hresetn";
    trst_n = omitted == "trst_n";
    fork
      begin
        #(RESET_LENGTH);
        dec_rst_n = 1'b1;
      end
      begin
        #(RESET_LENGTH);
        @(posedge hclk);
        #(DRIVE_SKEW);
        hresetn = 1'b1;
      end
      begin
        #(RESET_LENGTH);
        trst_n = 1'b1;
      end
      begin
        #(RESET_LENGTH - SAMPLE_STEP);
        checking = 1'b1;
      end
    join
  endtask

  initial begin : main
    int      failures;
    int      data_unknown;
    realtime start;
    checking = 1'b0;
    failures = 0;
    if (!$value$plusargs("omit=%s", omitted)) begin
      omitted = "";
    end
    data_unknown = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_count[i] = 0;
      first_unknown[i] = 0.0;
    end

    // Every input known, no reset yet
    dec_rst_n = 1'b1;
    hresetn = 1'b1;
    trst_n = 1'b1;
    sym_valid = 1'b0;
    sym_sof = 1'b0;
    sym_data = 8'd0;
    out_ready = 1'b1;
    hsel = 1'b0;
    haddr = 12'd0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = 32'd0;
    hready = 1'b1;
    tms = 1'b1;
    tdi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 20'd0;

    #(RESET_START);
    start = $realtime + RESET_LENGTH - SAMPLE_STEP;
    apply_resets();
    #(WATCH_LENGTH);
    checking = 1'b0;

    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_count[i] > 0) begin
        $display("ERROR %s is unknown at %0.1f ns, %0.1f ns after the resets' minimum length, in %0d samples",
                 names[i], first_unknown[i], first_unknown[i] - start, unknown_count[i]);
        failures = failures + 1;
      end
    end
    for (int i = 0; i < 16; i++) begin
      data_unknown = data_unknown + ($isunknown(out_data[i]) ? 1 : 0);
    end
    for (int i = 0; i < 32; i++) begin
      data_unknown = data_unknown + ($isunknown(hrdata[i]) ? 1 : 0);
    end
    $display("NOTE  out_data and hrdata hold %0d unknown bits at the end", data_unknown);
    if (failures == 0) begin
      $display("RESET PASS: %0d control outputs known from %0.1f to %0.1f ns", OUTPUTS, start, $realtime);
    end else begin
      $display("RESET FAIL: %0d of %0d control outputs unknown after reset", failures, OUTPUTS);
    end
    $finish;
  end

endmodule
