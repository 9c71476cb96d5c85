// Sequencer: snapshot count, set swap, and the beam and step loop of a sweep.
//
// The 16th lane_last of a block swaps the sets, and the sweep on the frozen set
// starts eight cycles later. Each beam runs load, then two steps of product,
// projections and normalization, then output, with phase lengths fixed at
// 40, 544, 80, 128 and 40 cycles. The other units decode the phase flags and
// the cycle count within the phase.

module ebt_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       lane_last,
  input  logic [1:0] beams_minus_one,
  output logic [3:0] snap_count,
  output logic       acc_set,
  output logic       sweep_busy,
  output logic       sweep_done,
  output logic [3:0] basis_valid,
  output logic       phase_load,
  output logic       phase_product,
  output logic       phase_projection,
  output logic       phase_normalize,
  output logic       phase_output,
  output logic [9:0] phase_cycle,
  output logic [1:0] sweep_beam,
  output logic       sweep_step,
  output logic [1:0] projection_beam
);

  localparam int LOAD_CYCLES       = 40;
  localparam int PRODUCT_CYCLES    = 544;
  localparam int PROJECTION_CYCLES = 80;
  localparam int NORMALIZE_CYCLES  = 128;
  localparam int OUTPUT_CYCLES     = 40;
  localparam int START_DELAY       = 8;

  // Snapshot count and set swap
  logic       block_end;
  logic [2:0] start_wait;
  logic       sweep_start;

  assign block_end   = lane_last & (snap_count == 4'd15);
  assign sweep_start = (start_wait == 3'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_count <= '0;
      acc_set    <= 1'b0;
      start_wait <= '0;
    end else begin
      if (lane_last) begin
        snap_count <= snap_count + 4'd1;
      end
      if (block_end) begin
        acc_set    <= ~acc_set;
        start_wait <= 3'(START_DELAY - 1);
      end else if (start_wait != 3'd0) begin
        start_wait <= start_wait - 3'd1;
      end
    end
  end

  // Phase ends
  logic       load_end;
  logic       product_end;
  logic       projection_end;
  logic       normalize_end;
  logic       output_end;
  logic       phase_end;
  logic       last_beam;
  logic [1:0] beam_last;

  assign load_end       = phase_load & (phase_cycle == 10'(LOAD_CYCLES - 1));
  assign product_end    = phase_product & (phase_cycle == 10'(PRODUCT_CYCLES - 1));
  assign projection_end = phase_projection & (phase_cycle == 10'(PROJECTION_CYCLES - 1));
  assign normalize_end  = phase_normalize & (phase_cycle == 10'(NORMALIZE_CYCLES - 1));
  assign output_end     = phase_output & (phase_cycle == 10'(OUTPUT_CYCLES - 1));
  assign phase_end      = load_end | product_end | projection_end | normalize_end | output_end;
  assign last_beam      = (sweep_beam == beam_last);

  // Beam and step loop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_busy       <= 1'b0;
      phase_load       <= 1'b0;
      phase_product    <= 1'b0;
      phase_projection <= 1'b0;
      phase_normalize  <= 1'b0;
      phase_output     <= 1'b0;
      phase_cycle      <= '0;
      sweep_beam       <= '0;
      sweep_step       <= 1'b0;
      projection_beam  <= '0;
    end else if (sweep_start) begin
      sweep_busy  <= 1'b1;
      phase_load  <= 1'b1;
      phase_cycle <= '0;
      sweep_beam  <= '0;
      sweep_step  <= 1'b0;
    end else if (phase_end) begin
      phase_cycle      <= '0;
      phase_load       <= output_end & ~last_beam;
      phase_product    <= load_end | (normalize_end & ~sweep_step);
      phase_projection <= (product_end & (sweep_beam != 2'd0)) | (projection_end & (projection_beam != sweep_beam - 2'd1));
      phase_normalize  <= (product_end & (sweep_beam == 2'd0)) | (projection_end & (projection_beam == sweep_beam - 2'd1));
      phase_output     <= normalize_end & sweep_step;
      if (output_end & last_beam) begin
        sweep_busy <= 1'b0;
      end
      if (output_end) begin
        sweep_beam <= sweep_beam + 2'd1;
      end
      if (load_end | output_end) begin
        sweep_step <= 1'b0;
      end
      if (normalize_end) begin
        sweep_step <= 1'b1;
      end
      if (product_end) begin
        projection_beam <= '0;
      end
      if (projection_end) begin
        projection_beam <= projection_beam + 2'd1;
      end
    end else if (sweep_busy) begin
      phase_cycle <= phase_cycle + 10'd1;
    end
  end

  // Beam count, sampled in the start cycle
  logic       first_cycle;
  logic [3:0] beams_running;

  assign first_cycle   = phase_load & (sweep_beam == 2'd0) & (phase_cycle == 10'd0);
  assign beams_running = 4'b1111 >> (2'd3 - beams_minus_one);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_last <= '0;
    end else if (first_cycle) begin
      beam_last <= beams_minus_one;
    end
  end

  // Status to the registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_done  <= 1'b0;
      basis_valid <= '0;
    end else begin
      sweep_done <= phase_output & (phase_cycle == 10'(OUTPUT_CYCLES - 2)) & last_beam;
      // A beam that does not run loses its stored basis, so it restarts from its seed.
      if (first_cycle) begin
        basis_valid <= basis_valid & beams_running;
      end
      if (normalize_end & sweep_step) begin
        basis_valid[sweep_beam] <= 1'b1;
      end
    end
  end

  // Swaps are 8,448 cycles apart and a sweep lasts at most 6,656 plus the start delay.
  swap_outside_sweep : assert property (@(posedge clk) !(block_end & sweep_busy));
  start_outside_sweep : assert property (@(posedge clk) !(sweep_start & sweep_busy));

endmodule
