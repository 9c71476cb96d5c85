// Covariance lane. It walks the 528 entries of the upper triangle row by row and issues one entry a
// cycle once the beats of both its elements are in the snapshot buffer. Each issued entry reads its
// old value on port A, forms x_i conj(x_j) in a pipelined multiplier and writes
// R + rnd(P - 32R, k + 5) on port B of the accumulating set, five cycles after the macro read.

module ebt_cov_update (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,
  input  logic             pair_present,
  input  logic [19:0]      x_row,
  input  logic [19:0]      x_col,
  output logic [4:0]       lane_row,
  output logic [4:0]       lane_col,
  output logic             lane_last,
  output logic             lane_row_done,
  input  logic [2:0]       forget_shift,
  input  logic             acc_set,
  input  logic [3:0]       snap_count,
  output logic             rd_en,
  output logic             rd_set,
  output logic [9:0]       rd_entry,
  input  logic [7:0][31:0] rd_data,
  output logic             wr_en,
  output logic             wr_set,
  output logic [9:0]       wr_entry,
  output logic [31:0]      wr_data
);

  typedef struct packed {
    logic [9:0] entry;
    logic       write_set;
    logic       read_set;
    logic       read_zero;
    logic [2:0] shift;
  } entry_tag_t;

  logic                    issue;
  logic                    row_end;
  logic                    snapshot_end;
  logic [9:0]              entry;
  logic                    matrix_started;
  logic                    issue_clk;
  logic                    product_clk;
  logic                    term_clk;
  logic                    scaled_clk;
  logic                    update_clk;
  logic                    write_clk;

  logic                    element_valid;
  logic [19:0]             row_element;
  logic [19:0]             col_element;
  entry_tag_t              element_tag;
  logic signed [9:0]       row_re;
  logic signed [9:0]       row_im;
  logic signed [9:0]       col_re;
  logic signed [9:0]       col_im;

  logic                    product_valid;
  logic signed [19:0]      product_rr;
  logic signed [19:0]      product_ii;
  logic signed [19:0]      product_ir;
  logic signed [19:0]      product_ri;
  entry_tag_t              product_tag;

  logic                    term_valid;
  logic signed [16:0]      term_re;
  logic signed [15:0]      term_im;
  entry_tag_t              term_tag;
  logic signed [16:0]      round_bit;
  logic signed [16:0]      rounded_re;
  logic signed [16:0]      rounded_im;

  logic                    scaled_valid;
  logic signed [15:0]      scaled_re;
  logic signed [15:0]      scaled_im;
  entry_tag_t              scaled_tag;
  logic [31:0]             old_word;

  logic                    update_valid;
  logic signed [15:0]      update_old_re;
  logic signed [15:0]      update_old_im;
  logic signed [15:0]      update_scaled_re;
  logic signed [15:0]      update_scaled_im;
  logic [9:0]              update_entry;
  logic                    update_write_set;
  logic [2:0]              update_shift;
  logic signed [16:0]      difference_re;
  logic signed [16:0]      difference_im;
  logic signed [16:0]      step_re;
  logic signed [16:0]      step_im;
  logic signed [17:0]      updated_re;
  logic signed [17:0]      updated_im;

  // Entry walk
  // The lane waits only for beats, which can happen only in row 0.
  assign issue         = pair_present;
  assign row_end       = lane_col == 5'd31;
  assign snapshot_end  = lane_row == 5'd31;
  assign lane_row_done = issue & row_end;
  assign lane_last     = issue & snapshot_end;

  ebt_clock_gate u_gate_issue (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_mode),
    .gated_clk   (issue_clk)
  );

  // Row 31 wraps to row 0 and its next diagonal to column 0, which starts the next snapshot.
  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_row <= '0;
      lane_col <= '0;
      entry    <= '0;
      matrix_started  <= 1'b0;
    end else begin
      lane_row <= lane_row + 5'(row_end);
      lane_col <= row_end ? lane_row + 5'd1 : lane_col + 5'd1;
      entry    <= snapshot_end ? 10'd0 : entry + 10'd1;
      matrix_started  <= matrix_started | snapshot_end;
    end
  end

  // Elements and old-value read
  // The first snapshot after reset starts from zero and reads nothing. The first snapshot of a block
  // reads the frozen set, and every other one reads the set that it writes.
  always_ff @(posedge issue_clk) begin
    row_element           <= x_row;
    col_element           <= x_col;
    element_tag.entry     <= entry;
    element_tag.write_set <= acc_set;
    element_tag.read_set  <= acc_set ^ (snap_count == 4'd0);
    element_tag.read_zero <= ~matrix_started;
    element_tag.shift     <= (entry == 10'd0) ? forget_shift : element_tag.shift;
  end

  assign rd_entry = element_tag.entry;
  assign rd_set   = element_tag.read_set;

  // Stage valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element_valid <= 1'b0;
      rd_en         <= 1'b0;
      product_valid <= 1'b0;
      term_valid    <= 1'b0;
      scaled_valid  <= 1'b0;
      update_valid  <= 1'b0;
      wr_en         <= 1'b0;
    end else begin
      element_valid <= issue;
      rd_en         <= issue & matrix_started;
      product_valid <= element_valid;
      term_valid    <= product_valid;
      scaled_valid  <= term_valid;
      update_valid  <= scaled_valid;
      wr_en         <= update_valid;
    end
  end

  // Partial products
  assign row_re = row_element[9:0];
  assign row_im = row_element[19:10];
  assign col_re = col_element[9:0];
  assign col_im = col_element[19:10];

  ebt_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (element_valid),
    .test_enable (scan_mode),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_rr  <= row_re * col_re;
    product_ii  <= row_im * col_im;
    product_ir  <= row_im * col_re;
    product_ri  <= row_re * col_im;
    product_tag <= element_tag;
  end

  // Rank-one term P = x_i conj(x_j)
  ebt_clock_gate u_gate_term (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_mode),
    .gated_clk   (term_clk)
  );

  // The four low bits of P cannot reach the result, because the rounding offset is at least 16.
  always_ff @(posedge term_clk) begin
    term_re  <= 17'((21'(product_rr) + 21'(product_ii)) >>> 4);
    term_im  <= 16'((20'(product_ir) - 20'(product_ri)) >>> 4);
    term_tag <= product_tag;
  end

  // Rounding offset and scaling by 1/32
  // We add 2^(k+4) to P and drop its five low bits here, so the last stage only forms
  // R + floor((scaled - R) / 2^k). That equals R + rnd(P - 32R, k + 5), because 32R has no bits below bit 5.
  assign round_bit  = 17'sd1 <<< term_tag.shift;
  assign rounded_re = term_re + round_bit;
  assign rounded_im = 17'(term_im) + round_bit;

  ebt_clock_gate u_gate_scaled (
    .clk         (clk),
    .enable      (term_valid),
    .test_enable (scan_mode),
    .gated_clk   (scaled_clk)
  );

  always_ff @(posedge scaled_clk) begin
    scaled_re  <= 16'(rounded_re >>> 1);
    scaled_im  <= 16'(rounded_im >>> 1);
    scaled_tag <= term_tag;
  end

  // Old value from the bank ports
  assign old_word = scaled_tag.read_zero ? 32'd0 : rd_data[{scaled_tag.read_set, scaled_tag.entry[1:0]}];

  ebt_clock_gate u_gate_update (
    .clk         (clk),
    .enable      (scaled_valid),
    .test_enable (scan_mode),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_old_re    <= old_word[15:0];
    update_old_im    <= old_word[31:16];
    update_scaled_re <= scaled_re;
    update_scaled_im <= scaled_im;
    update_entry     <= scaled_tag.entry;
    update_write_set <= scaled_tag.write_set;
    update_shift     <= scaled_tag.shift;
  end

  // Update with forgetting
  assign difference_re = update_scaled_re - update_old_re;
  assign difference_im = update_scaled_im - update_old_im;
  assign step_re       = difference_re >>> update_shift;
  assign step_im       = difference_im >>> update_shift;
  assign updated_re    = 18'(update_old_re) + 18'(step_re);
  assign updated_im    = 18'(update_old_im) + 18'(step_im);

  ebt_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (update_valid),
    .test_enable (scan_mode),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_data  <= {updated_im[15:0], updated_re[15:0]};
    wr_entry <= update_entry;
    wr_set   <= update_write_set;
  end

  // Each entry stays within -16384..16384, so 16 bits hold it and the adder needs no saturation.
  update_in_range: assert property (@(posedge clk)
    !update_valid || (updated_re >= -18'sd16384 && updated_re <= 18'sd16384 && updated_im >= -18'sd16384 && updated_im <= 18'sd16384));

endmodule
