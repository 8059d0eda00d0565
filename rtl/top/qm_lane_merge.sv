// Descriptor lane register fed by the two slices of one row
module qm_lane_merge (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        even_valid,
  input  logic [63:0] even_desc,
  input  logic        odd_valid,
  input  logic [63:0] odd_desc,
  output logic        lane_valid,
  output logic [63:0] lane_desc
);

  logic        valid_q;
  logic [63:0] desc_q;

  // Lane register
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= even_valid || odd_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    desc_q <= even_valid ? even_desc : odd_desc;
  end

  assign lane_valid = valid_q;
  assign lane_desc  = desc_q;

  // The slot phases keep the pair apart, so the even slice's priority above
  // never decides.

endmodule
