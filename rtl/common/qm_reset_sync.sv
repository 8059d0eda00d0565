// Reset synchronizer, controllable from the pin in scan mode
module qm_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // The kit's scan flops have no asynchronous clear, so both the assertion
  // and the release of the reset are synchronized here.
  always_ff @(posedge clk) begin
    stage1 <= rst_async_n;
    stage2 <= stage1;
  end

  assign rst_sync_n = scan_mode ? rst_async_n : stage2;

endmodule
