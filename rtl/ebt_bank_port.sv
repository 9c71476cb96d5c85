// One covariance bank with its launch and capture registers, placed at the macro's pin edge. Requests
// are broadcast to all eight bank ports, and each takes those for its own set and bank. Port A serves
// the lane's reads, and port B the lane's writes and the product engine's reads of the frozen set.

module ebt_bank_port #(
  parameter logic       SET  = 1'b0,
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        acc_set,
  input  logic        lane_rd_en,
  input  logic        lane_rd_set,
  input  logic [9:0]  lane_rd_entry,
  input  logic        lane_wr_en,
  input  logic        lane_wr_set,
  input  logic [9:0]  lane_wr_entry,
  input  logic [31:0] lane_wr_data,
  input  logic        prod_rd_en,
  input  logic [9:0]  prod_rd_entry,
  output logic [31:0] lane_rd_data,
  output logic [31:0] prod_rd_data
);

  logic        a_hit;
  logic        b_write_hit;
  logic        b_read_hit;
  logic        b_hit;
  logic        a_rd_en;
  logic        b_wr_en;
  logic        b_rd_en;
  logic        a_capture;
  logic        b_capture;
  logic [7:0]  a_addr;
  logic [7:0]  b_addr;
  logic [31:0] b_wr_data;
  logic [31:0] a_dout;
  logic [31:0] b_dout;
  logic        a_addr_clk;
  logic        b_addr_clk;
  logic        b_data_clk;
  logic        a_capture_clk;
  logic        b_capture_clk;

  // Request decode
  // The product engine reads only the frozen set, which is the one that does not accumulate.
  assign a_hit       = lane_rd_en && lane_rd_set == SET && lane_rd_entry[1:0] == BANK;
  assign b_write_hit = lane_wr_en && lane_wr_set == SET && lane_wr_entry[1:0] == BANK;
  assign b_read_hit  = prod_rd_en && acc_set != SET && prod_rd_entry[1:0] == BANK;
  assign b_hit       = b_write_hit | b_read_hit;

  // Launch and capture enables
  // Read data leaves the macro one cycle after its enable and is captured at the end of that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_rd_en   <= 1'b0;
      b_wr_en   <= 1'b0;
      b_rd_en   <= 1'b0;
      a_capture <= 1'b0;
      b_capture <= 1'b0;
    end else begin
      a_rd_en   <= a_hit;
      b_wr_en   <= b_write_hit;
      b_rd_en   <= b_read_hit;
      a_capture <= a_rd_en;
      b_capture <= b_rd_en;
    end
  end

  // Launch registers
  ebt_clock_gate u_gate_a_addr (
    .clk         (clk),
    .enable      (a_hit),
    .test_enable (scan_mode),
    .gated_clk   (a_addr_clk)
  );

  always_ff @(posedge a_addr_clk) begin
    a_addr <= lane_rd_entry[9:2];
  end

  ebt_clock_gate u_gate_b_addr (
    .clk         (clk),
    .enable      (b_hit),
    .test_enable (scan_mode),
    .gated_clk   (b_addr_clk)
  );

  always_ff @(posedge b_addr_clk) begin
    b_addr <= b_write_hit ? lane_wr_entry[9:2] : prod_rd_entry[9:2];
  end

  ebt_clock_gate u_gate_b_data (
    .clk         (clk),
    .enable      (b_write_hit),
    .test_enable (scan_mode),
    .gated_clk   (b_data_clk)
  );

  always_ff @(posedge b_data_clk) begin
    b_wr_data <= lane_wr_data;
  end

  // Macro
  ebt_sram_2p u_sram (
    .clk       (clk),
    .scan_mode (scan_mode),
    .a_rd_en   (a_rd_en),
    .a_rd_addr (a_addr),
    .a_rd_data (a_dout),
    .b_wr_en   (b_wr_en),
    .b_wr_addr (b_addr),
    .b_wr_data (b_wr_data),
    .b_rd_en   (b_rd_en),
    .b_rd_addr (b_addr),
    .b_rd_data (b_dout)
  );

  // Capture registers
  // DOUT arrives late in the cycle, so it goes straight into these flops with no gate in front.
  ebt_clock_gate u_gate_a_capture (
    .clk         (clk),
    .enable      (a_capture),
    .test_enable (scan_mode),
    .gated_clk   (a_capture_clk)
  );

  always_ff @(posedge a_capture_clk) begin
    lane_rd_data <= a_dout;
  end

  ebt_clock_gate u_gate_b_capture (
    .clk         (clk),
    .enable      (b_capture),
    .test_enable (scan_mode),
    .gated_clk   (b_capture_clk)
  );

  always_ff @(posedge b_capture_clk) begin
    prod_rd_data <= b_dout;
  end

  // Port ownership
  // Entry n lives in bank n mod 4. Port A reads only for the lane, and port B reads only for the
  // product engine and never while this set accumulates.
  port_a_lane_reads: assert property (@(posedge clk) disable iff (!rst_n)
    !a_rd_en || $past(lane_rd_en && lane_rd_set == SET && lane_rd_entry[1:0] == BANK));
  port_b_lane_writes: assert property (@(posedge clk) disable iff (!rst_n)
    !b_wr_en || $past(lane_wr_en && lane_wr_set == SET && lane_wr_entry[1:0] == BANK));
  port_b_product_reads: assert property (@(posedge clk) disable iff (!rst_n)
    !b_rd_en || $past(prod_rd_en && prod_rd_entry[1:0] == BANK));
  port_b_frozen_reads: assert property (@(posedge clk) !(b_rd_en && acc_set == SET));

  // A core reset keeps the bank's contents, so neither port may be enabled while it is low.
  idle_in_reset: assert property (@(posedge clk) rst_n || !(a_rd_en || b_wr_en || b_rd_en));

endmodule
