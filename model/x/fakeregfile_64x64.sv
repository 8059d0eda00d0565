// fakeregfile_64x64 for the scan pattern simulation, starting unknown and giving X for any unknown access
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  localparam int WORDS = 64;
  localparam int BITS = 64;
  localparam int ADDRESS_BITS = 6;

  logic [BITS-1:0] mem [WORDS];

  // The pattern testbench calls forget() before every capture, so that no pattern can rely on
  // what an earlier one left in the memory.
  task automatic forget();
    for (int i = 0; i < WORDS; i++) begin
      mem[i] = 'x;
    end
    rdata_out = 'x;
  endtask

  initial begin
    forget();
  end

  // Words the address may name, with its unknown bits taken either way
  function automatic bit may_hit(int word, logic [ADDRESS_BITS-1:0] address);
    for (int b = 0; b < ADDRESS_BITS; b++) begin
      if ((address[b] === 1'b0 || address[b] === 1'b1) && address[b] != word[b]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  always @(posedge rclk) begin
    if (ren_in === 1'b1 && !$isunknown(raddr_in)) begin
      rdata_out <= mem[raddr_in];
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

  // A bit whose mask is unknown becomes X, and so does every bit that the mask enables in
  // each word an unknown write may hit.
  always @(posedge wclk) begin
    logic [BITS-1:0] written;
    logic [BITS-1:0] unknown;
    written = '0;
    unknown = '0;
    for (int b = 0; b < BITS; b++) begin
      written[b] = wmask_in[b] === 1'b1;
      unknown[b] = wmask_in[b] !== 1'b0 && wmask_in[b] !== 1'b1;
    end
    if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
      for (int b = 0; b < BITS; b++) begin
        if (unknown[b]) begin
          mem[waddr_in][b] <= 1'bx;
        end else if (written[b]) begin
          mem[waddr_in][b] <= wdata_in[b];
        end
      end
    end else if (wen_in !== 1'b0) begin
      for (int i = 0; i < WORDS; i++) begin
        if (may_hit(i, waddr_in)) begin
          for (int b = 0; b < BITS; b++) begin
            if (written[b] || unknown[b]) begin
              mem[i][b] <= 1'bx;
            end
          end
        end
      end
    end
  end

endmodule
