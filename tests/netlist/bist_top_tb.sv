// Memory BIST of the top netlist, started and read on the register port
`timescale 1ns / 100fs

module bist_top_tb;

  localparam int SLICES = 8;
  localparam int MEMORIES = 10;
  localparam int RUN_LIMIT = 8000;
  localparam int ACK_LIMIT = 400;

  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_BIST_CTRL   = 16'h0003;
  localparam logic [15:0] ADDR_BIST_STATUS = 16'h0004;

  // Memory index m of BIST_RESULT (0x400 + m) for each wrapper name
  localparam string NAMES [MEMORIES] = '{"u_pool0", "u_pool1", "u_link0", "u_link1", "u_link2", "u_link3",
                                         "u_qstate0", "u_qstate1", "u_remain", "u_counts"};

  logic        clk_core;
  logic        clk_reg;
  logic        rst_core_n;
  logic        rst_reg_n;
  logic        bist_mode;
  logic        bist_done;
  logic        bist_fail;
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic [SLICES-1:0][MEMORIES-1:0] expect_fail;
  logic [7:0]                      expect_addr;
  logic                            address_known;
  int                              errors;

  qm_top u_dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_reg      (clk_reg),
    .rst_reg_n    (rst_reg_n),
    .s0_enq_valid (1'b0),
    .s0_enq_ready (),
    .s0_enq_data  (88'd0),
    .s0_rel_valid (),
    .s0_rel_ptr   (),
    .s1_enq_valid (1'b0),
    .s1_enq_ready (),
    .s1_enq_data  (88'd0),
    .s1_rel_valid (),
    .s1_rel_ptr   (),
    .s2_enq_valid (1'b0),
    .s2_enq_ready (),
    .s2_enq_data  (88'd0),
    .s2_rel_valid (),
    .s2_rel_ptr   (),
    .s3_enq_valid (1'b0),
    .s3_enq_ready (),
    .s3_enq_data  (88'd0),
    .s3_rel_valid (),
    .s3_rel_ptr   (),
    .s4_enq_valid (1'b0),
    .s4_enq_ready (),
    .s4_enq_data  (88'd0),
    .s4_rel_valid (),
    .s4_rel_ptr   (),
    .s5_enq_valid (1'b0),
    .s5_enq_ready (),
    .s5_enq_data  (88'd0),
    .s5_rel_valid (),
    .s5_rel_ptr   (),
    .s6_enq_valid (1'b0),
    .s6_enq_ready (),
    .s6_enq_data  (88'd0),
    .s6_rel_valid (),
    .s6_rel_ptr   (),
    .s7_enq_valid (1'b0),
    .s7_enq_ready (),
    .s7_enq_data  (88'd0),
    .s7_rel_valid (),
    .s7_rel_ptr   (),
    .gnt0_valid   (1'b0),
    .gnt0_slice   (3'd0),
    .gnt0_queue   (8'd0),
    .gnt1_valid   (1'b0),
    .gnt1_slice   (3'd0),
    .gnt1_queue   (8'd0),
    .gnt2_valid   (1'b0),
    .gnt2_slice   (3'd0),
    .gnt2_queue   (8'd0),
    .gnt3_valid   (1'b0),
    .gnt3_slice   (3'd0),
    .gnt3_queue   (8'd0),
    .gnt_credit   (),
    .deq0_valid   (),
    .deq0_desc    (),
    .deq1_valid   (),
    .deq1_desc    (),
    .deq2_valid   (),
    .deq2_desc    (),
    .deq3_valid   (),
    .deq3_desc    (),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .bist_mode    (bist_mode),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (68'd0),
    .scan_out     ()
  );

  // Core clock at 879 MHz (a period of 1.1376 ns, within the faster grade), register clock at 200 MHz
  initial begin
    clk_core = 1'b0;
    forever #0.5688 clk_core = ~clk_core;
  end

  initial begin
    clk_reg = 1'b0;
    forever #2.5 clk_reg = ~clk_reg;
  end

  function automatic string spaced(string text);
    for (int i = 0; i < text.len(); i++) begin
      if (text.getc(i) == ",") begin
        text.putc(i, " ");
      end
    end
    return text;
  endfunction

  function automatic int memory_index(string name);
    for (int m = 0; m < MEMORIES; m++) begin
      if (NAMES[m] == name) begin
        return m;
      end
    end
    return -1;
  endfunction

  // Expected result from the same plusargs the models read
  task automatic read_expectation();
    string arg;
    string name;
    int slice;
    int addr;
    expect_fail = '0;
    expect_addr = '0;
    address_known = 1'b0;
    if ($value$plusargs("mem_fault=%s", arg)) begin
      if ($sscanf(spaced(arg), "%d %s %d", slice, name, addr) != 3 || memory_index(name) < 0
          || slice < 0 || slice >= SLICES) begin
        $fatal(1, "bist_top_tb: cannot read +mem_fault=%s", arg);
      end
      expect_fail[slice][memory_index(name)] = 1'b1;
      expect_addr = 8'(addr);
      address_known = 1'b1;
    end
    if ($value$plusargs("mem_mask_fault=%s", arg)) begin
      if ($sscanf(spaced(arg), "%d %s", slice, name) != 2 || memory_index(name) < 0
          || slice < 0 || slice >= SLICES) begin
        $fatal(1, "bist_top_tb: cannot read +mem_mask_fault=%s", arg);
      end
      expect_fail[slice][memory_index(name)] = 1'b1;
    end
  endtask

  task automatic check(bit condition, string message);
    if (!condition) begin
      $display("bist_top_tb: ERROR %s", message);
      errors++;
    end
  endtask

  // One four-phase handshake on the register port
  task automatic register_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int wait_cycles;
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    wait_cycles = 0;
    while (reg_ack !== 1'b1 && wait_cycles < ACK_LIMIT) begin
      @(negedge clk_reg);
      wait_cycles++;
    end
    check(reg_ack === 1'b1, $sformatf("no acknowledge for register 0x%04h", address));
    read_data = reg_rdata;
    reg_req = 1'b0;
    wait_cycles = 0;
    while (reg_ack !== 1'b0 && wait_cycles < ACK_LIMIT) begin
      @(negedge clk_reg);
      wait_cycles++;
    end
    check(reg_ack === 1'b0, $sformatf("acknowledge of register 0x%04h stays high", address));
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] data);
    register_access(1'b0, address, 32'd0, data);
    check(!$isunknown(data), $sformatf("register 0x%04h reads %h", address, data));
  endtask

  initial begin
    logic [31:0] data;
    logic [7:0]  slice_fail;
    int cycles;
    int reported;
    errors = 0;
    reported = 0;
    read_expectation();
    for (int s = 0; s < SLICES; s++) begin
      slice_fail[s] = expect_fail[s] != '0;
    end

    // Both resets with their clocks running, BIST mode from power-up
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    bist_mode = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    repeat (4) @(negedge clk_reg);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (4) @(negedge clk_reg);

    register_read(ADDR_ID, data);
    check(data === 32'h514d_0001, $sformatf("ID is %h", data));

    // Start on BIST_CTRL, then wait for bist_done at the pin
    register_access(1'b1, ADDR_BIST_CTRL, 32'd1, data);
    cycles = 0;
    while (bist_done !== 1'b1 && cycles < RUN_LIMIT) begin
      @(negedge clk_core);
      cycles++;
    end
    check(bist_done === 1'b1, $sformatf("bist_done is %b after %0d cycles", bist_done, cycles));
    check(bist_fail === (slice_fail != '0), $sformatf("bist_fail is %b", bist_fail));

    register_read(ADDR_BIST_STATUS, data);
    check(data === {16'd0, slice_fail, 8'hff}, $sformatf("BIST_STATUS is %h, expected %h", data, {16'd0, slice_fail, 8'hff}));

    // Every slice's status and every memory's result
    for (int s = 0; s < SLICES; s++) begin
      logic [15:0] base;
      base = 16'((s + 1) << 12);
      register_read(base, data);
      check(data[2:1] === {slice_fail[s], 1'b1}, $sformatf("STATUS of slice %0d is %h", s, data));
      for (int m = 0; m < MEMORIES; m++) begin
        register_read(base + 16'h400 + 16'(m), data);
        check(data[31] === expect_fail[s][m], $sformatf("BIST_RESULT of slice %0d %s is %h", s, NAMES[m], data));
        if (expect_fail[s][m] && address_known) begin
          check(data[7:0] === expect_addr, $sformatf("slice %0d %s first fails at %0d, expected %0d",
                                                     s, NAMES[m], data[7:0], expect_addr));
        end
        if (data[31] === 1'b1) begin
          $display("bist_top_tb: slice %0d %s failed, first at address %0d", s, NAMES[m], data[7:0]);
          reported++;
        end
      end
    end

    if (errors != 0) begin
      $error("bist_top_tb: FAIL, %0d errors", errors);
    end else begin
      $display("bist_top_tb: PASS, run of %0d cycles, bist_fail %b, BIST_STATUS %h, %0d of %0d memories failed",
               cycles, bist_fail, {slice_fail, 8'hff}, reported, SLICES * MEMORIES);
    end
    $finish;
  end

endmodule
