// ----------------------------------------------------------------------------
// RM_IHPSG13_2P_512x32_c2_bm_bist.v
// 512x32 two-port SRAM model, faults and read order check
// ----------------------------------------------------------------------------
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [8:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [8:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  wire        a_lost;
  wire        b_lost;
  wire [31:0] a_stuck_mask;
  wire [31:0] a_stuck_value;
  wire [31:0] b_stuck_mask;
  wire [31:0] b_stuck_value;
  wire [31:0] a_read;
  wire [31:0] b_read;

  sram_fault_plan #(
    .WIDTH (32)
  ) u_fault (
    .a_lost        (a_lost),
    .a_stuck_mask  (a_stuck_mask),
    .a_stuck_value (a_stuck_value),
    .b_lost        (b_lost),
    .b_stuck_mask  (b_stuck_mask),
    .b_stuck_value (b_stuck_value)
  );

  // The kit's ideal array, with a lost write turned into no write
  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (9)
  ) u_array (
    .A_CLK       (A_CLK),
    .A_DLY       (A_DLY),
    .A_MEN       (A_MEN),
    .A_ADDR      (A_ADDR),
    .A_DIN       (A_DIN),
    .A_BM        (A_BM),
    .A_WEN       (A_WEN & ~a_lost),
    .A_REN       (A_REN),
    .A_DOUT      (a_read),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN & ~a_lost),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_CLK  (A_BIST_CLK),
    .B_CLK       (B_CLK),
    .B_DLY       (B_DLY),
    .B_MEN       (B_MEN),
    .B_ADDR      (B_ADDR),
    .B_DIN       (B_DIN),
    .B_BM        (B_BM),
    .B_WEN       (B_WEN & ~b_lost),
    .B_REN       (B_REN),
    .B_DOUT      (b_read),
    .B_BIST_EN   (B_BIST_EN),
    .B_BIST_ADDR (B_BIST_ADDR),
    .B_BIST_DIN  (B_BIST_DIN),
    .B_BIST_BM   (B_BIST_BM),
    .B_BIST_MEN  (B_BIST_MEN),
    .B_BIST_WEN  (B_BIST_WEN & ~b_lost),
    .B_BIST_REN  (B_BIST_REN),
    .B_BIST_CLK  (B_BIST_CLK)
  );

  // Edge rows are read on port B in row-map order
  edge_row_order u_order (
    .clk     (B_CLK),
    .read    (!B_BIST_EN && B_MEN && B_REN && !B_WEN),
    .address (B_ADDR)
  );

  // Stuck read bits
  assign A_DOUT = (a_read & ~a_stuck_mask) | (a_stuck_value & a_stuck_mask);
  assign B_DOUT = (b_read & ~b_stuck_mask) | (b_stuck_value & b_stuck_mask);

endmodule
