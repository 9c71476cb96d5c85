// Reset synchronizer, released after two edges and asserted at once or, with ASSERT_AT_EDGE, after two edges

module ebt_reset_sync #(
  parameter bit ASSERT_AT_EDGE = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // Logic that another reset's flops read takes the edge form, so that its reset level
  // changes only just after an edge of its own clock.
  if (ASSERT_AT_EDGE) begin : g_edge
    always_ff @(posedge clk) begin
      stage1 <= rst_in_n;
      stage2 <= stage1;
    end
  end else begin : g_async
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
      end else begin
        stage1 <= 1'b1;
        stage2 <= stage1;
      end
    end
  end

  // Test mode takes the reset straight from the pins so that scan controls it.
  assign rst_out_n = scan_mode ? rst_in_n : stage2;

endmodule
