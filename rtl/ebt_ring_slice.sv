// The ring node of the tracker on ring_clk, with registers at the ring pins.
// Packets for other slices pass through the input and output registers with two cycles of latency.
// A packet for this slice is held, handed to the core by a toggle request, and answered once the
// acknowledge comes back through a synchronizer, or at once with an error while the crossing is in reset.
// Both the ring reset and the crossing reset reach this logic only at an edge of ring_clk, except at the
// ring_out_valid flop, which drops at once.

module ebt_ring_slice (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_rst_async_n,
  input  logic        rst_pin_n,
  input  logic        ring_rst_pin_n,
  input  logic        scan_mode,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  output logic        req_toggle,
  output logic        req_write,
  output logic [7:0]  req_address,
  output logic [15:0] req_data,
  input  logic        ack_toggle,
  input  logic [15:0] ack_data,
  input  logic        ack_error
);

  // Crossing reset
  logic handshake_rst_in_n;
  logic handshake_rst_n;

  assign handshake_rst_in_n = rst_pin_n & ring_rst_pin_n;

  ebt_reset_sync #(
    .ASSERT_AT_EDGE (1'b1)
  ) u_handshake_reset (
    .clk       (ring_clk),
    .rst_in_n  (handshake_rst_in_n),
    .scan_mode (scan_mode),
    .rst_out_n (handshake_rst_n)
  );

  // Input register
  // ring_in is sampled by one flop a bit, so that a word that changes near the edge is seen as one value.
  logic        in_valid;
  logic [15:0] in_data;
  logic        header_slot;
  logic        first_cycle;
  logic        framed_header;
  logic        in_header;
  logic        busy;
  logic        start;

  always_ff @(posedge ring_clk) begin
    in_valid <= ring_in_valid;
    in_data <= ring_in_data;
  end

  // The framing runs through the first cycle out of reset, so that a header taken during the reset
  // still marks the word after it as its data word, but that header itself is dropped.
  assign framed_header = in_valid & header_slot;
  assign in_header = framed_header & !first_cycle;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      header_slot <= 1'b1;
      first_cycle <= 1'b1;
    end else begin
      header_slot <= !framed_header & !busy;
      first_cycle <= 1'b0;
    end
  end

  // Header decode
  logic        header_done;
  logic [2:0]  header_hops;
  logic        for_slice;
  logic        header_for_slice;
  logic        take_packet;
  logic        pass_header;
  logic [2:0]  pass_hops;
  logic [15:0] pass_word;

  assign header_done = in_data[14];
  assign header_hops = in_data[12:10];
  assign for_slice = !header_done && header_hops == 3'd0;
  assign header_for_slice = in_header & for_slice;
  assign take_packet = header_for_slice & handshake_rst_n;
  assign pass_header = in_header & !take_packet;

  // A header for this slice that meets the crossing in reset leaves on the pass path, marked done and error.
  assign pass_hops = (header_done || header_hops == 3'd0) ? header_hops : header_hops - 3'd1;
  assign pass_word = {in_data[15], in_data[14] | for_slice, in_data[13] | for_slice, pass_hops, in_data[9:0]};

  // Holding registers
  logic [1:0] hold_reserved;

  // We load the header fields on every header for this slice, including one that is answered at once,
  // so that their enable does not depend on the crossing reset.
  always_ff @(posedge ring_clk) begin
    if (header_for_slice) begin
      req_write <= in_data[15];
      hold_reserved <= in_data[9:8];
      req_address <= in_data[7:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (start) begin
      req_data <= in_data;
    end
  end

  // A write whose data word came with ring_in_valid low was cut by a reset upstream, so we drop it.
  // No request is started while the crossing is in reset, since the core could leave reset in time to take it.
  logic data_whole;
  logic launch;

  assign data_whole = start & (in_valid | !req_write);
  assign launch = data_whole & handshake_rst_n;

  // Request and acknowledge
  // The crossing reset clears neither flag. The core side keeps its acknowledge equal to the request
  // while it is in reset, so the flags agree whenever both sides are out of reset.
  logic ack_seen;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      req_toggle <= 1'b0;
    end else if (launch) begin
      req_toggle <= !req_toggle;
    end
  end

  ebt_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack_toggle),
    .q     (ack_seen)
  );

  // Packet sequence
  logic waiting;
  logic answer_read;
  logic answer_hold;
  logic tail;
  logic pass_data;
  logic abort;
  logic acknowledged;
  logic answer;
  logic answer_error;

  // The core side acknowledges without an access while it is in reset, so the abort takes priority.
  assign abort = (data_whole | waiting) & !handshake_rst_n;
  assign acknowledged = waiting & (ack_seen == req_toggle);
  assign answer = abort | acknowledged;
  assign answer_error = abort | ack_error;
  assign busy = start | waiting | answer_read | answer_hold | tail;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      pass_data <= 1'b0;
      start <= 1'b0;
      waiting <= 1'b0;
      answer_read <= 1'b0;
      answer_hold <= 1'b0;
      tail <= 1'b0;
    end else begin
      pass_data <= pass_header;
      start <= take_packet;
      waiting <= (launch | waiting) & !answer;
      answer_read <= answer & !abort & !req_write;
      answer_hold <= answer & (abort | req_write);
      tail <= answer_read | answer_hold;
    end
  end

  // Output register
  // The data word of a write or of an answer passes with the valid it came with, so a packet that
  // was cut upstream stays marked as cut. A read's data word carries nothing and always goes out valid.
  logic [15:0] answer_word;
  logic        pass_strict;
  logic        pass_valid;
  logic        out_valid_next;
  logic [15:0] out_data_next;

  assign answer_word = {req_write, 1'b1, answer_error, 3'b000, hold_reserved, req_address};
  assign pass_valid = pass_data & (in_valid | !pass_strict);

  always_ff @(posedge ring_clk) begin
    pass_strict <= in_data[15] | in_data[14];
  end
  assign out_valid_next = pass_header | pass_valid | answer | answer_read | answer_hold;
  assign out_data_next = ({16{pass_header}} & pass_word)
                       | ({16{pass_valid}} & in_data)
                       | ({16{answer}} & answer_word)
                       | ({16{answer_read}} & ack_data)
                       | ({16{answer_hold}} & req_data);

  // ring_out_valid drops as soon as ring_rst_n falls, while the data word changes only at an edge.
  always_ff @(posedge ring_clk or negedge ring_rst_async_n) begin
    if (!ring_rst_async_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= out_valid_next;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_data <= 16'd0;
    end else begin
      ring_out_data <= out_data_next;
    end
  end

endmodule
