// Snapshot interface at the west pins. Each beat is registered at the pins, classified against the
// expected beat in the next cycle and written into its beat slot of the 32-element buffer, which keeps
// a valid bit and the snapshot parity for every slot. The covariance lane reads two elements a cycle
// and takes a beat straight from the input register in the cycle after it was taken.

module ebt_snap_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        snap_valid,
  input  logic        snap_sos,
  input  logic [79:0] snap_data,
  output logic        snap_ready,
  input  logic [4:0]  lane_row,
  input  logic [4:0]  lane_col,
  input  logic        lane_last,
  input  logic        lane_row_done,
  output logic        pair_present,
  output logic [19:0] x_row,
  output logic [19:0] x_col,
  output logic        sos_error
);

  logic             ready;
  logic             beat_valid;
  logic             beat_sos;
  logic [3:0][19:0] beat_data;
  logic [2:0]       expected_beat;
  logic [2:0]       expected_next;
  logic             expect_start;
  logic             early_start;
  logic             beat_write;
  logic [2:0]       beat_slot;
  logic             assembling_parity;
  logic             assembling_next;
  logic             assembling_current;
  logic             lane_parity;
  logic [7:0]       slot_write;
  logic [7:0]       slot_drop;
  logic [7:0]       slot_valid;
  logic [7:0]       slot_valid_next;
  logic [7:0]       slot_parity;
  logic [7:0]       slot_present;
  logic [3:0][19:0] slot_data [8];

  // Input register
  // It loads every cycle with no enable, so that only an input buffer sits in front of the data flops.
  // A beat is accepted on snap_valid and the internal ready copy, which is one gate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= snap_valid & ready;
    end
  end

  always_ff @(posedge clk) begin
    beat_sos  <= snap_sos;
    beat_data <= snap_data;
  end

  // Beat classification
  assign expect_start = expected_beat == 3'd0;
  assign sos_error    = beat_valid & (beat_sos ^ expect_start);
  assign early_start  = beat_valid & beat_sos & ~expect_start;
  assign beat_write   = beat_valid & (beat_sos | ~expect_start);
  assign beat_slot    = beat_sos ? 3'd0 : expected_beat;

  always_comb begin
    expected_next = expected_beat;
    if (beat_valid && beat_sos) begin
      expected_next = 3'd1;
    end else if (beat_valid && !expect_start) begin
      expected_next = expected_beat + 3'd1;
    end
  end

  // The snapshot being assembled changes when its beat 7 arrives.
  assign assembling_next    = assembling_parity ^ (beat_valid & ~beat_sos & (expected_beat == 3'd7));
  assign assembling_current = assembling_next == lane_parity;

  // Slot ownership
  // An early start drops the slots below the expected beat. Slot 0 is rewritten in the same cycle.
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      slot_write[slot] = beat_write && beat_slot == 3'(slot);
      slot_drop[slot]  = early_start && 3'(slot) < expected_beat;
    end
  end

  assign slot_valid_next = slot_write | (slot_valid & ~slot_drop);

  // A beat counts as present from the cycle after it was taken, through the bypass.
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      slot_present[slot] = slot_valid_next[slot] && (slot_write[slot] ? assembling_parity : slot_parity[slot]) == lane_parity;
    end
  end

  assign pair_present = slot_present[lane_row[4:2]] & slot_present[lane_col[4:2]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_beat     <= '0;
      assembling_parity <= 1'b0;
      lane_parity       <= 1'b0;
      slot_valid        <= '0;
    end else begin
      expected_beat     <= expected_next;
      assembling_parity <= assembling_next;
      lane_parity       <= lane_parity ^ lane_last;
      slot_valid        <= slot_valid_next;
    end
  end

  // Beat slots, one clock gate each
  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic             slot_clk;
    logic [3:0][19:0] data;
    logic             parity;

    ebt_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write[slot]),
      .test_enable (scan_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data   <= beat_data;
      parity <= assembling_parity;
    end

    assign slot_data[slot]   = data;
    assign slot_parity[slot] = parity;
  end

  // Element read ports with bypass
  assign x_row = slot_write[lane_row[4:2]] ? beat_data[lane_row[1:0]] : slot_data[lane_row[4:2]][lane_row[1:0]];
  assign x_col = slot_write[lane_col[4:2]] ? beat_data[lane_col[1:0]] : slot_data[lane_col[4:2]][lane_col[1:0]];

  ebt_snap_ready u_ready (
    .clk                (clk),
    .rst_n              (rst_n),
    .snap_valid         (snap_valid),
    .snap_sos           (snap_sos),
    .expected_beat      (expected_next),
    .assembling_current (assembling_current),
    .lane_last          (lane_last),
    .lane_row_done      (lane_row_done),
    .snap_ready         (snap_ready),
    .ready              (ready)
  );

endmodule
