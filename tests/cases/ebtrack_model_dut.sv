// Stand-in ebtrack made from the reference model, for dry runs of the bench's own rev B checks
module ebtrack (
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

  logic rev_b;

  initial rev_b = $test$plusargs("rev=b") != 0;

  ebtrack_model u_model (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .rev_b          (rev_b),
    .snap_valid     (snap_valid),
    .snap_ready     (snap_ready),
    .snap_sos       (snap_sos),
    .snap_data      (snap_data),
    .wgt_valid      (wgt_valid),
    .wgt_beam       (wgt_beam),
    .wgt_elem       (wgt_elem),
    .wgt_data       (wgt_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
