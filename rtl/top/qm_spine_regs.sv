// Spine registers and the BIST control and status of the block
module qm_spine_regs (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        bist_mode,
  input  logic        write,
  input  logic [11:0] addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic [7:0]  slice_init_done,
  input  logic [7:0]  slice_bist_done,
  input  logic [7:0]  slice_bist_fail,
  output logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_SCRATCH     = 12'h001;
  localparam logic [11:0] ADDR_INIT_DONE   = 12'h002;
  localparam logic [11:0] ADDR_BIST_CTRL   = 12'h003;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h004;
  localparam logic [31:0] BLOCK_ID         = 32'h514d_0001;

  logic [31:0] scratch_q;
  logic        bist_start_q;
  logic        bist_done_q;
  logic        bist_fail_q;

  // Writes
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      scratch_q    <= '0;
      bist_start_q <= 1'b0;
    end else begin
      bist_start_q <= write && (addr == ADDR_BIST_CTRL) && wdata[0] && bist_mode;
      if (write && addr == ADDR_SCRATCH) begin
        scratch_q <= wdata;
      end
    end
  end

  // Reads
  always_comb begin
    case (addr)
      ADDR_ID:          rdata = BLOCK_ID;
      ADDR_SCRATCH:     rdata = scratch_q;
      ADDR_INIT_DONE:   rdata = {24'd0, slice_init_done};
      ADDR_BIST_STATUS: rdata = {16'd0, slice_bist_fail, slice_bist_done};
      default:          rdata = '0;
    endcase
  end

  // BIST result pins
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      bist_done_q <= 1'b0;
      bist_fail_q <= 1'b0;
    end else begin
      bist_done_q <= &slice_bist_done;
      bist_fail_q <= |slice_bist_fail;
    end
  end

  assign bist_start = bist_start_q;
  assign bist_done  = bist_done_q;
  assign bist_fail  = bist_fail_q;

endmodule
