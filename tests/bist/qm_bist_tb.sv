// Unit testbench of the memory BIST engine with the ten memory wrappers of one slice
module qm_bist_tb;

  localparam int RUN_CYCLES = 3077;

  // Memory index m of each wrapper name
  localparam string NAMES [10] = '{"u_pool0", "u_pool1", "u_link0", "u_link1", "u_link2", "u_link3", "u_qstate0", "u_qstate1", "u_remain", "u_counts"};

  logic            clk;
  logic            rst_n;
  logic            bist_mode;
  logic            start;
  logic            done;
  logic            fail;
  logic [9:0]      mem_fail;
  logic [9:0][7:0] mem_fail_addr;

  logic        bist_pool0_ce;
  logic        bist_pool0_we;
  logic [7:0]  bist_pool0_addr;
  logic [63:0] bist_pool0_wdata;
  logic [63:0] rdata_pool0;
  logic        bist_pool1_ce;
  logic        bist_pool1_we;
  logic [7:0]  bist_pool1_addr;
  logic [63:0] bist_pool1_wdata;
  logic [63:0] rdata_pool1;
  logic        bist_link0_ce;
  logic        bist_link0_we;
  logic [7:0]  bist_link0_addr;
  logic [31:0] bist_link0_wdata;
  logic [31:0] rdata_link0;
  logic        bist_link1_ce;
  logic        bist_link1_we;
  logic [7:0]  bist_link1_addr;
  logic [31:0] bist_link1_wdata;
  logic [31:0] rdata_link1;
  logic        bist_link2_ce;
  logic        bist_link2_we;
  logic [7:0]  bist_link2_addr;
  logic [31:0] bist_link2_wdata;
  logic [31:0] rdata_link2;
  logic        bist_link3_ce;
  logic        bist_link3_we;
  logic [7:0]  bist_link3_addr;
  logic [31:0] bist_link3_wdata;
  logic [31:0] rdata_link3;
  logic        bist_counts_ce;
  logic        bist_counts_we;
  logic [7:0]  bist_counts_addr;
  logic [63:0] bist_counts_wdata;
  logic [63:0] rdata_counts;
  logic        bist_qstate0_ren;
  logic [6:0]  bist_qstate0_raddr;
  logic        bist_qstate0_wen;
  logic [6:0]  bist_qstate0_waddr;
  logic [63:0] bist_qstate0_wdata;
  logic [63:0] bist_qstate0_wmask;
  logic [63:0] rdata_qstate0;
  logic        bist_qstate1_ren;
  logic [6:0]  bist_qstate1_raddr;
  logic        bist_qstate1_wen;
  logic [6:0]  bist_qstate1_waddr;
  logic [63:0] bist_qstate1_wdata;
  logic [63:0] bist_qstate1_wmask;
  logic [63:0] rdata_qstate1;
  logic        bist_remain_ren;
  logic [5:0]  bist_remain_raddr;
  logic        bist_remain_wen;
  logic [5:0]  bist_remain_waddr;
  logic [63:0] bist_remain_wdata;
  logic [63:0] bist_remain_wmask;
  logic [63:0] rdata_remain;

  logic [9:0]      expect_fail;
  logic [7:0]      expect_addr;
  logic            masked_only;
  int              errors;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // The block name puts "u_slice0" into every macro's path for the fault plusargs
  if (1) begin : u_slice0
    qm_sram_256x64 u_pool0 (
      .clk        (clk),
      .bist_mode  (bist_mode),
      .ce         (1'b0),
      .we         (1'b0),
      .addr       ('0),
      .wdata      ('0),
      .bist_ce    (bist_pool0_ce),
      .bist_we    (bist_pool0_we),
      .bist_addr  (bist_pool0_addr),
      .bist_wdata (bist_pool0_wdata),
      .rdata_q    (rdata_pool0)
    );

    qm_sram_256x64 u_pool1 (
      .clk        (clk),
      .bist_mode  (bist_mode),
      .ce         (1'b0),
      .we         (1'b0),
      .addr       ('0),
      .wdata      ('0),
      .bist_ce    (bist_pool1_ce),
      .bist_we    (bist_pool1_we),
      .bist_addr  (bist_pool1_addr),
      .bist_wdata (bist_pool1_wdata),
      .rdata_q    (rdata_pool1)
    );

    qm_sram_256x32 u_link0 (
      .clk        (clk),
      .bist_mode  (bist_mode),
      .ce         (1'b0),
      .we         (1'b0),
      .addr       ('0),
      .wdata      ('0),
      .bist_ce    (bist_link0_ce),
      .bist_we    (bist_link0_we),
      .bist_addr  (bist_link0_addr),
      .bist_wdata (bist_link0_wdata),
      .rdata_q    (rdata_link0)
    );

    qm_sram_256x32 u_link1 (
      .clk        (clk),
      .bist_mode  (bist_mode),
      .ce         (1'b0),
      .we         (1'b0),
      .addr       ('0),
      .wdata      ('0),
      .bist_ce    (bist_link1_ce),
      .bist_we    (bist_link1_we),
      .bist_addr  (bist_link1_addr),
      .bist_wdata (bist_link1_wdata),
      .rdata_q    (rdata_link1)
    );

    qm_sram_256x32 u_link2 (
      .clk        (clk),
      .bist_mode  (bist_mode),
      .ce         (1'b0),
      .we         (1'b0),
      .addr       ('0),
      .wdata      ('0),
      .bist_ce    (bist_link2_ce),
      .bist_we    (bist_link2_we),
      .bist_addr  (bist_link2_addr),
      .bist_wdata (bist_link2_wdata),
      .rdata_q    (rdata_link2)
    );

    qm_sram_256x32 u_link3 (
      .clk        (clk),
      .bist_mode  (bist_mode),
      .ce         (1'b0),
      .we         (1'b0),
      .addr       ('0),
      .wdata      ('0),
      .bist_ce    (bist_link3_ce),
      .bist_we    (bist_link3_we),
      .bist_addr  (bist_link3_addr),
      .bist_wdata (bist_link3_wdata),
      .rdata_q    (rdata_link3)
    );

    qm_sram_256x64 u_counts (
      .clk        (clk),
      .bist_mode  (bist_mode),
      .ce         (1'b0),
      .we         (1'b0),
      .addr       ('0),
      .wdata      ('0),
      .bist_ce    (bist_counts_ce),
      .bist_we    (bist_counts_we),
      .bist_addr  (bist_counts_addr),
      .bist_wdata (bist_counts_wdata),
      .rdata_q    (rdata_counts)
    );

    qm_regfile_128x64 u_qstate0 (
      .clk        (clk),
      .bist_mode  (bist_mode),
      .ren        (1'b0),
      .raddr      ('0),
      .wen        (1'b0),
      .waddr      ('0),
      .wdata      ('0),
      .wmask      ('0),
      .bist_ren   (bist_qstate0_ren),
      .bist_raddr (bist_qstate0_raddr),
      .bist_wen   (bist_qstate0_wen),
      .bist_waddr (bist_qstate0_waddr),
      .bist_wdata (bist_qstate0_wdata),
      .bist_wmask (bist_qstate0_wmask),
      .rdata_q    (rdata_qstate0)
    );

    qm_regfile_128x64 u_qstate1 (
      .clk        (clk),
      .bist_mode  (bist_mode),
      .ren        (1'b0),
      .raddr      ('0),
      .wen        (1'b0),
      .waddr      ('0),
      .wdata      ('0),
      .wmask      ('0),
      .bist_ren   (bist_qstate1_ren),
      .bist_raddr (bist_qstate1_raddr),
      .bist_wen   (bist_qstate1_wen),
      .bist_waddr (bist_qstate1_waddr),
      .bist_wdata (bist_qstate1_wdata),
      .bist_wmask (bist_qstate1_wmask),
      .rdata_q    (rdata_qstate1)
    );

    qm_regfile_64x64 u_remain (
      .clk        (clk),
      .bist_mode  (bist_mode),
      .ren        (1'b0),
      .raddr      ('0),
      .wen        (1'b0),
      .waddr      ('0),
      .wdata      ('0),
      .wmask      ('0),
      .bist_ren   (bist_remain_ren),
      .bist_raddr (bist_remain_raddr),
      .bist_wen   (bist_remain_wen),
      .bist_waddr (bist_remain_waddr),
      .bist_wdata (bist_remain_wdata),
      .bist_wmask (bist_remain_wmask),
      .rdata_q    (rdata_remain)
    );

    qm_bist u_bist (
      .clk                (clk),
      .rst_n              (rst_n),
      .bist_mode          (bist_mode),
      .start              (start),
      .done               (done),
      .fail               (fail),
      .mem_fail           (mem_fail),
      .mem_fail_addr      (mem_fail_addr),
      .bist_pool0_ce      (bist_pool0_ce),
      .bist_pool0_we      (bist_pool0_we),
      .bist_pool0_addr    (bist_pool0_addr),
      .bist_pool0_wdata   (bist_pool0_wdata),
      .rdata_pool0        (rdata_pool0),
      .bist_pool1_ce      (bist_pool1_ce),
      .bist_pool1_we      (bist_pool1_we),
      .bist_pool1_addr    (bist_pool1_addr),
      .bist_pool1_wdata   (bist_pool1_wdata),
      .rdata_pool1        (rdata_pool1),
      .bist_link0_ce      (bist_link0_ce),
      .bist_link0_we      (bist_link0_we),
      .bist_link0_addr    (bist_link0_addr),
      .bist_link0_wdata   (bist_link0_wdata),
      .rdata_link0        (rdata_link0),
      .bist_link1_ce      (bist_link1_ce),
      .bist_link1_we      (bist_link1_we),
      .bist_link1_addr    (bist_link1_addr),
      .bist_link1_wdata   (bist_link1_wdata),
      .rdata_link1        (rdata_link1),
      .bist_link2_ce      (bist_link2_ce),
      .bist_link2_we      (bist_link2_we),
      .bist_link2_addr    (bist_link2_addr),
      .bist_link2_wdata   (bist_link2_wdata),
      .rdata_link2        (rdata_link2),
      .bist_link3_ce      (bist_link3_ce),
      .bist_link3_we      (bist_link3_we),
      .bist_link3_addr    (bist_link3_addr),
      .bist_link3_wdata   (bist_link3_wdata),
      .rdata_link3        (rdata_link3),
      .bist_counts_ce     (bist_counts_ce),
      .bist_counts_we     (bist_counts_we),
      .bist_counts_addr   (bist_counts_addr),
      .bist_counts_wdata  (bist_counts_wdata),
      .rdata_counts       (rdata_counts),
      .bist_qstate0_ren   (bist_qstate0_ren),
      .bist_qstate0_raddr (bist_qstate0_raddr),
      .bist_qstate0_wen   (bist_qstate0_wen),
      .bist_qstate0_waddr (bist_qstate0_waddr),
      .bist_qstate0_wdata (bist_qstate0_wdata),
      .bist_qstate0_wmask (bist_qstate0_wmask),
      .rdata_qstate0      (rdata_qstate0),
      .bist_qstate1_ren   (bist_qstate1_ren),
      .bist_qstate1_raddr (bist_qstate1_raddr),
      .bist_qstate1_wen   (bist_qstate1_wen),
      .bist_qstate1_waddr (bist_qstate1_waddr),
      .bist_qstate1_wdata (bist_qstate1_wdata),
      .bist_qstate1_wmask (bist_qstate1_wmask),
      .rdata_qstate1      (rdata_qstate1),
      .bist_remain_ren    (bist_remain_ren),
      .bist_remain_raddr  (bist_remain_raddr),
      .bist_remain_wen    (bist_remain_wen),
      .bist_remain_waddr  (bist_remain_waddr),
      .bist_remain_wdata  (bist_remain_wdata),
      .bist_remain_wmask  (bist_remain_wmask),
      .rdata_remain       (rdata_remain),
      .rdata_pool2        ('0),
      .rdata_pool3        ('0),
      .rdata_remain1      ('0)
    );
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
    logic [7:0] addr;
    int m;
    expect_fail = '0;
    expect_addr = '0;
    masked_only = 1'b0;
    if ($value$plusargs("mem_fault=%s", arg)) begin
      void'($sscanf(spaced(arg), "%d %s %d", slice, name, addr));
      m = memory_index(name);
      if (m < 0) begin
        $fatal(1, "unknown memory %s in +mem_fault", name);
      end
      if (slice == 0) begin
        expect_fail[m] = 1'b1;
        expect_addr = addr;
      end
    end
    if ($value$plusargs("mem_mask_fault=%s", arg)) begin
      void'($sscanf(spaced(arg), "%d %s", slice, name));
      m = memory_index(name);
      if (m < 6 || m > 8) begin
        $fatal(1, "+mem_mask_fault needs a register file, not %s", name);
      end
      if (slice == 0) begin
        expect_fail[m] = 1'b1;
        masked_only = 1'b1;
      end
    end
  endtask

  task automatic check(bit condition, string message);
    if (!condition) begin
      $display("qm_bist_tb: ERROR %s", message);
      errors++;
    end
  endtask

  task automatic pulse_start();
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  // One run from start to done, with the March C- results taken when the
  // masked pass begins. The last March C- result lands 3 cycles after the
  // first masked write leaves the engine and the first masked result 5 cycles
  // after it, so the sample is taken 4 cycles after.
  task automatic run(string label);
    int cycles;
    logic [9:0] march_fail;
    bit march_taken;
    pulse_start();
    check(!done && !fail && mem_fail == '0 && mem_fail_addr == '0, {label, ": start did not clear the results"});
    cycles = 0;
    march_fail = '0;
    march_taken = 1'b0;
    while (!done && cycles < 2 * RUN_CYCLES) begin
      @(negedge clk);
      cycles++;
      if (bist_qstate0_wmask != '1 && !march_taken) begin
        repeat (4) @(negedge clk);
        cycles += 4;
        march_fail = mem_fail;
        march_taken = 1'b1;
      end
    end
    check(done, {label, ": no done"});
    check(cycles == RUN_CYCLES, $sformatf("%s: run took %0d cycles, expected %0d", label, cycles, RUN_CYCLES));
    check(fail == (expect_fail != '0), $sformatf("%s: fail is %0b", label, fail));
    check(mem_fail == expect_fail, $sformatf("%s: mem_fail %b, expected %b", label, mem_fail, expect_fail));
    for (int m = 0; m < 10; m++) begin
      if (expect_fail[m]) begin
        check(mem_fail_addr[m] == expect_addr, $sformatf("%s: memory %0d first fails at %0d, expected %0d", label, m, mem_fail_addr[m], expect_addr));
      end else begin
        check(mem_fail_addr[m] == '0, $sformatf("%s: memory %0d has address %0d without a fail", label, m, mem_fail_addr[m]));
      end
    end
    if (masked_only) begin
      check(march_taken, {label, ": no masked pass seen"});
      check(march_fail == '0, $sformatf("%s: March C- alone reported %b", label, march_fail));
    end
    $display("qm_bist_tb: %s done after %0d cycles, fail %0b, mem_fail %b, March C- alone %b", label, cycles, fail, mem_fail, march_fail);
    for (int m = 0; m < 10; m++) begin
      if (mem_fail[m]) begin
        $display("qm_bist_tb: %s memory %0d (%s) first fails at address %0d", label, m, NAMES[m], mem_fail_addr[m]);
      end
    end
  endtask

  initial begin
    errors = 0;
    read_expectation();
    rst_n = 1'b0;
    bist_mode = 1'b0;
    start = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    bist_mode = 1'b1;
    repeat (2) @(negedge clk);

    // Restart in mid-run, then a second full run over the first one's results
    pulse_start();
    repeat (1200) @(negedge clk);
    run("run 1");
    run("run 2");

    if (errors != 0) begin
      $fatal(1, "qm_bist_tb: FAIL, %0d errors", errors);
    end
    $display("qm_bist_tb: PASS");
    $finish;
  end

endmodule
