// fakeregfile_128x64 with its BIST collar and read capture register
module qm_regfile_128x64 (
  input  logic        clk,
  input  logic        bist_mode,
  input  logic        ren,
  input  logic [6:0]  raddr,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        bist_ren,
  input  logic [6:0]  bist_raddr,
  input  logic        bist_wen,
  input  logic [6:0]  bist_waddr,
  input  logic [63:0] bist_wdata,
  input  logic [63:0] bist_wmask,
  output logic [63:0] rdata_q
);

  logic        macro_ren;
  logic [6:0]  macro_raddr;
  logic        macro_wen;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;
  logic [63:0] macro_rdata;

  // Collar
  assign macro_ren = bist_mode ? bist_ren : ren;
  assign macro_raddr = bist_mode ? bist_raddr : raddr;
  assign macro_wen = bist_mode ? bist_wen : wen;
  assign macro_waddr = bist_mode ? bist_waddr : waddr;
  assign macro_wdata = bist_mode ? bist_wdata : wdata;
  assign macro_wmask = bist_mode ? bist_wmask : wmask;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (macro_rdata),
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask)
  );

  always_ff @(posedge clk) begin
    rdata_q <= macro_rdata;
  end

endmodule
