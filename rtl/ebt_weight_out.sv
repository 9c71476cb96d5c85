// Weight output: rounds v to 2x12 bits and drives the east pins from flops.

module ebt_weight_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        weight_valid,
  input  logic [1:0]  weight_beam,
  input  logic [4:0]  weight_element,
  input  logic [31:0] weight_vector,
  output logic        wgt_valid,
  output logic [1:0]  wgt_beam,
  output logic [4:0]  wgt_elem,
  output logic [23:0] wgt_data
);

  // Only 32,760 and above round out of range, to +2,048.
  function automatic logic [11:0] round_12(input logic [15:0] value);
    if (value[15:3] == 13'h0fff) begin
      return 12'h7ff;
    end
    return 12'(({value[15], value} + 17'd8) >> 4);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wgt_valid <= 1'b0;
      wgt_beam  <= '0;
      wgt_elem  <= '0;
      wgt_data  <= '0;
    end else if (weight_valid) begin
      wgt_valid <= 1'b1;
      wgt_beam  <= weight_beam;
      wgt_elem  <= weight_element;
      wgt_data  <= {round_12(weight_vector[31:16]), round_12(weight_vector[15:0])};
    end else begin
      wgt_valid <= 1'b0;
      wgt_beam  <= '0;
      wgt_elem  <= '0;
      wgt_data  <= '0;
    end
  end

endmodule
