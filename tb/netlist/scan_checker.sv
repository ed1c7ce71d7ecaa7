// ----------------------------------------------------------------------------
// scan_checker.sv
// Random shift through scan chains and length measurement
// ----------------------------------------------------------------------------
module scan_checker #(
  parameter int CHAINS = 4,
  parameter int DEPTH  = 16384
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  // Bits compared at the end of the run to find a chain's length
  localparam int WINDOW = 64;

  logic [CHAINS-1:0] sent     [DEPTH];
  logic [CHAINS-1:0] received [DEPTH];

  int          cycles;
  int          errors;
  int unsigned state;

  // xorshift32, the same sequence in every simulator
  function automatic int unsigned next_state(input int unsigned value);
    int unsigned result;
    result = value ^ (value << 13);
    result = result ^ (result >> 17);
    result = result ^ (result << 5);
    return result;
  endfunction

  // Output bit t must equal input bit t - length for every t from length on
  function automatic bit window_matches(input int chain, input int length);
    for (int t = cycles - WINDOW; t < cycles; t++) begin
      if (received[t][chain] !== sent[t - length][chain]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic measure(input int chain);
    int length;
    int mismatches;
    int unknown;
    int first_bad;
    length = -1;
    for (int candidate = 0; candidate <= cycles - WINDOW && length < 0; candidate++) begin
      if (window_matches(chain, candidate)) begin
        length = candidate;
      end
    end
    if (length < 0) begin
      unknown = 0;
      for (int t = cycles - WINDOW; t < cycles; t++) begin
        if (received[t][chain] !== 1'b0 && received[t][chain] !== 1'b1) begin
          unknown = unknown + 1;
        end
      end
      $display("CHAIN %0d FAIL: scan_out does not follow scan_in within %0d cycles (%0d of the last %0d bits unknown)",
               chain, cycles - WINDOW, unknown, WINDOW);
      errors = errors + 1;
      return;
    end

    // Every bit after the flush, not only the window
    mismatches = 0;
    unknown = 0;
    first_bad = -1;
    for (int t = length; t < cycles; t++) begin
      if (received[t][chain] !== 1'b0 && received[t][chain] !== 1'b1) begin
        unknown = unknown + 1;
      end
      if (received[t][chain] !== sent[t - length][chain]) begin
        mismatches = mismatches + 1;
        if (first_bad < 0) begin
          first_bad = t;
        end
      end
    end
    if (mismatches > 0 || unknown > 0) begin
      $display("CHAIN %0d FAIL: length %0d, %0d mismatches and %0d unknown bits in %0d, first at shift %0d",
               chain, length, mismatches, unknown, cycles - length, first_bad);
      errors = errors + 1;
    end else begin
      $display("CHAIN %0d LENGTH %0d, %0d bits checked", chain, length, cycles - length);
    end
  endtask

  initial begin : shift
    int seed;
    errors = 0;
    scan_in = '0;
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 4096;
    end
    if (cycles > DEPTH || cycles <= WINDOW) begin
      $display("SCAN FAIL: +cycles=%0d is outside %0d to %0d", cycles, WINDOW + 1, DEPTH);
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    state = 32'h9E37_79B9 ^ seed;

    // Inputs change and outputs are sampled on the falling edge, half a
    // period away from the capturing edge
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      received[t] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state = next_state(state);
        sent[t][chain] = state[16];
      end
      scan_in = sent[t];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      measure(chain);
    end
    if (errors == 0) begin
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", errors, CHAINS);
    end
    $finish;
  end

endmodule
