// Control and status registers of the tracker in the clk domain, and the core side of the ring crossing.
// A ring access arrives as a toggle on req_toggle with the write flag, address and data held still by the ring slice.
// We carry it out in the first cycle in which the synchronized request differs from ack_toggle, capture the read
// data and error for the ring slice, and toggle ack_toggle at the end of that cycle. While the crossing reset is
// asserted, a toggle is acknowledged without an access, and that reset changes only just after an edge of clk.

module ebt_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_pin_n,
  input  logic        ring_rst_pin_n,
  input  logic        scan_mode,

  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [7:0]  req_address,
  input  logic [15:0] req_data,
  output logic        ack_toggle,
  output logic [15:0] ack_data,
  output logic        ack_error,

  input  logic        sos_error,
  input  logic [3:0]  basis_valid,
  input  logic        acc_set,
  input  logic        sweep_busy,
  input  logic [3:0]  snap_count,
  input  logic        sweep_done,
  input  logic        level_write,
  input  logic [1:0]  level_beam,
  input  logic [15:0] level_value,
  output logic [2:0]  forget_shift,
  output logic [1:0]  beams_minus_one
);

  // Crossing reset
  logic handshake_rst_in_n;
  logic handshake_rst_n;

  assign handshake_rst_in_n = rst_pin_n & ring_rst_pin_n;

  ebt_reset_sync #(
    .ASSERT_AT_EDGE (1'b1)
  ) u_handshake_reset (
    .clk       (clk),
    .rst_in_n  (handshake_rst_in_n),
    .scan_mode (scan_mode),
    .rst_out_n (handshake_rst_n)
  );

  // Request and acknowledge
  // Neither flag has a reset. ack_toggle follows the request in every cycle, so a side that left reset
  // never sees a stale toggle.
  logic req_seen;
  logic access;

  ebt_sync u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req_toggle),
    .q     (req_seen)
  );

  assign access = (req_seen ^ ack_toggle) & handshake_rst_n;

  always_ff @(posedge clk) begin
    ack_toggle <= req_seen;
  end

  // Address decode
  logic       select_id;
  logic       select_ctrl;
  logic       select_status;
  logic       select_blocks;
  logic       select_sos_errors;
  logic       select_scratch;
  logic [3:0] select_level;
  logic       mapped;
  logic       write_access;

  assign select_id = req_address == 8'h00;
  assign select_ctrl = req_address == 8'h01;
  assign select_status = req_address == 8'h02;
  assign select_blocks = req_address == 8'h03;
  assign select_sos_errors = req_address == 8'h04;
  assign select_scratch = req_address == 8'h05;
  assign select_level[0] = req_address == 8'h08;
  assign select_level[1] = req_address == 8'h09;
  assign select_level[2] = req_address == 8'h0A;
  assign select_level[3] = req_address == 8'h0B;
  assign mapped = select_id | select_ctrl | select_status | select_blocks | select_sos_errors | select_scratch | (|select_level);
  assign write_access = access & req_write;

  // CTRL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forget_shift <= 3'd4;
      beams_minus_one <= 2'd3;
    end else if (write_access && select_ctrl) begin
      forget_shift <= req_data[2:0];
      beams_minus_one <= req_data[5:4];
    end
  end

  // SCRATCH
  logic [15:0] scratch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch <= 16'd0;
    end else if (write_access && select_scratch) begin
      scratch <= req_data;
    end
  end

  // BLOCKS
  logic [15:0] blocks;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks <= 16'd0;
    end else if (sweep_done) begin
      blocks <= blocks + 16'd1;
    end
  end

  // SOS_ERRORS
  logic [15:0] sos_errors;
  logic        sos_errors_clear;

  assign sos_errors_clear = write_access & select_sos_errors;

  // A clear in the cycle of an error leaves that error counted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sos_errors <= 16'd0;
    end else if (sos_errors_clear) begin
      sos_errors <= {15'd0, sos_error};
    end else if (sos_error && sos_errors != 16'hFFFF) begin
      sos_errors <= sos_errors + 16'd1;
    end
  end

  // LEVEL0 to LEVEL3
  logic [3:0][15:0] level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
    end else if (level_write) begin
      level[level_beam] <= level_value;
    end
  end

  // Read data
  logic [15:0] status;
  logic [15:0] read_value;

  assign status = {4'd0, snap_count, 2'd0, sweep_busy, acc_set, basis_valid};
  assign read_value = ({16{select_id}} & 16'hEB01)
                    | ({16{select_ctrl}} & {10'd0, beams_minus_one, 1'b0, forget_shift})
                    | ({16{select_status}} & status)
                    | ({16{select_blocks}} & blocks)
                    | ({16{select_sos_errors}} & sos_errors)
                    | ({16{select_scratch}} & scratch)
                    | ({16{select_level[0]}} & level[0])
                    | ({16{select_level[1]}} & level[1])
                    | ({16{select_level[2]}} & level[2])
                    | ({16{select_level[3]}} & level[3]);

  // A core reset in the cycle of a read can leave a mixed value here. The ring side sees that reset no later
  // than the acknowledge and then answers with the error flag, so the value is never sent.
  always_ff @(posedge clk) begin
    if (access) begin
      ack_data <= read_value;
      ack_error <= !mapped;
    end
  end

endmodule
