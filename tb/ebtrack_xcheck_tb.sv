// Four-state reset check of the ebtrack control outputs
`timescale 1ns / 1ps

module ebtrack_xcheck_tb;

  localparam real CORE_PERIOD = 7.518;
  localparam real RING_PERIOD = 40.0;
  localparam real RESET_LENGTH = 120.0;
  localparam int CONTROLS = 12;
  localparam int RING_GAP = 14;

  // Pins
  // Every input starts unknown except the test controls, which stay low for the whole run.
  logic        clk = 1'bx;
  logic        ring_clk = 1'bx;
  logic        rst_n = 1'bx;
  logic        ring_rst_n = 1'bx;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [8:0]  scan_in = 'x;
  logic        snap_valid = 1'bx;
  logic        snap_sos = 1'bx;
  logic [79:0] snap_data = 'x;
  logic        ring_in_valid = 1'bx;
  logic [15:0] ring_in_data = 'x;

  wire        snap_ready;
  wire        wgt_valid;
  wire [1:0]  wgt_beam;
  wire [4:0]  wgt_elem;
  wire [23:0] wgt_data;
  wire        ring_out_valid;
  wire [15:0] ring_out_data;
  wire [8:0]  scan_out;

  ebtrack dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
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
    .ring_out_data  (ring_out_data)
  );

  // Clocks
  // Each clock stays unknown until its first rising edge.
  initial begin
    #3.1;
    forever begin
      clk = 1'b1;
      #(CORE_PERIOD / 2.0);
      clk = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    #11.0;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // Control outputs
  string control_name [CONTROLS];
  int unknown_count [CONTROLS];
  real first_unknown [CONTROLS];
  string first_phase [CONTROLS];
  string phase = "before reset";
  int errors = 0;
  int printed = 0;
  int core_samples = 0;
  int ring_samples = 0;
  int weight_data_unknown = 0;
  int ring_data_unknown = 0;
  bit core_checked = 1'b0;
  bit ring_checked = 1'b0;

  initial begin
    control_name[0] = "snap_ready";
    control_name[1] = "wgt_valid";
    for (int chain = 0; chain < 9; chain++)
      control_name[2 + chain] = $sformatf("scan_out[%0d]", chain);
    control_name[11] = "ring_out_valid";
  end

  task automatic check_control(input int index, input logic value);
    if ($isunknown(value)) begin
      if (unknown_count[index] == 0) begin
        first_unknown[index] = $realtime;
        first_phase[index] = phase;
      end
      unknown_count[index]++;
      errors++;
      if (printed < 20) begin
        $display("%0.3f ns, %s: %s is %b", $realtime, phase, control_name[index], value);
        printed++;
      end
    end
  endtask

  // We sample in the middle of each cycle, where zero-delay outputs have settled.
  always @(negedge clk) begin
    if (core_checked) begin
      core_samples++;
      check_control(0, snap_ready);
      check_control(1, wgt_valid);
      for (int chain = 0; chain < 8; chain++)
        check_control(2 + chain, scan_out[chain]);
      if ($isunknown({wgt_beam, wgt_elem, wgt_data}))
        weight_data_unknown++;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      ring_samples++;
      check_control(10, scan_out[8]);
      check_control(11, ring_out_valid);
      if ($isunknown(ring_out_data))
        ring_data_unknown++;
    end
  end

  // Snapshot stream
  // Beats are offered in about three cycles of four. snap_sos and snap_data are unknown in every cycle
  // without an offer, and all snapshot inputs are unknown while the core is in reset. The handshake is
  // counted at the sample point, because gate-level flops change in the same time step as the clock.
  bit core_driven = 1'b0;
  int next_beat = 0;
  int beats_taken = 0;
  int weights_out = 0;

  always @(negedge clk) begin
    if (core_driven && snap_valid === 1'b1 && snap_ready === 1'b1) begin
      beats_taken++;
      next_beat = (next_beat + 1) % 8;
    end
    if (core_driven && wgt_valid === 1'b1)
      weights_out++;
  end

  always @(posedge clk) begin
    #1.0;
    if (!core_driven) begin
      snap_valid = 1'bx;
      snap_sos = 1'bx;
      snap_data = 'x;
    end else if ($urandom_range(3) != 0) begin
      snap_valid = 1'b1;
      snap_sos = next_beat == 0;
      snap_data = {$urandom, $urandom, $urandom};
    end else begin
      snap_valid = 1'b0;
      snap_sos = 1'bx;
      snap_data = 'x;
    end
  end

  // Ring traffic
  // Packets are RING_GAP idle ring cycles apart, more than an access for this slice needs. ring_in_data is
  // unknown between packets, and both ring inputs are unknown while the ring is in reset.
  logic [15:0] packet_header [6];
  logic [15:0] packet_data [6];
  bit ring_driven = 1'b0;
  int packet = 0;
  int ring_wait = 0;
  bit data_word_next = 1'b0;
  int ring_words = 0;
  event slice_write_sent;

  // ID read, SCRATCH write, a packet two slices on, SCRATCH read, a done packet, an unmapped read
  initial begin
    packet_header[0] = 16'h0000;
    packet_data[0]   = 16'h0000;
    packet_header[1] = 16'h8005;
    packet_data[1]   = 16'h5a5a;
    packet_header[2] = 16'h0801;
    packet_data[2]   = 16'h1234;
    packet_header[3] = 16'h0005;
    packet_data[3]   = 16'h0000;
    packet_header[4] = 16'h4003;
    packet_data[4]   = 16'hffff;
    packet_header[5] = 16'h0040;
    packet_data[5]   = 16'h0000;
  end

  always @(posedge ring_clk) begin
    #1.0;
    if (!ring_driven) begin
      ring_in_valid = 1'bx;
      ring_in_data = 'x;
      data_word_next = 1'b0;
      ring_wait = 2;
    end else if (data_word_next) begin
      ring_in_valid = 1'b0;
      ring_in_data = packet_data[packet];
      data_word_next = 1'b0;
      packet = (packet + 1) % 6;
    end else if (ring_wait == 0) begin
      ring_in_valid = 1'b1;
      ring_in_data = packet_header[packet];
      data_word_next = 1'b1;
      ring_wait = RING_GAP;
      if (packet_header[packet][15:10] == 6'b100000)
        -> slice_write_sent;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = 'x;
      ring_wait--;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_driven && ring_out_valid === 1'b1)
      ring_words++;
  end

  // Phases
  int cycles = 400;
  int stalled = 0;

  task automatic release_core();
    rst_n = 1'b1;
    snap_valid = 1'b0;
    next_beat = 0;
    core_driven = 1'b1;
  endtask

  task automatic release_ring();
    ring_rst_n = 1'b1;
    ring_in_valid = 1'b0;
    ring_wait = 2;
    ring_driven = 1'b1;
  endtask

  task automatic run_after(input string name);
    int beats_before;
    int words_before;
    int weights_before;
    phase = {"after ", name};
    beats_before = beats_taken;
    words_before = ring_words;
    weights_before = weights_out;
    repeat (cycles) @(posedge clk);
    $display("%s: %0d core cycles, %0d beats taken, %0d weights and %0d ring words out",
             phase, cycles, beats_taken - beats_before, weights_out - weights_before, ring_words - words_before);
    if (beats_taken == beats_before || ring_words == words_before) begin
      $display("%s: no traffic, so the outputs were not exercised", phase);
      stalled++;
    end
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 400;
    $display("Not checked: wgt_beam, wgt_elem, wgt_data and ring_out_data, which are qualified by wgt_valid and ring_out_valid");

    // Both resets from power-up
    #20.0;
    phase = "power-up reset";
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_checked = 1'b1;
    ring_checked = 1'b1;
    #RESET_LENGTH;
    release_core();
    release_ring();
    run_after("power-up reset");

    // Core reset alone, with a ring write in flight
    @(slice_write_sent);
    repeat (3) @(posedge ring_clk);
    @(posedge clk);
    #2.0;
    phase = "core reset";
    rst_n = 1'b0;
    core_driven = 1'b0;
    #RESET_LENGTH;
    release_core();
    run_after("core reset");

    // Ring reset alone, with a ring write in flight and snapshots arriving
    @(slice_write_sent);
    repeat (2) @(posedge ring_clk);
    #13.0;
    phase = "ring reset";
    ring_rst_n = 1'b0;
    ring_driven = 1'b0;
    #RESET_LENGTH;
    release_ring();
    run_after("ring reset");

    // Summary
    $display("%0d core samples, %0d ring samples", core_samples, ring_samples);
    $display("Unknown data samples (not failures): %0d on the weight port, %0d on ring_out_data",
             weight_data_unknown, ring_data_unknown);
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_count[index] != 0)
        $display("%s unknown in %0d samples, first at %0.3f ns in %s",
                 control_name[index], unknown_count[index], first_unknown[index], first_phase[index]);
    end
    if (errors == 0 && stalled == 0 && core_samples > 0 && ring_samples > 0) begin
      $display("XCHECK PASS");
      $finish;
    end
    $fatal(1, "XCHECK FAIL: %0d unknown control samples, %0d phases without traffic", errors, stalled);
  end

endmodule
