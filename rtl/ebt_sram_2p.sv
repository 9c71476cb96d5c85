// Two-port 256x32 covariance bank. Port A only reads, port B reads or writes.

module ebt_sram_2p (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        a_rd_en,
  input  logic [7:0]  a_rd_addr,
  output logic [31:0] a_rd_data,
  input  logic        b_wr_en,
  input  logic [7:0]  b_wr_addr,
  input  logic [31:0] b_wr_data,
  input  logic        b_rd_en,
  input  logic [7:0]  b_rd_addr,
  output logic [31:0] b_rd_data
);

  logic       a_enable;
  logic       b_enable;
  logic [7:0] b_addr;

  // The macros are held off in test mode.
  assign a_enable = a_rd_en & ~scan_mode;
  assign b_enable = (b_wr_en | b_rd_en) & ~scan_mode;
  assign b_addr   = b_wr_en ? b_wr_addr : b_rd_addr;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_enable),
    .A_WEN       (1'b0),
    .A_REN       (a_rd_en),
    .A_ADDR      (a_rd_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (a_rd_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_enable),
    .B_WEN       (b_wr_en),
    .B_REN       (b_rd_en),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wr_data),
    .B_DLY       (1'b1),
    .B_DOUT      (b_rd_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // Port B has one owner at a time, and the macro would not resolve a write and a read together.
  port_b_one_access: assert property (@(posedge clk) !(b_wr_en && b_rd_en));

endmodule
