// Reset synchronizer, controllable from the pin in scan mode
module qm_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  output logic rst_sync_n,
  output logic rst_seen_n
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

  // Low from the first edge that samples the pin low until the edge after
  // which both stages hold it high again; from the two flops alone, in
  // every mode
  assign rst_seen_n = stage1 && stage2;

endmodule
