// Kit two-port 256x32 SRAM for simulation, with the bank port rules checked at its pins
`timescale 1ns / 1ps

// The bench publishes the level it drives on rst_n here. Each file that uses the package
// declares it, and the first one read wins.
`ifndef EBT_TB_RESET
`define EBT_TB_RESET
package ebt_tb_reset;
  bit core_reset_n = 1'b1;
endpackage
`endif

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [7:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [7:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  // Array
  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (8)
  ) i_SRAM_2P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .B_CLK       (B_CLK),
    .B_MEN       (B_MEN),
    .B_WEN       (B_WEN),
    .B_REN       (B_REN),
    .B_ADDR      (B_ADDR),
    .B_DLY       (B_DLY),
    .B_DIN       (B_DIN),
    .B_DOUT      (B_DOUT),
    .B_BM        (B_BM),
    .B_BIST_CLK  (B_BIST_CLK),
    .B_BIST_EN   (B_BIST_EN),
    .B_BIST_MEN  (B_BIST_MEN),
    .B_BIST_WEN  (B_BIST_WEN),
    .B_BIST_REN  (B_BIST_REN),
    .B_BIST_ADDR (B_BIST_ADDR),
    .B_BIST_DIN  (B_BIST_DIN),
    .B_BIST_BM   (B_BIST_BM)
  );

  // Port rules
  // Entry n lives at word n div 4, and the lane and the product engine each move through the
  // entries one a cycle, so a port works at most once in four cycles. Port B has no conflict
  // handling, and the two ports share the core clock.
  localparam int WORDS = 132;
  localparam int SPACING = 4;

  // A core reset keeps the array, so no port may work at an edge while the tracker's rst_n is
  // low. We judge nothing until the first reset of the run has ended. A run may start from
  // random flops, and where the internal reset starts low, flops see it only at their next edge.
  wire core_reset_n = ebt_tb_reset::core_reset_n;

  wire a_read  = A_MEN && A_REN && !A_WEN;
  wire a_any   = A_MEN && (A_REN || A_WEN);
  wire b_write = B_MEN && B_WEN;
  wire b_read  = B_MEN && B_REN;
  wire b_any   = b_write || b_read;

  bit     reset_seen = 1'b0;
  bit     armed = 1'b0;
  longint edge_count = 0;
  longint last_a = -100;
  longint last_b = -100;

  always @(posedge A_CLK) begin
    edge_count++;
    if (core_reset_n !== 1'b1) begin
      if (armed && (a_any || b_any))
        $error("port access in core reset, A men %b wen %b ren %b, B men %b wen %b ren %b",
               A_MEN, A_WEN, A_REN, B_MEN, B_WEN, B_REN);
      reset_seen = 1'b1;
      last_a = -100;
      last_b = -100;
    end else begin
      armed = reset_seen;
    end

    if (armed && core_reset_n === 1'b1) begin
      if (A_BIST_EN || B_BIST_EN)
        $error("BIST enabled in functional operation");

      // port A: lane reads
      if (a_any && !a_read)
        $error("port A writes word %0d, it belongs to the lane's reads", A_ADDR);
      if (a_any && A_ADDR >= 8'(WORDS))
        $error("port A reads word %0d, past the %0d that a bank uses", A_ADDR, WORDS);
      if (a_any && edge_count - last_a < SPACING)
        $error("port A reads word %0d %0d cycles after its last access", A_ADDR, edge_count - last_a);

      // port B: lane writes or product reads
      if (b_write && b_read)
        $error("port B given a write and a read of word %0d in one cycle", B_ADDR);
      if (b_any && B_ADDR >= 8'(WORDS))
        $error("port B accesses word %0d, past the %0d that a bank uses", B_ADDR, WORDS);
      if (b_write && edge_count - last_b < SPACING)
        $error("port B writes word %0d %0d cycles after its last access", B_ADDR, edge_count - last_b);
      if (b_read && !b_write && edge_count - last_b < SPACING)
        $error("port B reads word %0d %0d cycles after its last access", B_ADDR, edge_count - last_b);
      if (a_read && b_write && A_ADDR == B_ADDR)
        $error("port A reads word %0d while port B writes it", A_ADDR);

      if (a_any)
        last_a = edge_count;
      if (b_any)
        last_b = edge_count;
    end
  end

endmodule
