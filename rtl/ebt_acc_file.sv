// Accumulator file of the matrix-vector product, 32 complex entries of 2x24 bits.
//
// Every entry loads the same update value, the saturated sum of the selected
// entry and the operand, and its own clock gate decides whether it takes it,
// so the read, add, saturate and write loop closes in one cycle with nothing
// but the registered one-hot select and operand in front of it. A plain write
// is the same update with no entry selected, and the clear opens every gate
// with nothing selected. The write and read ports come in as an index and an
// enable, and we decode them here, beside the entry gates and away from the
// loop. An idle port must drive zero on its enable and write data.

module ebt_acc_file (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        acc_clear,
  input  logic [31:0] add_select,
  input  logic [47:0] add_operand,
  input  logic        write_enable,
  input  logic [4:0]  write_index,
  input  logic [47:0] write_data,
  input  logic        read_enable,
  input  logic [4:0]  read_index,
  output logic [47:0] read_data
);

  logic [47:0] entry_value [32];
  logic [47:0] selected;
  logic [47:0] operand;
  logic [24:0] sum_re;
  logic [24:0] sum_im;
  logic [23:0] update_re;
  logic [23:0] update_im;
  logic [47:0] update;

  // Loop read
  always_comb begin
    selected = '0;
    for (int e = 0; e < 32; e++) begin
      selected = selected | (entry_value[e] & {48{add_select[e]}});
    end
  end

  assign operand = add_operand | write_data;

  // Add and saturate
  assign sum_re = {selected[23], selected[23:0]} + {operand[23], operand[23:0]};
  assign sum_im = {selected[47], selected[47:24]} + {operand[47], operand[47:24]};

  assign update_re = (sum_re[24] != sum_re[23]) ? {sum_re[24], {23{~sum_re[24]}}} : sum_re[23:0];
  assign update_im = (sum_im[24] != sum_im[23]) ? {sum_im[24], {23{~sum_im[24]}}} : sum_im[23:0];
  assign update    = {update_im, update_re};

  // Entries
  for (genvar e = 0; e < 32; e++) begin : g_entry
    logic        entry_enable;
    logic        entry_clk;
    logic [47:0] value;

    assign entry_enable = add_select[e] | (write_enable & (write_index == 5'(e))) | acc_clear;

    ebt_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= update;
    end

    assign entry_value[e] = value;
  end

  // Read port
  assign read_data = read_enable ? entry_value[read_index] : '0;

endmodule
