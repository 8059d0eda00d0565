// Memory BIST engine of one slice.
// The sequencer runs March C- with solid backgrounds on all the slice's
// memories at once, then writes alternate mask bits on the queue-state and
// remaining-copy register files and checks that the disabled bits keep their
// value. Read data is compared in the wrappers' capture registers two
// cycles after the command leaves its flop, and each memory keeps a sticky
// fail bit and its first failing address.
//
// A run takes 3077 cycles from the edge that samples start to the edge that
// raises done: 2560 for March C- (10 operations on 256 addresses), 512 for the
// masked pass (4 operations on 128 addresses) and 5 to drain the compare
// pipeline. A start in bist_mode restarts the run and clears every result.
//
// Ports
//   clk, rst_n (synchronous, active low), bist_mode, start (one-cycle pulse)
//   done, fail (sticky until the next start or reset)
//   mem_fail[m], mem_fail_addr[m] for m0 pool0, m1 pool1, m2 to m5 link0 to
//     link3, m6 qstate0, m7 qstate1, m8 remain, m9 counts, and above 512
//     descriptors m10 pool2, m11 pool3, m12 remain1
//   the upper banks take the commands of pool0 and remain, and return
//     rdata_pool2, rdata_pool3 and rdata_remain1
//   single-port X in pool0, pool1, link0 to link3, counts:
//     bist_X_ce, bist_X_we, bist_X_addr[7:0], bist_X_wdata, rdata_X
//     (64 bits wide, 32 for the links)
//   two-port Y in qstate0, qstate1, remain:
//     bist_Y_ren, bist_Y_raddr, bist_Y_wen, bist_Y_waddr, bist_Y_wdata[63:0],
//     bist_Y_wmask[63:0], rdata_Y[63:0] (addresses 7 bits, 6 for remain)
module qm_bist #(
  parameter int POOL_BANKS = 2,
  parameter int REMAIN_BANKS = 1,
  localparam int MEMS = (POOL_BANKS > 2 || REMAIN_BANKS > 1) ? 13 : 10
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 bist_mode,
  input  logic                 start,
  output logic                 done,
  output logic                 fail,
  output logic [MEMS-1:0]      mem_fail,
  output logic [MEMS-1:0][7:0] mem_fail_addr,

  output logic            bist_pool0_ce,
  output logic            bist_pool0_we,
  output logic [7:0]      bist_pool0_addr,
  output logic [63:0]     bist_pool0_wdata,
  input  logic [63:0]     rdata_pool0,

  output logic            bist_pool1_ce,
  output logic            bist_pool1_we,
  output logic [7:0]      bist_pool1_addr,
  output logic [63:0]     bist_pool1_wdata,
  input  logic [63:0]     rdata_pool1,

  output logic            bist_link0_ce,
  output logic            bist_link0_we,
  output logic [7:0]      bist_link0_addr,
  output logic [31:0]     bist_link0_wdata,
  input  logic [31:0]     rdata_link0,

  output logic            bist_link1_ce,
  output logic            bist_link1_we,
  output logic [7:0]      bist_link1_addr,
  output logic [31:0]     bist_link1_wdata,
  input  logic [31:0]     rdata_link1,

  output logic            bist_link2_ce,
  output logic            bist_link2_we,
  output logic [7:0]      bist_link2_addr,
  output logic [31:0]     bist_link2_wdata,
  input  logic [31:0]     rdata_link2,

  output logic            bist_link3_ce,
  output logic            bist_link3_we,
  output logic [7:0]      bist_link3_addr,
  output logic [31:0]     bist_link3_wdata,
  input  logic [31:0]     rdata_link3,

  output logic            bist_counts_ce,
  output logic            bist_counts_we,
  output logic [7:0]      bist_counts_addr,
  output logic [63:0]     bist_counts_wdata,
  input  logic [63:0]     rdata_counts,

  output logic            bist_qstate0_ren,
  output logic [6:0]      bist_qstate0_raddr,
  output logic            bist_qstate0_wen,
  output logic [6:0]      bist_qstate0_waddr,
  output logic [63:0]     bist_qstate0_wdata,
  output logic [63:0]     bist_qstate0_wmask,
  input  logic [63:0]     rdata_qstate0,

  output logic            bist_qstate1_ren,
  output logic [6:0]      bist_qstate1_raddr,
  output logic            bist_qstate1_wen,
  output logic [6:0]      bist_qstate1_waddr,
  output logic [63:0]     bist_qstate1_wdata,
  output logic [63:0]     bist_qstate1_wmask,
  input  logic [63:0]     rdata_qstate1,

  output logic            bist_remain_ren,
  output logic [5:0]      bist_remain_raddr,
  output logic            bist_remain_wen,
  output logic [5:0]      bist_remain_waddr,
  output logic [63:0]     bist_remain_wdata,
  output logic [63:0]     bist_remain_wmask,
  input  logic [63:0]     rdata_remain,

  input  logic [63:0]     rdata_pool2,
  input  logic [63:0]     rdata_pool3,
  input  logic [63:0]     rdata_remain1
);

  logic        clear;
  logic        sram_ce;
  logic        sram_we;
  logic        rf128_ren;
  logic        rf128_wen;
  logic        rf64_ren;
  logic        rf64_wen;
  logic [7:0]  addr;
  logic        data;
  logic        expect_odd;
  logic        mask_odd;
  logic        mask_even;
  logic        finish;
  logic [63:0] wmask;

  logic        read_sram;
  logic        read_rf128;
  logic        read_rf64;
  logic        read_data;
  logic        read_expect_odd;
  logic [7:0]  read_addr;
  logic        read_finish;

  logic        check_sram;
  logic        check_rf128;
  logic        check_rf64;
  logic        check_data;
  logic        check_expect_odd;
  logic [7:0]  check_addr;
  logic        check_finish;

  logic [7:0]  compare_addr;
  logic        compare_finish;
  logic        result_finish;

  assign clear = start && bist_mode;

  qm_bist_sequencer u_sequencer (
    .clk        (clk),
    .rst_n      (rst_n),
    .bist_mode  (bist_mode),
    .start      (start),
    .sram_ce    (sram_ce),
    .sram_we    (sram_we),
    .rf128_ren  (rf128_ren),
    .rf128_wen  (rf128_wen),
    .rf64_ren   (rf64_ren),
    .rf64_wen   (rf64_wen),
    .addr       (addr),
    .data       (data),
    .expect_odd (expect_odd),
    .mask_odd   (mask_odd),
    .mask_even  (mask_even),
    .finish     (finish)
  );

  // Memory commands
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      wmask[i] = i[0] ? mask_odd : mask_even;
    end
  end

  assign bist_pool0_ce = sram_ce;
  assign bist_pool0_we = sram_we;
  assign bist_pool0_addr = addr;
  assign bist_pool0_wdata = {64{data}};

  assign bist_pool1_ce = sram_ce;
  assign bist_pool1_we = sram_we;
  assign bist_pool1_addr = addr;
  assign bist_pool1_wdata = {64{data}};

  assign bist_link0_ce = sram_ce;
  assign bist_link0_we = sram_we;
  assign bist_link0_addr = addr;
  assign bist_link0_wdata = {32{data}};

  assign bist_link1_ce = sram_ce;
  assign bist_link1_we = sram_we;
  assign bist_link1_addr = addr;
  assign bist_link1_wdata = {32{data}};

  assign bist_link2_ce = sram_ce;
  assign bist_link2_we = sram_we;
  assign bist_link2_addr = addr;
  assign bist_link2_wdata = {32{data}};

  assign bist_link3_ce = sram_ce;
  assign bist_link3_we = sram_we;
  assign bist_link3_addr = addr;
  assign bist_link3_wdata = {32{data}};

  assign bist_counts_ce = sram_ce;
  assign bist_counts_we = sram_we;
  assign bist_counts_addr = addr;
  assign bist_counts_wdata = {64{data}};

  assign bist_qstate0_ren = rf128_ren;
  assign bist_qstate0_raddr = addr[6:0];
  assign bist_qstate0_wen = rf128_wen;
  assign bist_qstate0_waddr = addr[6:0];
  assign bist_qstate0_wdata = {64{data}};
  assign bist_qstate0_wmask = wmask;

  assign bist_qstate1_ren = rf128_ren;
  assign bist_qstate1_raddr = addr[6:0];
  assign bist_qstate1_wen = rf128_wen;
  assign bist_qstate1_waddr = addr[6:0];
  assign bist_qstate1_wdata = {64{data}};
  assign bist_qstate1_wmask = wmask;

  assign bist_remain_ren = rf64_ren;
  assign bist_remain_raddr = addr[5:0];
  assign bist_remain_wen = rf64_wen;
  assign bist_remain_waddr = addr[5:0];
  assign bist_remain_wdata = {64{data}};
  assign bist_remain_wmask = wmask;

  // Expected data follows the read to the capture register
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      read_sram <= 1'b0;
      read_rf128 <= 1'b0;
      read_rf64 <= 1'b0;
      read_finish <= 1'b0;
      check_sram <= 1'b0;
      check_rf128 <= 1'b0;
      check_rf64 <= 1'b0;
      check_finish <= 1'b0;
    end else begin
      read_sram <= sram_ce && !sram_we;
      read_rf128 <= rf128_ren;
      read_rf64 <= rf64_ren;
      read_finish <= finish;
      check_sram <= read_sram;
      check_rf128 <= read_rf128;
      check_rf64 <= read_rf64;
      check_finish <= read_finish;
    end
  end

  always_ff @(posedge clk) begin
    read_data <= data;
    read_expect_odd <= expect_odd;
    read_addr <= addr;
    check_data <= read_data;
    check_expect_odd <= read_expect_odd;
    check_addr <= read_addr;
    compare_addr <= check_addr;
  end

  // Per-memory compare
  qm_bist_compare #(
    .WIDTH (64)
  ) u_compare_pool0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .check         (check_sram),
    .data          (check_data),
    .expect_odd    (check_expect_odd),
    .mismatch_addr (compare_addr),
    .rdata         (rdata_pool0),
    .fail          (mem_fail[0]),
    .fail_addr     (mem_fail_addr[0])
  );

  qm_bist_compare #(
    .WIDTH (64)
  ) u_compare_pool1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .check         (check_sram),
    .data          (check_data),
    .expect_odd    (check_expect_odd),
    .mismatch_addr (compare_addr),
    .rdata         (rdata_pool1),
    .fail          (mem_fail[1]),
    .fail_addr     (mem_fail_addr[1])
  );

  qm_bist_compare #(
    .WIDTH (32)
  ) u_compare_link0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .check         (check_sram),
    .data          (check_data),
    .expect_odd    (check_expect_odd),
    .mismatch_addr (compare_addr),
    .rdata         (rdata_link0),
    .fail          (mem_fail[2]),
    .fail_addr     (mem_fail_addr[2])
  );

  qm_bist_compare #(
    .WIDTH (32)
  ) u_compare_link1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .check         (check_sram),
    .data          (check_data),
    .expect_odd    (check_expect_odd),
    .mismatch_addr (compare_addr),
    .rdata         (rdata_link1),
    .fail          (mem_fail[3]),
    .fail_addr     (mem_fail_addr[3])
  );

  qm_bist_compare #(
    .WIDTH (32)
  ) u_compare_link2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .check         (check_sram),
    .data          (check_data),
    .expect_odd    (check_expect_odd),
    .mismatch_addr (compare_addr),
    .rdata         (rdata_link2),
    .fail          (mem_fail[4]),
    .fail_addr     (mem_fail_addr[4])
  );

  qm_bist_compare #(
    .WIDTH (32)
  ) u_compare_link3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .check         (check_sram),
    .data          (check_data),
    .expect_odd    (check_expect_odd),
    .mismatch_addr (compare_addr),
    .rdata         (rdata_link3),
    .fail          (mem_fail[5]),
    .fail_addr     (mem_fail_addr[5])
  );

  qm_bist_compare #(
    .WIDTH (64)
  ) u_compare_qstate0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .check         (check_rf128),
    .data          (check_data),
    .expect_odd    (check_expect_odd),
    .mismatch_addr (compare_addr),
    .rdata         (rdata_qstate0),
    .fail          (mem_fail[6]),
    .fail_addr     (mem_fail_addr[6])
  );

  qm_bist_compare #(
    .WIDTH (64)
  ) u_compare_qstate1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .check         (check_rf128),
    .data          (check_data),
    .expect_odd    (check_expect_odd),
    .mismatch_addr (compare_addr),
    .rdata         (rdata_qstate1),
    .fail          (mem_fail[7]),
    .fail_addr     (mem_fail_addr[7])
  );

  qm_bist_compare #(
    .WIDTH (64)
  ) u_compare_remain (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .check         (check_rf64),
    .data          (check_data),
    .expect_odd    (check_expect_odd),
    .mismatch_addr (compare_addr),
    .rdata         (rdata_remain),
    .fail          (mem_fail[8]),
    .fail_addr     (mem_fail_addr[8])
  );

  qm_bist_compare #(
    .WIDTH (64)
  ) u_compare_counts (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .check         (check_sram),
    .data          (check_data),
    .expect_odd    (check_expect_odd),
    .mismatch_addr (compare_addr),
    .rdata         (rdata_counts),
    .fail          (mem_fail[9]),
    .fail_addr     (mem_fail_addr[9])
  );

  // Upper banks
  if (MEMS > 10) begin : g_upper
    if (POOL_BANKS > 2) begin : g_pool2
      qm_bist_compare #(
        .WIDTH (64)
      ) u_compare_pool2 (
        .clk           (clk),
        .rst_n         (rst_n),
        .clear         (clear),
        .check         (check_sram),
        .data          (check_data),
        .expect_odd    (check_expect_odd),
        .mismatch_addr (compare_addr),
        .rdata         (rdata_pool2),
        .fail          (mem_fail[10]),
        .fail_addr     (mem_fail_addr[10])
      );
    end else begin : g_no_pool2
      assign mem_fail[10] = 1'b0;
      assign mem_fail_addr[10] = '0;
    end

    if (POOL_BANKS > 3) begin : g_pool3
      qm_bist_compare #(
        .WIDTH (64)
      ) u_compare_pool3 (
        .clk           (clk),
        .rst_n         (rst_n),
        .clear         (clear),
        .check         (check_sram),
        .data          (check_data),
        .expect_odd    (check_expect_odd),
        .mismatch_addr (compare_addr),
        .rdata         (rdata_pool3),
        .fail          (mem_fail[11]),
        .fail_addr     (mem_fail_addr[11])
      );
    end else begin : g_no_pool3
      assign mem_fail[11] = 1'b0;
      assign mem_fail_addr[11] = '0;
    end

    if (REMAIN_BANKS > 1) begin : g_remain1
      qm_bist_compare #(
        .WIDTH (64)
      ) u_compare_remain1 (
        .clk           (clk),
        .rst_n         (rst_n),
        .clear         (clear),
        .check         (check_rf64),
        .data          (check_data),
        .expect_odd    (check_expect_odd),
        .mismatch_addr (compare_addr),
        .rdata         (rdata_remain1),
        .fail          (mem_fail[12]),
        .fail_addr     (mem_fail_addr[12])
      );
    end else begin : g_no_remain1
      assign mem_fail[12] = 1'b0;
      assign mem_fail_addr[12] = '0;
    end
  end

  // Read data of banks that this configuration lacks
  // verilator lint_off UNUSEDSIGNAL
  logic unused_upper;
  assign unused_upper = ^{rdata_pool2, rdata_pool3, rdata_remain1};
  // verilator lint_on UNUSEDSIGNAL

  // Run status
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      compare_finish <= 1'b0;
      result_finish <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      compare_finish <= check_finish;
      result_finish <= compare_finish;
      done <= done || result_finish;
      fail <= |mem_fail;
    end
  end

endmodule
