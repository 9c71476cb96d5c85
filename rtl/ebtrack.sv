// Eigenbeam tracker top level

module ebtrack #(
  parameter int ENTRIES_PER_CYCLE = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out,

  input  logic        snap_valid,
  output logic        snap_ready,
  input  logic        snap_sos,
  input  logic [79:0] snap_data,

  output logic        wgt_valid,
  output logic [1:0]  wgt_beam,
  output logic [4:0]  wgt_elem,
  output logic [23:0] wgt_data,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data
);

  // Scan chains are stitched in the flow
  assign scan_out = 9'd0;

  // Resets
  logic core_rst_n;
  logic ring_side_rst_n;
  logic ring_out_rst_n;

  ebt_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  // The ring side takes its reset at an edge of ring_clk, so that the holding registers and the request
  // stay whole while the core reads them. Only ring_out_valid drops at once.
  ebt_reset_sync #(
    .ASSERT_AT_EDGE (1'b1)
  ) u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ring_side_rst_n)
  );

  ebt_reset_sync u_ring_out_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ring_out_rst_n)
  );

  // Snapshot interface and covariance lane
  logic             pair_present;
  logic [19:0]      x_row;
  logic [19:0]      x_col;
  logic [4:0]       lane_row;
  logic [4:0]       lane_col;
  logic             lane_last;
  logic             lane_row_done;
  logic             sos_error;
  logic [2:0]       forget_shift;
  logic             acc_set;
  logic [3:0]       snap_count;
  logic             lane_rd_en;
  logic             lane_rd_set;
  logic [9:0]       lane_rd_entry;
  logic [7:0][31:0] lane_rd_data;
  logic             lane_wr_en;
  logic             lane_wr_set;
  logic [9:0]       lane_wr_entry;
  logic [31:0]      lane_wr_data;

  ebt_snap_in u_snap_in (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_mode     (scan_mode),
    .snap_valid    (snap_valid),
    .snap_sos      (snap_sos),
    .snap_data     (snap_data),
    .snap_ready    (snap_ready),
    .lane_row      (lane_row),
    .lane_col      (lane_col),
    .lane_last     (lane_last),
    .lane_row_done (lane_row_done),
    .pair_present  (pair_present),
    .x_row         (x_row),
    .x_col         (x_col),
    .sos_error     (sos_error)
  );

  ebt_cov_update u_cov (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_mode     (scan_mode),
    .pair_present  (pair_present),
    .x_row         (x_row),
    .x_col         (x_col),
    .lane_row      (lane_row),
    .lane_col      (lane_col),
    .lane_last     (lane_last),
    .lane_row_done (lane_row_done),
    .forget_shift  (forget_shift),
    .acc_set       (acc_set),
    .snap_count    (snap_count),
    .rd_en         (lane_rd_en),
    .rd_set        (lane_rd_set),
    .rd_entry      (lane_rd_entry),
    .rd_data       (lane_rd_data),
    .wr_en         (lane_wr_en),
    .wr_set        (lane_wr_set),
    .wr_entry      (lane_wr_entry),
    .wr_data       (lane_wr_data)
  );

  // Covariance banks, set 0 and set 1
  logic               prod_rd_en;
  logic [9:0]         prod_rd_entry;
  logic [1:0][3:0][31:0] bank_prod_data;
  logic [127:0]       prod_bank_data;

  ebt_bank_port #(.SET(1'b0), .BANK(2'd0)) u_bank_s0_b0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_mode     (scan_mode),
    .acc_set       (acc_set),
    .lane_rd_en    (lane_rd_en),
    .lane_rd_set   (lane_rd_set),
    .lane_rd_entry (lane_rd_entry),
    .lane_wr_en    (lane_wr_en),
    .lane_wr_set   (lane_wr_set),
    .lane_wr_entry (lane_wr_entry),
    .lane_wr_data  (lane_wr_data),
    .prod_rd_en    (prod_rd_en),
    .prod_rd_entry (prod_rd_entry),
    .lane_rd_data  (lane_rd_data[0]),
    .prod_rd_data  (bank_prod_data[0][0])
  );

  ebt_bank_port #(.SET(1'b0), .BANK(2'd1)) u_bank_s0_b1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_mode     (scan_mode),
    .acc_set       (acc_set),
    .lane_rd_en    (lane_rd_en),
    .lane_rd_set   (lane_rd_set),
    .lane_rd_entry (lane_rd_entry),
    .lane_wr_en    (lane_wr_en),
    .lane_wr_set   (lane_wr_set),
    .lane_wr_entry (lane_wr_entry),
    .lane_wr_data  (lane_wr_data),
    .prod_rd_en    (prod_rd_en),
    .prod_rd_entry (prod_rd_entry),
    .lane_rd_data  (lane_rd_data[1]),
    .prod_rd_data  (bank_prod_data[0][1])
  );

  ebt_bank_port #(.SET(1'b0), .BANK(2'd2)) u_bank_s0_b2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_mode     (scan_mode),
    .acc_set       (acc_set),
    .lane_rd_en    (lane_rd_en),
    .lane_rd_set   (lane_rd_set),
    .lane_rd_entry (lane_rd_entry),
    .lane_wr_en    (lane_wr_en),
    .lane_wr_set   (lane_wr_set),
    .lane_wr_entry (lane_wr_entry),
    .lane_wr_data  (lane_wr_data),
    .prod_rd_en    (prod_rd_en),
    .prod_rd_entry (prod_rd_entry),
    .lane_rd_data  (lane_rd_data[2]),
    .prod_rd_data  (bank_prod_data[0][2])
  );

  ebt_bank_port #(.SET(1'b0), .BANK(2'd3)) u_bank_s0_b3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_mode     (scan_mode),
    .acc_set       (acc_set),
    .lane_rd_en    (lane_rd_en),
    .lane_rd_set   (lane_rd_set),
    .lane_rd_entry (lane_rd_entry),
    .lane_wr_en    (lane_wr_en),
    .lane_wr_set   (lane_wr_set),
    .lane_wr_entry (lane_wr_entry),
    .lane_wr_data  (lane_wr_data),
    .prod_rd_en    (prod_rd_en),
    .prod_rd_entry (prod_rd_entry),
    .lane_rd_data  (lane_rd_data[3]),
    .prod_rd_data  (bank_prod_data[0][3])
  );

  ebt_bank_port #(.SET(1'b1), .BANK(2'd0)) u_bank_s1_b0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_mode     (scan_mode),
    .acc_set       (acc_set),
    .lane_rd_en    (lane_rd_en),
    .lane_rd_set   (lane_rd_set),
    .lane_rd_entry (lane_rd_entry),
    .lane_wr_en    (lane_wr_en),
    .lane_wr_set   (lane_wr_set),
    .lane_wr_entry (lane_wr_entry),
    .lane_wr_data  (lane_wr_data),
    .prod_rd_en    (prod_rd_en),
    .prod_rd_entry (prod_rd_entry),
    .lane_rd_data  (lane_rd_data[4]),
    .prod_rd_data  (bank_prod_data[1][0])
  );

  ebt_bank_port #(.SET(1'b1), .BANK(2'd1)) u_bank_s1_b1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_mode     (scan_mode),
    .acc_set       (acc_set),
    .lane_rd_en    (lane_rd_en),
    .lane_rd_set   (lane_rd_set),
    .lane_rd_entry (lane_rd_entry),
    .lane_wr_en    (lane_wr_en),
    .lane_wr_set   (lane_wr_set),
    .lane_wr_entry (lane_wr_entry),
    .lane_wr_data  (lane_wr_data),
    .prod_rd_en    (prod_rd_en),
    .prod_rd_entry (prod_rd_entry),
    .lane_rd_data  (lane_rd_data[5]),
    .prod_rd_data  (bank_prod_data[1][1])
  );

  ebt_bank_port #(.SET(1'b1), .BANK(2'd2)) u_bank_s1_b2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_mode     (scan_mode),
    .acc_set       (acc_set),
    .lane_rd_en    (lane_rd_en),
    .lane_rd_set   (lane_rd_set),
    .lane_rd_entry (lane_rd_entry),
    .lane_wr_en    (lane_wr_en),
    .lane_wr_set   (lane_wr_set),
    .lane_wr_entry (lane_wr_entry),
    .lane_wr_data  (lane_wr_data),
    .prod_rd_en    (prod_rd_en),
    .prod_rd_entry (prod_rd_entry),
    .lane_rd_data  (lane_rd_data[6]),
    .prod_rd_data  (bank_prod_data[1][2])
  );

  ebt_bank_port #(.SET(1'b1), .BANK(2'd3)) u_bank_s1_b3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_mode     (scan_mode),
    .acc_set       (acc_set),
    .lane_rd_en    (lane_rd_en),
    .lane_rd_set   (lane_rd_set),
    .lane_rd_entry (lane_rd_entry),
    .lane_wr_en    (lane_wr_en),
    .lane_wr_set   (lane_wr_set),
    .lane_wr_entry (lane_wr_entry),
    .lane_wr_data  (lane_wr_data),
    .prod_rd_en    (prod_rd_en),
    .prod_rd_entry (prod_rd_entry),
    .lane_rd_data  (lane_rd_data[7]),
    .prod_rd_data  (bank_prod_data[1][3])
  );

  // The product engine reads the frozen set, the one that does not accumulate
  assign prod_bank_data = acc_set ? bank_prod_data[0] : bank_prod_data[1];

  // Sweep control
  logic [1:0] beams_minus_one;
  logic       sweep_busy;
  logic       sweep_done;
  logic [3:0] basis_valid;
  logic       phase_load;
  logic       phase_product;
  logic       phase_projection;
  logic       phase_normalize;
  logic       phase_output;
  logic [9:0] phase_cycle;
  logic [1:0] sweep_beam;
  logic       sweep_step;
  logic [1:0] projection_beam;

  ebt_sequencer u_seq (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .lane_last        (lane_last),
    .beams_minus_one  (beams_minus_one),
    .snap_count       (snap_count),
    .acc_set          (acc_set),
    .sweep_busy       (sweep_busy),
    .sweep_done       (sweep_done),
    .basis_valid      (basis_valid),
    .phase_load       (phase_load),
    .phase_product    (phase_product),
    .phase_projection (phase_projection),
    .phase_normalize  (phase_normalize),
    .phase_output     (phase_output),
    .phase_cycle      (phase_cycle),
    .sweep_beam       (sweep_beam),
    .sweep_step       (sweep_step),
    .projection_beam  (projection_beam)
  );

  // Product engine and accumulator file
  logic [4:0]   vector_index;
  logic [31:0]  vector_data;
  logic         acc_clear;
  logic [31:0]  add_select;
  logic [47:0]  add_operand;
  logic         acc_write_enable;
  logic [4:0]   acc_write_index;
  logic [47:0]  acc_write_data;
  logic         acc_read_enable;
  logic [4:0]   acc_read_index;
  logic [47:0]  acc_read_data;
  logic         shared_load;
  logic         shared_enable;
  logic [63:0]  shared_a;
  logic [63:0]  shared_b;
  logic [255:0] shared_product;

  ebt_product u_product (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_mode      (scan_mode),
    .phase_product  (phase_product),
    .phase_cycle    (phase_cycle),
    .prod_rd_en     (prod_rd_en),
    .prod_rd_entry  (prod_rd_entry),
    .prod_bank_data (prod_bank_data),
    .vector_index   (vector_index),
    .vector_data    (vector_data),
    .acc_clear      (acc_clear),
    .add_select     (add_select),
    .add_operand    (add_operand),
    .shared_load    (shared_load),
    .shared_enable  (shared_enable),
    .shared_a       (shared_a),
    .shared_b       (shared_b),
    .shared_product (shared_product)
  );

  ebt_acc_file u_acc (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .acc_clear    (acc_clear),
    .add_select   (add_select),
    .add_operand  (add_operand),
    .write_enable (acc_write_enable),
    .write_index  (acc_write_index),
    .write_data   (acc_write_data),
    .read_enable  (acc_read_enable),
    .read_index   (acc_read_index),
    .read_data    (acc_read_data)
  );

  // Normalize and deflate, basis memory and weight output
  logic        basis_enable;
  logic        basis_write;
  logic [7:0]  basis_addr;
  logic [31:0] basis_wdata;
  logic [31:0] basis_rdata;
  logic        weight_valid;
  logic [1:0]  weight_beam;
  logic [4:0]  weight_element;
  logic [31:0] weight_vector;
  logic        level_write;
  logic [1:0]  level_beam;
  logic [15:0] level_value;

  ebt_normalize u_norm (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_mode        (scan_mode),
    .phase_load       (phase_load),
    .phase_product    (phase_product),
    .phase_projection (phase_projection),
    .phase_normalize  (phase_normalize),
    .phase_output     (phase_output),
    .phase_cycle      (phase_cycle[6:0]),
    .sweep_beam       (sweep_beam),
    .sweep_step       (sweep_step),
    .projection_beam  (projection_beam),
    .basis_valid      (basis_valid),
    .basis_enable     (basis_enable),
    .basis_write      (basis_write),
    .basis_addr       (basis_addr),
    .basis_wdata      (basis_wdata),
    .basis_rdata      (basis_rdata),
    .read_enable      (acc_read_enable),
    .read_index       (acc_read_index),
    .read_data        (acc_read_data),
    .write_enable     (acc_write_enable),
    .write_index      (acc_write_index),
    .write_data       (acc_write_data),
    .shared_load      (shared_load),
    .shared_enable    (shared_enable),
    .shared_a         (shared_a),
    .shared_b         (shared_b),
    .shared_product   (shared_product),
    .vector_index     (vector_index),
    .vector_data      (vector_data),
    .weight_valid     (weight_valid),
    .weight_beam      (weight_beam),
    .weight_element   (weight_element),
    .weight_vector    (weight_vector),
    .level_write      (level_write),
    .level_beam       (level_beam),
    .level_value      (level_value)
  );

  ebt_sram_1p u_basis (
    .clk       (clk),
    .scan_mode (scan_mode),
    .enable    (basis_enable),
    .write     (basis_write),
    .addr      (basis_addr),
    .wdata     (basis_wdata),
    .rdata     (basis_rdata)
  );

  ebt_weight_out u_wgt (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .weight_valid   (weight_valid),
    .weight_beam    (weight_beam),
    .weight_element (weight_element),
    .weight_vector  (weight_vector),
    .wgt_valid      (wgt_valid),
    .wgt_beam       (wgt_beam),
    .wgt_elem       (wgt_elem),
    .wgt_data       (wgt_data)
  );

  // Registers and ring slice
  logic        req_toggle;
  logic        req_write;
  logic [7:0]  req_address;
  logic [15:0] req_data;
  logic        ack_toggle;
  logic [15:0] ack_data;
  logic        ack_error;

  ebt_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .rst_pin_n       (rst_n),
    .ring_rst_pin_n  (ring_rst_n),
    .scan_mode       (scan_mode),
    .req_toggle      (req_toggle),
    .req_write       (req_write),
    .req_address     (req_address),
    .req_data        (req_data),
    .ack_toggle      (ack_toggle),
    .ack_data        (ack_data),
    .ack_error       (ack_error),
    .sos_error       (sos_error),
    .basis_valid     (basis_valid),
    .acc_set         (acc_set),
    .sweep_busy      (sweep_busy),
    .snap_count      (snap_count),
    .sweep_done      (sweep_done),
    .level_write     (level_write),
    .level_beam      (level_beam),
    .level_value     (level_value),
    .forget_shift    (forget_shift),
    .beams_minus_one (beams_minus_one)
  );

  ebt_ring_slice u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_side_rst_n),
    .ring_rst_async_n (ring_out_rst_n),
    .rst_pin_n      (rst_n),
    .ring_rst_pin_n (ring_rst_n),
    .scan_mode      (scan_mode),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .req_toggle     (req_toggle),
    .req_write      (req_write),
    .req_address    (req_address),
    .req_data       (req_data),
    .ack_toggle     (ack_toggle),
    .ack_data       (ack_data),
    .ack_error      (ack_error)
  );

endmodule
