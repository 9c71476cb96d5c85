// Normalize and deflate: load, projection, normalization and output of one beam, and the vector v.
//
// Every element pass (the projection's dot product and subtraction, the squares
// of the norm and the final scaling) uses four 31x16 products, built from the
// product engine's eight multipliers, which are idle outside the product phase.
// The square root and the reciprocal run one bit per cycle between the square
// and scale passes. All requests sit in fixed windows of the phase count.

module ebt_normalize (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         phase_load,
  input  logic         phase_product,
  input  logic         phase_projection,
  input  logic         phase_normalize,
  input  logic         phase_output,
  input  logic [6:0]   phase_cycle,
  input  logic [1:0]   sweep_beam,
  input  logic         sweep_step,
  input  logic [1:0]   projection_beam,
  input  logic [3:0]   basis_valid,
  output logic         basis_enable,
  output logic         basis_write,
  output logic [7:0]   basis_addr,
  output logic [31:0]  basis_wdata,
  input  logic [31:0]  basis_rdata,
  output logic         read_enable,
  output logic [4:0]   read_index,
  input  logic [47:0]  read_data,
  output logic         write_enable,
  output logic [4:0]   write_index,
  output logic [47:0]  write_data,
  output logic         shared_load,
  output logic         shared_enable,
  output logic [63:0]  shared_a,
  output logic [63:0]  shared_b,
  input  logic [255:0] shared_product,
  input  logic [4:0]   vector_index,
  output logic [31:0]  vector_data,
  output logic         weight_valid,
  output logic [1:0]   weight_beam,
  output logic [4:0]   weight_element,
  output logic [31:0]  weight_vector,
  output logic         level_write,
  output logic [1:0]   level_beam,
  output logic [15:0]  level_value
);

  // Windows of 32 elements, by the first cycle of the phase in which a request
  // is registered. A basis read reaches the multiplier input three cycles
  // after its request and an accumulator read two cycles after, and the
  // combined result follows the multiplier input by four cycles.
  localparam logic [6:0] LOAD_READ       = 7'd0;
  localparam logic [6:0] LOAD_WRITE      = LOAD_READ + 7'd3;
  localparam logic [6:0] DOT_READ        = 7'd0;
  localparam logic [6:0] DOT_MULT        = DOT_READ + 7'd3;
  localparam logic [6:0] DOT_ACC_READ    = DOT_MULT - 7'd2;
  localparam logic [6:0] SUB_MULT        = DOT_MULT + 7'd36;
  localparam logic [6:0] SUB_READ        = SUB_MULT - 7'd3;
  localparam logic [6:0] SUB_ACC_READ    = SUB_MULT + 7'd2;
  localparam logic [6:0] SQUARE_ACC_READ = 7'd0;
  localparam logic [6:0] SQUARE_MULT     = SQUARE_ACC_READ + 7'd2;
  localparam logic [6:0] ROOT_FIRST      = SQUARE_MULT + 7'd36;
  localparam logic [6:0] ROOT_DONE       = ROOT_FIRST + 7'd27;
  localparam logic [6:0] DIVIDE_FIRST    = ROOT_DONE + 7'd1;
  localparam logic [6:0] DIVIDE_LAST     = DIVIDE_FIRST + 7'd17;
  localparam logic [6:0] SCALE_MULT      = DIVIDE_LAST + 7'd1;
  localparam logic [6:0] SCALE_ACC_READ  = SCALE_MULT - 7'd2;
  localparam logic [6:0] LEVEL_CYCLE     = 7'd126;
  localparam logic [6:0] OUTPUT_WRITE    = 7'd2;

  localparam logic [1:0] OP_DOT    = 2'd0;
  localparam logic [1:0] OP_SUB    = 2'd1;
  localparam logic [1:0] OP_SQUARE = 2'd2;
  localparam logic [1:0] OP_SCALE  = 2'd3;

  localparam logic [31:0] SEED_ONE = 32'h0000_7fff;

  function automatic logic in_window(input logic [6:0] cycle, input logic [6:0] first);
    return 7'(cycle - first) < 7'd32;
  endfunction

  function automatic logic [4:0] window_index(input logic [6:0] cycle, input logic [6:0] first);
    return 5'(cycle - first);
  endfunction

  function automatic logic [31:0] seed(input logic [4:0] index, input logic [1:0] beam);
    return (index == {3'd0, beam}) ? SEED_ONE : 32'd0;
  endfunction

  function automatic logic [23:0] saturate_24(input logic [33:0] value);
    if (value[33:23] == {11{value[33]}}) begin
      return value[23:0];
    end
    return {value[33], {23{~value[33]}}};
  endfunction

  function automatic logic [15:0] saturate_16(input logic [47:0] value);
    if (value[47:15] == {33{value[47]}}) begin
      return value[15:0];
    end
    return {value[47], {15{~value[47]}}};
  endfunction

  logic [6:0] cycle;

  assign cycle = phase_cycle;

  // Clock gates
  logic main_enable;
  logic main_clk;
  logic element_enable;
  logic element_clk;

  assign main_enable = phase_load | phase_projection | phase_normalize | phase_output;

  ebt_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_enable),
    .test_enable (scan_mode),
    .gated_clk   (main_clk)
  );

  ebt_clock_gate u_element_gate (
    .clk         (clk),
    .enable      (element_enable),
    .test_enable (scan_mode),
    .gated_clk   (element_clk)
  );

  // Basis port requests
  logic       load_read;
  logic       dot_read;
  logic       sub_read;
  logic       output_write;
  logic [4:0] basis_index;
  logic [1:0] basis_block;

  assign load_read    = phase_load & basis_valid[sweep_beam] & in_window(cycle, LOAD_READ);
  assign dot_read     = phase_projection & in_window(cycle, DOT_READ);
  assign sub_read     = phase_projection & in_window(cycle, SUB_READ);
  assign output_write = phase_output & in_window(cycle, OUTPUT_WRITE);

  always_comb begin
    if (sub_read) begin
      basis_index = window_index(cycle, SUB_READ);
    end else if (output_write) begin
      basis_index = window_index(cycle, OUTPUT_WRITE);
    end else begin
      basis_index = cycle[4:0];
    end
  end

  assign basis_block = phase_projection ? projection_beam : sweep_beam;

  always_ff @(posedge main_clk or negedge rst_n) begin
    if (!rst_n) begin
      basis_enable <= 1'b0;
      basis_write  <= 1'b0;
    end else begin
      basis_enable <= load_read | dot_read | sub_read | output_write;
      basis_write  <= output_write;
    end
  end

  always_ff @(posedge main_clk) begin
    basis_addr  <= {1'b0, basis_block, basis_index};
    basis_wdata <= vector_data;
  end

  // The output phase's basis write also carries v to the weight output.
  assign weight_valid   = basis_write;
  assign weight_beam    = basis_addr[6:5];
  assign weight_element = basis_addr[4:0];
  assign weight_vector  = basis_wdata;

  // Accumulator read requests
  logic       dot_acc_read;
  logic       sub_acc_read;
  logic       square_acc_read;
  logic       scale_acc_read;
  logic [4:0] acc_index;

  assign dot_acc_read    = phase_projection & in_window(cycle, DOT_ACC_READ);
  assign sub_acc_read    = phase_projection & in_window(cycle, SUB_ACC_READ);
  assign square_acc_read = phase_normalize & in_window(cycle, SQUARE_ACC_READ);
  assign scale_acc_read  = phase_normalize & in_window(cycle, SCALE_ACC_READ);

  always_comb begin
    if (dot_acc_read) begin
      acc_index = window_index(cycle, DOT_ACC_READ);
    end else if (sub_acc_read) begin
      acc_index = window_index(cycle, SUB_ACC_READ);
    end else if (scale_acc_read) begin
      acc_index = window_index(cycle, SCALE_ACC_READ);
    end else begin
      acc_index = cycle[4:0];
    end
  end

  always_ff @(posedge main_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= dot_acc_read | sub_acc_read | square_acc_read | scale_acc_read;
    end
  end

  always_ff @(posedge main_clk) begin
    read_index <= acc_index;
  end

  // Capture registers
  logic [31:0] basis_word;
  logic [47:0] acc_word;

  always_ff @(posedge main_clk) begin
    basis_word <= basis_rdata;
    acc_word   <= read_data;
  end

  logic signed [15:0] u_re;
  logic signed [15:0] u_im;
  logic signed [23:0] y_re;
  logic signed [23:0] y_im;

  assign u_re = basis_word[15:0];
  assign u_im = basis_word[31:16];
  assign y_re = acc_word[23:0];
  assign y_im = acc_word[47:24];

  // Multiplier issue
  logic       dot_mult;
  logic       sub_mult;
  logic       square_mult;
  logic       scale_mult;
  logic       issue_valid;
  logic [1:0] issue_op;
  logic [4:0] issue_index;

  assign dot_mult    = phase_projection & in_window(cycle, DOT_MULT);
  assign sub_mult    = phase_projection & in_window(cycle, SUB_MULT);
  assign square_mult = phase_normalize & in_window(cycle, SQUARE_MULT);
  assign scale_mult  = phase_normalize & in_window(cycle, SCALE_MULT);
  assign issue_valid = dot_mult | sub_mult | square_mult | scale_mult;

  always_comb begin
    if (dot_mult) begin
      issue_op    = OP_DOT;
      issue_index = window_index(cycle, DOT_MULT);
    end else if (sub_mult) begin
      issue_op    = OP_SUB;
      issue_index = window_index(cycle, SUB_MULT);
    end else if (square_mult) begin
      issue_op    = OP_SQUARE;
      issue_index = window_index(cycle, SQUARE_MULT);
    end else begin
      issue_op    = OP_SCALE;
      issue_index = window_index(cycle, SCALE_MULT);
    end
  end

  // Element tags
  logic       operand_valid;
  logic       product_valid;
  logic       half_valid;
  logic       combine_valid;
  logic [1:0] operand_op;
  logic [1:0] product_op;
  logic [1:0] half_op;
  logic [1:0] combine_op;
  logic [4:0] operand_index;
  logic [4:0] product_index;
  logic [4:0] half_index;
  logic [4:0] combine_index;
  logic       combine_first;

  always_ff @(posedge main_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid    <= 1'b0;
      product_valid <= 1'b0;
      half_valid    <= 1'b0;
      combine_valid <= 1'b0;
    end else begin
      operand_valid    <= issue_valid;
      product_valid <= operand_valid;
      half_valid    <= product_valid;
      combine_valid <= half_valid;
    end
  end

  always_ff @(posedge main_clk) begin
    operand_op       <= issue_op;
    operand_index    <= issue_index;
    product_op    <= operand_op;
    product_index <= operand_index;
    half_op       <= product_op;
    half_index    <= product_index;
    combine_op    <= half_op;
    combine_index <= half_index;
    combine_first <= (half_index == 5'd0);
  end

  assign element_enable = product_valid | half_valid;

  // Multiplier operands
  logic signed [45:0] dot_re;
  logic signed [45:0] dot_im;
  logic signed [30:0] coef_re;
  logic signed [30:0] coef_im;
  logic        [17:0] reciprocal;
  logic               operand_y;

  // The dot product starts from 2^14, so c' = rnd(c, 15) is a plain shift.
  assign coef_re   = dot_re[45:15];
  assign coef_im   = dot_im[45:15];
  assign operand_y = (issue_op == OP_SQUARE) | (issue_op == OP_SCALE);

  logic signed [30:0] issue_a_re;
  logic signed [30:0] issue_a_im;

  always_comb begin
    case (issue_op)
      OP_SUB: begin
        issue_a_re = coef_re;
        issue_a_im = coef_im;
      end
      OP_SCALE: begin
        issue_a_re = 31'(reciprocal);
        issue_a_im = 31'(reciprocal);
      end
      default: begin
        issue_a_re = 31'(y_re);
        issue_a_im = 31'(y_im);
      end
    endcase
  end

  // Borrowed multipliers. Each 31x16 product is made of two 16x16 products,
  // one with the signed high half of the 31-bit factor and one with its
  // unsigned low 15 bits. The product engine registers the operands.
  assign shared_load   = issue_valid;
  assign shared_enable = operand_valid;
  assign shared_a      = {1'b0, issue_a_im[14:0], issue_a_im[30:15], 1'b0, issue_a_re[14:0], issue_a_re[30:15]};
  assign shared_b[15:0]  = operand_y ? y_re[23:8] : u_re;
  assign shared_b[31:16] = operand_y ? y_im[23:8] : u_im;
  assign shared_b[47:32] = operand_y ? {8'd0, y_im[7:0]} : u_re;
  assign shared_b[63:48] = operand_y ? {8'd0, y_re[7:0]} : u_im;

  logic signed [31:0] half [8];
  logic signed [46:0] product0;
  logic signed [46:0] product1;
  logic signed [46:0] product2;
  logic signed [46:0] product3;

  for (genvar k = 0; k < 8; k++) begin : g_half
    assign half[k] = shared_product[32*k +: 32];
  end

  // We join the halves in a register stage here, which keeps the wire from
  // the product engine out of the combine.
  always_ff @(posedge element_clk) begin
    product0 <= (47'(half[0]) <<< 15) + 47'(half[1]);
    product1 <= (47'(half[2]) <<< 15) + 47'(half[3]);
    product2 <= (47'(half[4]) <<< 15) + 47'(half[5]);
    product3 <= (47'(half[6]) <<< 15) + 47'(half[7]);
  end

  // Combine. Square and scale rebuild y from its high and low bytes, and the
  // projection forms the complex parts. We invert a subtracted product and add
  // its +1 in bit 0 of the rounding term, which is free there, so that no
  // negation sits in front of the adder.
  logic               product_wide;
  logic               x_negate;
  logic               y_negate;
  logic        [4:0]  shift;
  logic signed [47:0] round_offset;
  logic signed [47:0] x_first;
  logic signed [47:0] x_second;
  logic signed [47:0] y_first;
  logic signed [47:0] y_second;
  logic signed [47:0] combine_x;
  logic signed [47:0] combine_y;

  assign product_wide = (half_op == OP_SQUARE) | (half_op == OP_SCALE);
  assign x_negate     = (half_op == OP_SUB);
  assign y_negate     = (half_op == OP_DOT);

  always_comb begin
    case (half_op)
      OP_SUB: begin
        round_offset = 48'sd16384;
      end
      OP_SCALE: begin
        round_offset = 48'sd1 <<< (shift - 5'd1);
      end
      default: begin
        round_offset = '0;
      end
    endcase
  end

  always_comb begin
    if (product_wide) begin
      x_first  = 48'(product0) <<< 8;
      x_second = 48'(product3);
      y_first  = 48'(product1) <<< 8;
      y_second = 48'(product2);
    end else begin
      x_first  = 48'(product0);
      x_second = 48'(product1) ^ {48{x_negate}};
      y_first  = 48'(product2);
      y_second = 48'(product3) ^ {48{y_negate}};
    end
  end

  always_ff @(posedge element_clk) begin
    combine_x <= x_first + x_second + (round_offset | 48'(x_negate));
    combine_y <= y_first + y_second + (round_offset | 48'(y_negate));
  end

  // Dot product c, exact in 46 bits
  logic signed [45:0] dot_re_base;
  logic signed [45:0] dot_im_base;

  assign dot_re_base = combine_first ? 46'sd16384 : dot_re;
  assign dot_im_base = combine_first ? 46'sd16384 : dot_im;

  always_ff @(posedge main_clk) begin
    if (combine_valid & (combine_op == OP_DOT)) begin
      dot_re <= dot_re_base + combine_x[45:0];
      dot_im <= dot_im_base + combine_y[45:0];
    end
  end

  // Projection write-back
  logic signed [33:0] subtract_re;
  logic signed [33:0] subtract_im;

  assign subtract_re = 34'(y_re) - 34'(combine_x >>> 15);
  assign subtract_im = 34'(y_im) - 34'(combine_y >>> 15);

  always_ff @(posedge main_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= combine_valid & (combine_op == OP_SUB);
    end
  end

  always_ff @(posedge main_clk) begin
    write_index <= combine_index;
  end

  always_ff @(posedge main_clk) begin
    if (combine_valid & (combine_op == OP_SUB)) begin
      write_data <= {saturate_24(subtract_im), saturate_24(subtract_re)};
    end else begin
      write_data <= '0;
    end
  end

  // Energy S and the square root, two radicand bits per cycle. Once the root
  // is complete we shift it left in place to 27 bits, and the divide takes
  // over the root's remainder register, since the root steps are over by then.
  logic        [53:0] energy;
  logic        [27:0] remainder;
  logic        [26:0] root;
  logic        [29:0] root_shifted;
  logic        [29:0] root_trial;
  logic               root_fits;
  logic               root_step;
  logic               root_done;
  logic        [53:0] energy_base;

  assign energy_base  = combine_first ? 54'd0 : energy;
  assign root_step    = phase_normalize & (cycle >= ROOT_FIRST) & (cycle < ROOT_DONE);
  assign root_done    = phase_normalize & (cycle == ROOT_DONE);
  assign root_shifted = {remainder, energy[53:52]};
  assign root_trial   = {1'b0, root, 2'b01};
  assign root_fits    = (root_shifted >= root_trial);

  // Exponent p
  logic [4:0] exponent;
  logic [4:0] root_msb;
  logic       root_zero;

  always_comb begin
    root_msb = '0;
    for (int b = 1; b < 27; b++) begin
      if (root[b]) begin
        root_msb = 5'(b);
      end
    end
  end

  // Reciprocal r = 2^43 / scaled root, one quotient bit per cycle
  logic [28:0] divide_difference;
  logic [27:0] divide_kept;
  logic        divide_fits;
  logic        divide_step;

  assign divide_step       = phase_normalize & (cycle >= DIVIDE_FIRST) & (cycle <= DIVIDE_LAST);
  assign divide_difference = {1'b0, remainder} - {2'b0, root};
  assign divide_fits       = ~divide_difference[28];
  assign divide_kept       = divide_fits ? divide_difference[27:0] : remainder;

  always_ff @(posedge main_clk) begin
    if (combine_valid & (combine_op == OP_SQUARE)) begin
      energy    <= energy_base + 54'(combine_x) + 54'(combine_y);
      remainder <= '0;
      root      <= '0;
    end else if (root_step) begin
      energy    <= energy << 2;
      remainder <= root_fits ? 28'(root_shifted - root_trial) : root_shifted[27:0];
      root      <= {root[25:0], root_fits};
    end else if (root_done) begin
      remainder <= 28'd1 << 26;
      root      <= root << (5'd26 - root_msb);
    end else if (divide_step) begin
      remainder <= divide_kept << 1;
    end
  end

  always_ff @(posedge main_clk) begin
    if (root_done) begin
      exponent  <= root_msb;
      root_zero <= (root == 27'd0);
    end else if (divide_step) begin
      reciprocal <= {reciprocal[16:0], divide_fits};
    end
  end

  assign shift = exponent + 5'd2;

  // Scaled vector
  logic [15:0] scaled_re;
  logic [15:0] scaled_im;

  assign scaled_re = saturate_16(combine_x >>> shift);
  assign scaled_im = saturate_16(combine_y >>> shift);

  // Vector register writes
  logic        load_write;
  logic        scale_write;
  logic        vector_write;
  logic [4:0]  vector_write_index;
  logic [31:0] vector_write_data;

  assign load_write  = phase_load & in_window(cycle, LOAD_WRITE);
  assign scale_write = combine_valid & (combine_op == OP_SCALE);
  assign vector_write = load_write | scale_write;

  always_comb begin
    if (load_write) begin
      vector_write_index = window_index(cycle, LOAD_WRITE);
      vector_write_data  = basis_valid[sweep_beam] ? basis_word : seed(vector_write_index, sweep_beam);
    end else begin
      vector_write_index = combine_index;
      vector_write_data  = root_zero ? seed(vector_write_index, sweep_beam) : {scaled_im, scaled_re};
    end
  end

  logic [31:0] vector_value [32];

  for (genvar e = 0; e < 32; e++) begin : g_vector
    logic        entry_enable;
    logic        entry_clk;
    logic [31:0] value;

    assign entry_enable = vector_write & (vector_write_index == 5'(e));

    ebt_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= vector_write_data;
    end

    assign vector_value[e] = value;
  end

  // Vector read, shared by the product engine and the output phase
  logic [4:0] vector_read_index;

  assign vector_read_index = phase_product ? vector_index : window_index(cycle, OUTPUT_WRITE);
  assign vector_data       = vector_value[vector_read_index];

  // Level of the second step
  always_ff @(posedge main_clk or negedge rst_n) begin
    if (!rst_n) begin
      level_write <= 1'b0;
    end else begin
      level_write <= phase_normalize & sweep_step & (cycle == LEVEL_CYCLE);
    end
  end

  // The root and exponent hold from the end of the root steps to the next
  // square pass, so the level needs no register of its own.
  assign level_beam  = sweep_beam;
  assign level_value = root_zero ? 16'd0 : {exponent, root[25:15]};

  // An accumulator read is made only for a pass that takes its word two cycles after the request,
  // at the multipliers or at the projection's write-back.
  acc_read_used: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(read_enable) || (issue_valid && issue_op != OP_SUB) || (combine_valid && combine_op == OP_SUB));

endmodule
