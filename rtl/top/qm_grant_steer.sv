// Grant capture, slice decode and credit return at the south end of the spine
module qm_grant_steer (
  input  logic                clk_core,
  input  logic                rst_n,
  input  logic [3:0]          gnt_valid,
  input  logic [3:0][2:0]     gnt_slice,
  input  logic [3:0][7:0]     gnt_queue,
  output logic [7:0][3:0]     slice_gnt_valid,
  output logic [31:0]         slice_gnt_queue,
  input  logic [7:0]          slice_credit,
  input  logic                credit_enable,
  output logic [7:0]          gnt_credit
);

  logic [3:0]      valid_q;
  logic [3:0][2:0] slice_q;
  logic [3:0][7:0] queue_q;
  logic [7:0]      credit_q;

  // Grant capture
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= gnt_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    slice_q <= gnt_slice;
    queue_q <= gnt_queue;
  end

  // Slice decode
  // Left combinational on purpose: the slice writes its grant queue at the
  // next edge, after the run up the spine.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for (int j = 0; j < 4; j++) begin
        slice_gnt_valid[s][j] = valid_q[j] && (slice_q[j] == 3'(s));
      end
    end
  end

  assign slice_gnt_queue = queue_q;

  // Credit return
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      credit_q <= '0;
    end else begin
      credit_q <= slice_credit;
    end
  end

  assign gnt_credit = credit_q & {8{credit_enable}};

endmodule
