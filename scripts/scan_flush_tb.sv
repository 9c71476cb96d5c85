// Scan shift of the ebtrack netlist against the stitched chain order
`timescale 1ns / 1ps

module scan_flush_tb;

  // Pins
  logic       clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic [8:0] scan_in = '0;

  wire [8:0]  scan_out;
  wire        snap_ready;
  wire        wgt_valid;
  wire [1:0]  wgt_beam;
  wire [4:0]  wgt_elem;
  wire [23:0] wgt_data;
  wire        ring_out_valid;
  wire [15:0] ring_out_data;

  ebtrack dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .snap_valid     (1'b0),
    .snap_ready     (snap_ready),
    .snap_sos       (1'b0),
    .snap_data      (80'd0),
    .wgt_valid      (wgt_valid),
    .wgt_beam       (wgt_beam),
    .wgt_elem       (wgt_elem),
    .wgt_data       (wgt_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Chain order
  // The include sets CHAINS, LONGEST and LENGTH, and wires each chain's Q pins into state[chain],
  // with the flop next to scan_in in bit 0.
  `include "scan_chains.svh"

  localparam int SHIFTS = 2 * LONGEST;

  logic [CHAINS-1:0]  stream [SHIFTS];
  logic [LONGEST-1:0] expected [CHAINS];
  logic [LONGEST-1:0] difference;
  int                 order_checks [CHAINS];
  int                 out_checks [CHAINS];
  bit                 order_fault [CHAINS];
  bit                 out_fault [CHAINS];
  string              stream_file;

  // Order against a reference shift register
  // We compare at every shift from L on, not only at L, because after a single load two exchanged
  // flops hold the same bit half the time.
  task automatic check_order(input int chain, input int shift);
    int position;
    difference = (state[chain] ^ expected[chain]) & ({LONGEST{1'b1}} >> (LONGEST - LENGTH[chain]));
    order_checks[chain]++;
    if (difference == '0 || order_fault[chain]) return;
    order_fault[chain] = 1'b1;
    for (position = 0; position < LENGTH[chain]; position++) begin
      if (difference[position]) break;
    end
    $display("chain %0d order %0d %0d %0b", chain, shift, position, state[chain][position]);
  endtask

  // Stream at scan_out, L shifts behind scan_in
  task automatic check_out(input int chain, input int shift);
    logic sent;
    sent = stream[shift - LENGTH[chain]][chain];
    out_checks[chain]++;
    if (scan_out[chain] == sent || out_fault[chain]) return;
    out_fault[chain] = 1'b1;
    $display("chain %0d out %0d %0b", chain, shift, scan_out[chain]);
  endtask

  // Shift
  // Both clocks run together at the 40 ns shift period. The chains stay within one domain, so the
  // common edge couples nothing.
  initial begin
    if (!$value$plusargs("stream=%s", stream_file)) $fatal(1, "scan_flush_tb: no +stream= file");
    $readmemb(stream_file, stream);
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected[chain] = '0;
    end

    for (int shift = 1; shift <= SHIFTS; shift++) begin
      scan_in = stream[shift - 1];
      #10;
      clk = 1'b1;
      ring_clk = 1'b1;
      #10;
      for (int chain = 0; chain < CHAINS; chain++) begin
        expected[chain] = {expected[chain][LONGEST-2:0], stream[shift - 1][chain]};
        if (shift >= LENGTH[chain]) begin
          check_order(chain, shift);
          check_out(chain, shift);
        end
      end
      #10;
      clk = 1'b0;
      ring_clk = 1'b0;
      #10;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d checked %0d %0d", chain, order_checks[chain], out_checks[chain]);
    end
    $display("scan_flush_tb: done after %0d shifts", SHIFTS);
    $finish;
  end

endmodule
