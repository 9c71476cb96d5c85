// The ring node of the tracker on ring_clk, with registers at the ring pins.
// Packets for other slices pass through the input and output registers with two cycles of latency.
// A packet for this slice is held, handed to the core by a toggle request, and answered once the
// acknowledge comes back through a synchronizer, or at once with an error while the crossing is in reset.

module ebt_ring_slice (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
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

  ebt_reset_sync u_handshake_reset (
    .clk       (ring_clk),
    .rst_in_n  (handshake_rst_in_n),
    .scan_mode (scan_mode),
    .rst_out_n (handshake_rst_n)
  );

  // Input register
  logic        in_header;
  logic [15:0] in_data;
  logic        busy;
  logic        start;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_header <= 1'b0;
    end else begin
      in_header <= ring_in_valid & !in_header & !busy;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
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
  // so that the asynchronous crossing reset never reaches their enable and a held header stays whole.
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

  // Request and acknowledge
  logic ack_seen;

  always_ff @(posedge ring_clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      req_toggle <= 1'b0;
    end else if (start) begin
      req_toggle <= !req_toggle;
    end
  end

  ebt_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (handshake_rst_n),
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

  // The crossing reset is read as a level here. It clears both flags, which then look equal,
  // so we let the abort take priority over the acknowledge.
  assign abort = (start | waiting) & !handshake_rst_n;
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
      waiting <= (start | waiting) & !answer;
      answer_read <= answer & !abort & !req_write;
      answer_hold <= answer & (abort | req_write);
      tail <= answer_read | answer_hold;
    end
  end

  // Output register
  logic [15:0] answer_word;
  logic        out_valid_next;
  logic [15:0] out_data_next;

  assign answer_word = {req_write, 1'b1, answer_error, 3'b000, hold_reserved, req_address};
  assign out_valid_next = pass_header | pass_data | answer | answer_read | answer_hold;
  assign out_data_next = ({16{pass_header}} & pass_word)
                       | ({16{pass_data}} & in_data)
                       | ({16{answer}} & answer_word)
                       | ({16{answer_read}} & ack_data)
                       | ({16{answer_hold}} & req_data);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 16'd0;
    end else begin
      ring_out_valid <= out_valid_next;
      ring_out_data <= out_data_next;
    end
  end

endmodule
