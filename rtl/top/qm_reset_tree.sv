// Core reset synchronizer and its distribution along the spine
module qm_reset_tree (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       scan_mode,
  output logic       south_rst_n,
  output logic       north_rst_n,
  output logic [3:0] row_rst_n,
  output logic       credit_enable
);

  logic       core_rst_sync_n;
  logic       core_rst_seen_n;
  logic       south_reset_q;
  logic       north_reset_q;
  logic [3:0] row_reset_q;

  qm_reset_sync u_sync (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (core_rst_sync_n),
    .rst_seen_n  (core_rst_seen_n)
  );

  // Retiming stage
  // One flop at each spine end and one per slice row, all at the same depth,
  // so every slice and both ends of the spine leave reset in the same cycle.
  // Synthesis must keep these copies apart because they are placed far apart.
  always_ff @(posedge clk_core) begin
    south_reset_q <= core_rst_sync_n;
    north_reset_q <= core_rst_sync_n;
    row_reset_q   <= {4{core_rst_sync_n}};
  end

  // Credits stop from the first edge at which the pin is low, where the
  // scheduler takes its count to zero, until the retimed reset holds the
  // credit register. Both synchronizer stages are registers, so no path runs
  // from the pin to gnt_credit.
  assign credit_enable = core_rst_seen_n;

  // Scan control
  assign south_rst_n = scan_mode ? rst_core_n : south_reset_q;
  assign north_rst_n = scan_mode ? rst_core_n : north_reset_q;
  assign row_rst_n   = scan_mode ? {4{rst_core_n}} : row_reset_q;

endmodule
