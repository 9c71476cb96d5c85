// Ready decision of the snapshot port. The beat slot that the next beat will need may be written
// when the snapshot being assembled is the lane's current one, or once the lane's next entry has
// reached the slot's release point. We form that answer for each outcome of the live handshake from
// registers only, so the pins see nothing but the final choice between the three allow flags.

module ebt_snap_ready (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       snap_valid,
  input  logic       snap_sos,
  input  logic [2:0] expected_beat,
  input  logic       assembling_current,
  input  logic       lane_last,
  input  logic       lane_row_done,
  output logic       snap_ready,
  output logic       ready
);

  logic [4:0] rows_issued;
  logic [4:0] rows_next;
  logic [7:0] slot_free;
  logic       current_next;
  logic       beat_completes;
  logic [2:0] beat_after;
  logic       allow_hold;
  logic       allow_beat;
  logic       allow_restart;
  logic       taken;
  logic       ready_next;
  logic       ready_pin;

  // Lane progress
  // Row 31 holds only entry 527, so the count wraps to 0 exactly when the snapshot ends.
  assign rows_next = rows_issued + 5'(lane_row_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_issued <= '0;
    end else begin
      rows_issued <= rows_next;
    end
  end

  // Slot release in the next cycle
  // Every slot is let go at entry 527, which is the lane's next entry once rows 0 to 30 are done.
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      slot_free[slot] = rows_next == 5'd31;
    end
  end

  // Allow flags for each outcome of the handshake
  assign current_next   = assembling_current ^ lane_last;
  assign beat_completes = expected_beat == 3'd7;
  assign beat_after     = (expected_beat == 3'd0) ? 3'd0 : expected_beat + 3'd1;
  assign allow_hold     = current_next | slot_free[expected_beat];
  assign allow_beat     = (current_next ^ beat_completes) | slot_free[beat_after];
  assign allow_restart  = current_next | slot_free[1];

  // Ready flops
  // Only this choice may sit between snap_valid or snap_sos and the two flops. The pin copy drives
  // nothing but the output, and the internal copy drives the handshake.
  assign taken      = snap_valid & ready;
  assign ready_next = taken ? (snap_sos ? allow_restart : allow_beat) : allow_hold;

  // The keep stops synthesis from merging the two copies.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_pin <= 1'b0;
      ready     <= 1'b0;
    end else begin
      ready_pin <= ready_next;
      ready     <= ready_next;
    end
  end

  assign snap_ready = ready_pin;

endmodule
