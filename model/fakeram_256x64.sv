// Behavioural model of the ASAP7 fakeram_256x64 macro, with fault injection for BIST tests
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  localparam int WORDS = 256;
  localparam int BITS = 64;

  logic [BITS-1:0] mem [WORDS];
  logic            fault_on;
  int              fault_addr;
  logic [BITS-1:0] fault_bits;

  function automatic string spaced(string text);
    for (int i = 0; i < text.len(); i++) begin
      if (text.getc(i) == ",") begin
        text.putc(i, " ");
      end
    end
    return text;
  endfunction

  function automatic bit has_text(string path, string text);
    for (int i = 0; i + text.len() <= path.len(); i++) begin
      if (path.substr(i, i + text.len() - 1) == text) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Contents start at zero, and +mem_fault=SLICE,NAME,ADDR,BIT picks one
  // stored bit that keeps the complement of every value written to it.
  initial begin
    string arg;
    string path;
    string name;
    int slice;
    int fault_bit;
    for (int i = 0; i < WORDS; i++) begin
      mem[i] = '0;
    end
    rd_out = '0;
    fault_on = 1'b0;
    fault_addr = 0;
    fault_bits = '0;
    path = $sformatf("%m");
    if ($value$plusargs("mem_fault=%s", arg)) begin
      if ($sscanf(spaced(arg), "%d %s %d %d", slice, name, fault_addr, fault_bit) == 4) begin
        if (has_text(path, $sformatf("u_slice%0d", slice)) && has_text(path, name)) begin
          fault_on = 1'b1;
          fault_bits = BITS'(1) << fault_bit;
        end
      end
    end
  end

  // Read during a write returns the old word
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in ^ ((fault_on && int'(addr_in) == fault_addr) ? fault_bits : '0);
      end
    end
  end

endmodule
