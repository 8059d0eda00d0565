// fakeram7_256x32 for the scan pattern simulation, starting unknown and giving X for any unknown access
module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  localparam int WORDS = 256;
  localparam int BITS = 32;

  logic [BITS-1:0] mem [WORDS];

  // The pattern testbench calls forget() before every capture, so that no pattern can rely on
  // what an earlier one left in the memory.
  task automatic forget();
    for (int i = 0; i < WORDS; i++) begin
      mem[i] = 'x;
    end
    rd_out = 'x;
  endtask

  initial begin
    forget();
  end

  // Words the address may name, with its unknown bits taken either way
  function automatic bit may_hit(int word, logic [7:0] address);
    for (int b = 0; b < 8; b++) begin
      if ((address[b] === 1'b0 || address[b] === 1'b1) && address[b] != word[b]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Read during a write returns the old word
  always @(posedge clk) begin
    logic write;
    write = ce_in & we_in;
    if (ce_in === 1'b1 && !$isunknown(addr_in)) begin
      rd_out <= mem[addr_in];
    end else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
    end
    if (write === 1'b1 && !$isunknown(addr_in)) begin
      mem[addr_in] <= wd_in;
    end else if (write !== 1'b0) begin
      for (int i = 0; i < WORDS; i++) begin
        if (may_hit(i, addr_in)) begin
          mem[i] <= 'x;
        end
      end
    end
  end

endmodule
