// Behavioural reference model of ebtrack, cycle-exact at every output
module ebtrack_model (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        snap_valid,
  input  logic        snap_sos,
  input  logic [79:0] snap_data,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  input  logic [8:0]  scan_in,
  input  logic        rev_b,
  output logic        snap_ready,
  output logic        wgt_valid,
  output logic [1:0]  wgt_beam,
  output logic [4:0]  wgt_elem,
  output logic [23:0] wgt_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic [8:0]  scan_out
);

  localparam int LAST_ENTRY = 527;
  localparam int SWEEP_LEAD = 8;

  // Arithmetic helpers

  function automatic longint round_shift(input longint value, input int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint saturate(input longint value, input int bits);
    longint low;
    longint high;
    low = -(longint'(1) <<< (bits - 1));
    high = (longint'(1) <<< (bits - 1)) - 1;
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic longint isqrt(input longint value);
    longint root;
    longint trial;
    root = 0;
    for (int bit_index = 30; bit_index >= 0; bit_index--) begin
      trial = root + (longint'(1) <<< bit_index);
      if (trial * trial <= value)
        root = trial;
    end
    return root;
  endfunction

  function automatic int floor_log2(input longint value);
    int position;
    position = 0;
    for (int bit_index = 0; bit_index < 63; bit_index++)
      if (value >= (longint'(1) <<< bit_index))
        position = bit_index;
    return position;
  endfunction

  function automatic int entry_index(input int row, input int column);
    return 32 * row - row * (row - 1) / 2 + (column - row);
  endfunction

  function automatic int release_entry(input logic [2:0] slot, input logic revision_b);
    if (!revision_b)
      return LAST_ENTRY;
    case (slot)
      3'd0: return 121;
      3'd1: return 227;
      3'd2: return 317;
      3'd3: return 391;
      3'd4: return 449;
      3'd5: return 491;
      3'd6: return 517;
      default: return 527;
    endcase
  endfunction

  function automatic int beam_start(input int beam);
    int start;
    start = 0;
    for (int k = 0; k < beam; k++)
      start = start + 1424 + 160 * k;
    return start;
  endfunction

  function automatic int weight_offset(input int beam);
    return beam_start(beam) + 1388 + 160 * beam;
  endfunction

  function automatic logic [11:0] weight_part(input longint value);
    return 12'(saturate(round_shift(value, 4), 12));
  endfunction

  function automatic logic address_mapped(input logic [7:0] address);
    return address <= 8'h05 || (address >= 8'h08 && address <= 8'h0B);
  endfunction

  // Reset synchronizers

  logic [1:0] core_reset_sync;
  logic [1:0] ring_reset_sync;
  logic [1:0] ring_out_sync;
  logic [1:0] core_cross_sync;
  logic [1:0] ring_cross_sync;
  logic       core_rst_n;
  logic       ring_side_rst_n;
  logic       ring_out_rst_n;
  logic       core_cross_rst_n;

  // The ring slice also reads the crossing reset as data, so that it answers
  // with an error at once while the core side is held in reset.
  /* verilator lint_off SYNCASYNCNET */
  logic       ring_cross_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  wire        cross_reset_in = rst_n & ring_rst_n;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      core_reset_sync <= 2'b00;
    else
      core_reset_sync <= {core_reset_sync[0], 1'b1};

  // The ring side and both sides of the crossing enter reset at the second edge too.
  // Only ring_out_valid drops at once.
  always @(posedge ring_clk)
    ring_reset_sync <= {ring_reset_sync[0], ring_rst_n};

  always @(posedge ring_clk or negedge ring_rst_n)
    if (!ring_rst_n)
      ring_out_sync <= 2'b00;
    else
      ring_out_sync <= {ring_out_sync[0], 1'b1};

  always @(posedge clk)
    core_cross_sync <= {core_cross_sync[0], cross_reset_in};

  always @(posedge ring_clk)
    ring_cross_sync <= {ring_cross_sync[0], cross_reset_in};

  assign core_rst_n = core_reset_sync[1];
  assign ring_side_rst_n = ring_reset_sync[1];
  assign ring_out_rst_n = ring_out_sync[1];
  assign core_cross_rst_n = core_cross_sync[1];
  assign ring_cross_rst_n = ring_cross_sync[1];

  // Core state

  logic        started;
  logic [2:0]  expected_beat;
  int          assembling;
  int          lane_snapshot;
  int          slot_snapshot [8];
  logic [7:0]  slot_valid;
  longint      element_re [32];
  longint      element_im [32];
  logic        error_pending;

  int          lane_entry;
  int          lane_row;
  int          lane_column;
  logic [2:0]  lane_forget;
  logic        first_snapshot;
  logic [3:0]  block_snapshots;
  logic        accumulating;
  longint      cov_re [2][528];
  longint      cov_im [2][528];

  int          sweep_lead;
  logic        sweep_running;
  int          sweep_cycle;
  int          sweep_beams;
  logic [3:0]  basis_stored;
  longint      basis_re [4][32];
  longint      basis_im [4][32];
  longint      beam_re [4][32];
  longint      beam_im [4][32];
  logic [15:0] beam_level [4];

  logic [2:0]  forget_shift;
  logic [1:0]  beams_minus_one;
  logic [15:0] blocks;
  logic [15:0] sos_errors;
  logic [15:0] scratch;
  logic [15:0] level [4];

  // Ring crossing state

  logic        request_flag;
  logic [1:0]  request_sync;
  logic        acknowledge_flag;
  logic [1:0]  acknowledge_sync;
  logic        hold_write;
  logic [7:0]  hold_address;
  logic [15:0] hold_data;
  logic [15:0] hold_read_data;
  wire         core_access = request_sync[1] != acknowledge_flag && core_cross_rst_n;

  // Register read

  function automatic logic [15:0] register_value(input logic [7:0] address);
    case (address)
      8'h00: return rev_b ? 16'hEB02 : 16'hEB01;
      8'h01: return {10'd0, beams_minus_one, 1'b0, forget_shift};
      8'h02: return {4'd0, block_snapshots, 2'd0, sweep_running, accumulating, basis_stored};
      8'h03: return blocks;
      8'h04: return sos_errors;
      8'h05: return scratch;
      8'h08: return level[0];
      8'h09: return level[1];
      8'h0A: return level[2];
      8'h0B: return level[3];
      default: return 16'd0;
    endcase
  endfunction

  // Snapshot ready

  logic slot_writable;
  logic lane_issue;

  always_comb begin
    slot_writable = assembling == lane_snapshot;
    if (assembling == lane_snapshot + 1 && lane_entry >= release_entry(expected_beat, rev_b))
      slot_writable = 1'b1;
  end

  assign snap_ready = core_rst_n && started && slot_writable;

  // Lane issue
  // Each beat slot keeps the number of the snapshot it holds, so a slot counts
  // for the lane only while it holds the lane's own snapshot.
  always_comb begin
    logic [2:0] row_slot;
    logic [2:0] column_slot;
    row_slot = 3'(lane_row / 4);
    column_slot = 3'(lane_column / 4);
    lane_issue = slot_valid[row_slot] && slot_snapshot[row_slot] == lane_snapshot
              && slot_valid[column_slot] && slot_snapshot[column_slot] == lane_snapshot;
  end

  // Sweep arithmetic

  longint vector_re [32];
  longint vector_im [32];
  longint accumulator_re [32];
  longint accumulator_im [32];

  task automatic product(input logic set);
    longint row_re;
    longint row_im;
    longint entry_re;
    longint entry_im;
    for (int i = 0; i < 32; i++) begin
      accumulator_re[i] = 0;
      accumulator_im[i] = 0;
    end
    for (int i = 0; i < 32; i++) begin
      row_re = 0;
      row_im = 0;
      for (int j = i; j < 32; j++) begin
        entry_re = cov_re[set][entry_index(i, j)];
        entry_im = cov_im[set][entry_index(i, j)];
        row_re = row_re + round_shift(entry_re * vector_re[j] - entry_im * vector_im[j], 9);
        row_im = row_im + round_shift(entry_re * vector_im[j] + entry_im * vector_re[j], 9);
        if (j > i) begin
          accumulator_re[j] = saturate(accumulator_re[j] + round_shift(entry_re * vector_re[i] + entry_im * vector_im[i], 9), 24);
          accumulator_im[j] = saturate(accumulator_im[j] + round_shift(entry_re * vector_im[i] - entry_im * vector_re[i], 9), 24);
        end
      end
      accumulator_re[i] = saturate(accumulator_re[i] + saturate(row_re, 24), 24);
      accumulator_im[i] = saturate(accumulator_im[i] + saturate(row_im, 24), 24);
    end
  endtask

  task automatic project(input logic [1:0] beam);
    longint dot_re;
    longint dot_im;
    longint coefficient_re;
    longint coefficient_im;
    dot_re = 0;
    dot_im = 0;
    for (int i = 0; i < 32; i++) begin
      dot_re = dot_re + beam_re[beam][i] * accumulator_re[i] + beam_im[beam][i] * accumulator_im[i];
      dot_im = dot_im + beam_re[beam][i] * accumulator_im[i] - beam_im[beam][i] * accumulator_re[i];
    end
    coefficient_re = round_shift(dot_re, 15);
    coefficient_im = round_shift(dot_im, 15);
    for (int i = 0; i < 32; i++) begin
      accumulator_re[i] = saturate(accumulator_re[i] - round_shift(coefficient_re * beam_re[beam][i] - coefficient_im * beam_im[beam][i], 15), 24);
      accumulator_im[i] = saturate(accumulator_im[i] - round_shift(coefficient_re * beam_im[beam][i] + coefficient_im * beam_re[beam][i], 15), 24);
    end
  endtask

  task automatic load_seed(input int beam);
    for (int i = 0; i < 32; i++) begin
      vector_re[i] = (i == beam) ? 32767 : 0;
      vector_im[i] = 0;
    end
  endtask

  task automatic normalize(input int beam, output logic [15:0] step_level);
    longint energy;
    longint root;
    longint reciprocal;
    int exponent;
    energy = 0;
    for (int i = 0; i < 32; i++)
      energy = energy + accumulator_re[i] * accumulator_re[i] + accumulator_im[i] * accumulator_im[i];
    if (energy == 0) begin
      load_seed(beam);
      step_level = 16'd0;
    end else begin
      root = isqrt(energy);
      exponent = floor_log2(root);
      reciprocal = (longint'(1) <<< (exponent + 17)) / root;
      for (int i = 0; i < 32; i++) begin
        vector_re[i] = saturate(round_shift(accumulator_re[i] * reciprocal, exponent + 2), 16);
        vector_im[i] = saturate(round_shift(accumulator_im[i] * reciprocal, exponent + 2), 16);
      end
      step_level = 16'(2048 * exponent + ((root <<< 11) >>> exponent) - 2048);
    end
  endtask

  task automatic run_sweep(input int beams, input logic set);
    logic [15:0] step_level;
    for (int k = 0; k < beams; k++) begin
      if (basis_stored[k]) begin
        for (int i = 0; i < 32; i++) begin
          vector_re[i] = basis_re[k][i];
          vector_im[i] = basis_im[k][i];
        end
      end else begin
        load_seed(k);
      end
      for (int step = 0; step < 2; step++) begin
        product(set);
        for (int m = 0; m < k; m++)
          project(2'(m));
        normalize(k, step_level);
      end
      for (int i = 0; i < 32; i++) begin
        beam_re[k][i] = vector_re[i];
        beam_im[k][i] = vector_im[i];
      end
      beam_level[k] = step_level;
    end
  endtask

  // Core sequence

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      started <= 1'b0;
      expected_beat <= 3'd0;
      assembling <= 0;
      lane_snapshot <= 0;
      for (int s = 0; s < 8; s++)
        slot_snapshot[s] <= 0;
      slot_valid <= 8'd0;
      error_pending <= 1'b0;
      lane_entry <= 0;
      lane_row <= 0;
      lane_column <= 0;
      lane_forget <= 3'd0;
      first_snapshot <= 1'b1;
      block_snapshots <= 4'd0;
      accumulating <= 1'b0;
      sweep_lead <= 0;
      sweep_running <= 1'b0;
      sweep_cycle <= 0;
      sweep_beams <= 0;
      basis_stored <= 4'd0;
      forget_shift <= 3'd4;
      beams_minus_one <= 2'd3;
      blocks <= 16'd0;
      sos_errors <= 16'd0;
      scratch <= 16'd0;
      for (int k = 0; k < 4; k++)
        level[k] <= 16'd0;
    end else begin
      logic        beat_taken;
      logic        beat_error;
      logic [2:0]  slot;
      int          shift;
      longint      old_re;
      longint      old_im;
      longint      term_re;
      longint      term_im;
      longint      xi_re;
      longint      xi_im;
      longint      xj_re;
      longint      xj_im;

      started <= 1'b1;

      // Beat intake
      beat_taken = snap_valid && snap_ready;
      beat_error = 1'b0;
      if (beat_taken) begin
        slot = expected_beat;
        if (expected_beat == 3'd0 && !snap_sos) begin
          beat_error = 1'b1;
        end else begin
          if (snap_sos) begin
            slot = 3'd0;
            beat_error = expected_beat != 3'd0;
            for (int s = 1; s < 8; s++)
              if (s < int'(expected_beat) && slot_snapshot[s] == assembling)
                slot_valid[s] <= 1'b0;
            expected_beat <= 3'd1;
          end else begin
            expected_beat <= expected_beat + 3'd1;
            if (expected_beat == 3'd7)
              assembling <= assembling + 1;
          end
          slot_valid[slot] <= 1'b1;
          slot_snapshot[slot] <= assembling;
          for (int n = 0; n < 4; n++) begin
            element_re[4 * slot + n] <= longint'($signed(snap_data[20 * n +: 10]));
            element_im[4 * slot + n] <= longint'($signed(snap_data[20 * n + 10 +: 10]));
          end
        end
      end
      // An error beat is counted one cycle after it is taken, and that later
      // cycle is the one in which a write to SOS_ERRORS leaves it at 1.
      error_pending <= beat_error;

      // Covariance lane
      if (lane_issue) begin
        shift = (lane_entry == 0) ? int'(forget_shift) : int'(lane_forget);
        if (lane_entry == 0)
          lane_forget <= forget_shift;
        if (first_snapshot) begin
          old_re = 0;
          old_im = 0;
        end else if (block_snapshots == 4'd0) begin
          old_re = cov_re[!accumulating][lane_entry];
          old_im = cov_im[!accumulating][lane_entry];
        end else begin
          old_re = cov_re[accumulating][lane_entry];
          old_im = cov_im[accumulating][lane_entry];
        end
        xi_re = element_re[lane_row];
        xi_im = element_im[lane_row];
        xj_re = element_re[lane_column];
        xj_im = element_im[lane_column];
        term_re = xi_re * xj_re + xi_im * xj_im;
        term_im = xi_im * xj_re - xi_re * xj_im;
        cov_re[accumulating][lane_entry] <= old_re + round_shift(term_re - 32 * old_re, shift + 5);
        cov_im[accumulating][lane_entry] <= old_im + round_shift(term_im - 32 * old_im, shift + 5);

        if (lane_entry == LAST_ENTRY) begin
          lane_entry <= 0;
          lane_row <= 0;
          lane_column <= 0;
          lane_snapshot <= lane_snapshot + 1;
          first_snapshot <= 1'b0;
          block_snapshots <= block_snapshots + 4'd1;
          if (block_snapshots == 4'd15) begin
            accumulating <= !accumulating;
            sweep_lead <= SWEEP_LEAD - 1;
          end
        end else begin
          lane_entry <= lane_entry + 1;
          if (lane_column == 31) begin
            lane_row <= lane_row + 1;
            lane_column <= lane_row + 1;
          end else begin
            lane_column <= lane_column + 1;
          end
        end
      end

      // Sweep schedule
      if (sweep_lead != 0) begin
        sweep_lead <= sweep_lead - 1;
        if (sweep_lead == 1) begin
          sweep_running <= 1'b1;
          sweep_cycle <= 0;
        end
      end

      if (sweep_running) begin
        sweep_cycle <= sweep_cycle + 1;
        // We compute the whole sweep in its first cycle from the frozen set and
        // then play the results out on the fixed schedule.
        if (sweep_cycle == 0) begin
          sweep_beams <= int'(beams_minus_one) + 1;
          run_sweep(int'(beams_minus_one) + 1, !accumulating);
          for (int k = 0; k < 4; k++)
            if (k > int'(beams_minus_one))
              basis_stored[k] <= 1'b0;
        end else begin
          for (int k = 0; k < 4; k++) begin
            if (k < sweep_beams && sweep_cycle == weight_offset(k) - 5) begin
              level[k] <= beam_level[k];
              basis_stored[k] <= 1'b1;
              for (int i = 0; i < 32; i++) begin
                basis_re[k][i] <= beam_re[k][i];
                basis_im[k][i] <= beam_im[k][i];
              end
            end
          end
          if (sweep_cycle == beam_start(sweep_beams) - 1) begin
            sweep_running <= 1'b0;
            blocks <= blocks + 16'd1;
          end
        end
      end

      // Register writes
      if (core_access && hold_write && hold_address == 8'h01) begin
        forget_shift <= hold_data[2:0];
        beams_minus_one <= hold_data[5:4];
      end
      if (core_access && hold_write && hold_address == 8'h05)
        scratch <= hold_data;
      if (core_access && hold_write && hold_address == 8'h04)
        sos_errors <= {15'd0, error_pending};
      else if (error_pending && sos_errors != 16'hFFFF)
        sos_errors <= sos_errors + 16'd1;
    end
  end

  // Weight port

  always_comb begin
    wgt_valid = 1'b0;
    wgt_beam = 2'd0;
    wgt_elem = 5'd0;
    wgt_data = 24'd0;
    if (core_rst_n && sweep_running) begin
      for (int k = 0; k < 4; k++) begin
        if (k < sweep_beams && sweep_cycle >= weight_offset(k) && sweep_cycle < weight_offset(k) + 32) begin
          wgt_valid = 1'b1;
          wgt_beam = 2'(k);
          wgt_elem = 5'(sweep_cycle - weight_offset(k));
          wgt_data = {weight_part(beam_im[k][sweep_cycle - weight_offset(k)]),
                      weight_part(beam_re[k][sweep_cycle - weight_offset(k)])};
        end
      end
    end
  end

  // Crossing, core side

  // While the core side is in reset a request is acknowledged without an access.
  always @(posedge clk) begin
    request_sync <= {request_sync[0], request_flag};
    acknowledge_flag <= request_sync[1];
    if (core_access)
      hold_read_data <= register_value(hold_address);
  end

  // Crossing, ring side

  // A header is taken in cycle r when valid is high, the previous word was not a header, and the
  // slice is not holding a packet. In the first cycle out of reset the previous word counts as a
  // header when its valid was high. Outputs are kept in a schedule indexed by ring cycle.
  longint      ring_cycle;
  logic        ring_sched_valid [longint];
  logic [15:0] ring_sched_word [longint];
  logic        previous_header;
  logic        first_cycle;
  logic        valid_last;
  logic [15:0] ring_header;
  logic [15:0] ring_data;
  logic        ring_data_valid;
  logic        holding;
  logic        launching;
  logic        waiting;
  longint      hold_last;
  wire         header_done = ring_header[14];
  wire  [2:0]  header_hops = ring_header[12:10];
  wire         framed_before = first_cycle ? valid_last : previous_header;
  wire         taking_header = ring_in_valid && !framed_before && !holding;
  wire         cut_write = ring_header[15] && !ring_data_valid;
  wire         launch = launching && ring_cross_rst_n && !cut_write;

  always @(posedge ring_clk)
    valid_last <= ring_in_valid;

  always @(posedge ring_clk or negedge ring_side_rst_n) begin
    if (!ring_side_rst_n) begin
      request_flag <= 1'b0;
      acknowledge_sync <= 2'b00;
    end else begin
      acknowledge_sync <= {acknowledge_sync[0], acknowledge_flag};
      if (launch) begin
        request_flag <= !request_flag;
        hold_write <= ring_header[15];
        hold_address <= ring_header[7:0];
        hold_data <= ring_data;
      end
    end
  end

  task automatic ring_send(input longint cycle, input logic [15:0] word, input logic valid = 1'b1);
    ring_sched_valid[cycle] = valid;
    ring_sched_word[cycle] = valid ? word : 16'd0;
  endtask

  always @(posedge ring_clk or negedge ring_side_rst_n) begin
    if (!ring_side_rst_n) begin
      ring_cycle <= 0;
      ring_sched_valid.delete();
      ring_sched_word.delete();
      previous_header <= 1'b0;
      first_cycle <= 1'b1;
      holding <= 1'b0;
      launching <= 1'b0;
      waiting <= 1'b0;
      hold_last <= -1;
    end else begin
      // Data word of the header taken in the previous cycle
      // The data word of a write or of an answer passes with the valid it came with.
      if (previous_header) begin
        ring_data <= ring_in_data;
        ring_data_valid <= ring_in_valid;
        if (header_done || header_hops != 3'd0) begin
          ring_send(ring_cycle + 1, header_done ? ring_header
                                                : {ring_header[15:13], header_hops - 3'd1, ring_header[9:0]});
          ring_send(ring_cycle + 2, ring_in_data, ring_in_valid || !(ring_header[15] || ring_header[14]));
        end else if (!ring_cross_rst_n) begin
          ring_send(ring_cycle + 1, {ring_header[15], 2'b11, ring_header[12:0]});
          ring_send(ring_cycle + 2, ring_in_data, ring_in_valid || !(ring_header[15] || ring_header[14]));
        end else begin
          holding <= 1'b1;
          launching <= 1'b1;
          hold_last <= -1;
        end
      end

      // Waiting for the acknowledge, or stopped by the crossing reset. A write whose data word
      // came with valid low was cut upstream and is dropped.
      if (launching && cut_write) begin
        launching <= 1'b0;
        holding <= 1'b0;
      end else if (launching || waiting) begin
        launching <= 1'b0;
        if (!ring_cross_rst_n) begin
          ring_send(ring_cycle + 1, {ring_header[15], 2'b11, ring_header[12:0]});
          ring_send(ring_cycle + 2, ring_data);
          waiting <= 1'b0;
          hold_last <= ring_cycle + 2;
        end else if (waiting && acknowledge_sync[1] == request_flag) begin
          ring_send(ring_cycle + 1, {ring_header[15], 1'b1, !address_mapped(ring_header[7:0]), ring_header[12:0]});
          ring_send(ring_cycle + 2, ring_header[15] ? ring_data : hold_read_data);
          waiting <= 1'b0;
          hold_last <= ring_cycle + 2;
        end else begin
          waiting <= 1'b1;
        end
      end

      if (holding && hold_last == ring_cycle) begin
        holding <= 1'b0;
      end

      previous_header <= taking_header;
      first_cycle <= 1'b0;
      if (taking_header) begin
        ring_header <= ring_in_data;
      end

      ring_sched_valid.delete(ring_cycle);
      ring_sched_word.delete(ring_cycle);
      ring_cycle <= ring_cycle + 1;
    end
  end

  always_comb begin
    ring_out_valid = 1'b0;
    ring_out_data = 16'd0;
    if (ring_side_rst_n && ring_sched_valid.exists(ring_cycle)) begin
      ring_out_valid = ring_sched_valid[ring_cycle] && ring_out_rst_n;
      ring_out_data = ring_sched_word[ring_cycle];
    end
  end

  wire unused_scan = ^{scan_en, scan_mode, scan_in};

  assign scan_out = 9'd0;

endmodule
