// Self-checking top-level testbench of ebtrack against ebtrack_model
`timescale 1ns / 1ps

// The SRAM model reads the core reset from here. Each file that uses the package declares it,
// and the first one read wins.
`ifndef EBT_TB_RESET
`define EBT_TB_RESET
package ebt_tb_reset;
  bit core_reset_n = 1'b1;
endpackage
`endif

module ebtrack_tb;

  localparam int HOLD = 32'h7fff_ffff;
  localparam int HOLD_SWEEP = 32'h7fff_fffe;
  localparam int HOLD_ENTRY = 32'h7fff_fffd;
  localparam int BLOCK_CYCLES = 8448;
  localparam int PRED_DEPTH = 8192;

  // Pins
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        snap_valid = 1'b0;
  logic        snap_sos = 1'b0;
  logic [79:0] snap_data = '0;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  logic        rev_b = 1'b0;

  wire        snap_ready;
  wire        wgt_valid;
  wire [1:0]  wgt_beam;
  wire [4:0]  wgt_elem;
  wire [23:0] wgt_data;
  wire        ring_out_valid;
  wire [15:0] ring_out_data;
  wire [8:0]  scan_out;

  wire        model_snap_ready;
  wire        model_wgt_valid;
  wire [1:0]  model_wgt_beam;
  wire [4:0]  model_wgt_elem;
  wire [23:0] model_wgt_data;
  wire        model_ring_out_valid;
  wire [15:0] model_ring_out_data;
  wire [8:0]  model_scan_out;

  ebtrack dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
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

  ebtrack_model u_model (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .rev_b          (rev_b),
    .snap_valid     (snap_valid),
    .snap_ready     (model_snap_ready),
    .snap_sos       (snap_sos),
    .snap_data      (snap_data),
    .wgt_valid      (model_wgt_valid),
    .wgt_beam       (model_wgt_beam),
    .wgt_elem       (model_wgt_elem),
    .wgt_data       (model_wgt_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (model_ring_out_valid),
    .ring_out_data  (model_ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (model_scan_out)
  );

  // Run options
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 7.518;
  real ring_period_ns = 40.0;
  real core_first_rise = 0.0;
  real ring_first_rise = 0.0;
  real sample_lead = 0.05;

  // Failure reporting
  int errors = 0;
  int printed = 0;
  bit finished = 1'b0;

  task automatic report(input string what);
    errors++;
    if (printed < 20) begin
      $display("%0.3f ns: %s", $realtime, what);
      printed++;
      if (printed == 20)
        $display("further messages suppressed");
    end
  endtask

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $finish;
    end
  endtask

  // Random numbers
  // The bench keeps its own generator so that a run repeats exactly whatever
  // the simulator does with $urandom.
  longint unsigned rng_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic int unsigned rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[63:32];
  endfunction

  function automatic int rand_range(input int low, input int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic real rand_unit();
    return real'(rand32()) / 4294967296.0;
  endfunction

  function automatic real rand_gauss();
    real u1;
    real u2;
    u1 = (real'(rand32()) + 1.0) / 4294967297.0;
    u2 = rand_unit();
    return $sqrt(-2.0 * $ln(u1)) * $cos(6.283185307179586 * u2);
  endfunction

  // Loop bounds held in variables keep the simulator from unrolling the
  // element loops at every call site
  int elements = 32;
  int beats = 8;

  // Entry order of the covariance lane
  int entry_row [528];
  int entry_col [528];

  initial begin
    int n;
    n = 0;
    for (int i = 0; i < elements; i++)
      for (int j = i; j < elements; j++) begin
        entry_row[n] = i;
        entry_col[n] = j;
        n++;
      end
  end

  function automatic int release_entry(input int slot);
    int table_b [8] = '{121, 227, 317, 391, 449, 491, 517, 527};
    if (rev_b)
      return table_b[slot];
    return 527;
  endfunction

  function automatic logic [15:0] id_value();
    return rev_b ? 16'heb02 : 16'heb01;
  endfunction

  function automatic int weight_offset(input int beam);
    int offsets [4] = '{1388, 2972, 4716, 6620};
    return offsets[beam];
  endfunction

  function automatic int sweep_length(input int beams);
    return 1424 * beams + 80 * beams * (beams - 1);
  endfunction

  // Clock edge times
  function automatic real core_edge_time(input longint index);
    return core_first_rise + real'(index) * period_ns;
  endfunction

  function automatic real ring_edge_time(input longint index);
    return ring_first_rise + real'(index) * ring_period_ns;
  endfunction

  function automatic real edge_distance(input real t, input real first, input real half);
    real phase;
    phase = (t - first) - half * $floor((t - first) / half);
    return (phase < half - phase) ? phase : half - phase;
  endfunction

  // A reset edge must keep clear of every clock edge, so that the device and
  // the model see it on the same side of each edge.
  function automatic bit time_is_safe(input real t);
    return edge_distance(t, core_first_rise, period_ns / 2.0) > 0.3
        && edge_distance(t, ring_first_rise, ring_period_ns / 2.0) > 0.3;
  endfunction

  // Core cycle in which the core carries out a ring access whose header was
  // taken in ring cycle r. The request toggles at the end of r+2 and passes
  // two clk flops; cycle c starts at the second of those edges.
  function automatic int request_cycle(input int r);
    real t_request;
    longint first_edge;
    t_request = ring_edge_time(r + 2);
    first_edge = longint'($floor((t_request - core_first_rise) / period_ns)) + 1;
    return int'(first_edge + 2);
  endfunction

  function automatic bit request_is_clean(input int r);
    real t_request;
    t_request = ring_edge_time(r + 2);
    return edge_distance(t_request, core_first_rise, period_ns) > 0.3;
  endfunction

  // Clocks and cycle counters
  int core_cycle = 0;
  int ring_cycle = 0;
  bit core_checking = 1'b0;
  bit ring_checking = 1'b0;

  task automatic core_clock();
    longint index;
    index = 0;
    forever begin
      #(core_edge_time(index) - sample_lead - $realtime);
      sample_core();
      #(core_edge_time(index) - $realtime);
      clk = 1'b1;
      core_edge();
      core_cycle++;
      index++;
      #(core_edge_time(index) - period_ns / 2.0 - $realtime);
      clk = 1'b0;
      drive_core();
    end
  endtask

  task automatic ring_clock();
    longint index;
    index = 0;
    forever begin
      #(ring_edge_time(index) - sample_lead - $realtime);
      sample_ring();
      #(ring_edge_time(index) - $realtime);
      ring_clk = 1'b1;
      ring_edge();
      ring_cycle++;
      index++;
      #(ring_edge_time(index) - ring_period_ns / 2.0 - $realtime);
      ring_clk = 1'b0;
    end
  endtask

  always @(rst_n)
    ebt_tb_reset::core_reset_n = rst_n;

  // Reset synchronizer shadows
  // The core reset and ring_out_valid are asserted at once and released at the second rising edge of their
  // clock at which the pin is high: core_sync and ring_sync count those edges up to 2. The ring side and the
  // two sides of the crossing enter reset at an edge too (interface, Resets): ring_low counts the rising edges
  // of ring_clk at which ring_rst_n was low since it fell, and the ring side is in reset from the second one
  // until ring_sync reaches 2 again. The crossing shadows are the two stages of their synchronizers, fed with
  // rst_n AND ring_rst_n, so each side of the crossing is out of reset while its second stage (bit 1) is high.
  int core_sync = 0;
  int ring_sync = 0;
  int ring_low = 2;
  logic [1:0] cross_core_stages = 2'b00;
  logic [1:0] cross_ring_stages = 2'b00;
  int core_epoch = 0;
  int ring_epoch = 0;

  // Ring pins and the ring side of the crossing in the last RING_LOG ring cycles. The pins are taken where the
  // monitor samples them, just before the edge that ends the cycle, and cross_ready_log holds whether the ring
  // side of the crossing was out of reset during the cycle.
  localparam int RING_LOG = 64;
  logic        ring_in_valid_log [RING_LOG];
  logic [15:0] ring_in_data_log [RING_LOG];
  logic        ring_out_valid_log [RING_LOG];
  logic [15:0] ring_out_data_log [RING_LOG];
  bit          cross_ready_log [RING_LOG];

  always @(negedge rst_n) begin
    core_sync = 0;
    core_epoch++;
  end

  always @(negedge ring_rst_n) begin
    ring_sync = 0;
    ring_low = 0;
    ring_epoch++;
  end

  task automatic core_edge();
    if (rst_n === 1'b1) begin
      if (core_sync < 2)
        core_sync++;
    end else begin
      core_sync = 0;
    end
    cross_core_stages = {cross_core_stages[0], rst_n === 1'b1 && ring_rst_n === 1'b1};
  endtask

  task automatic ring_edge();
    if (ring_rst_n === 1'b1) begin
      if (ring_sync < 2)
        ring_sync++;
    end else begin
      ring_sync = 0;
      ring_low++;
    end
    cross_ring_stages = {cross_ring_stages[0], rst_n === 1'b1 && ring_rst_n === 1'b1};
    // the cycle that starts at this edge
    cross_ready_log[(ring_cycle + 1) % RING_LOG] = cross_ring_stages[1];
  endtask

  // From the fall of ring_rst_n until the second edge at which it is low, the slice goes on with ring_out_valid
  // held low.
  function automatic bit ring_reset_window();
    return ring_rst_n !== 1'b1 && ring_low < 2;
  endfunction

  // Output comparison
  task automatic compare(input string name, input logic [31:0] expected, input logic [31:0] seen);
    if (seen !== expected)
      report($sformatf("%s expected %0h seen %0h", name, expected, seen));
  endtask

  // Snapshot source
  bit          q_sos [$];
  logic [79:0] q_data [$];
  int          q_not_before [$];
  real         gap_chance = 0.0;
  bit          random_inputs = 1'b0;
  bit          source_taken = 1'b0;
  int          beats_taken = 0;

  task automatic drive_core();
    if (source_taken) begin
      source_taken = 1'b0;
      if (q_sos.size() > 0) begin
        void'(q_sos.pop_front());
        void'(q_data.pop_front());
        void'(q_not_before.pop_front());
      end
    end
    if (random_inputs) begin
      snap_valid = rand32() % 3 != 0;
      snap_sos = rand32() % 5 == 0;
      snap_data = 80'({rand32(), rand32(), rand32()});
      return;
    end
    if (q_sos.size() > 0 && core_cycle >= q_not_before[0]
        && (snap_valid || rand_unit() >= gap_chance)) begin
      snap_valid = 1'b1;
      snap_sos = q_sos[0];
      snap_data = q_data[0];
    end else begin
      // sos and data are read only with a taken beat, so idle cycles carry noise
      snap_valid = 1'b0;
      snap_sos = rand32() % 2 == 1;
      snap_data = 80'({rand32(), rand32(), rand32()});
    end
  endtask

  function automatic void push_beat(input bit sos, input logic [79:0] data, input int not_before);
    q_sos.push_back(sos);
    q_data.push_back(data);
    q_not_before.push_back(not_before);
  endfunction

  function automatic void release_hold(input int cycle, input int tag = HOLD);
    foreach (q_not_before[i])
      if (q_not_before[i] == tag) begin
        q_not_before[i] = cycle;
        return;
      end
  endfunction

  // Snapshot elements, built here and then packed into beats
  int x_re [32];
  int x_im [32];

  function automatic logic [79:0] pack_beat(input int beat);
    logic [79:0] data;
    for (int n = 0; n < 4; n++) begin
      data[20 * n +: 10] = 10'(x_re[4 * beat + n]);
      data[20 * n + 10 +: 10] = 10'(x_im[4 * beat + n]);
    end
    return data;
  endfunction

  function automatic void push_snapshot(input int not_before);
    for (int b = 0; b < beats; b++)
      push_beat(b == 0, pack_beat(b), b == 0 ? not_before : 0);
  endfunction

  function automatic void push_partial(input int beats);
    for (int b = 0; b < beats; b++)
      push_beat(b == 0, pack_beat(b), 0);
  endfunction

  function automatic int clamp10(input real value);
    int rounded;
    rounded = int'($floor(value + 0.5));
    if (rounded > 511)
      return 511;
    if (rounded < -512)
      return -512;
    return rounded;
  endfunction

  // Scene of plane waves and noise
  int  scene_count = 0;
  real scene_amplitude [4];
  real scene_step [4];
  real scene_noise = 0.0;

  function automatic void make_scene_snapshot();
    real symbol [4];
    real re;
    real im;
    for (int s = 0; s < scene_count; s++)
      symbol[s] = 6.283185307179586 * rand_unit();
    for (int e = 0; e < elements; e++) begin
      re = scene_noise * rand_gauss();
      im = scene_noise * rand_gauss();
      for (int s = 0; s < scene_count; s++) begin
        re += scene_amplitude[s] * $cos(symbol[s] + scene_step[s] * e);
        im += scene_amplitude[s] * $sin(symbol[s] + scene_step[s] * e);
      end
      x_re[e] = clamp10(re);
      x_im[e] = clamp10(im);
    end
  endfunction

  function automatic void make_constant_snapshot(input int re, input int im);
    for (int e = 0; e < elements; e++) begin
      x_re[e] = re;
      x_im[e] = im;
    end
  endfunction

  // Feeder that keeps the source busy with scene snapshots
  bit feeder_on = 1'b0;

  task automatic feeder();
    forever begin
      @(negedge clk);
      if (feeder_on && q_sos.size() < 24) begin
        make_scene_snapshot();
        push_snapshot(0);
      end
    end
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic wait_source_empty();
    while (q_sos.size() > 0)
      @(negedge clk);
  endtask

  // Float covariance of the assembled snapshots
  bit  float_on = 1'b0;
  int  float_snapshots = 0;
  int  float_blocks = 0;
  real float_re [32][32];
  real float_im [32][32];
  real block_re [32][32];
  real block_im [32][32];
  logic [79:0] assembly [8];

  function automatic void float_update(input int shift);
    int ar [32];
    int ai [32];
    real gain;
    real p_re;
    real p_im;
    for (int b = 0; b < beats; b++)
      for (int n = 0; n < 4; n++) begin
        ar[4 * b + n] = int'($signed(assembly[b][20 * n +: 10]));
        ai[4 * b + n] = int'($signed(assembly[b][20 * n + 10 +: 10]));
      end
    gain = 1.0 / real'(1 << shift);
    for (int i = 0; i < elements; i++)
      for (int j = 0; j < elements; j++) begin
        p_re = real'(ar[i] * ar[j] + ai[i] * ai[j]);
        p_im = real'(ai[i] * ar[j] - ar[i] * ai[j]);
        float_re[i][j] += (p_re / 32.0 - float_re[i][j]) * gain;
        float_im[i][j] += (p_im / 32.0 - float_im[i][j]) * gain;
      end
    float_snapshots++;
    if (float_snapshots % 16 == 0) begin
      block_re = float_re;
      block_im = float_im;
      float_blocks++;
    end
  endfunction

  // Core shadow
  // The bench follows the interface description to predict snap_ready, the
  // sweep schedule and the core registers, independently of the model.
  bit  shadow_ok = 1'b0;
  int  core_age = -1;
  int  exp_beat = 0;
  int  assembling = 0;
  logic [7:0] beats_current = '0;
  logic [7:0] beats_next = '0;
  int  entry = 0;
  int  snaps_in_block = 0;
  int  lane_blocks = 0;
  bit  acc_set = 1'b0;
  int  next_sweep = -1;
  int  sweep_start = -1;
  int  sweep_beams = 0;
  int  sweep_count = 0;
  int  blocks_count = 0;
  bit  blocks_known = 1'b1;
  logic [3:0] stored = '0;
  logic [3:0] stored_known = '1;
  logic [3:0] level_zero = '1;
  int  sos_count = 0;
  logic [15:0] ctrl_reg = 16'h0034;
  logic [15:0] scratch_reg = 16'h0000;
  bit  ctrl_known = 1'b1;
  bit  scratch_known = 1'b1;
  bit  pred_ready = 1'b0;
  int  last_entry0 = -1;
  int  last_t = -1;
  int  error_beats = 0;
  int  taken_cycle_log [$];
  int  early_beats = 0;

  // Register values the shadow expects in each core cycle
  logic [15:0] pred_value [6][PRED_DEPTH];
  bit          pred_known [6][PRED_DEPTH];
  logic [3:0]  pred_level_zero [PRED_DEPTH];

  // Ring accesses that reach the core, applied at the end of their cycle c
  int          acc_cycle [$];
  bit          acc_write [$];
  logic [7:0]  acc_addr [$];
  logic [15:0] acc_data [$];
  int          acc_core_epoch [$];
  int          acc_ring_epoch [$];

  function automatic void shadow_reset();
    core_age = -1;
    exp_beat = 0;
    assembling = 0;
    beats_current = '0;
    beats_next = '0;
    entry = 0;
    snaps_in_block = 0;
    lane_blocks = 0;
    acc_set = 1'b0;
    next_sweep = -1;
    sweep_start = -1;
    blocks_count = 0;
    blocks_known = 1'b1;
    stored = '0;
    stored_known = '1;
    level_zero = '1;
    sos_count = 0;
    ctrl_reg = 16'h0034;
    scratch_reg = 16'h0000;
    ctrl_known = 1'b1;
    scratch_known = 1'b1;
    float_snapshots = 0;
    float_blocks = 0;
    for (int i = 0; i < elements; i++)
      for (int j = 0; j < elements; j++) begin
        float_re[i][j] = 0.0;
        float_im[i][j] = 0.0;
      end
  endfunction

  function automatic bit slot_free(input int slot);
    if (assembling == 0)
      return 1'b1;
    return entry >= release_entry(slot);
  endfunction

  function automatic bit sweep_running(input int cycle);
    return sweep_start >= 0 && cycle >= sweep_start && cycle < sweep_start + sweep_length(sweep_beams);
  endfunction

  task automatic track_core();
    int cycle;
    bit issue;
    bit taken;
    bit counted;
    int slot;
    logic [15:0] status;
    int expected_beam;
    int expected_elem;
    cycle = core_cycle;
    if (rst_n !== 1'b1 || core_sync < 2) begin
      shadow_reset();
      pred_ready = 1'b0;
      for (int r = 0; r < 6; r++)
        pred_known[r][cycle % PRED_DEPTH] = 1'b0;
      return;
    end
    core_age++;

    // Output phase of a beam starts: basis and level take new values
    if (sweep_start >= 0)
      for (int k = 0; k < sweep_beams; k++)
        if (cycle == sweep_start + weight_offset(k) - 4) begin
          stored[k] = 1'b1;
          stored_known[k] = 1'b1;
          level_zero[k] = 1'b0;
        end

    // Sweep start samples beams_minus_one
    if (cycle == next_sweep) begin
      sweep_start = cycle;
      sweep_beams = int'(ctrl_reg[5:4]) + 1;
      next_sweep = -1;
      sweep_count++;
      if (!ctrl_known) begin
        // the beam count is unknown, so the schedule and BLOCKS are too
        sweep_start = -1;
        blocks_known = 1'b0;
        stored_known = '0;
      end
      for (int k = 0; k < 4; k++)
        if (k >= sweep_beams && stored[k]) begin
          stored_known[k] = 1'b0;
          level_zero[k] = 1'b0;
        end
    end

    // Register values held in this cycle
    status = '0;
    status[3:0] = stored;
    status[4] = acc_set;
    status[5] = sweep_running(cycle);
    status[11:8] = 4'(snaps_in_block);
    pred_value[0][cycle % PRED_DEPTH] = id_value();
    pred_known[0][cycle % PRED_DEPTH] = shadow_ok;
    pred_value[1][cycle % PRED_DEPTH] = ctrl_reg;
    pred_known[1][cycle % PRED_DEPTH] = shadow_ok && ctrl_known;
    pred_value[2][cycle % PRED_DEPTH] = status;
    pred_known[2][cycle % PRED_DEPTH] = shadow_ok && stored_known == 4'hf;
    pred_value[3][cycle % PRED_DEPTH] = 16'(blocks_count);
    pred_known[3][cycle % PRED_DEPTH] = shadow_ok && blocks_known;
    pred_value[4][cycle % PRED_DEPTH] = 16'(sos_count);
    pred_known[4][cycle % PRED_DEPTH] = shadow_ok;
    pred_value[5][cycle % PRED_DEPTH] = scratch_reg;
    pred_known[5][cycle % PRED_DEPTH] = shadow_ok && scratch_known;
    pred_level_zero[cycle % PRED_DEPTH] = shadow_ok ? level_zero : 4'h0;

    // Ready
    pred_ready = core_age >= 1 && slot_free(exp_beat);
    if (shadow_ok && core_checking && snap_ready !== pred_ready)
      report($sformatf("snap_ready against the interface rules (expected beat %0d, lane entry %0d): expected %0b seen %0b",
                       exp_beat, entry, pred_ready, snap_ready));

    // Weight schedule
    expected_beam = -1;
    expected_elem = 0;
    if (sweep_start >= 0)
      for (int k = 0; k < sweep_beams; k++)
        if (cycle >= sweep_start + weight_offset(k) && cycle < sweep_start + weight_offset(k) + 32) begin
          expected_beam = k;
          expected_elem = cycle - sweep_start - weight_offset(k);
        end
    if (shadow_ok && core_checking) begin
      if (expected_beam < 0 && wgt_valid !== 1'b0)
        report($sformatf("wgt_valid outside the sweep schedule (sweep start %0d, cycle %0d)", sweep_start, cycle));
      if (expected_beam >= 0 && (wgt_valid !== 1'b1 || wgt_beam !== 2'(expected_beam) || wgt_elem !== 5'(expected_elem)))
        report($sformatf("weight schedule: expected beam %0d element %0d at sweep cycle %0d, seen valid %0b beam %0d element %0d",
                         expected_beam, expected_elem, cycle - sweep_start, wgt_valid, wgt_beam, wgt_elem));
    end
    if (sweep_start >= 0 && cycle == sweep_start + sweep_length(sweep_beams) - 1) begin
      blocks_count++;
      sweep_start = -1;
    end

    // Lane issue decision, on the beats taken before this cycle
    issue = beats_current[entry_row[entry] / 4] && beats_current[entry_col[entry] / 4];
    if (issue && entry == 0)
      last_entry0 = cycle;

    // Beat taken in this cycle
    taken = snap_valid === 1'b1 && snap_ready === 1'b1;
    counted = 1'b0;
    if (taken) begin
      taken_cycle_log.push_back(cycle);
      if (taken_cycle_log.size() > 64)
        void'(taken_cycle_log.pop_front());
      if (assembling > 0 && entry < 527)
        early_beats++;
      slot = exp_beat;
      if (exp_beat == 0 && !snap_sos) begin
        counted = 1'b1;
      end else if (exp_beat != 0 && snap_sos) begin
        counted = 1'b1;
        if (assembling == 0)
          beats_current = 8'h01;
        else
          beats_next = 8'h01;
        assembly[0] = snap_data;
        exp_beat = 1;
      end else begin
        if (assembling == 0)
          beats_current[slot] = 1'b1;
        else
          beats_next[slot] = 1'b1;
        assembly[slot] = snap_data;
        if (slot == 7) begin
          exp_beat = 0;
          assembling++;
          if (float_on)
            float_update(int'(ctrl_reg[2:0]));
        end else begin
          exp_beat = slot + 1;
        end
      end
      if (counted) begin
        error_beats++;
        if (sos_count < 16'hffff)
          sos_count++;
      end
    end

    // Lane advance
    if (issue) begin
      if (entry == 527) begin
        entry = 0;
        beats_current = beats_next;
        beats_next = '0;
        if (assembling > 0)
          assembling--;
        snaps_in_block++;
        if (snaps_in_block == 16) begin
          snaps_in_block = 0;
          lane_blocks++;
          acc_set = !acc_set;
          next_sweep = cycle + 8;
          last_t = cycle;
        end
      end else begin
        entry++;
      end
    end

    // Ring accesses carried out in this cycle
    while (acc_cycle.size() > 0 && acc_cycle[0] <= cycle) begin
      if (acc_cycle[0] == cycle && acc_write[0]) begin
        if (acc_core_epoch[0] != core_epoch) begin
          // a core reset came first, so the write must never happen
        end else if (acc_ring_epoch[0] != ring_epoch) begin
          if (acc_addr[0] == 8'h01)
            ctrl_known = 1'b0;
          if (acc_addr[0] == 8'h05)
            scratch_known = 1'b0;
          if (acc_addr[0] == 8'h04)
            shadow_ok = 1'b0;
        end else begin
          if (acc_addr[0] == 8'h01)
            ctrl_reg = acc_data[0] & 16'h0037;
          if (acc_addr[0] == 8'h05)
            scratch_reg = acc_data[0];
          if (acc_addr[0] == 8'h04)
            sos_count = counted ? 1 : 0;
        end
      end
      void'(acc_cycle.pop_front());
      void'(acc_write.pop_front());
      void'(acc_addr.pop_front());
      void'(acc_data.pop_front());
      void'(acc_core_epoch.pop_front());
      void'(acc_ring_epoch.pop_front());
    end
  endtask

  // Weight monitor
  int          burst_beam = -1;
  int          burst_elem = 0;
  int          sweep_first [$];
  logic [23:0] weight_log [4][32];
  int          weight_sweep [4] = '{-1, -1, -1, -1};
  int          seen_sweeps = 0;

  task automatic watch_weights();
    if (rst_n !== 1'b1) begin
      burst_beam = -1;
      return;
    end
    if (wgt_valid !== 1'b1) begin
      if (core_checking && (wgt_beam !== 2'b0 || wgt_elem !== 5'b0 || wgt_data !== 24'b0))
        report($sformatf("wgt_* not zero with wgt_valid low: beam %0h element %0h data %0h", wgt_beam, wgt_elem, wgt_data));
      if (core_checking && burst_beam >= 0 && burst_elem != 32)
        report($sformatf("weight burst of beam %0d ended after %0d elements", burst_beam, burst_elem));
      burst_beam = -1;
      return;
    end
    if (burst_beam < 0 || burst_elem == 32) begin
      if (wgt_elem !== 5'd0 && core_checking)
        report($sformatf("weight burst starts at element %0d", wgt_elem));
      if (wgt_beam == 2'd0) begin
        sweep_first.push_back(core_cycle);
        seen_sweeps++;
      end
      burst_beam = int'(wgt_beam);
      burst_elem = 0;
    end
    if (core_checking && (wgt_beam !== 2'(burst_beam) || wgt_elem !== 5'(burst_elem)))
      report($sformatf("weight order: expected beam %0d element %0d, seen beam %0d element %0d",
                       burst_beam, burst_elem, wgt_beam, wgt_elem));
    weight_log[wgt_beam][wgt_elem] = wgt_data;
    weight_sweep[wgt_beam] = seen_sweeps;
    burst_elem++;
  endtask

  // Core sampling, just before each rising edge of clk
  task automatic sample_core();
    if (core_checking) begin
      compare("snap_ready", 32'(model_snap_ready), 32'(snap_ready));
      compare("wgt_valid", 32'(model_wgt_valid), 32'(wgt_valid));
      compare("wgt_beam", 32'(model_wgt_beam), 32'(wgt_beam));
      compare("wgt_elem", 32'(model_wgt_elem), 32'(wgt_elem));
      compare("wgt_data", 32'(model_wgt_data), 32'(wgt_data));
      compare("scan_out[7:0]", 32'(model_scan_out[7:0]), 32'(scan_out[7:0]));
      if (scan_out[7:0] !== 8'b0)
        report($sformatf("scan_out[7:0] not low in functional mode: %0h", scan_out[7:0]));
      if (rst_n !== 1'b1 && (snap_ready !== 1'b0 || wgt_valid !== 1'b0))
        report($sformatf("core reset: snap_ready %0b wgt_valid %0b", snap_ready, wgt_valid));
      if (core_sync < 2 && snap_ready !== 1'b0)
        report("snap_ready high before core cycle 0 ended");
    end
    watch_weights();
    track_core();
    source_taken = snap_valid === 1'b1 && snap_ready === 1'b1;
    if (source_taken)
      beats_taken++;
  endtask

  // Ring monitor
  // A packet whose data word went out with ring_out_valid low is kept with cut set. The ring master takes it
  // as no answer.
  typedef struct {
    logic [15:0] header;
    logic [15:0] data;
    int          cycle;
    bit          cut;
  } packet_t;

  packet_t ring_rx [$];

  function automatic string cut_note(input bit cut);
    if (cut)
      return " cut";
    return "";
  endfunction
  bit      rx_open = 1'b0;
  logic [15:0] rx_header;
  int      rx_cycle;
  bit      ring_junk_ok = 1'b0;

  // Header that a slice sends on for a header taken two cycles before: hops decremented unless done is set,
  // and a header for this slice that meets the crossing in reset marked done and error.
  function automatic logic [15:0] pass_header_word(input logic [15:0] header);
    logic [15:0] word;
    word = header;
    if (!header[14] && header[12:10] != 3'd0)
      word[12:10] = header[12:10] - 3'd1;
    if (!header[14] && header[12:10] == 3'd0)
      word[14:13] = 2'b11;
    return word;
  endfunction

  // A data word may go out with ring_out_valid low only as part of a packet that was cut upstream: the header
  // out in cycle t passes on the one taken in t - 2, that packet is a write or an answer, and its data word came
  // in cycle t - 1 with ring_in_valid low.
  function automatic bit cut_upstream(input logic [15:0] header, input int t);
    logic [15:0] in_header;
    if (t < 2)
      return 1'b0;
    in_header = ring_in_data_log[(t - 2) % RING_LOG];
    return ring_in_valid_log[(t - 2) % RING_LOG] === 1'b1 && ring_in_valid_log[(t - 1) % RING_LOG] === 1'b0
        && (in_header[15] || in_header[14]) && header === pass_header_word(in_header);
  endfunction

  task automatic sample_ring();
    packet_t packet;
    ring_in_valid_log[ring_cycle % RING_LOG] = ring_in_valid;
    ring_in_data_log[ring_cycle % RING_LOG] = ring_in_data;
    ring_out_valid_log[ring_cycle % RING_LOG] = ring_out_valid;
    ring_out_data_log[ring_cycle % RING_LOG] = ring_out_data;
    if (ring_checking) begin
      compare("ring_out_valid", 32'(model_ring_out_valid), 32'(ring_out_valid));
      compare("ring_out_data", 32'(model_ring_out_data), 32'(ring_out_data));
      compare("scan_out[8]", 32'(model_scan_out[8]), 32'(scan_out[8]));
      if (scan_out[8] !== 1'b0)
        report("scan_out[8] not low in functional mode");
      // from the fall of ring_rst_n until the ring side is in reset, ring_out_data may still show a word
      if (ring_out_valid !== 1'b1 && ring_out_data !== 16'b0 && !ring_reset_window())
        report($sformatf("ring_out_data %0h with ring_out_valid low", ring_out_data));
      if ((ring_rst_n !== 1'b1 || ring_sync < 2) && ring_out_valid !== 1'b0)
        report("ring_out_valid high while the ring side is in reset");
    end
    if (ring_rst_n !== 1'b1 || ring_sync < 2) begin
      rx_open = 1'b0;
      return;
    end
    if (rx_open) begin
      rx_open = 1'b0;
      packet.header = rx_header;
      packet.data = ring_out_data;
      packet.cycle = rx_cycle;
      packet.cut = ring_out_valid !== 1'b1;
      if (packet.cut && !cut_upstream(rx_header, rx_cycle)) begin
        if (ring_checking)
          report($sformatf("ring data word sent with ring_out_valid low after header %0h in ring cycle %0d",
                           rx_header, rx_cycle));
      end else begin
        ring_rx.push_back(packet);
      end
    end else if (ring_out_valid === 1'b1) begin
      rx_open = 1'b1;
      rx_header = ring_out_data;
      rx_cycle = ring_cycle;
    end
  endtask

  // Ring master
  bit ring_busy = 1'b0;
  int last_send = -100;

  function automatic bit address_mapped(input logic [7:0] addr);
    return addr <= 8'h05 || (addr >= 8'h08 && addr <= 8'h0b);
  endfunction

  function automatic int register_slot(input logic [7:0] addr);
    if (addr <= 8'h05)
      return int'(addr);
    return -1;
  endfunction

  // Packet with its header in ring cycle at, or the next one free
  task automatic ring_send(input logic [15:0] header, input logic [15:0] data, input bit valid_on_data,
                           input int at, output int r);
    // send at once when called in the low phase of the requested cycle
    if (!(ring_clk == 1'b0 && ring_cycle == at))
      @(negedge ring_clk);
    while (ring_cycle < at)
      @(negedge ring_clk);
    r = ring_cycle;
    ring_in_valid = 1'b1;
    ring_in_data = header;
    @(negedge ring_clk);
    ring_in_valid = valid_on_data;
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = (rand32() % 4 == 0) ? 16'(rand32()) : 16'h0000;
  endtask

  task automatic ring_drop_stale(input int up_to);
    while (ring_rx.size() > 0 && ring_rx[0].cycle <= up_to) begin
      if (!ring_junk_ok)
        report($sformatf("unexpected ring packet %0h %0h%s in ring cycle %0d", ring_rx[0].header, ring_rx[0].data,
                         cut_note(ring_rx[0].cut), ring_rx[0].cycle));
      void'(ring_rx.pop_front());
    end
  endtask

  task automatic ring_wait_packet(input int after, input int limit, output bit found, output packet_t packet);
    found = 1'b0;
    while (ring_cycle <= limit) begin
      ring_drop_stale(after);
      if (ring_rx.size() > 0) begin
        found = 1'b1;
        packet = ring_rx.pop_front();
        return;
      end
      @(negedge ring_clk);
    end
  endtask

  // One register access, checked in full when no reset interferes
  bit    last_answered;
  bit    last_error;
  logic [15:0] last_data;
  int    last_latency;
  int    last_c;

  task automatic ring_access(input bit write, input logic [7:0] addr, input logic [15:0] wdata, input int at = -1);
    int r;
    int c;
    int start_core_epoch;
    int start_ring_epoch;
    bit core_ready;
    bit clean;
    bit found;
    packet_t packet;
    logic [15:0] header;
    int slot;
    wait (!ring_busy);
    ring_busy = 1'b1;
    if (at < 0) begin
      at = last_send + 10;
      while (!request_is_clean(at) || at <= ring_cycle)
        at++;
    end
    start_core_epoch = core_epoch;
    start_ring_epoch = ring_epoch;
    header = {write, 2'b00, 3'd0, 2'b00, addr};
    // A read's data word is taken whatever ring_in_valid shows, a write's must come with it high.
    ring_send(header, wdata, rand32() % 2 == 1 || write, at, r);
    last_send = r;
    // the slice starts a request only if the ring side of the crossing is out of reset in cycle r + 1
    core_ready = cross_ready_log[(r + 1) % RING_LOG] && rst_n === 1'b1 && core_sync == 2;
    c = request_cycle(r);
    last_c = c;
    if (core_ready) begin
      acc_cycle.push_back(c);
      acc_write.push_back(write);
      acc_addr.push_back(addr);
      acc_data.push_back(wdata);
      acc_core_epoch.push_back(start_core_epoch);
      acc_ring_epoch.push_back(start_ring_epoch);
    end
    ring_wait_packet(r + 1, r + 16, found, packet);
    if (found && packet.cut)
      found = 1'b0;
    last_answered = found;
    last_error = found ? packet.header[13] : 1'b0;
    last_data = found ? packet.data : 16'h0;
    last_latency = found ? packet.cycle - r : -1;
    clean = core_ready && core_epoch == start_core_epoch && ring_epoch == start_ring_epoch
         && rst_n === 1'b1 && ring_rst_n === 1'b1;
    if (found && packet.header !== {write, 1'b1, packet.header[13], 3'd0, 2'b00, addr})
      report($sformatf("ring answer header %0h to %s of %0h", packet.header, write ? "write" : "read", addr));
    if (clean) begin
      if (!found) begin
        report($sformatf("no ring answer to %s of %0h sent in ring cycle %0d", write ? "write" : "read", addr, r));
      end else begin
        if (last_latency != 5 && last_latency != 6)
          report($sformatf("ring answer after %0d ring cycles", last_latency));
        if (last_error != !address_mapped(addr))
          report($sformatf("ring answer error flag %0b for address %0h", last_error, addr));
        if (write && packet.data !== wdata)
          report($sformatf("write answer data %0h, sent %0h", packet.data, wdata));
        if (!write && !address_mapped(addr) && packet.data !== 16'h0)
          report($sformatf("read of unmapped %0h returned %0h", addr, packet.data));
        slot = register_slot(addr);
        if (!write && slot >= 0 && pred_known[slot][c % PRED_DEPTH]
            && packet.data !== pred_value[slot][c % PRED_DEPTH])
          report($sformatf("read of %0h in core cycle %0d: expected %0h seen %0h",
                           addr, c, pred_value[slot][c % PRED_DEPTH], packet.data));
        if (!write && addr >= 8'h08 && addr <= 8'h0b && pred_level_zero[c % PRED_DEPTH][2'(addr)]
            && packet.data !== 16'h0)
          report($sformatf("LEVEL%0d read %0h before beam %0d had an output phase", addr - 8'h08, packet.data, addr - 8'h08));
      end
    end
    ring_busy = 1'b0;
  endtask

  task automatic ring_read(input logic [7:0] addr, output logic [15:0] data);
    ring_access(1'b0, addr, 16'(rand32()));
    data = last_data;
  endtask

  task automatic ring_write(input logic [7:0] addr, input logic [15:0] data);
    ring_access(1'b1, addr, data);
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [15:0] expected, input string what);
    logic [15:0] data;
    ring_read(addr, data);
    if (!last_answered || last_error || data !== expected)
      report($sformatf("%s: read of %0h answered %0b error %0b data %0h, expected %0h",
                       what, addr, last_answered, last_error, data, expected));
  endtask

  // Resets
  task automatic pulse_reset(input bit core, input bit ring, input real length_ns);
    while (!time_is_safe($realtime) || !time_is_safe($realtime + length_ns))
      #0.1;
    if (core)
      rst_n = 1'b0;
    if (ring)
      ring_rst_n = 1'b0;
    #(length_ns);
    // the interface asks for three rising edges of ring_clk in a ring reset, so a shorter one is a bench fault
    if (ring && ring_low < 3)
      report($sformatf("bench: a ring reset of %0.1f ns saw %0d rising edges of ring_clk, at least 3 are needed",
                       length_ns, ring_low));
    if (core)
      rst_n = 1'b1;
    if (ring)
      ring_rst_n = 1'b1;
  endtask

  // The safe start nearest to t for a reset of length_ns (see time_is_safe)
  function automatic real safe_time(input real t, input real length_ns);
    for (int n = 0; n < 200; n++) begin
      if (time_is_safe(t + 0.1 * n) && time_is_safe(t + 0.1 * n + length_ns))
        return t + 0.1 * n;
      if (time_is_safe(t - 0.1 * n) && time_is_safe(t - 0.1 * n + length_ns))
        return t - 0.1 * n;
    end
    return t;
  endfunction

  // Index of the first rising edge of ring_clk after t
  function automatic int ring_edge_after(input real t);
    return int'($floor((t - ring_first_rise) / ring_period_ns)) + 1;
  endfunction

  task automatic initial_reset();
    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(200.0);
    pulse_release();
  endtask

  task automatic pulse_release();
    while (!time_is_safe($realtime))
      #0.1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_checking = 1'b1;
    ring_checking = 1'b1;
    shadow_ok = 1'b1;
    wait (core_sync == 2 && ring_sync == 2);
    wait_ring_cycles(2);
  endtask

  task automatic wait_lane_idle();
    wait_source_empty();
    while (!(exp_beat == 0 && assembling == 0 && beats_current == 8'h00))
      @(negedge clk);
    wait_core_cycles(2);
  endtask

  task automatic wait_sweeps(input int count, input int beams_done);
    while (seen_sweeps < count || weight_sweep[beams_done - 1] < count || burst_beam >= 0)
      @(negedge clk);
  endtask

  function automatic int weight_re(input int beam, input int elem);
    return int'($signed(weight_log[beam][elem][11:0]));
  endfunction

  function automatic int weight_im(input int beam, input int elem);
    return int'($signed(weight_log[beam][elem][23:12]));
  endfunction

  task automatic write_ctrl(input int shift, input int beams);
    ring_write(8'h01, 16'((beams - 1) << 4 | shift));
  endtask

  // Seed vectors: 2047 + j0 at element k (32,767 rounds to 2048 and saturates)
  task automatic expect_seed(input int beam, input string what);
    for (int e = 0; e < elements; e++) begin
      if (e == beam && weight_log[beam][e] !== 24'h0007ff)
        report($sformatf("%s: beam %0d element %0d weight %0h, expected the seed 7ff", what, beam, e, weight_log[beam][e]));
      if (e != beam && weight_log[beam][e] !== 24'h0)
        report($sformatf("%s: beam %0d element %0d weight %0h, expected 0", what, beam, e, weight_log[beam][e]));
    end
  endtask

  // Normalized correlation of a device beam with a float vector
  function automatic real beam_correlation(input int beam, input real v_re [32], input real v_im [32]);
    real dot_re;
    real dot_im;
    real norm_w;
    real norm_v;
    dot_re = 0.0;
    dot_im = 0.0;
    norm_w = 0.0;
    norm_v = 0.0;
    for (int e = 0; e < elements; e++) begin
      dot_re += weight_re(beam, e) * v_re[e] + weight_im(beam, e) * v_im[e];
      dot_im += weight_re(beam, e) * v_im[e] - weight_im(beam, e) * v_re[e];
      norm_w += real'(weight_re(beam, e) * weight_re(beam, e) + weight_im(beam, e) * weight_im(beam, e));
      norm_v += v_re[e] * v_re[e] + v_im[e] * v_im[e];
    end
    if (norm_w == 0.0 || norm_v == 0.0)
      return 0.0;
    return $sqrt((dot_re * dot_re + dot_im * dot_im) / (norm_w * norm_v));
  endfunction

  // Float eigenvectors of the last block matrix by deflated power iteration
  real eigen_value [4];
  real eigen_re [4][32];
  real eigen_im [4][32];

  task automatic float_eigen(input int count);
    real v_re [32];
    real v_im [32];
    real y_re [32];
    real y_im [32];
    real dot_re;
    real dot_im;
    real norm;
    for (int m = 0; m < count; m++) begin
      for (int e = 0; e < elements; e++) begin
        v_re[e] = $cos(0.7 * e * (m + 1)) + 0.1;
        v_im[e] = $sin(1.3 * e * (m + 1));
      end
      for (int step = 0; step < 400; step++) begin
        for (int i = 0; i < elements; i++) begin
          y_re[i] = 0.0;
          y_im[i] = 0.0;
          for (int j = 0; j < elements; j++) begin
            // The device keeps the upper triangle only, so mirror it here too
            real a_re;
            real a_im;
            if (i <= j) begin
              a_re = block_re[i][j];
              a_im = block_im[i][j];
            end else begin
              a_re = block_re[j][i];
              a_im = -block_im[j][i];
            end
            y_re[i] += a_re * v_re[j] - a_im * v_im[j];
            y_im[i] += a_re * v_im[j] + a_im * v_re[j];
          end
        end
        for (int p = 0; p < m; p++) begin
          dot_re = 0.0;
          dot_im = 0.0;
          for (int e = 0; e < elements; e++) begin
            dot_re += eigen_re[p][e] * y_re[e] + eigen_im[p][e] * y_im[e];
            dot_im += eigen_re[p][e] * y_im[e] - eigen_im[p][e] * y_re[e];
          end
          for (int e = 0; e < elements; e++) begin
            y_re[e] -= dot_re * eigen_re[p][e] - dot_im * eigen_im[p][e];
            y_im[e] -= dot_re * eigen_im[p][e] + dot_im * eigen_re[p][e];
          end
        end
        norm = 0.0;
        for (int e = 0; e < elements; e++)
          norm += y_re[e] * y_re[e] + y_im[e] * y_im[e];
        norm = $sqrt(norm);
        eigen_value[m] = norm;
        for (int e = 0; e < elements; e++) begin
          v_re[e] = y_re[e] / norm;
          v_im[e] = y_im[e] / norm;
        end
      end
      for (int e = 0; e < elements; e++) begin
        eigen_re[m][e] = v_re[e];
        eigen_im[m][e] = v_im[e];
      end
    end
  endtask

  // Beam strength from a LEVEL register: |y| = q, and y = R v / 512 with |v| = 2^15
  function automatic real level_to_eigen(input logic [15:0] level);
    real q;
    if (level == 16'h0)
      return 0.0;
    q = real'(64'(1) << level[15:11]) * (1.0 + real'(level[10:0]) / 2048.0);
    return q / 64.0;
  endfunction

  // Tests

  task automatic set_scene_workload();
    scene_count = 3;
    scene_amplitude = '{200.0, 110.0, 60.0, 0.0};
    scene_step = '{0.45, -1.7, 2.6, 0.0};
    scene_noise = 12.0;
  endtask

  bit poller_on = 1'b0;
  bit poller_done = 1'b0;

  task automatic ring_poller();
    logic [15:0] data;
    logic [7:0] addresses [7] = '{8'h02, 8'h03, 8'h08, 8'h09, 8'h0a, 8'h0b, 8'h04};
    for (int n = 0; poller_on; n++) begin
      ring_read(addresses[n % 7], data);
      wait_ring_cycles(rand_range(2, 12));
    end
    poller_done = 1'b1;
  endtask

  // Read LEVELk with the core taking the read in [low, high]
  task automatic timed_level_read(input int beam, input int low, input int high, output bit done);
    int r;
    logic [15:0] data;
    done = 1'b0;
    r = (last_send + 10 > ring_cycle + 2) ? last_send + 10 : ring_cycle + 2;
    while (request_cycle(r) < low || !request_is_clean(r))
      r++;
    if (request_cycle(r) > high)
      return;
    ring_access(1'b0, 8'(8 + beam), 16'h0, r);
    done = last_c >= low && last_c <= high;
  endtask

  // LEVELk changes in the first cycle of beam k's output phase, so read it
  // once in the normalization phase before and once just after
  task automatic level_timing(input int sweeps);
    int start;
    int phase;
    bit done;
    int reads;
    reads = 0;
    repeat (sweeps) begin
      while (next_sweep < 0)
        @(negedge clk);
      start = next_sweep;
      poller_on = 1'b0;
      wait (poller_done);
      for (int k = 0; k < 4; k++) begin
        phase = start + weight_offset(k) - 4;
        timed_level_read(k, phase - 120, phase - 1, done);
        reads += done;
        timed_level_read(k, phase, phase + 60, done);
        reads += done;
      end
      poller_done = 1'b0;
      poller_on = 1'b1;
      fork
        ring_poller();
      join_none
    end
    $display("%0d of %0d timed LEVEL reads landed in their windows", reads, 8 * sweeps);
    if (reads < 6 * sweeps)
      report($sformatf("only %0d of %0d timed LEVEL reads landed in their windows", reads, 8 * sweeps));
  endtask

  task automatic test_workload();
    int figure;
    set_scene_workload();
    initial_reset();
    feeder_on = 1'b1;
    poller_on = 1'b1;
    fork
      ring_poller();
    join_none
    level_timing(2);
    wait_sweeps(3, 1);
    figure = sweep_first[2] - sweep_first[1];
    $display("sweep starts of beam 0 weights at core cycles %0d %0d %0d", sweep_first[0], sweep_first[1], sweep_first[2]);
    $display("FIGURE block_cycles %0d", figure);
    if (figure > BLOCK_CYCLES)
      report($sformatf("block_cycles %0d over %0d", figure, BLOCK_CYCLES));
    if (sweep_first[1] - sweep_first[0] != figure)
      report($sformatf("sweep spacing not steady: %0d then %0d", sweep_first[1] - sweep_first[0], figure));
    if (beats_taken < 3 * 16 * 8)
      report($sformatf("only %0d beats taken", beats_taken));
    feeder_on = 1'b0;
    poller_on = 1'b0;
    wait (poller_done);
  endtask

  // Start-of-snapshot errors and gaps in valid
  task automatic test_gaps();
    logic [15:0] data;
    int r;
    int c;
    int errors_before;
    set_scene_workload();
    initial_reset();
    gap_chance = 0.35;

    // discarded beats and an early start at every beat 1..7
    for (int s = 0; s < 16; s++) begin
      if (s % 2 == 1) begin
        make_scene_snapshot();
        for (int n = 0; n < s % 3 + 1; n++)
          push_beat(1'b0, pack_beat(n + 1), 0);
      end
      if (s >= 2 && s <= 8) begin
        make_scene_snapshot();
        push_partial(s - 1);
      end
      make_scene_snapshot();
      push_snapshot(0);
      if (s == 5 || s == 11) begin
        wait_lane_idle();
        ring_read(8'h04, data);
        $display("SOS_ERRORS %0d after %0d error beats", data, error_beats);
        if (data == 16'h0)
          report("SOS_ERRORS read 0 after start-of-snapshot errors");
        ring_write(8'h04, 16'hffff);
        expect_read(8'h04, 16'h0000, "SOS_ERRORS after clear");
      end
    end

    // clear in the cycle in which an error is counted
    wait_lane_idle();
    gap_chance = 0.0;
    r = last_send + 12;
    while (!request_is_clean(r) || r <= ring_cycle + 2)
      r++;
    c = request_cycle(r);
    errors_before = error_beats;
    push_beat(1'b0, '0, c);
    ring_access(1'b1, 8'h04, 16'h0000, r);
    if (taken_cycle_log[$] != c)
      report($sformatf("error beat taken in cycle %0d, the clear was timed for cycle %0d", taken_cycle_log[$], c));
    expect_read(8'h04, 16'h0001, "SOS_ERRORS written in the cycle of an error");

    // more traffic with gaps until the first sweep has sent every beam
    gap_chance = 0.35;
    feeder_on = 1'b1;
    wait_sweeps(1, 4);
    feeder_on = 1'b0;
    ring_read(8'h03, data);
  endtask

  // Start from random inputs, then each reset in mid-traffic and in each
  // cycle of a ring transfer
  task automatic transfer_with_reset(input bit core, input bit ring, input int offset);
    int r;
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [15:0] data;
    bit found;
    packet_t packet;
    real when;
    old_value = 16'h5a3c ^ 16'(offset * 257);
    new_value = ~old_value;
    ring_write(8'h05, old_value);
    scratch_known = 1'b0;
    wait (!ring_busy);
    ring_busy = 1'b1;
    r = last_send + 10;
    while (!request_is_clean(r) || r <= ring_cycle + 1)
      r++;
    fork
      begin
        int sent;
        ring_send({1'b1, 2'b00, 3'd0, 2'b00, 8'h05}, new_value, 1'b1, r, sent);
      end
      begin
        // assert in the middle of ring cycle r + offset
        when = ring_edge_time(r + offset) - ring_period_ns / 2.0 + 3.0;
        #(when - $realtime);
        pulse_reset(core, ring, 130.0);
      end
    join
    last_send = r;
    ring_wait_packet(r + 1, r + 16, found, packet);
    ring_busy = 1'b0;
    wait_ring_cycles(4);
    ring_drop_stale(ring_cycle);
    if (found && !packet.header[13] && packet.data !== new_value)
      report($sformatf("reset at offset %0d: write answer data %0h", offset, packet.data));
    if (found && packet.header[13] && packet.data !== new_value)
      report($sformatf("reset at offset %0d: error answer data %0h, sent %0h", offset, packet.data, new_value));
    ring_read(8'h05, data);
    if (core && data !== 16'h0000)
      report($sformatf("core reset at transfer offset %0d: SCRATCH %0h after release, expected 0", offset, data));
    if (!core && data !== old_value && data !== new_value)
      report($sformatf("ring reset at transfer offset %0d: SCRATCH %0h is neither %0h nor %0h", offset, data, old_value, new_value));
    if (!core && found && !packet.header[13] && data !== new_value)
      report($sformatf("ring reset at transfer offset %0d: write answered but SCRATCH %0h", offset, data));
    scratch_reg = data;
    scratch_known = 1'b1;
    shadow_ok = 1'b1;
  endtask

  // A header in the last cycle of a ring reset. ring_rst_n rises in ring cycle y, so that y + 2 is the first
  // cycle out of reset. The answer header 4005 in y + 1 is dropped in y + 2, and the word in y + 2, valid high,
  // is taken as its data word: with 8001 not as a write of CTRL, with 0001 not as a read of CTRL. A read of
  // SCRATCH in y + 7, with its data word low in y + 8, is then answered in y + 13 and y + 14, and nothing else
  // goes out.
  task automatic header_at_ring_release(input logic [15:0] second);
    int y;
    int r;
    real fall;
    bit found;
    packet_t packet;
    ring_write(8'h01, 16'h0034);
    ring_write(8'h05, 16'h3c5a);
    wait (!ring_busy);
    ring_busy = 1'b1;
    y = ring_cycle + 12;
    fall = safe_time(ring_edge_time(y) - 12.0 - 260.0, 260.0);
    #(fall - $realtime);
    pulse_reset(1'b0, 1'b1, 260.0);
    if (ring_cycle != y || ring_clk !== 1'b0)
      report($sformatf("bench: ring_rst_n rose in ring cycle %0d, the test needs the low phase of %0d", ring_cycle, y));
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = 16'h4005;
    if (ring_sync != 1)
      report($sformatf("bench: ring cycle y + 1 is %0d edges after the release, expected 1", ring_sync));
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = second;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 16'h0000;
    ring_send({1'b0, 2'b00, 3'd0, 2'b00, 8'h05}, 16'h0000, 1'b0, y + 7, r);
    last_send = r;
    if (r != y + 7)
      report($sformatf("bench: read sent in ring cycle %0d, expected %0d", r, y + 7));
    ring_wait_packet(y + 1, y + 20, found, packet);
    if (!found || packet.cut || packet.header !== 16'h4005 || packet.data !== 16'h3c5a || packet.cycle != y + 13)
      report($sformatf("header 4005 in the last cycle of a ring reset, %0h after it, read in y + 7: first packet %0b %0h %0h%s in y + %0d, expected 4005 3c5a in y + 13",
                       second, found, packet.header, packet.data, cut_note(packet.cut), packet.cycle - y));
    ring_busy = 1'b0;
    wait_ring_cycles(8);
    ring_drop_stale(ring_cycle);
    expect_read(8'h01, 16'h0034, $sformatf("CTRL after %0h followed a header in the last cycle of a ring reset", second));
    expect_read(8'h05, 16'h3c5a, "SCRATCH after 4005 arrived in the last cycle of a ring reset");
  endtask

  // A core reset alone in mid-traffic, and a read of SCRATCH whose header arrives in ring cycle r. The ring side
  // of the crossing leaves reset at the second rising edge E2 of ring_clk after rst_n rises, so the cycle that
  // starts at E2 is its first out of reset. The slice answers at once with the error flag if r + 1 is still in
  // reset, and otherwise carries the read out, 6 cycles on.
  task automatic read_at_crossing_release(input bit late);
    int e2;
    int r;
    bit found;
    packet_t packet;
    logic [15:0] expected_header;
    logic [15:0] expected_data;
    int expected_cycle;
    string where;
    where = "last ring cycle of the crossing's reset";
    if (late)
      where = "first ring cycle out of the crossing's reset";
    wait (!ring_busy);
    ring_busy = 1'b1;
    wait_ring_cycles(10);
    pulse_reset(1'b1, 1'b0, 200.0);
    // E2 ends ring cycle e2, so r + 1 is out of reset when r >= e2
    e2 = ring_edge_after($realtime) + 1;
    ring_send({1'b0, 2'b00, 3'd0, 2'b00, 8'h05}, 16'h6d6d, 1'b1, late ? e2 : e2 - 1, r);
    last_send = r;
    if (r != (late ? e2 : e2 - 1) || cross_ready_log[(r + 1) % RING_LOG] != late)
      report($sformatf("bench: read sent in ring cycle %0d for E2 at the end of %0d, crossing shadow %0b in r + 1",
                       r, e2, cross_ready_log[(r + 1) % RING_LOG]));
    expected_header = late ? 16'h4005 : 16'h6005;
    expected_data = late ? 16'h0000 : 16'h6d6d;
    expected_cycle = late ? r + 6 : r + 2;
    ring_wait_packet(r + 1, r + 16, found, packet);
    if (!found || packet.cut || packet.header !== expected_header || packet.data !== expected_data
        || packet.cycle != expected_cycle)
      report($sformatf("read with its data word in the %s after a core reset: found %0b %0h %0h%s in r + %0d, expected %0h %0h in r + %0d",
                       where, found, packet.header, packet.data, cut_note(packet.cut), packet.cycle - r,
                       expected_header, expected_data, expected_cycle - r));
    ring_busy = 1'b0;
  endtask

  // A write of SCRATCH whose header arrives in ring cycle r, with a core reset alone of exactly 120 ns that
  // falls offset_ns after the edge that starts r, moved later until both of its edges keep clear of the clocks.
  // The ring side of the crossing is then out of reset in r + 1 and in reset in r + 2, so the slice starts no
  // request and answers e005 in r + 3 with the data word in r + 4, and SCRATCH still reads 0 after the reset.
  // A request toggled at the end of r + 2 would be carried out if rst_n rose before the next clk edge, so those
  // trials are counted as exposed.
  int short_reset_trials = 0;
  int short_reset_exposed = 0;
  real short_reset_earliest = 40.0;
  real short_reset_latest = 0.0;

  task automatic write_in_short_core_reset(input real offset_ns, input logic [15:0] value);
    int r;
    int sent;
    int start_ring_epoch;
    real fall;
    real fell_at;
    real offset;
    real rise;
    real toggle;
    longint next_clk;
    bit found;
    packet_t packet;
    string trial;
    wait (!ring_busy);
    ring_busy = 1'b1;
    r = last_send + 10;
    if (r < ring_cycle + 3)
      r = ring_cycle + 3;
    fall = ring_edge_time(r - 1) + offset_ns;
    while (!time_is_safe(fall) || !time_is_safe(fall + 120.0))
      fall += 0.1;
    start_ring_epoch = ring_epoch;
    fork
      ring_send({1'b1, 2'b00, 3'd0, 2'b00, 8'h05}, value, 1'b1, r, sent);
      begin
        #(fall - $realtime);
        pulse_reset(1'b1, 1'b0, 120.0);
        fell_at = $realtime - 120.0;
      end
    join
    last_send = r;
    offset = fell_at - ring_edge_time(r - 1);
    trial = $sformatf("write of %0h to SCRATCH in ring cycle r, rst_n low for 120 ns from %0.1f ns after the edge that starts r",
                      value, offset);

    // timing of the trial
    if (sent != r || ring_edge_after(fell_at) != r || offset > 10.0)
      report($sformatf("bench: %s: header sent in %0d for r = %0d, first ring edge after the fall ends %0d",
                       trial, sent, r, ring_edge_after(fell_at)));
    if (!cross_ready_log[(r + 1) % RING_LOG] || cross_ready_log[(r + 2) % RING_LOG] || ring_epoch != start_ring_epoch)
      report($sformatf("bench: %s: ring side of the crossing ready %0b in r + 1 and %0b in r + 2, expected 1 and 0",
                       trial, cross_ready_log[(r + 1) % RING_LOG], cross_ready_log[(r + 2) % RING_LOG]));

    // exposure of a request toggled at the end of r + 2
    rise = fell_at + 120.0;
    toggle = ring_edge_time(r + 2);
    next_clk = longint'($floor((toggle - core_first_rise) / period_ns)) + 1;
    short_reset_trials++;
    if (rise < core_edge_time(next_clk))
      short_reset_exposed++;
    if (offset < short_reset_earliest)
      short_reset_earliest = offset;
    if (offset > short_reset_latest)
      short_reset_latest = offset;

    // answer with the error flag, started no request
    ring_wait_packet(r + 1, r + 16, found, packet);
    if (!found || packet.cut || packet.header !== 16'he005 || packet.data !== value || packet.cycle != r + 3)
      report($sformatf("%s: answer %0b %0h %0h%s in r + %0d, expected e005 %0h in r + 3",
                       trial, found, packet.header, packet.data, cut_note(packet.cut), packet.cycle - r, value));
    ring_busy = 1'b0;

    wait (core_sync == 2 && cross_ring_stages[1] === 1'b1);
    expect_read(8'h05, 16'h0000, $sformatf("SCRATCH after a %s", trial));
  endtask

  task automatic test_resets();
    logic [15:0] data;
    int release_cycle;
    int first_taken;
    bit found;
    packet_t packet;
    int r;

    // random start state
    random_inputs = 1'b1;
    fork
      begin
        repeat (rand_range(40, 120)) begin
          @(negedge ring_clk);
          ring_in_valid = rand32() % 3 == 0;
          ring_in_data = 16'(rand32());
        end
        ring_in_valid = 1'b0;
      end
    join_none
    wait_core_cycles(rand_range(300, 900));
    random_inputs = 1'b0;
    pulse_reset(1'b1, 1'b1, 120.0);
    core_checking = 1'b1;
    ring_checking = 1'b1;
    shadow_ok = 1'b1;
    ring_junk_ok = 1'b1;
    wait (core_sync == 2 && ring_sync == 2);
    wait_ring_cycles(20);
    ring_drop_stale(ring_cycle);
    ring_junk_ok = 1'b0;
    expect_read(8'h01, 16'h0034, "CTRL after the first reset");
    header_at_ring_release(16'h8001);
    header_at_ring_release(16'h0001);

    // traffic, then a core reset during a weight burst, once in each of four consecutive
    // cycles, so that the resets meet the lane's writes to every bank of the second set
    set_scene_workload();
    feeder_on = 1'b1;
    for (int element = 9; element < 13; element++) begin
      write_ctrl(4, 4);
      ring_write(8'h05, 16'hbeef);
      while (!(wgt_valid === 1'b1 && wgt_elem == 5'(element)))
        @(negedge clk);
      pulse_reset(1'b1, 1'b0, 200.0);
      release_cycle = core_cycle;
      wait (core_sync == 2);
      wait_core_cycles(6);

      // the release falls in cycle release_cycle, so core cycle 0 is two later
      first_taken = -1;
      foreach (taken_cycle_log[i])
        if (first_taken < 0 && taken_cycle_log[i] >= release_cycle - 30)
          first_taken = taken_cycle_log[i];
      if (first_taken != release_cycle + 3)
        report($sformatf("first beat after the core reset taken in cycle %0d, core cycle 1 is %0d",
                         first_taken, release_cycle + 3));
      expect_read(8'h05, 16'h0000, "SCRATCH after a core reset");
      expect_read(8'h01, 16'h0034, "CTRL after a core reset");
      expect_read(8'h03, 16'h0000, "BLOCKS after a core reset");
    end

    // core reset alone in mid-traffic, a read in the last ring cycle of the crossing's reset and one in its
    // first cycle out of reset
    read_at_crossing_release(1'b0);
    read_at_crossing_release(1'b1);

    // a write as a 120 ns core reset falls, swept over more than a core period
    for (int step = 1; step <= 45; step++)
      write_in_short_core_reset(0.2 * step, 16'h5c00 + 16'(step));
    $display("write as a 120 ns core reset falls: %0d trials from %0.1f to %0.1f ns after the edge, %0d exposed",
             short_reset_trials, short_reset_earliest, short_reset_latest, short_reset_exposed);
    if (short_reset_exposed == 0)
      report("bench: no write as a 120 ns core reset falls was exposed to a late request");

    // ring reset alone while a read waits, then a packet in ring cycle 0
    ring_write(8'h05, 16'ha5c3);
    wait (!ring_busy);
    ring_busy = 1'b1;
    r = last_send + 10;
    fork
      begin
        int sent;
        ring_send({1'b0, 2'b00, 3'd0, 2'b00, 8'h02}, 16'h0, 1'b1, r, sent);
      end
      begin
        #(ring_edge_time(r + 3) - ring_period_ns / 2.0 - $realtime);
        pulse_reset(1'b0, 1'b1, 200.0);
      end
    join
    ring_busy = 1'b0;
    last_send = -100;
    wait (ring_sync == 2);
    if (ring_rx.size() > 0)
      report("ring packet held before a ring reset was answered");
    ring_access(1'b0, 8'h05, 16'h0, ring_cycle);
    if (!last_answered || last_error || last_data !== 16'ha5c3)
      report($sformatf("read in ring cycle 0: answered %0b error %0b data %0h, expected a5c3",
                       last_answered, last_error, last_data));

    // minimum-length resets alone and together, each followed by traffic
    pulse_reset(1'b1, 1'b0, 120.0);
    wait (core_sync == 2);
    expect_read(8'h05, 16'h0000, "SCRATCH after a 120 ns core reset");
    ring_write(8'h05, 16'h0ff0);
    pulse_reset(1'b0, 1'b1, 120.0);
    last_send = -100;
    wait (ring_sync == 2);
    expect_read(8'h05, 16'h0ff0, "SCRATCH after a 120 ns ring reset");
    wait_core_cycles(700);
    pulse_reset(1'b1, 1'b1, 120.0);
    last_send = -100;
    wait (core_sync == 2 && ring_sync == 2);
    expect_read(8'h05, 16'h0000, "SCRATCH after 120 ns resets together");
    wait_core_cycles(1200);

    // random inputs in mid-run, then both resets
    feeder_on = 1'b0;
    wait_source_empty();
    shadow_ok = 1'b0;
    ring_junk_ok = 1'b1;
    random_inputs = 1'b1;
    fork
      begin
        repeat (rand_range(20, 60)) begin
          @(negedge ring_clk);
          ring_in_valid = rand32() % 3 == 0;
          ring_in_data = 16'(rand32());
        end
        ring_in_valid = 1'b0;
      end
    join
    random_inputs = 1'b0;
    pulse_reset(1'b1, 1'b1, 120.0 + real'(rand_range(0, 400)));
    shadow_ok = 1'b1;
    last_send = -100;
    wait (core_sync == 2 && ring_sync == 2);
    wait_ring_cycles(20);
    ring_drop_stale(ring_cycle);
    ring_junk_ok = 1'b0;
    feeder_on = 1'b1;
    expect_read(8'h01, 16'h0034, "CTRL after random inputs and resets");

    // a reset in each ring cycle of a transfer
    ring_junk_ok = 1'b1;
    for (int offset = 0; offset < 9; offset++) begin
      transfer_with_reset(1'b0, 1'b1, offset);
      transfer_with_reset(1'b1, 1'b0, offset);
      transfer_with_reset(1'b1, 1'b1, offset);
      last_send = -100;
    end
    ring_junk_ok = 1'b0;

    // the tracker still works after all that
    wait_core_cycles(200);
    feeder_on = 1'b1;
    wait_ring_cycles(30);
    ring_read(8'h02, data);
    feeder_on = 1'b0;
  endtask

  // Register ring
  // A write or an answer whose data word comes with ring_in_valid low was cut upstream. It goes on with its
  // data word still marked, ring_out_valid low and 0, while a read's data word goes on whole.
  task automatic forward_check(input logic [15:0] header, input logic [15:0] data, input bit valid_on_data);
    int r;
    bit found;
    bit cut;
    packet_t packet;
    logic [15:0] expected;
    wait (!ring_busy);
    ring_busy = 1'b1;
    ring_send(header, data, valid_on_data, last_send + 10, r);
    last_send = r;
    ring_wait_packet(r + 1, r + 8, found, packet);
    expected = header;
    if (!header[14])
      expected[12:10] = header[12:10] - 3'd1;
    cut = !valid_on_data && (header[15] || header[14]);
    if (!found)
      report($sformatf("forwarded packet %0h not seen", header));
    else if (packet.header !== expected || packet.cut != cut || packet.data !== (cut ? 16'h0 : data)
             || packet.cycle != r + 2)
      report($sformatf("forwarded %0h %0h (data valid %0b) in ring cycle %0d: seen %0h %0h%s in cycle %0d, expected %0h %0h%s in cycle %0d",
                       header, data, valid_on_data, r, packet.header, packet.data, cut_note(packet.cut), packet.cycle,
                       expected, cut ? 16'h0 : data, cut_note(cut), r + 2));
    ring_busy = 1'b0;
  endtask

  // A write for this slice whose data word comes with ring_in_valid low was cut upstream: the slice carries
  // it out nowhere and sends nothing back, so the register keeps its value.
  task automatic cut_write_check(input logic [7:0] addr, input logic [15:0] data, input logic [15:0] held);
    int r;
    bit found;
    packet_t packet;
    wait (!ring_busy);
    ring_busy = 1'b1;
    ring_send({1'b1, 2'b00, 3'd0, 2'b00, addr}, data, 1'b0, last_send + 10, r);
    last_send = r;
    ring_wait_packet(r + 1, r + 16, found, packet);
    if (found)
      report($sformatf("cut write of %0h to %0h in ring cycle %0d: packet %0h %0h%s in cycle %0d, expected none",
                       data, addr, r, packet.header, packet.data, cut_note(packet.cut), packet.cycle));
    ring_busy = 1'b0;
    expect_read(addr, held, "register after a write whose data word came with ring_in_valid low");
  endtask

  // A read for this slice whose data word comes with ring_in_valid low is answered as any read, 6 cycles on
  task automatic low_data_read_check(input logic [7:0] addr, input logic [15:0] expected);
    int r;
    bit found;
    packet_t packet;
    wait (!ring_busy);
    ring_busy = 1'b1;
    ring_send({1'b0, 2'b00, 3'd0, 2'b00, addr}, 16'h9a5e, 1'b0, last_send + 10, r);
    last_send = r;
    ring_wait_packet(r + 1, r + 16, found, packet);
    if (!found || packet.cut || packet.header !== {1'b0, 2'b10, 3'd0, 2'b00, addr} || packet.data !== expected
        || packet.cycle != r + 6)
      report($sformatf("read of %0h with its data word low in ring cycle %0d: found %0b %0h %0h%s in cycle %0d, expected %0h %0h in cycle %0d",
                       addr, r + 1, found, packet.header, packet.data, cut_note(packet.cut), packet.cycle,
                       {1'b0, 2'b10, 3'd0, 2'b00, addr}, expected, r + 6));
    ring_busy = 1'b0;
  endtask

  task automatic test_ring();
    logic [15:0] data;
    logic [7:0] read_only [7] = '{8'h00, 8'h02, 8'h03, 8'h08, 8'h09, 8'h0a, 8'h0b};
    logic [15:0] patterns [$];
    int r;
    bit found;
    packet_t packet;
    initial_reset();

    // reset values
    expect_read(8'h00, id_value(), "ID");
    expect_read(8'h01, 16'h0034, "CTRL reset value");
    expect_read(8'h02, 16'h0000, "STATUS reset value");
    expect_read(8'h03, 16'h0000, "BLOCKS reset value");
    expect_read(8'h04, 16'h0000, "SOS_ERRORS reset value");
    expect_read(8'h05, 16'h0000, "SCRATCH reset value");
    for (int k = 0; k < 4; k++)
      expect_read(8'(8 + k), 16'h0000, "LEVEL reset value");

    // CTRL and SCRATCH, every bit
    patterns = '{16'hffff, 16'h0000, 16'haaaa, 16'h5555};
    for (int b = 0; b < 16; b++) begin
      patterns.push_back(16'(1 << b));
      patterns.push_back(~16'(1 << b));
    end
    foreach (patterns[i]) begin
      ring_write(8'h01, patterns[i]);
      expect_read(8'h01, patterns[i] & 16'h0037, "CTRL write and read back");
      ring_write(8'h05, patterns[i]);
      expect_read(8'h05, patterns[i], "SCRATCH write and read back");
    end
    ring_write(8'h01, 16'h0034);

    // read-only registers ignore writes
    foreach (read_only[i]) begin
      ring_write(read_only[i], 16'hffff);
      ring_write(read_only[i], 16'h0000);
    end
    expect_read(8'h00, id_value(), "ID after writes");
    expect_read(8'h02, 16'h0000, "STATUS after writes");
    expect_read(8'h03, 16'h0000, "BLOCKS after writes");
    for (int k = 0; k < 4; k++)
      expect_read(8'(8 + k), 16'h0000, "LEVEL after writes");

    // unmapped addresses
    for (int a = 0; a < 256; a++)
      if (!address_mapped(8'(a))) begin
        ring_access(1'b0, 8'(a), 16'(rand32()));
        if (a % 16 == 6 || a % 16 == 12 || a > 250)
          ring_access(1'b1, 8'(a), 16'(rand32()));
      end
    expect_read(8'h01, 16'h0034, "CTRL after unmapped writes");
    expect_read(8'h05, patterns[patterns.size() - 1], "SCRATCH after unmapped writes");

    // forwarding
    for (int hops = 1; hops < 8; hops++) begin
      forward_check({1'b0, 2'b00, 3'(hops), 2'(hops), 8'h05}, 16'(rand32()), 1'b1);
      forward_check({1'b1, 2'b00, 3'(hops), 2'b00, 8'(rand32())}, 16'(rand32()), 1'b0);
    end
    for (int hops = 0; hops < 8; hops++) begin
      forward_check({1'b1, 2'b10, 3'(hops), 2'b01, 8'h05}, 16'h1234, 1'b1);
      forward_check({1'b0, 2'b11, 3'(hops), 2'b10, 8'h01}, 16'(rand32()), 1'b0);
    end
    expect_read(8'h05, patterns[patterns.size() - 1], "SCRATCH after forwarded writes");

    // cut packets: a write for this slice is not carried out, one for another slice and an answer go on cut,
    // and a read goes on or is answered whole
    cut_write_check(8'h05, 16'h6e21, patterns[patterns.size() - 1]);
    cut_write_check(8'h01, 16'h0003, 16'h0034);
    low_data_read_check(8'h05, patterns[patterns.size() - 1]);
    low_data_read_check(8'h01, 16'h0034);
    for (int hops = 1; hops < 8; hops += 3) begin
      forward_check({1'b1, 2'b00, 3'(hops), 2'b00, 8'h05}, 16'h6e21, 1'b0);
      forward_check({1'b0, 2'b00, 3'(hops), 2'b00, 8'h05}, 16'h9a5e, 1'b0);
    end
    forward_check({1'b1, 2'b10, 3'd0, 2'b00, 8'h05}, 16'h4d4d, 1'b0);
    forward_check({1'b0, 2'b11, 3'd0, 2'b00, 8'h06}, 16'h7e57, 1'b0);

    // back-to-back forwarded packets
    wait (!ring_busy);
    ring_busy = 1'b1;
    wait_ring_cycles(10);
    begin
      logic [15:0] headers [6];
      logic [15:0] words [6];
      int start;
      for (int n = 0; n < 6; n++) begin
        headers[n] = {1'(n), 1'(n / 3), 1'b0, 3'(n + 1), 2'b00, 8'(n * 37)};
        words[n] = 16'(rand32());
      end
      @(negedge ring_clk);
      start = ring_cycle;
      for (int n = 0; n < 6; n++) begin
        ring_in_valid = 1'b1;
        ring_in_data = headers[n];
        @(negedge ring_clk);
        ring_in_valid = n % 2 == 0;
        ring_in_data = words[n];
        @(negedge ring_clk);
      end
      ring_in_valid = 1'b0;
      ring_in_data = 16'h0;
      // the odd packets are writes or answers whose data word came with ring_in_valid low, so they go on cut
      for (int n = 0; n < 6; n++) begin
        logic [15:0] expected;
        bit cut;
        ring_wait_packet(start, start + 20, found, packet);
        expected = headers[n];
        if (!headers[n][14])
          expected[12:10] = headers[n][12:10] - 3'd1;
        cut = n % 2 == 1 && (headers[n][15] || headers[n][14]);
        if (!found || packet.header !== expected || packet.cut != cut || packet.data !== (cut ? 16'h0 : words[n])
            || packet.cycle != start + 2 * n + 2)
          report($sformatf("back-to-back packet %0d: found %0b header %0h data %0h%s cycle %0d, expected %0h %0h%s cycle %0d",
                           n, found, packet.header, packet.data, cut_note(packet.cut), packet.cycle, expected,
                           cut ? 16'h0 : words[n], cut_note(cut), start + 2 * n + 2));
      end
      last_send = ring_cycle;
    end
    ring_busy = 1'b0;

    // packets that arrive while the slice holds one are ignored
    for (int gap = 2; gap < 8; gap++) begin
      int answer;
      wait (!ring_busy);
      ring_busy = 1'b1;
      wait_ring_cycles(10);
      ring_send({1'b0, 2'b00, 3'd0, 2'b00, 8'h00}, 16'h0, 1'b1, ring_cycle + 1, r);
      wait_ring_cycles(gap - 2);
      // a local write and a forwarded packet that must both vanish
      ring_in_valid = 1'b1;
      ring_in_data = gap % 2 == 0 ? {1'b1, 2'b00, 3'd0, 2'b00, 8'h05} : {1'b0, 2'b00, 3'd2, 2'b00, 8'h05};
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 16'hdead;
      @(negedge ring_clk);
      ring_in_data = 16'h0;
      ring_wait_packet(r + 1, r + 16, found, packet);
      if (!found || packet.header !== {1'b0, 2'b10, 3'd0, 2'b00, 8'h00} || packet.data !== id_value())
        report($sformatf("read while a second packet arrived at +%0d: found %0b %0h %0h", gap, found, packet.header, packet.data));
      // the cycle after the data word leaves, the slice takes packets again
      answer = packet.cycle + 1;
      ring_send({1'b0, 2'b00, 3'd3, 2'b00, 8'h44}, 16'h7777, 1'b1, answer + 1, r);
      if (r != answer + 1 && gap < 6)
        report($sformatf("could not send in ring cycle %0d", answer + 1));
      ring_wait_packet(r + 1, r + 8, found, packet);
      if (!found || packet.cycle != r + 2 || packet.header !== {1'b0, 2'b00, 3'd2, 2'b00, 8'h44})
        report($sformatf("packet in the cycle after an answer: found %0b %0h cycle %0d", found, packet.header, packet.cycle));
      last_send = r;
      ring_busy = 1'b0;
    end
    wait_ring_cycles(20);
    ring_drop_stale(ring_cycle);
    expect_read(8'h05, patterns[patterns.size() - 1], "SCRATCH after ignored writes");
  endtask

  // Full scale and threshold amplitudes
  task automatic check_uniform_beam(input int beam, input int re, input int im, input string what);
    for (int e = 0; e < elements; e++)
      if (weight_re(beam, e) < re - 1 || weight_re(beam, e) > re + 1
          || weight_im(beam, e) < im - 1 || weight_im(beam, e) > im + 1)
        report($sformatf("%s: beam %0d element %0d weight %0d, %0d, expected about %0d, %0d",
                         what, beam, e, weight_re(beam, e), weight_im(beam, e), re, im));
  endtask

  task automatic test_fullscale();
    real v_re [32];
    real v_im [32];
    real correlation;
    int corners [4][2] = '{'{-512, -512}, '{511, 511}, '{-512, 511}, '{511, -512}};
    initial_reset();

    // k = 0: one snapshot at -512-512j puts every entry at 16,384
    write_ctrl(0, 4);
    for (int s = 0; s < 16; s++) begin
      make_constant_snapshot(-512, -512);
      push_snapshot(0);
    end

    // k = 0: corners in a random pattern; the last snapshot is the matrix
    for (int s = 0; s < 16; s++) begin
      for (int e = 0; e < elements; e++) begin
        int pick;
        pick = rand_range(0, 3);
        x_re[e] = corners[pick][0];
        x_im[e] = corners[pick][1];
      end
      push_snapshot(0);
    end
    for (int e = 0; e < elements; e++) begin
      v_re[e] = real'(x_re[e]);
      v_im[e] = real'(x_im[e]);
    end
    wait_sweeps(1, 4);
    check_uniform_beam(0, 362, 0, "full-scale uniform matrix");

    // k = 4: full-scale plane waves that turn to an orthogonal direction
    // every half block, so each sweep starts from a stale basis
    wait_sweeps(2, 1);
    correlation = beam_correlation(0, v_re, v_im);
    $display("full-scale corners: beam 0 correlation with the last snapshot %0.4f", correlation);
    if (correlation < 0.999)
      report($sformatf("rank-one full-scale matrix: beam 0 correlation %0.4f", correlation));
    write_ctrl(4, 4);
    scene_noise = 0.0;
    scene_count = 1;
    for (int s = 0; s < 40; s++) begin
      scene_amplitude[0] = 723.0;
      scene_step[0] = (s / 8) % 2 == 0 ? 0.0 : 3.14159265;
      make_scene_snapshot();
      push_snapshot(0);
    end
    wait_sweeps(4, 4);

    // k = 0: amplitude 4 sits at the threshold |P| = 16
    write_ctrl(0, 4);
    for (int s = 0; s < 16; s++) begin
      for (int e = 0; e < elements; e++) begin
        x_re[e] = rand_range(-4, 4);
        x_im[e] = rand_range(-4, 4);
      end
      push_snapshot(0);
    end
    wait_sweeps(5, 4);
  endtask

  task automatic test_threshold();
    logic [15:0] data;
    initial_reset();

    // k = 4, |x|^2 = 225 stays below the threshold of 256: zero matrix
    for (int s = 0; s < 16; s++) begin
      make_constant_snapshot(15, 0);
      push_snapshot(0);
    end

    // |x|^2 = 256 moves every entry to 1, an all-ones matrix
    for (int s = 0; s < 16; s++) begin
      make_constant_snapshot(16, 0);
      push_snapshot(0);
    end
    wait_sweeps(1, 4);
    for (int k = 0; k < 4; k++)
      expect_seed(k, "below the threshold");
    for (int k = 0; k < 4; k++)
      expect_read(8'(8 + k), 16'h0000, "LEVEL below the threshold");

    // random elements around |x|^2 = 256
    for (int s = 0; s < 16; s++) begin
      for (int e = 0; e < elements; e++) begin
        int re;
        int im;
        do begin
          re = rand_range(-17, 17);
          im = rand_range(-17, 17);
        end while (re * re + im * im < 220 || re * re + im * im > 300);
        x_re[e] = re;
        x_im[e] = im;
      end
      push_snapshot(0);
    end
    wait_sweeps(2, 1);
    check_uniform_beam(0, 362, 0, "all-ones matrix at the threshold");
    wait_sweeps(3, 4);

    // k = 7 from a zero matrix: |x|^2 near 2,048
    pulse_reset(1'b1, 1'b0, 150.0);
    wait (core_sync == 2);
    write_ctrl(7, 2);
    for (int s = 0; s < 16; s++) begin
      for (int e = 0; e < elements; e++) begin
        x_re[e] = (e % 3 == 0) ? 32 : rand_range(-46, 46);
        x_im[e] = (e % 3 == 0) ? 32 : rand_range(-46, 46);
      end
      push_snapshot(0);
    end
    wait_sweeps(4, 2);
    ring_read(8'h08, data);
    $display("k = 7 threshold block: LEVEL0 %0h", data);
  endtask

  // Set swap at every offset, and CTRL writes at the sampling cycles
  task automatic hold_block_start(input int offset);
    int t;
    while (!(q_sos.size() > 0 && q_not_before[0] == HOLD && snaps_in_block == 15 && entry >= 40))
      @(negedge clk);
    t = core_cycle + (527 - entry);
    release_hold(t + offset - 1);
    $display("block %0d ends in cycle %0d, the next one starts %0d cycles later", lane_blocks + 1, t, offset);

    // the shadow must see the swap and the next entry 0 where the hold put them
    while (!(last_t >= t && last_entry0 > last_t))
      @(negedge clk);
    if (last_t != t || last_entry0 != t + offset)
      report($sformatf("swap in cycle %0d and the next entry 0 in cycle %0d, expected %0d and %0d",
                       last_t, last_entry0, t, t + offset));
  endtask

  // The ring write reaches the core in cycle c; the held last snapshot of the
  // block is released so that the sweep starts in c + late
  task automatic ctrl_at_sweep(input logic [15:0] value, input int late);
    int t15;
    int r;
    int c;
    while (!(q_sos.size() > 0 && q_not_before[0] == HOLD_SWEEP && snaps_in_block == 14 && entry >= 40))
      @(negedge clk);
    t15 = core_cycle + (527 - entry);
    r = ring_cycle + 2;
    while (!request_is_clean(r) || request_cycle(r) + late - 536 < t15 + 2 || r < last_send + 10)
      r++;
    c = request_cycle(r);
    release_hold(c + late - 536, HOLD_SWEEP);
    $display("CTRL %0h written in cycle %0d, sweep start at %0d", value, c, c + late);
    ring_access(1'b1, 8'h01, value, r);
  endtask

  // Same for the first entry of a snapshot, where forget_shift is sampled
  task automatic ctrl_at_entry0(input logic [15:0] value, input int late);
    int r;
    int c;
    int t_done;
    while (!(q_sos.size() > 0 && q_not_before[0] == HOLD_ENTRY && entry >= 40))
      @(negedge clk);
    t_done = core_cycle + (527 - entry);
    r = ring_cycle + 2;
    while (!request_is_clean(r) || request_cycle(r) + late - 1 < t_done + 2 || r < last_send + 10)
      r++;
    c = request_cycle(r);
    release_hold(c + late - 1, HOLD_ENTRY);
    $display("CTRL %0h written in cycle %0d, entry 0 at %0d", value, c, c + late);
    ring_access(1'b1, 8'h01, value, r);
  endtask

  task automatic test_swap();
    set_scene_workload();
    initial_reset();
    fork
      begin
        for (int blk = 0; blk < 9; blk++) begin
          for (int s = 0; s < 16; s++) begin
            int hold;
            hold = 0;
            if (s == 0 && blk > 0)
              hold = HOLD;
            if (s == 15 && (blk == 2 || blk == 4))
              hold = HOLD_SWEEP;
            if ((blk == 1 && (s == 5 || s == 9)) || (blk == 5 && s == 7))
              hold = HOLD_ENTRY;
            make_scene_snapshot();
            push_snapshot(hold);
          end
          while (q_sos.size() > 64)
            @(negedge clk);
        end
      end
      begin
        // entry 0 of the next block 1..8 cycles after the swap
        for (int offset = 1; offset <= 8; offset++)
          hold_block_start(offset);
      end
      begin
        // k and beams_minus_one written in their sampling cycle (old value
        // used) and one cycle before it (new value used)
        ctrl_at_entry0(16'h0033, 0);
        ctrl_at_entry0(16'h0032, 1);
        ctrl_at_sweep(16'h0014, 0);
        ctrl_at_sweep(16'h0025, 1);
        ctrl_at_entry0(16'h0034, 0);
      end
    join
    wait_sweeps(8, 1);
    if (sweep_count < 8)
      report($sformatf("only %0d sweeps started", sweep_count));
  endtask

  // Zero matrix, and deflation that removes all of y
  task automatic test_zero();
    logic [15:0] level;
    initial_reset();

    // silent input: zero matrix, every beam its seed at level 0
    for (int s = 0; s < 16; s++) begin
      make_constant_snapshot(0, 0);
      push_snapshot(0);
    end

    // real random elements give a real matrix and real bases
    for (int s = 0; s < 16; s++) begin
      for (int e = 0; e < elements; e++) begin
        x_re[e] = rand_range(-200, 200);
        x_im[e] = 0;
      end
      push_snapshot(0);
    end
    wait_sweeps(1, 4);
    for (int k = 0; k < 4; k++)
      expect_seed(k, "zero matrix");
    for (int k = 0; k < 4; k++)
      expect_read(8'(8 + k), 16'h0000, "LEVEL of a zero matrix");

    // only element 0 at k = 0: beam 0 lands on element 0 with a real part
    // held at full scale, and projection against it removes every later y
    write_ctrl(0, 4);
    wait_sweeps(2, 4);
    for (int s = 0; s < 16; s++) begin
      make_constant_snapshot(0, 0);
      x_re[0] = 100;
      push_snapshot(0);
    end
    wait_sweeps(3, 4);
    if (weight_log[0][0] !== 24'h0007ff && weight_log[0][0] !== 24'h000800)
      report($sformatf("single-element matrix: beam 0 element 0 weight %0h", weight_log[0][0]));
    for (int e = 1; e < elements; e++)
      if (weight_log[0][e] !== 24'h0)
        report($sformatf("single-element matrix: beam 0 element %0d weight %0h", e, weight_log[0][e]));
    for (int k = 1; k < 4; k++)
      expect_seed(k, "deflated to zero");
    ring_read(8'h08, level);
    if (level == 16'h0)
      report("LEVEL0 of a single-element matrix is 0");
    for (int k = 1; k < 4; k++)
      expect_read(8'(8 + k), 16'h0000, "LEVEL of a beam deflated to zero");
  endtask

  // Decay into the dead band
  // With elements 0 and 1 at +c and -c and the rest silent, R(0,0) = R(1,1) = r and R(0,1) = -s.
  // Beam 0 then has the eigenvalue r + s and beam 1 the eigenvalue r - s, so LEVEL0 and LEVEL1
  // give both entries back to within a few hundredths.
  task automatic pair_snapshots(input int count, input int amplitude);
    for (int s = 0; s < count; s++) begin
      make_constant_snapshot(0, 0);
      x_re[0] = amplitude;
      x_re[1] = -amplitude;
      push_snapshot(0);
    end
  endtask

  task automatic pair_entries(input int sweep, output real positive, output real negative, output logic [31:0] levels);
    logic [15:0] larger;
    logic [15:0] smaller;
    wait_sweeps(sweep, 4);
    ring_read(8'h08, larger);
    ring_read(8'h09, smaller);
    positive = (level_to_eigen(larger) + level_to_eigen(smaller)) / 2.0;
    negative = -(level_to_eigen(larger) - level_to_eigen(smaller)) / 2.0;
    levels = {smaller, larger};
    $display("sweep %0d: LEVEL0 %0h LEVEL1 %0h, entries %0.2f and %0.2f", sweep, larger, smaller, positive, negative);
  endtask

  // An entry that decays from outside the band stops on its edge, at 2^(k-1) from above and at
  // -2^(k-1)+1 from below, because within 2^k of the band each snapshot moves it by one.
  task automatic check_band(input int shift, input int sweep, input bit settled, input real positive, input real negative);
    int top;
    int bottom;
    top = 1 << (shift - 1);
    bottom = 1 - top;
    if (!settled && (positive < top + 1.5 || negative > bottom - 1.5))
      report($sformatf("sweep %0d at k = %0d: entries %0.2f and %0.2f already inside the band %0d..%0d",
                       sweep, shift, positive, negative, bottom, top));
    if (settled && (positive < top - 0.25 || positive > top + 0.25 || negative < bottom - 0.25 || negative > bottom + 0.25))
      report($sformatf("sweep %0d at k = %0d: entries %0.2f and %0.2f, expected the edges %0d and %0d of the dead band",
                       sweep, shift, positive, negative, top, bottom));
  endtask

  // Beam 1 needs one sweep on the settled matrix before its basis lies on the second eigenvector,
  // so the band is read one block after the entries have settled and again a block later.
  task automatic test_deadband();
    real positive;
    real negative;
    logic [31:0] settled;
    logic [31:0] later;
    initial_reset();

    // k = 4 from reset: one block at 64 takes the entries to +82 and -81, and 35 snapshots of
    // zero input then reach the band
    pair_snapshots(16, 64);
    pair_snapshots(80, 0);
    pair_entries(1, positive, negative, later);
    check_band(4, 1, 1'b0, positive, negative);
    pair_entries(5, positive, negative, settled);
    check_band(4, 5, 1'b1, positive, negative);
    pair_entries(6, positive, negative, later);
    if (later !== settled)
      report($sformatf("k = 4: LEVEL0 and LEVEL1 moved from %0h to %0h on zero input inside the band", settled, later));

    // k = 7: a block at k = 0 sets the entries to +98 and -98 at once, and 35 snapshots of zero
    // input at k = 7 reach the band
    wait_lane_idle();
    write_ctrl(0, 4);
    pair_snapshots(16, 56);
    wait_lane_idle();
    write_ctrl(7, 4);
    pair_snapshots(80, 0);
    pair_entries(7, positive, negative, later);
    check_band(7, 7, 1'b0, positive, negative);
    pair_entries(11, positive, negative, settled);
    check_band(7, 11, 1'b1, positive, negative);
    pair_entries(12, positive, negative, later);
    if (later !== settled)
      report($sformatf("k = 7: LEVEL0 and LEVEL1 moved from %0h to %0h on zero input inside the band", settled, later));
  endtask

  // Weak satellite in noise at k = 7 against a float covariance
  task automatic test_float();
    logic [15:0] levels [4];
    real steer_re [32];
    real steer_im [32];
    real top_re [32];
    real top_im [32];
    real to_top;
    real to_satellite;
    real float_to_satellite;
    int blocks_needed;
    blocks_needed = 5;
    scene_count = 1;
    scene_amplitude = '{0.0, 0.0, 0.0, 0.0};
    scene_noise = 120.0;
    // 10 dB below the noise power per element (2 sigma^2)
    scene_amplitude[0] = $sqrt(0.1 * 2.0) * scene_noise;
    scene_step = '{1.1, 0.0, 0.0, 0.0};
    initial_reset();
    write_ctrl(7, 4);
    float_on = 1'b1;
    feeder_on = 1'b1;
    wait_sweeps(blocks_needed, 4);
    feeder_on = 1'b0;
    for (int k = 0; k < 4; k++)
      ring_read(8'(8 + k), levels[k]);
    if (weight_sweep[0] != float_blocks && float_blocks != blocks_needed)
      $display("float blocks %0d, sweeps %0d", float_blocks, weight_sweep[0]);
    float_eigen(2);
    for (int e = 0; e < elements; e++) begin
      steer_re[e] = $cos(scene_step[0] * e);
      steer_im[e] = $sin(scene_step[0] * e);
      top_re[e] = eigen_re[0][e];
      top_im[e] = eigen_im[0][e];
    end
    to_top = beam_correlation(0, top_re, top_im);
    to_satellite = beam_correlation(0, steer_re, steer_im);
    float_to_satellite = 0.0;
    begin
      real dot_re;
      real dot_im;
      dot_re = 0.0;
      dot_im = 0.0;
      for (int e = 0; e < elements; e++) begin
        dot_re += top_re[e] * steer_re[e] + top_im[e] * steer_im[e];
        dot_im += top_re[e] * steer_im[e] - top_im[e] * steer_re[e];
      end
      float_to_satellite = $sqrt((dot_re * dot_re + dot_im * dot_im) / 32.0);
    end
    $display("float: eigenvalues %0.1f %0.1f, LEVEL estimates %0.1f %0.1f %0.1f %0.1f",
             eigen_value[0], eigen_value[1], level_to_eigen(levels[0]), level_to_eigen(levels[1]),
             level_to_eigen(levels[2]), level_to_eigen(levels[3]));
    $display("float: beam 0 against the float eigenvector %0.4f, against the satellite %0.4f (float %0.4f)",
             to_top, to_satellite, float_to_satellite);

    // After five blocks at k = 7 the matrix weighs about 90 snapshots, which
    // leaves the satellite's eigenvector about 0.93 from its steering vector.
    // Two power steps a sweep keep beam 0 within a few tenths of a percent of
    // the float eigenvector.
    if (to_top < 0.95)
      report($sformatf("beam 0 against the float eigenvector: correlation %0.4f below 0.95", to_top));
    if (to_satellite < 0.8)
      report($sformatf("beam 0 against the satellite: correlation %0.4f below 0.8", to_satellite));

    // LEVEL0 is |R v| for a converged v, so it sits at or just below the float
    // eigenvalue. Truncating the update instead of rounding it, half an LSB per
    // snapshot, already lifts it by 2% and the second eigenvalue by 10%.
    if (level_to_eigen(levels[0]) < 0.97 * eigen_value[0] || level_to_eigen(levels[0]) > 1.01 * eigen_value[0])
      report($sformatf("LEVEL0 gives %0.1f against the float eigenvalue %0.1f", level_to_eigen(levels[0]), eigen_value[0]));
    for (int k = 1; k < 4; k++)
      if (level_to_eigen(levels[k]) > 1.1 * eigen_value[1])
        report($sformatf("LEVEL%0d gives %0.1f, above the float second eigenvalue %0.1f", k, level_to_eigen(levels[k]), eigen_value[1]));
    for (int k = 1; k < 4; k++)
      if (beam_correlation(k, top_re, top_im) > 0.3)
        report($sformatf("beam %0d repeats beam 0: correlation %0.4f", k, beam_correlation(k, top_re, top_im)));
  endtask

  // Start-of-snapshot realignment after a core reset and an early start
  task automatic test_realign();
    logic [15:0] data;
    int beats_before;
    set_scene_workload();
    initial_reset();
    for (int s = 0; s < 3; s++) begin
      make_scene_snapshot();
      push_snapshot(0);
    end

    // core reset after beat 2; the source carries on with beat 3
    make_scene_snapshot();
    push_snapshot(0);
    for (int s = 0; s < 3; s++) begin
      make_scene_snapshot();
      push_snapshot(0);
    end
    while (!(exp_beat == 3 && beats_taken >= 3 * 8 + 3))
      @(negedge clk);
    pulse_reset(1'b1, 1'b0, 150.0);
    wait (core_sync == 2);
    wait_source_empty();
    wait_lane_idle();
    expect_read(8'h04, 16'h0005, "SOS_ERRORS after beats 3 to 7 were discarded");

    // the source restarts at beat 4 while beat 4 is expected
    make_scene_snapshot();
    push_partial(4);
    make_scene_snapshot();
    push_snapshot(0);
    wait_lane_idle();
    expect_read(8'h04, 16'h0006, "SOS_ERRORS after an early start at beat 4");
    feeder_on = 1'b1;
    wait_sweeps(1, 2);
    feeder_on = 1'b0;
  endtask

  // Ring crossing under resets of one side
  int ring_trials = 0;
  int ring_landed = 0;
  int core_errors = 0;
  int core_answers = 0;

  task automatic crossing_trial(input bit core, input real delay_ns, input bit write_ctrl_reg);
    int r;
    logic [7:0] addr;
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [15:0] data;
    bit found;
    packet_t packet;
    addr = write_ctrl_reg ? 8'h01 : 8'h05;
    old_value = write_ctrl_reg ? 16'h0034 : 16'(rand32());
    new_value = write_ctrl_reg ? 16'h0003 : ~old_value;
    ring_write(addr, old_value);
    if (write_ctrl_reg)
      ctrl_known = 1'b0;
    else
      scratch_known = 1'b0;
    wait (!ring_busy);
    ring_busy = 1'b1;
    r = last_send + 10;
    fork
      begin
        int sent;
        ring_send({1'b1, 2'b00, 3'd0, 2'b00, addr}, new_value, 1'b1, r, sent);
      end
      begin
        #(ring_edge_time(r + 2) + delay_ns - $realtime);
        pulse_reset(core, !core, 125.0);
      end
    join
    last_send = r;
    ring_wait_packet(r + 1, r + 16, found, packet);
    ring_busy = 1'b0;
    wait_ring_cycles(3);
    if (core && found && packet.header[13])
      core_errors++;
    if (core && found && !packet.header[13])
      core_answers++;
    if (!core)
      ring_trials++;
    if (core) begin
      if (found && packet.header[13] && packet.data !== new_value)
        report($sformatf("core reset %0.1f ns into the crossing: error answer data %0h", delay_ns, packet.data));
      if (!found)
        report($sformatf("core reset %0.1f ns into the crossing: no answer", delay_ns));
      wait (core_sync == 2);
      // no write may be replayed after the release
      wait_core_cycles(40);
      ring_read(addr, data);
      if (data !== (write_ctrl_reg ? 16'h0034 : 16'h0000))
        report($sformatf("core reset %0.1f ns into the crossing: %0h reads %0h after release", delay_ns, addr, data));
    end else begin
      if (found)
        report($sformatf("ring reset %0.1f ns into the crossing: packet answered %0h", delay_ns, packet.header));
      wait (ring_sync == 2);
      last_send = -100;
      ring_read(addr, data);
      if (write_ctrl_reg)
        data = data & 16'h0037;
      if (data === new_value)
        ring_landed++;
      if (data !== (old_value & (write_ctrl_reg ? 16'h0037 : 16'hffff)) && data !== new_value)
        report($sformatf("ring reset %0.1f ns into the crossing: %0h reads %0h, neither %0h nor %0h",
                         delay_ns, addr, data, old_value, new_value));
      if (write_ctrl_reg) begin
        ctrl_reg = data;
        ctrl_known = 1'b1;
      end else begin
        scratch_reg = data;
        scratch_known = 1'b1;
      end
      shadow_ok = 1'b1;
    end
  endtask

  // A packet cut by a ring reset of the block. The block is slice A and passes on a write of x to SCRATCH of the
  // next slice B, header 8405 in ring cycle r, so 8005 goes out in r + 2 and x in r + 3. ring_rst_n falls at
  // offset_ns from the edge that ends cycle r. We record both words at ring_out, and once the block is out of
  // reset we feed them back to it as slice B, whose SCRATCH holds 155b.
  //
  // With E1 the first rising edge of ring_clk after the fall, the ring side is in reset from E1's successor E2.
  // ring_out_valid is low from the fall, ring_out_data may still show the word until E2 and is 0 from E2. The
  // packet then leaves whole, cut after its header (data word with ring_out_valid low), or with no valid word,
  // and B carries out the write only if it is whole.
  int cut_seen [3] = '{0, 0, 0};

  // Word at ring_out in ring cycle k, which ends at edge k, for a word w that the slice would send there and
  // a ring reset whose first edge is e1: valid w while ring_rst_n is high at the edge, w or 0 with valid low
  // from the fall until the cycle that starts at E2 = e1 + 1, and 0 from then on.
  function automatic bit word_as_allowed(input int k, input int e1, input logic [15:0] w, input logic valid,
                                         input logic [15:0] data);
    if (e1 > k)
      return valid === 1'b1 && data === w;
    if (k <= e1 + 1)
      return valid === 1'b0 && (data === w || data === 16'h0000);
    return valid === 1'b0 && data === 16'h0000;
  endfunction
  real cut_offsets [21] = '{-39.5, -20.5, -0.5, 0.5, 13.0, 26.0, 39.5, 40.5, 53.0, 66.0, 79.5, 80.5, 93.0, 106.0,
                          119.5, 120.5, 133.0, 146.0, 159.5, 160.5, 180.0};

  task automatic cut_by_reset_trial(input real offset_ns, input logic [15:0] x);
    int r;
    int e1;
    int s;
    real fall;
    bit found;
    packet_t packet;
    logic header_valid;
    logic [15:0] header_word;
    logic data_valid;
    logic [15:0] data_word;
    bit whole;
    logic [15:0] data;
    string kind;
    string expected_answer;
    ring_write(8'h05, 16'h155b);
    scratch_known = 1'b0;
    wait (!ring_busy);
    ring_busy = 1'b1;
    r = last_send + 10;
    fall = safe_time(ring_edge_time(r) + offset_ns, 130.0);
    fork
      begin
        int sent;
        ring_send({1'b1, 2'b00, 3'd1, 2'b00, 8'h05}, x, 1'b1, r, sent);
      end
      begin
        #(fall - $realtime);
        pulse_reset(1'b0, 1'b1, 130.0);
      end
    join
    while (ring_cycle <= r + 3)
      @(negedge ring_clk);
    header_valid = ring_out_valid_log[(r + 2) % RING_LOG];
    header_word = ring_out_data_log[(r + 2) % RING_LOG];
    data_valid = ring_out_valid_log[(r + 3) % RING_LOG];
    data_word = ring_out_data_log[(r + 3) % RING_LOG];

    // what A sends, from the fall time
    e1 = ring_edge_after(fall);
    if (!word_as_allowed(r + 2, e1, 16'h8005, header_valid, header_word)
        || !word_as_allowed(r + 3, e1, x, data_valid, data_word))
      report($sformatf("ring reset %0.1f ns after the header's edge (E1 ends r + %0d): A sent %0b %0h, %0b %0h for 8005, %0h",
                       fall - ring_edge_time(r), e1 - r, header_valid, header_word, data_valid, data_word, x));
    whole = header_valid === 1'b1 && data_valid === 1'b1;
    if (whole && (header_word !== 16'h8005 || data_word !== x))
      report($sformatf("ring reset %0.1f ns after the header's edge: A sent %0h %0h whole, expected 8005 %0h",
                       fall - ring_edge_time(r), header_word, data_word, x));
    if (header_valid === 1'b1 && data_valid !== 1'b1 && data_word !== 16'h0000 && data_word !== x)
      report($sformatf("ring reset %0.1f ns after the header's edge: cut packet carries %0h, neither 0 nor %0h",
                       fall - ring_edge_time(r), data_word, x));
    if (header_valid !== 1'b1 && data_valid !== 1'b0)
      report($sformatf("ring reset %0.1f ns after the header's edge: data word valid without its header",
                       fall - ring_edge_time(r)));
    cut_seen[whole ? 2 : header_valid === 1'b1 ? 1 : 0]++;
    kind = "lost";
    if (header_valid === 1'b1)
      kind = "cut";
    expected_answer = "no answer";
    if (whole) begin
      kind = "whole";
      expected_answer = "c005 in s + 6";
    end
    // the monitor keeps the packet only if it went out whole
    ring_drop_stale(r + 1);
    found = ring_rx.size() > 0 && ring_rx[0].cycle <= r + 3;
    if (found)
      packet = ring_rx.pop_front();
    if (found != whole
        || (found && (packet.cut || packet.header !== 16'h8005 || packet.data !== x || packet.cycle != r + 2)))
      report($sformatf("ring reset %0.1f ns after the header's edge: monitor found %0b %0h %0h in cycle %0d",
                       fall - ring_edge_time(r), found, packet.header, packet.data, packet.cycle));

    // the same two words into the block as slice B
    wait (ring_sync == 2);
    s = ring_cycle + 1;
    while (ring_cycle < s)
      @(negedge ring_clk);
    ring_in_valid = header_valid;
    ring_in_data = header_word;
    @(negedge ring_clk);
    ring_in_valid = data_valid;
    ring_in_data = data_word;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 16'h0000;
    last_send = s;
    ring_wait_packet(s + 1, s + 16, found, packet);
    if (found && (packet.cut || packet.data !== x))
      report($sformatf("ring reset %0.1f ns after the header's edge: B answered %0h %0h%s, a word nobody sent",
                       fall - ring_edge_time(r), packet.header, packet.data, cut_note(packet.cut)));
    if (found != whole || (found && (packet.header !== 16'hc005 || packet.cycle != s + 6)))
      report($sformatf("ring reset %0.1f ns after the header's edge: B answered %0b %0h in s + %0d to %0b %0h, %0b %0h, expected %0s",
                       fall - ring_edge_time(r), found, packet.header, packet.cycle - s, header_valid, header_word,
                       data_valid, data_word, expected_answer));
    ring_busy = 1'b0;
    ring_read(8'h05, data);
    if (data !== 16'h155b && data !== x)
      report($sformatf("ring reset %0.1f ns after the header's edge: B's SCRATCH %0h, neither 155b nor %0h",
                       fall - ring_edge_time(r), data, x));
    else if (data !== (whole ? x : 16'h155b))
      report($sformatf("ring reset %0.1f ns after the header's edge: B's SCRATCH %0h after a %0s packet",
                       fall - ring_edge_time(r), data, kind));
    scratch_reg = data;
    scratch_known = 1'b1;
  endtask

  task automatic test_crossing();
    logic [15:0] data;
    set_scene_workload();
    initial_reset();
    feeder_on = 1'b1;

    // a packet for the next slice cut by a ring reset in each ring cycle of it, and near each edge
    foreach (cut_offsets[i])
      cut_by_reset_trial(cut_offsets[i], 16'h2000 + 16'(i * 16'h0457));
    $display("cut by a ring reset: %0d packets with no valid word, %0d cut after the header, %0d whole",
             cut_seen[0], cut_seen[1], cut_seen[2]);
    if (cut_seen[0] == 0 || cut_seen[1] == 0 || cut_seen[2] == 0)
      report("ring resets in a passing packet did not reach every outcome");
    ring_junk_ok = 1'b1;

    // ring reset alone while a write crosses, swept over the handshake
    for (int n = 0; n < 40; n++)
      crossing_trial(1'b0, -40.0 + 4.7 * n, n % 3 == 2);

    // core reset alone while an access is in flight
    for (int n = 0; n < 40; n++)
      crossing_trial(1'b1, -40.0 + 4.7 * n, n % 3 == 2);
    ring_junk_ok = 1'b0;
    $display("crossing trials: %0d ring resets, the write landed in %0d", ring_trials, ring_landed);
    $display("crossing trials: core resets answered %0d times with an error and %0d times without", core_errors, core_answers);
    if (ring_landed == 0 || ring_landed == ring_trials || core_errors == 0 || core_answers == 0)
      report("crossing trials did not reach both outcomes on each side");

    // a write during a core reset is answered with an error and lost
    wait (!ring_busy);
    fork
      pulse_reset(1'b1, 1'b0, 2000.0);
      begin
        wait_ring_cycles(4);
        ring_access(1'b1, 8'h05, 16'h4321);
        if (!last_answered || !last_error || last_latency != 2 || last_data !== 16'h4321)
          report($sformatf("write in core reset: answered %0b error %0b after %0d cycles, data %0h",
                           last_answered, last_error, last_latency, last_data));
        ring_access(1'b0, 8'h00, 16'h6789);
        if (!last_answered || !last_error || last_data !== 16'h6789)
          report($sformatf("read in core reset: answered %0b error %0b data %0h",
                           last_answered, last_error, last_data));
      end
    join
    wait (core_sync == 2);
    wait_core_cycles(40);
    expect_read(8'h05, 16'h0000, "SCRATCH after a write during a core reset");
    feeder_on = 1'b0;
  endtask

  // Main
  initial begin
    real limit_ns;
    string rev;
    string revision;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($value$plusargs("rev=%s", rev))
      rev_b = rev == "b" || rev == "B";
    rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'hbf58_476d_1ce4_e5b9);
    void'(rand32());

    // Clock phases: rising clk edges land on odd picoseconds at 7.518 ns and
    // ring_clk edges on even ones, so no edges of the two clocks coincide.
    core_first_rise = period_ns / 2.0;
    ring_first_rise = 13.3;
    revision = rev_b ? "B" : "base";
    $display("test %s, seed %0d, clk %0.3f ns, revision %s", test_name, seed, period_ns, revision);

    fork
      core_clock();
      ring_clock();
      feeder();
    join_none

    // Every run ends well inside its limit, which only catches a hang
    limit_ns = (test_name == "swap" || test_name == "deadband") ? 1_500_000.0 : 1_000_000.0;
    fork
      begin
        #(limit_ns);
        report($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit_ns));
        finish_run();
      end
      begin
        wait (errors > 0);
        #(2000.0);
        finish_run();
      end
    join_none

    case (test_name)
      "workload":  test_workload();
      "gaps":      test_gaps();
      "resets":    test_resets();
      "ring":      test_ring();
      "fullscale": test_fullscale();
      "threshold": test_threshold();
      "swap":      test_swap();
      "zero":      test_zero();
      "float":     test_float();
      "realign":   test_realign();
      "crossing":  test_crossing();
      "deadband":  test_deadband();
      default:     report($sformatf("unknown test %s", test_name));
    endcase

    // ID of the revision, read last so that the tests above keep their timing
    expect_read(8'h00, id_value(), "ID at the end of the run");

    // Each run with snapshot traffic keeps the source ahead of the lane somewhere, which is
    // where the revisions differ.
    $display("%0d beats taken before the lane issued entry 527 of the previous snapshot", early_beats);
    if (rev_b && test_name != "ring" && early_beats == 0)
      report("no beat was taken ahead of entry 527, so the rev B ready rule went untested");
    wait_core_cycles(50);
    finish_run();
  end

endmodule
