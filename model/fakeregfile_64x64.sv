// Behavioural model of the ASAP7 fakeregfile_64x64 macro, with fault injection for BIST tests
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

  logic [BITS-1:0] mem [WORDS];
  logic            fault_on;
  int              fault_addr;
  logic [BITS-1:0] fault_bits;
  logic [BITS-1:0] stuck_mask;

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

  // Contents start at zero. +mem_fault=SLICE,NAME,ADDR,BIT picks one stored
  // bit that keeps the complement of every value written to it, and
  // +mem_mask_fault=SLICE,NAME,BIT holds one write mask bit enabled.
  initial begin
    string arg;
    string path;
    string name;
    int slice;
    int fault_bit;
    for (int i = 0; i < WORDS; i++) begin
      mem[i] = '0;
    end
    rdata_out = '0;
    fault_on = 1'b0;
    fault_addr = 0;
    fault_bits = '0;
    stuck_mask = '0;
    path = $sformatf("%m");
    if ($value$plusargs("mem_fault=%s", arg)) begin
      if ($sscanf(spaced(arg), "%d %s %d %d", slice, name, fault_addr, fault_bit) == 4) begin
        if (has_text(path, $sformatf("u_slice%0d", slice)) && has_text(path, name)) begin
          fault_on = 1'b1;
          fault_bits = BITS'(1) << fault_bit;
        end
      end
    end
    if ($value$plusargs("mem_mask_fault=%s", arg)) begin
      if ($sscanf(spaced(arg), "%d %s %d", slice, name, fault_bit) == 3) begin
        if (has_text(path, $sformatf("u_slice%0d", slice)) && has_text(path, name)) begin
          stuck_mask = BITS'(1) << fault_bit;
        end
      end
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  always @(posedge wclk) begin
    logic [BITS-1:0] mask;
    logic [BITS-1:0] data;
    mask = wmask_in | stuck_mask;
    data = wdata_in ^ ((fault_on && int'(waddr_in) == fault_addr) ? fault_bits : '0);
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~mask) | (data & mask);
    end
  end

endmodule
