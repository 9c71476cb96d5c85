// Reset edge check of the ring slice and the register block
`timescale 1ps / 1ps

module ebtrack_reset_edge_tb;

  localparam longint CORE_PERIOD = 7518;
  localparam longint RING_PERIOD = 40000;
  localparam longint CORE_START = 3100;
  localparam longint NEAR_EDGE = 100;
  localparam longint RESET_LENGTH = 121000;
  localparam int NETS = 5;
  localparam int PHASE_BINS = 10;
  localparam int CORE_ONLY = 0;
  localparam int RING_ONLY = 1;
  localparam int BOTH = 2;

  // Pins
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [8:0]  scan_in = 9'd0;
  logic        snap_valid = 1'b0;
  logic        snap_sos = 1'b0;
  logic [79:0] snap_data = 80'd0;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = 16'd0;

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

  // Random numbers
  integer seed = 1;
  longint ring_start;

  function automatic longint pick(input longint low, input longint high);
    return low + $dist_uniform(seed, 0, int'(high - low));
  endfunction

  // Clocks
  // Both run on whole picoseconds, so the edges stay where next_edge puts them.
  task automatic run_clocks();
    fork
      begin
        #(CORE_START);
        forever begin
          clk = 1'b1;
          #(CORE_PERIOD / 2);
          clk = 1'b0;
          #(CORE_PERIOD / 2);
        end
      end
      begin
        #(ring_start);
        forever begin
          ring_clk = 1'b1;
          #(RING_PERIOD / 2);
          ring_clk = 1'b0;
          #(RING_PERIOD / 2);
        end
      end
    join_none
  endtask

  function automatic longint next_edge(input bit on_ring, input longint after);
    longint start;
    longint period;
    start = on_ring ? ring_start : CORE_START;
    period = on_ring ? RING_PERIOD : CORE_PERIOD;
    if (after <= start)
      return start;
    return start + (after - start + period - 1) / period * period;
  endfunction

  // A fall aimed at one clock, just before an edge, just after it or anywhere in the cycle
  function automatic longint pick_fall(input longint earliest);
    bit on_ring;
    longint edge_time;
    on_ring = pick(0, 1);
    edge_time = next_edge(on_ring, earliest + NEAR_EDGE);
    case (pick(0, 2))
      0: return edge_time - pick(1, NEAR_EDGE);
      1: return edge_time + pick(1, NEAR_EDGE);
      default: return edge_time + pick(1, (on_ring ? RING_PERIOD : CORE_PERIOD) - 1);
    endcase
  endfunction

  // Edges seen by the two modules
  longint core_edge = -1;
  longint ring_edge = -1;

  always @(posedge dut.u_regs.clk)
    core_edge = $time;

  always @(posedge dut.u_ring.ring_clk)
    ring_edge = $time;

  // Watched reset nets
  string clock_name [2];
  string net_name [NETS];
  bit net_on_ring [NETS];
  int falls [NETS];
  int rises [NETS];
  int off_edge [NETS];
  int unknown [NETS];
  int printed = 0;
  longint nearest_after = RING_PERIOD;
  longint nearest_before = RING_PERIOD;
  bit armed = 1'b0;

  initial begin
    clock_name[0] = "clk";
    clock_name[1] = "ring_clk";
    net_name[0] = "dut.u_ring.handshake_rst_n";
    net_name[1] = "dut.u_ring.ring_rst_n";
    net_name[2] = "dut.u_ring.u_ack_sync.rst_n";
    net_name[3] = "dut.u_regs.handshake_rst_n";
    net_name[4] = "dut.u_regs.u_req_sync.rst_n";
    net_on_ring = '{1'b1, 1'b1, 1'b1, 1'b0, 1'b0};
  end

  // We judge a change 1 ps later, after every event of its time step, so that the order in which
  // the simulator runs the clock and the reset within that step does not matter.
  task automatic note_change(input int index, input logic level);
    longint changed;
    longint edge_time;
    if (!armed)
      return;
    changed = $time;
    #1;
    edge_time = net_on_ring[index] ? ring_edge : core_edge;
    if (level === 1'b1)
      rises[index]++;
    else if (level === 1'b0)
      falls[index]++;
    else begin
      unknown[index]++;
      $display("%0.3f ns: %s went %b", changed / 1000.0, net_name[index], level);
    end
    if (edge_time != changed) begin
      off_edge[index]++;
      if (changed - edge_time < nearest_after)
        nearest_after = changed - edge_time;
      if (next_edge(net_on_ring[index], changed) - changed < nearest_before)
        nearest_before = next_edge(net_on_ring[index], changed) - changed;
      if (printed < 12) begin
        $display("%0.3f ns: %s went %b %0.3f ns after a %s edge", changed / 1000.0, net_name[index], level,
                 (changed - edge_time) / 1000.0, clock_name[net_on_ring[index]]);
        printed++;
      end
    end
  endtask

  always @(dut.u_ring.handshake_rst_n)
    note_change(0, dut.u_ring.handshake_rst_n);

  always @(dut.u_ring.ring_rst_n)
    note_change(1, dut.u_ring.ring_rst_n);

  always @(dut.u_ring.u_ack_sync.rst_n)
    note_change(2, dut.u_ring.u_ack_sync.rst_n);

  always @(dut.u_regs.handshake_rst_n)
    note_change(3, dut.u_regs.handshake_rst_n);

  always @(dut.u_regs.u_req_sync.rst_n)
    note_change(4, dut.u_regs.u_req_sync.rst_n);

  // Fall phases
  // Index 0 is rst_n and 1 is ring_rst_n, each against clk and ring_clk.
  int phase_hits [2][2][PHASE_BINS];
  int just_before [2][2];
  int just_after [2][2];

  task automatic note_fall(input int pin);
    longint phase;
    for (int on_ring = 0; on_ring < 2; on_ring++) begin
      phase = next_edge(on_ring, $time) - $time;
      phase = phase == 0 ? 0 : (on_ring ? RING_PERIOD : CORE_PERIOD) - phase;
      phase_hits[pin][on_ring][phase * PHASE_BINS / (on_ring ? RING_PERIOD : CORE_PERIOD)]++;
      if (phase >= (on_ring ? RING_PERIOD : CORE_PERIOD) - NEAR_EDGE)
        just_before[pin][on_ring]++;
      if (phase > 0 && phase <= NEAR_EDGE)
        just_after[pin][on_ring]++;
    end
  endtask

  always @(negedge rst_n)
    if (armed)
      note_fall(0);

  always @(negedge ring_rst_n)
    if (armed)
      note_fall(1);

  // Snapshot stream
  int next_beat = 0;
  int beats_taken = 0;

  always @(posedge clk) begin
    #1000;
    snap_valid = pick(0, 3) != 0;
    snap_sos = next_beat == 0;
    snap_data = {$random(seed), $random(seed), $random(seed)};
  end

  always @(negedge clk) begin
    if (snap_valid && snap_ready === 1'b1) begin
      beats_taken++;
      next_beat = (next_beat + 1) % 8;
    end
  end

  always @(negedge rst_n)
    next_beat = 0;

  // Ring traffic
  // Headers are at least ten ring cycles apart. Most are for this slice, some pass on, and the
  // addresses cover every register and one unmapped address.
  logic [7:0] addresses [11] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h40};
  bit data_word_next = 1'b0;
  int ring_wait = 4;
  int headers_sent = 0;
  int ring_words = 0;
  int accesses = 0;
  int aborts = 0;

  always @(posedge ring_clk) begin
    #1000;
    if (data_word_next) begin
      ring_in_valid = 1'b1;
      ring_in_data = $random(seed);
      data_word_next = 1'b0;
    end else if (ring_wait == 0) begin
      ring_in_valid = 1'b1;
      ring_in_data[15] = pick(0, 1);
      ring_in_data[14] = pick(0, 7) == 0;
      ring_in_data[13] = ring_in_data[14] & pick(0, 1);
      ring_in_data[12:10] = pick(0, 3) == 0 ? pick(1, 3) : 0;
      ring_in_data[9:8] = 2'b00;
      ring_in_data[7:0] = addresses[pick(0, 10)];
      data_word_next = 1'b1;
      ring_wait = pick(8, 14);
      headers_sent++;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = $random(seed);
      ring_wait--;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1)
      ring_words++;
    if (dut.u_ring.abort === 1'b1)
      aborts++;
  end

  always @(negedge clk)
    if (dut.u_regs.access === 1'b1)
      accesses++;

  // Resets
  int resets = 300;
  int kind_count [3];

  task automatic wait_released();
    wait (dut.u_ring.handshake_rst_n === 1'b1 && dut.u_ring.ring_rst_n === 1'b1 &&
          dut.u_regs.handshake_rst_n === 1'b1 && dut.u_regs.rst_n === 1'b1);
  endtask

  task automatic reset_once(input int kind);
    longint first_fall;
    longint second_fall;
    longint core_fall;
    longint ring_fall;

    wait_released();
    first_fall = pick_fall($time + pick(100000, 1500000));
    case (pick(0, 3))
      0: second_fall = first_fall;
      default: second_fall = pick_fall(first_fall + pick(0, 40000));
    endcase
    if (pick(0, 1)) begin
      core_fall = first_fall;
      ring_fall = second_fall;
    end else begin
      core_fall = second_fall;
      ring_fall = first_fall;
    end
    if (kind == CORE_ONLY)
      core_fall = first_fall;
    if (kind == RING_ONLY)
      ring_fall = first_fall;
    kind_count[kind]++;

    fork
      begin
        if (kind != RING_ONLY) begin
          #(core_fall - $time);
          rst_n = 1'b0;
          #(RESET_LENGTH + pick(0, 200000));
          rst_n = 1'b1;
        end
      end
      begin
        if (kind != CORE_ONLY) begin
          #(ring_fall - $time);
          ring_rst_n = 1'b0;
          #(RESET_LENGTH + pick(0, 200000));
          ring_rst_n = 1'b1;
        end
      end
    join
  endtask

  int order [];

  task automatic run_resets();
    int other;
    int kind;
    order = new [3 * resets];
    for (int index = 0; index < 3 * resets; index++)
      order[index] = index % 3;
    for (int index = 3 * resets - 1; index > 0; index--) begin
      other = pick(0, index);
      kind = order[index];
      order[index] = order[other];
      order[other] = kind;
    end
    for (int index = 0; index < 3 * resets; index++)
      reset_once(order[index]);
  endtask

  // Verdict
  int errors;
  int changes;
  int shortfalls;

  task automatic require(input bit condition, input string what);
    if (!condition) begin
      $display("too few: %s", what);
      shortfalls++;
    end
  endtask

  task automatic report();
    int expected [NETS];
    int total;
    string tenths;
    string pin_name [2] = '{"rst_n", "ring_rst_n"};

    total = kind_count[0] + kind_count[1] + kind_count[2];
    $display("%0d resets: %0d of rst_n alone, %0d of ring_rst_n alone, %0d of both", total,
             kind_count[CORE_ONLY], kind_count[RING_ONLY], kind_count[BOTH]);
    $display("traffic: %0d ring headers sent, %0d ring words out, %0d core accesses, %0d aborts, %0d beats taken",
             headers_sent, ring_words, accesses, aborts, beats_taken);
    require(ring_words > 0 && accesses > 0 && aborts > 0, "ring traffic, core accesses and aborts");

    // Fall phases, in tenths of each clock's period
    for (int pin = 0; pin < 2; pin++) begin
      for (int on_ring = 0; on_ring < 2; on_ring++) begin
        tenths = "";
        for (int bin = 0; bin < PHASE_BINS; bin++)
          tenths = {tenths, $sformatf(" %0d", phase_hits[pin][on_ring][bin])};
        $display("%s falls against %s: %0d within 0.1 ns before an edge, %0d within 0.1 ns after, by tenths%s",
                 pin_name[pin], clock_name[on_ring], just_before[pin][on_ring], just_after[pin][on_ring], tenths);
        for (int bin = 0; bin < PHASE_BINS; bin++)
          require(phase_hits[pin][on_ring][bin] > 0,
                  $sformatf("%s falls in tenth %0d of %s", pin_name[pin], bin, clock_name[on_ring]));
        require(just_before[pin][on_ring] > 0,
                $sformatf("%s falls just before a %s edge", pin_name[pin], clock_name[on_ring]));
        require(just_after[pin][on_ring] > 0,
                $sformatf("%s falls just after a %s edge", pin_name[pin], clock_name[on_ring]));
      end
    end

    // Transitions
    // The crossing resets follow every reset and the ring side's reset every ring reset. The two
    // synchronizer resets follow whichever net the design wires to them, so they have no minimum.
    expected[0] = total;
    expected[1] = kind_count[RING_ONLY] + kind_count[BOTH];
    expected[2] = 0;
    expected[3] = total;
    expected[4] = 0;
    $display("%-30s %-9s %6s %6s %8s %8s", "net", "clock", "falls", "rises", "minimum", "off edge");
    for (int index = 0; index < NETS; index++) begin
      $display("%-30s %-9s %6d %6d %8d %8d", net_name[index], clock_name[net_on_ring[index]], falls[index],
               rises[index], expected[index], off_edge[index]);
      require(falls[index] >= expected[index] && rises[index] >= expected[index],
              $sformatf("%s changed %0d and %0d times, %0d each expected", net_name[index], falls[index],
                        rises[index], expected[index]));
      changes += falls[index] + rises[index] + unknown[index];
      errors += off_edge[index] + unknown[index];
    end
    if (errors > 0)
      $display("changes away from an edge came as close as %0d ps after one and %0d ps before one",
               nearest_after, nearest_before);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("resets=%d", resets))
      resets = 300;
    $display("seed %0d, %0d resets of each kind", seed, resets);
    repeat (4)
      void'($random(seed));
    ring_start = pick(1, RING_PERIOD);
    $display("clk starts at %0.3f ns and ring_clk at %0.3f ns", CORE_START / 1000.0, ring_start / 1000.0);
    run_clocks();

    // Power-up reset
    #200000;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_released();
    #200000;
    armed = 1'b1;

    // Resets of every kind in a shuffled order
    run_resets();
    wait_released();
    #500000;

    report();
    if (errors == 0 && shortfalls == 0) begin
      $display("RESET EDGES PASS: %0d transitions, every one at an edge of its clock", changes);
      $finish;
    end
    $display("RESET EDGES FAIL: %0d of %0d transitions away from an edge of their clock, %0d counts too low",
             errors, changes, shortfalls);
    $fatal(1, "reset edge check failed");
  end

endmodule
