// Reset synchronizer with asynchronous assertion and release on its own clock.
module evc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic soft_rst,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic async_rst_n;
  logic stage1;
  logic stage2;

  assign async_rst_n = rst_n & ~(soft_rst & ~test_mode);

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // scan bypass to the chip reset
  assign sync_rst_n = test_mode ? rst_n : stage2;

endmodule
