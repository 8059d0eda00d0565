// BIST comparator of one memory, with its sticky fail bit and first failing address
module qm_bist_compare #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             check,
  input  logic             data,
  input  logic             expect_odd,
  input  logic [7:0]       mismatch_addr,
  input  logic [WIDTH-1:0] rdata,
  output logic             fail,
  output logic [7:0]       fail_addr
);

  logic [WIDTH-1:0] odd_pattern;
  logic             all_zeros;
  logic             all_ones;
  logic             odd_ones;
  logic             match;
  logic             mismatch;

  // Match each background on its own, so the expected-data select only
  // drives the last gate instead of every bit of the compare.
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      odd_pattern[i] = i[0];
    end
  end

  assign all_zeros = (rdata == '0);
  assign all_ones = (rdata == '1);
  assign odd_ones = (rdata == odd_pattern);
  assign match = expect_odd ? odd_ones : (data ? all_ones : all_zeros);

  // The wide compare gets a cycle of its own, and mismatch_addr arrives one
  // cycle after the read data to match it
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      mismatch <= 1'b0;
    end else begin
      mismatch <= check && !match;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      fail <= 1'b0;
      fail_addr <= 8'd0;
    end else if (mismatch && !fail) begin
      fail <= 1'b1;
      fail_addr <= mismatch_addr;
    end
  end

endmodule
