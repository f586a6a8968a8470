// Reset synchronizer

module sfe_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  import sfe_pkg::*;

  logic stage1;
  logic stage2;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Bypass in test mode, so that the tester controls the reset directly
  assign rst_n = test_mode ? async_rst_n : stage2;

endmodule
