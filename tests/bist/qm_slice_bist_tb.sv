// Slice-level BIST run at 1,024 descriptors, read back through the slice's register port
module qm_slice_bist_tb;

  localparam int MEMS = 13;
  localparam string NAMES [MEMS] = '{"u_pool0", "u_pool1", "u_link0", "u_link1", "u_link2", "u_link3", "u_qstate0",
                                     "u_qstate1", "u_remain", "u_counts", "u_pool2", "u_pool3", "u_remain1"};

  logic        clk_core;
  logic        rst_n;
  logic        bist_mode;
  logic        bist_start;
  logic        bist_done;
  logic        bist_fail;
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        init_done;
  logic        enq_ready;
  logic        rel_valid;
  logic [23:0] rel_ptr;
  logic        gnt_credit;
  logic        deq_valid;
  logic [63:0] deq_desc;
  logic [7:0]  scan_out;

  int          expect_memory;
  logic [7:0]  expect_addr;
  int          errors;

  initial begin
    clk_core = 1'b0;
    forever #1 clk_core = ~clk_core;
  end

  // The instance name puts "u_slice0" into every macro's path for the fault plusargs
  qm_slice #(
    .DESC_ENTRIES (1024)
  ) u_slice0 (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .slice_id   (3'd0),
    .slot_phase (1'b0),
    .enq_valid  (1'b0),
    .enq_ready  (enq_ready),
    .enq_data   ('0),
    .rel_valid  (rel_valid),
    .rel_ptr    (rel_ptr),
    .gnt_valid  ('0),
    .gnt_queue  ('0),
    .gnt_credit (gnt_credit),
    .deq_valid  (deq_valid),
    .deq_desc   (deq_desc),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .init_done  (init_done),
    .bist_mode  (bist_mode),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  function automatic string spaced(string text);
    for (int i = 0; i < text.len(); i++) begin
      if (text.getc(i) == ",") begin
        text.putc(i, " ");
      end
    end
    return text;
  endfunction

  function automatic int memory_index(string name);
    for (int m = 0; m < MEMS; m++) begin
      if (NAMES[m] == name) begin
        return m;
      end
    end
    return -1;
  endfunction

  // Expected result from the plusargs that the memory models read
  task automatic read_expectation();
    string arg;
    string name;
    int slice;
    int addr;
    expect_memory = -1;
    expect_addr = '0;
    if ($value$plusargs("mem_fault=%s", arg)) begin
      void'($sscanf(spaced(arg), "%d %s %d", slice, name, addr));
      expect_memory = memory_index(name);
      expect_addr = 8'(addr);
      if (expect_memory < 0) begin
        $fatal(1, "unknown memory %s in +mem_fault", name);
      end
    end
    if ($value$plusargs("mem_mask_fault=%s", arg)) begin
      void'($sscanf(spaced(arg), "%d %s", slice, name));
      expect_memory = memory_index(name);
      expect_addr = 8'hff;
      if (expect_memory < 0) begin
        $fatal(1, "unknown memory %s in +mem_mask_fault", name);
      end
    end
  endtask

  task automatic check(bit condition, string message);
    if (!condition) begin
      $display("qm_slice_bist_tb: ERROR %s", message);
      errors++;
    end
  endtask

  // One register read: a one-cycle request, address held until the acknowledge
  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    int waited;
    @(negedge clk_core);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    @(negedge clk_core);
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 200) begin
      @(negedge clk_core);
      waited++;
    end
    check(reg_ack === 1'b1, $sformatf("no acknowledge for register 0x%03h", address));
    data = reg_rdata;
    @(negedge clk_core);
  endtask

  initial begin
    logic [31:0] data;
    int cycles;
    errors = 0;
    read_expectation();
    rst_n = 1'b0;
    bist_mode = 1'b1;
    bist_start = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    repeat (8) @(negedge clk_core);
    rst_n = 1'b1;
    repeat (4) @(negedge clk_core);

    bist_start = 1'b1;
    @(negedge clk_core);
    bist_start = 1'b0;
    cycles = 0;
    while (bist_done !== 1'b1 && cycles < 8000) begin
      @(negedge clk_core);
      cycles++;
    end
    check(bist_done === 1'b1, "bist_done did not rise");
    check(bist_fail === (expect_memory >= 0), $sformatf("bist_fail is %b", bist_fail));
    $display("qm_slice_bist_tb: done after %0d cycles, bist_fail %b", cycles, bist_fail);

    for (int m = 0; m < MEMS; m++) begin
      reg_read(12'h400 + 12'(m), data);
      if (m == expect_memory) begin
        check(data[31] === 1'b1, $sformatf("BIST_RESULT %0d (%s) is 0x%08h, expected failed", m, NAMES[m], data));
        if (expect_addr != 8'hff) begin
          check(data[7:0] === expect_addr, $sformatf("BIST_RESULT %0d (%s) names address %0d, expected %0d", m,
                                                     NAMES[m], data[7:0], expect_addr));
        end
      end else begin
        check(data === 32'h0, $sformatf("BIST_RESULT %0d (%s) is 0x%08h, expected 0", m, NAMES[m], data));
      end
      if (data[31]) begin
        $display("qm_slice_bist_tb: memory %0d (%s) failed, first at address %0d", m, NAMES[m], data[7:0]);
      end
    end
    reg_read(12'h000, data);
    check(data[2:1] === {expect_memory >= 0, 1'b1}, $sformatf("STATUS is 0x%08h", data));

    if (errors != 0) begin
      $fatal(1, "qm_slice_bist_tb: FAIL, %0d errors", errors);
    end
    $display("qm_slice_bist_tb: PASS");
    $finish;
  end

endmodule
