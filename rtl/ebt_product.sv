// Product engine: y = R v from the frozen set, one upper-triangle entry per cycle.
//
// Entry (i, j) read in cycle t is in the transport register in t+4, in the
// operand registers in t+5, its eight real products in t+6 and the rounded
// R_ij v_j and conj(R_ij) v_i in t+7, and its accumulator add happens in t+8.
// The conjugate term goes to y_j, and the row sum is merged into y_i in the slot
// of row i+1's diagonal entry, which has no conjugate term. Outside the product
// phase the normalize unit borrows the multipliers.

module ebt_product (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         phase_product,
  input  logic [9:0]   phase_cycle,
  output logic         prod_rd_en,
  output logic [9:0]   prod_rd_entry,
  input  logic [127:0] prod_bank_data,
  output logic [4:0]   vector_index,
  input  logic [31:0]  vector_data,
  output logic         acc_clear,
  output logic [31:0]  add_select,
  output logic [47:0]  add_operand,
  input  logic         shared_load,
  input  logic         shared_enable,
  input  logic [63:0]  shared_a,
  input  logic [63:0]  shared_b,
  output logic [255:0] shared_product
);

  localparam int LAST_ENTRY = 527;

  logic pipe_clk;
  logic row_clk;
  logic product_clk;

  // Pipeline gates
  ebt_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (phase_product),
    .test_enable (scan_mode),
    .gated_clk   (pipe_clk)
  );

  // Bank reads
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_rd_en <= 1'b0;
      acc_clear  <= 1'b0;
    end else begin
      prod_rd_en <= (phase_cycle <= 10'(LAST_ENTRY));
      acc_clear  <= (phase_cycle == 10'd0);
    end
  end

  always_ff @(posedge pipe_clk) begin
    prod_rd_entry <= phase_cycle;
  end

  // Slot walk. We walk the slots four cycles behind their bank reads, so a
  // slot's row and column are ready when its entry reaches the transport
  // register, and only the accumulator tags need a delay line.
  localparam int SLOT_LAG = 4;

  logic       first_slot;
  logic       row_end;
  logic       slot_live;
  logic [4:0] next_row;
  logic [4:0] next_col;
  logic [4:0] slot_row;
  logic [4:0] slot_col;
  logic       slot_add;
  logic       slot_diag;
  logic [4:0] slot_target;

  assign first_slot = (phase_cycle == 10'(SLOT_LAG));
  assign row_end    = (slot_col == 5'd31);
  assign slot_live  = (phase_cycle >= 10'(SLOT_LAG)) & (phase_cycle <= 10'(SLOT_LAG + LAST_ENTRY + 1));

  always_comb begin
    if (first_slot) begin
      next_row = '0;
      next_col = '0;
    end else if (row_end) begin
      next_row = slot_row + 5'd1;
      next_col = slot_row + 5'd1;
    end else begin
      next_row = slot_row;
      next_col = slot_col + 5'd1;
    end
  end

  // The slot after entry 527 wraps to row 0 and acts as a diagonal, which
  // merges row 31's sum. Slot 0 is the only slot with nothing to add.
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_add  <= 1'b0;
      slot_diag <= 1'b0;
    end else begin
      slot_add  <= slot_live & ~first_slot;
      slot_diag <= first_slot | row_end;
    end
  end

  always_ff @(posedge pipe_clk) begin
    slot_row    <= next_row;
    slot_col    <= next_col;
    slot_target <= row_end ? slot_row : next_col;
  end

  assign vector_index = slot_col;

  // Tag delay to the accumulator port
  logic [4:0] target_delay [3];
  logic       add_delay [3];
  logic       diag_delay [3];

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        add_delay[s]  <= 1'b0;
        diag_delay[s] <= 1'b0;
      end
    end else begin
      add_delay[0]  <= slot_add;
      diag_delay[0] <= slot_diag;
      for (int s = 1; s < 3; s++) begin
        add_delay[s]  <= add_delay[s-1];
        diag_delay[s] <= diag_delay[s-1];
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    target_delay[0] <= slot_target;
    for (int s = 1; s < 3; s++) begin
      target_delay[s] <= target_delay[s-1];
    end
  end

  // Transport register. The frozen set alternates between the north and
  // south bands, so we land its bank word here first and keep the operand
  // registers beside the multipliers. Entry n arrives four cycles after its
  // read in phase cycle n, so its bank, n mod 4, is the low bits of the phase
  // count.
  logic [31:0] bank_word;

  always_ff @(posedge pipe_clk) begin
    bank_word <= prod_bank_data[32*phase_cycle[1:0] +: 32];
  end

  // Operand registers. In the product phase factor_a holds R_ij twice over,
  // factor_col holds v_j, and factor_row holds v_i, which we take at the row's
  // diagonal entry, where the column is the row.
  logic signed [15:0] factor_a [4];
  logic signed [15:0] factor_col [2];
  logic signed [15:0] factor_row [2];
  logic               operand_clk;

  ebt_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (phase_product | shared_load),
    .test_enable (scan_mode),
    .gated_clk   (operand_clk)
  );

  ebt_clock_gate u_row_gate (
    .clk         (clk),
    .enable      ((phase_product & slot_diag) | shared_load),
    .test_enable (scan_mode),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge operand_clk) begin
    factor_a[0] <= phase_product ? bank_word[15:0] : shared_a[15:0];
    factor_a[1] <= phase_product ? bank_word[31:16] : shared_a[31:16];
    factor_a[2] <= phase_product ? bank_word[15:0] : shared_a[47:32];
    factor_a[3] <= phase_product ? bank_word[31:16] : shared_a[63:48];
    factor_col[0] <= phase_product ? vector_data[15:0] : shared_b[15:0];
    factor_col[1] <= phase_product ? vector_data[31:16] : shared_b[31:16];
  end

  always_ff @(posedge row_clk) begin
    factor_row[0] <= phase_product ? vector_data[15:0] : shared_b[47:32];
    factor_row[1] <= phase_product ? vector_data[31:16] : shared_b[63:48];
  end

  // Multipliers. They give the real parts of R v_j and conj(R) v_i here, and
  // the high and low halves of four 31x16 products for the normalize unit.
  logic signed [31:0] product [8];

  ebt_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (phase_product | shared_enable),
    .test_enable (scan_mode),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product[0] <= factor_a[0] * factor_col[0];
    product[1] <= factor_a[1] * factor_col[0];
    product[2] <= factor_a[2] * factor_col[1];
    product[3] <= factor_a[3] * factor_col[1];
    product[4] <= factor_a[2] * factor_row[0];
    product[5] <= factor_a[3] * factor_row[0];
    product[6] <= factor_a[0] * factor_row[1];
    product[7] <= factor_a[1] * factor_row[1];
  end

  for (genvar k = 0; k < 8; k++) begin : g_product
    assign shared_product[32*k +: 32] = product[k];
  end

  // Combine and round by 2^9
  logic signed [23:0] direct_re;
  logic signed [23:0] direct_im;
  logic signed [23:0] conj_re;
  logic signed [23:0] conj_im;

  always_ff @(posedge pipe_clk) begin
    direct_re <= 24'((33'(product[0]) - 33'(product[3]) + 33'sd256) >>> 9);
    direct_im <= 24'((33'(product[2]) + 33'(product[1]) + 33'sd256) >>> 9);
    conj_re   <= 24'((33'(product[4]) + 33'(product[7]) + 33'sd256) >>> 9);
    conj_im   <= 24'((33'(product[6]) - 33'(product[5]) + 33'sd256) >>> 9);
  end

  // Row sum, exact in 29 bits for 32 terms
  logic signed [28:0] sum_re;
  logic signed [28:0] sum_im;

  always_ff @(posedge pipe_clk) begin
    if (diag_delay[2]) begin
      sum_re <= 29'(direct_re);
      sum_im <= 29'(direct_im);
    end else begin
      sum_re <= sum_re + 29'(direct_re);
      sum_im <= sum_im + 29'(direct_im);
    end
  end

  logic [23:0] merge_re;
  logic [23:0] merge_im;

  assign merge_re = (sum_re[28:23] == {6{sum_re[28]}}) ? sum_re[23:0] : {sum_re[28], {23{~sum_re[28]}}};
  assign merge_im = (sum_im[28:23] == {6{sum_im[28]}}) ? sum_im[23:0] : {sum_im[28], {23{~sum_im[28]}}};

  // Accumulator port
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      add_select <= '0;
    end else begin
      add_select <= add_delay[2] ? (32'd1 << target_delay[2]) : 32'd0;
    end
  end

  // At a diagonal slot the sum register still holds the previous row's total.
  always_ff @(posedge pipe_clk) begin
    if (!add_delay[2]) begin
      add_operand <= '0;
    end else if (diag_delay[2]) begin
      add_operand <= {merge_im, merge_re};
    end else begin
      add_operand <= {conj_im, conj_re};
    end
  end

endmodule
