// Product engine: y = R v from the frozen set, one upper-triangle entry per cycle.
//
// Entry (i, j) read in cycle t is in the operand registers in t+4, its eight
// real products in t+5 and the rounded R_ij v_j and conj(R_ij) v_i in t+6, and
// its accumulator add happens in t+7. The conjugate term goes to y_j, and the
// row sum is merged into y_i in the slot of row i+1's diagonal entry, which has
// no conjugate term. Outside the product phase the normalize unit borrows the
// multipliers.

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

  // Slot issue
  logic       first_slot;
  logic       row_end;
  logic       slot_live;
  logic [4:0] next_row;
  logic [4:0] next_col;
  logic [4:0] issue_row;
  logic [4:0] issue_col;
  logic       issue_add;
  logic       issue_diag;
  logic [4:0] issue_target;

  assign first_slot = (phase_cycle == 10'd0);
  assign row_end    = (issue_col == 5'd31);
  assign slot_live  = (phase_cycle <= 10'(LAST_ENTRY + 1));

  always_comb begin
    if (first_slot) begin
      next_row = '0;
      next_col = '0;
    end else if (row_end) begin
      next_row = issue_row + 5'd1;
      next_col = issue_row + 5'd1;
    end else begin
      next_row = issue_row;
      next_col = issue_col + 5'd1;
    end
  end

  // The slot after entry 527 wraps to row 0 and acts as a diagonal, which
  // merges row 31's sum. Slot 0 is the only slot with nothing to add.
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_rd_en <= 1'b0;
      issue_add  <= 1'b0;
      issue_diag <= 1'b0;
      acc_clear  <= 1'b0;
    end else begin
      prod_rd_en <= (phase_cycle <= 10'(LAST_ENTRY));
      issue_add  <= slot_live & ~first_slot;
      issue_diag <= first_slot | row_end;
      acc_clear  <= first_slot;
    end
  end

  always_ff @(posedge pipe_clk) begin
    prod_rd_entry <= phase_cycle;
    issue_row     <= next_row;
    issue_col     <= next_col;
    issue_target  <= row_end ? issue_row : next_col;
  end

  // Tag delay to the bank data
  logic [1:0] bank_delay [3];
  logic [4:0] col_delay [3];
  logic [4:0] target_delay [6];
  logic       add_delay [6];
  logic       diag_delay [6];

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 6; s++) begin
        add_delay[s]  <= 1'b0;
        diag_delay[s] <= 1'b0;
      end
    end else begin
      add_delay[0]  <= issue_add;
      diag_delay[0] <= issue_diag;
      for (int s = 1; s < 6; s++) begin
        add_delay[s]  <= add_delay[s-1];
        diag_delay[s] <= diag_delay[s-1];
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    bank_delay[0]   <= prod_rd_entry[1:0];
    col_delay[0]    <= issue_col;
    target_delay[0] <= issue_target;
    for (int s = 1; s < 3; s++) begin
      bank_delay[s] <= bank_delay[s-1];
      col_delay[s]  <= col_delay[s-1];
    end
    for (int s = 1; s < 6; s++) begin
      target_delay[s] <= target_delay[s-1];
    end
  end

  assign vector_index = col_delay[2];

  // Operand registers. In the product phase factor_a holds R_ij twice over and
  // is the transport register, factor_col holds v_j, and factor_row holds v_i,
  // which we take at the row's diagonal entry, where the column is the row.
  logic        [31:0] bank_word;
  logic signed [15:0] factor_a [4];
  logic signed [15:0] factor_col [2];
  logic signed [15:0] factor_row [2];
  logic               operand_clk;

  assign bank_word = prod_bank_data[32*bank_delay[2] +: 32];

  ebt_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (phase_product | shared_load),
    .test_enable (scan_mode),
    .gated_clk   (operand_clk)
  );

  ebt_clock_gate u_row_gate (
    .clk         (clk),
    .enable      ((phase_product & diag_delay[2]) | shared_load),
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
    if (diag_delay[5]) begin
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
      add_select <= add_delay[5] ? (32'd1 << target_delay[5]) : 32'd0;
    end
  end

  // At a diagonal slot the sum register still holds the previous row's total.
  always_ff @(posedge pipe_clk) begin
    if (!add_delay[5]) begin
      add_operand <= '0;
    end else if (diag_delay[5]) begin
      add_operand <= {merge_im, merge_re};
    end else begin
      add_operand <= {conj_im, conj_re};
    end
  end

endmodule
