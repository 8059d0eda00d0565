// Memory BIST in the slice netlist, with the fault taken from the models' plusargs
`timescale 1ns / 100fs

module bist_tb;

  localparam int RUN_LIMIT = 8000;

  // Memory index m of BIST_RESULT (0x400 + m) for each wrapper name
  localparam string NAMES [10] = '{"u_pool0", "u_pool1", "u_link0", "u_link1", "u_link2", "u_link3",
                                   "u_qstate0", "u_qstate1", "u_remain", "u_counts"};

  logic        clock;
  logic        reset_n;
  logic        bist_mode;
  logic        bist_start;
  logic        bist_done;
  logic        bist_fail;
  logic        reg_req;
  logic [11:0] reg_addr;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic [9:0]  expect_fail;
  logic [7:0]  expect_addr;
  logic        address_known;
  int          errors;

  // The instance name puts "u_slice0" into every macro's path for the fault plusargs.
  qm_slice u_slice0 (
    .clk_core   (clock),
    .rst_n      (reset_n),
    .slice_id   (3'd0),
    .slot_phase (1'b0),
    .enq_valid  (1'b0),
    .enq_ready  (),
    .enq_data   (88'd0),
    .rel_valid  (),
    .rel_ptr    (),
    .gnt_valid  (4'd0),
    .gnt_queue  (32'd0),
    .gnt_credit (),
    .deq_valid  (),
    .deq_desc   (),
    .reg_req    (reg_req),
    .reg_write  (1'b0),
    .reg_addr   (reg_addr),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .init_done  (),
    .bist_mode  (bist_mode),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   ()
  );

  initial begin
    clock = 1'b0;
    forever #0.5688 clock = ~clock;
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
    for (int m = 0; m < 10; m++) begin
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
    int m;
    expect_fail = '0;
    expect_addr = '0;
    address_known = 1'b0;
    if ($value$plusargs("mem_fault=%s", arg)) begin
      if ($sscanf(spaced(arg), "%d %s %d", slice, name, addr) != 3 || memory_index(name) < 0) begin
        $fatal(1, "bist_tb: cannot read +mem_fault=%s", arg);
      end
      if (slice == 0) begin
        expect_fail[memory_index(name)] = 1'b1;
        expect_addr = 8'(addr);
        address_known = 1'b1;
      end
    end
    if ($value$plusargs("mem_mask_fault=%s", arg)) begin
      if ($sscanf(spaced(arg), "%d %s", slice, name) != 2 || memory_index(name) < 0) begin
        $fatal(1, "bist_tb: cannot read +mem_mask_fault=%s", arg);
      end
      if (slice == 0) begin
        expect_fail[memory_index(name)] = 1'b1;
      end
    end
  endtask

  task automatic check(bit condition, string message);
    if (!condition) begin
      $display("bist_tb: ERROR %s", message);
      errors++;
    end
  endtask

  // One read on the slice register bus: a request pulse, address held until the acknowledge
  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    int wait_cycles;
    @(negedge clock);
    reg_addr = address;
    reg_req = 1'b1;
    @(negedge clock);
    reg_req = 1'b0;
    wait_cycles = 0;
    while (reg_ack !== 1'b1 && wait_cycles < 100) begin
      @(negedge clock);
      wait_cycles++;
    end
    check(reg_ack === 1'b1, $sformatf("no acknowledge for register 0x%03h", address));
    data = reg_rdata;
  endtask

  initial begin
    logic [31:0] status;
    logic [31:0] result;
    int cycles;
    errors = 0;
    read_expectation();

    reset_n = 1'b0;
    bist_mode = 1'b1;
    bist_start = 1'b0;
    reg_req = 1'b0;
    reg_addr = '0;
    repeat (4) @(negedge clock);
    reset_n = 1'b1;
    repeat (2) @(negedge clock);

    bist_start = 1'b1;
    @(negedge clock);
    bist_start = 1'b0;
    cycles = 0;
    while (bist_done !== 1'b1 && cycles < RUN_LIMIT) begin
      @(negedge clock);
      cycles++;
    end
    check(bist_done === 1'b1, $sformatf("bist_done is %b after %0d cycles", bist_done, cycles));
    check(bist_fail === (expect_fail != '0), $sformatf("bist_fail is %b", bist_fail));

    register_read(12'h000, status);
    check(status[2:1] === {expect_fail != '0, 1'b1}, $sformatf("STATUS is %h", status));
    for (int m = 0; m < 10; m++) begin
      register_read(12'h400 + 12'(m), result);
      check(result[31] === expect_fail[m], $sformatf("BIST_RESULT of %s is %h", NAMES[m], result));
      if (expect_fail[m] && address_known) begin
        check(result[7:0] === expect_addr, $sformatf("%s first fails at %0d, expected %0d", NAMES[m], result[7:0], expect_addr));
      end
      if (result[31] === 1'b1) begin
        $display("bist_tb: %s failed, first at address %0d", NAMES[m], result[7:0]);
      end
    end

    if (errors != 0) begin
      $error("bist_tb: FAIL, %0d errors", errors);
    end else begin
      $display("bist_tb: PASS, run of %0d cycles, bist_fail %b, failing memories %b", cycles, bist_fail, expect_fail);
    end
    $finish;
  end

endmodule
