// One slice of the queue manager: enqueue and dequeue pipelines on a two-cycle slot.
// The slot phase flop gives the memories to the enqueue pipeline in one cycle
// and to the dequeue pipeline in the next, and the walk after reset writes
// every queue's state and count before traffic starts. The memories sit
// behind their BIST collars, driven by the slice's own BIST engine.
module qm_slice
  import qm_pkg::*;
#(
  parameter int DESC_ENTRIES = 512
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic [2:0]  slice_id,
  input  logic        slot_phase,
  input  logic        enq_valid,
  output logic        enq_ready,
  input  logic [87:0] enq_data,
  output logic        rel_valid,
  output logic [23:0] rel_ptr,
  input  logic [3:0]  gnt_valid,
  input  logic [31:0] gnt_queue,
  output logic        gnt_credit,
  output logic        deq_valid,
  output logic [63:0] deq_desc,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        init_done,
  input  logic        bist_mode,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int DESC_W = $clog2(DESC_ENTRIES);
  localparam int POOL_BANKS = DESC_ENTRIES / 256;
  localparam int POOL_SLOTS = POOL_BANKS > 2 ? POOL_BANKS : 2;
  localparam int REMAIN_BANKS = (DESC_ENTRIES + 511) / 512;
  localparam int MEMS = (POOL_SLOTS > 2 || REMAIN_BANKS > 1) ? 13 : 10;

  // Slot phase and walk
  logic                         deq_turn;
  logic                         walk_running;
  logic [7:0]                   walk_index;
  logic                         run;

  // Enqueue side
  logic                         enq_state_read_valid;
  logic [7:0]                   enq_state_read_queue;
  logic [7:0]                   enq_state_view_queue;
  logic                         enq_state_write_valid;
  logic [7:0]                   enq_state_write_queue;
  queue_state_t                 enq_state_write;
  logic                         enq_link_write_valid;
  logic [NODE_W-1:0]            enq_link_write_node;
  logic [31:0]                  enq_link_write_data;
  logic                         enq_pool_write_valid;
  logic [DESC_W-1:0]            enq_pool_write_index;
  logic [63:0]                  enq_pool_write_data;
  logic                         enq_remain_read_valid;
  logic [DESC_W-4:0]            enq_remain_read_word;
  logic                         enq_remain_update_valid;
  logic                         enq_remain_update_set;
  logic [REMAIN_W-1:0]          enq_remain_update_value;
  logic [DESC_W-1:0]            enq_remain_update_desc;
  logic                         enq_desc_free_valid;
  logic [DESC_W-1:0]            enq_desc_free_index;
  logic [2:0]                   busy_valid;
  logic [2:0][DESC_W-1:0]       busy_desc;

  // Dequeue side
  logic                         deq_state_read_valid;
  logic [7:0]                   deq_state_read_queue;
  logic [7:0]                   deq_state_view_queue;
  logic                         deq_state_write_valid;
  logic [7:0]                   deq_state_write_queue;
  queue_state_t                 deq_state_write;
  logic                         deq_link_read_valid;
  logic [NODE_W-1:0]            deq_link_read_node;
  logic                         deq_pool_read_valid;
  logic [DESC_W-1:0]            deq_pool_read_index;
  logic                         deq_remain_read_valid;
  logic [DESC_W-4:0]            deq_remain_read_word;
  logic                         deq_remain_update_valid;
  logic [DESC_W-1:0]            deq_remain_update_desc;
  logic                         deq_desc_free_valid;
  logic [DESC_W-1:0]            deq_desc_free_index;
  logic                         grant_overflow;
  logic                         overflow_clear;

  // Shared state
  queue_state_t                 state_view;
  logic                         record_valid;
  logic [7:0]                   record_queue;
  logic [OCCUPANCY_W-1:0]       record_occupancy;
  logic [COPIES_W-1:0]          record_copies;
  logic                         remain_newest_one;

  // Free lists
  logic                         desc_ready_valid;
  logic [DESC_W-1:0]            desc_ready_index;
  logic                         desc_alloc;
  logic [DESC_W:0]              free_descs;
  logic                         node_ready_valid;
  logic [NODE_W-1:0]            node_ready_index;
  logic                         node_alloc;
  logic                         node_free_valid;
  logic [NODE_W-1:0]            node_free_index;
  logic [NODE_W:0]              free_nodes;

  // Tables and registers
  logic [7:0]                   profile_queue;
  logic [2:0]                   profile;
  logic [4:0]                   threshold_select;
  logic [20:0]                  threshold;
  logic                         threshold_write;
  logic                         profile_write;
  logic [7:0]                   table_index;
  logic [20:0]                  table_data;
  logic [20:0]                  read_threshold;
  logic [2:0]                   read_profile;
  logic                         refuse_all;
  logic                         count_read_request;
  logic [7:0]                   count_read_queue;
  logic                         count_read_dropped;
  logic                         count_read_taken;
  logic                         count_report_valid;
  logic [31:0]                  count_report_data;
  logic                         cause_threshold;
  logic                         cause_no_node;
  logic                         cause_no_desc;
  logic                         cause_empty;

  // Counts
  logic                         count_lookup_valid;
  logic [7:0]                   count_lookup_queue;
  logic                         count_capture_update;
  logic                         count_capture_report;
  logic [7:0]                   count_capture_queue;
  logic                         count_capture_accept;
  logic                         count_capture_dropped;

  // Memory functional ports
  logic [POOL_SLOTS-1:0]        pool_ce;
  logic                         pool_we;
  logic [7:0]                   pool_addr;
  logic [POOL_SLOTS-1:0][63:0]  pool_rdata;
  logic [3:0]                   link_ce;
  logic                         link_we;
  logic [7:0]                   link_addr;
  logic [3:0][31:0]             link_rdata;
  logic [1:0]                   state_ren;
  logic [6:0]                   state_raddr;
  logic [1:0]                   state_wen;
  logic [6:0]                   state_waddr;
  logic [1:0][63:0]             state_wdata;
  logic [63:0]                  state_wmask;
  logic [1:0][63:0]             state_rdata;
  logic [REMAIN_BANKS-1:0]      remain_ren;
  logic [5:0]                   remain_raddr;
  logic [REMAIN_BANKS-1:0]      remain_wen;
  logic [5:0]                   remain_waddr;
  logic [63:0]                  remain_wdata;
  logic [63:0]                  remain_wmask;
  logic [REMAIN_BANKS-1:0][63:0] remain_rdata;
  logic                         counts_ce;
  logic                         counts_we;
  logic [7:0]                   counts_addr;
  logic [63:0]                  counts_wdata;
  logic [63:0]                  counts_rdata;

  // BIST side
  logic                         bist_engine_done;
  logic                         bist_engine_fail;
  logic [MEMS-1:0]              mem_fail;
  logic [MEMS-1:0][7:0]         mem_fail_addr;
  logic [2:0][63:0]             upper_rdata;
  logic [1:0]                   bist_pool_ce;
  logic [1:0]                   bist_pool_we;
  logic [1:0][7:0]              bist_pool_addr;
  logic [1:0][63:0]             bist_pool_wdata;
  logic [3:0]                   bist_link_ce;
  logic [3:0]                   bist_link_we;
  logic [3:0][7:0]              bist_link_addr;
  logic [3:0][31:0]             bist_link_wdata;
  logic [1:0]                   bist_state_ren;
  logic [1:0][6:0]              bist_state_raddr;
  logic [1:0]                   bist_state_wen;
  logic [1:0][6:0]              bist_state_waddr;
  logic [1:0][63:0]             bist_state_wdata;
  logic [1:0][63:0]             bist_state_wmask;
  logic                         bist_remain_ren;
  logic [5:0]                   bist_remain_raddr;
  logic                         bist_remain_wen;
  logic [5:0]                   bist_remain_waddr;
  logic [63:0]                  bist_remain_wdata;
  logic [63:0]                  bist_remain_wmask;
  logic                         bist_counts_ce;
  logic                         bist_counts_we;
  logic [7:0]                   bist_counts_addr;
  logic [63:0]                  bist_counts_wdata;

  // Slot phase: odd slices start one cycle later
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      deq_turn <= slot_phase;
    end else begin
      deq_turn <= !deq_turn;
    end
  end

  // Initialization walk, held while the collars belong to BIST
  assign walk_running = !init_done && !bist_mode;
  assign run = init_done && !bist_mode;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      walk_index <= '0;
      init_done <= 1'b0;
    end else if (walk_running) begin
      walk_index <= walk_index + 1'b1;
      if (walk_index == 8'hff) begin
        init_done <= 1'b1;
      end
    end
  end

  // Pipelines
  qm_enqueue #(
    .DESC_ENTRIES (DESC_ENTRIES)
  ) u_enqueue (
    .clk                   (clk_core),
    .rst_n                 (rst_n),
    .deq_turn              (deq_turn),
    .run                   (run),
    .enq_valid             (enq_valid),
    .enq_ready             (enq_ready),
    .enq_data              (enq_data),
    .rel_valid             (rel_valid),
    .rel_ptr               (rel_ptr),
    .count_read_request    (count_read_request),
    .count_read_queue      (count_read_queue),
    .count_read_dropped    (count_read_dropped),
    .count_read_taken      (count_read_taken),
    .desc_ready_valid      (desc_ready_valid),
    .desc_ready_index      (desc_ready_index),
    .desc_alloc            (desc_alloc),
    .desc_free_valid       (enq_desc_free_valid),
    .desc_free_index       (enq_desc_free_index),
    .node_ready_valid      (node_ready_valid),
    .node_ready_index      (node_ready_index),
    .node_alloc            (node_alloc),
    .profile_queue         (profile_queue),
    .profile               (profile),
    .threshold_select      (threshold_select),
    .threshold             (threshold),
    .refuse_all            (refuse_all),
    .state_read_valid      (enq_state_read_valid),
    .state_read_queue      (enq_state_read_queue),
    .state_view_queue      (enq_state_view_queue),
    .state_view            (state_view),
    .state_write_valid     (enq_state_write_valid),
    .state_write_queue     (enq_state_write_queue),
    .state_write           (enq_state_write),
    .link_write_valid      (enq_link_write_valid),
    .link_write_node       (enq_link_write_node),
    .link_write_data       (enq_link_write_data),
    .pool_write_valid      (enq_pool_write_valid),
    .pool_write_index      (enq_pool_write_index),
    .pool_write_data       (enq_pool_write_data),
    .remain_read_valid     (enq_remain_read_valid),
    .remain_read_word      (enq_remain_read_word),
    .remain_update_valid   (enq_remain_update_valid),
    .remain_update_set     (enq_remain_update_set),
    .remain_update_value   (enq_remain_update_value),
    .remain_update_desc    (enq_remain_update_desc),
    .remain_newest_one     (remain_newest_one),
    .count_lookup_valid    (count_lookup_valid),
    .count_lookup_queue    (count_lookup_queue),
    .count_capture_update  (count_capture_update),
    .count_capture_report  (count_capture_report),
    .count_capture_queue   (count_capture_queue),
    .count_capture_accept  (count_capture_accept),
    .count_capture_dropped (count_capture_dropped),
    .cause_threshold       (cause_threshold),
    .cause_no_node         (cause_no_node),
    .cause_no_desc         (cause_no_desc),
    .cause_empty           (cause_empty),
    .busy_valid            (busy_valid),
    .busy_desc             (busy_desc)
  );

  qm_dequeue #(
    .DESC_ENTRIES (DESC_ENTRIES)
  ) u_dequeue (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .deq_turn            (deq_turn),
    .run                 (run),
    .slice_id            (slice_id),
    .gnt_valid           (gnt_valid),
    .gnt_queue           (gnt_queue),
    .gnt_credit          (gnt_credit),
    .grant_overflow      (grant_overflow),
    .overflow_clear      (overflow_clear),
    .state_read_valid    (deq_state_read_valid),
    .state_read_queue    (deq_state_read_queue),
    .state_view_queue    (deq_state_view_queue),
    .state_view          (state_view),
    .record_valid        (record_valid),
    .record_queue        (record_queue),
    .record_occupancy    (record_occupancy),
    .record_copies       (record_copies),
    .state_write_valid   (deq_state_write_valid),
    .state_write_queue   (deq_state_write_queue),
    .state_write         (deq_state_write),
    .link_read_valid     (deq_link_read_valid),
    .link_read_node      (deq_link_read_node),
    .link_rdata          (link_rdata),
    .pool_read_valid     (deq_pool_read_valid),
    .pool_read_index     (deq_pool_read_index),
    .pool_rdata          (pool_rdata[POOL_BANKS-1:0]),
    .remain_read_valid   (deq_remain_read_valid),
    .remain_read_word    (deq_remain_read_word),
    .remain_update_valid (deq_remain_update_valid),
    .remain_update_desc  (deq_remain_update_desc),
    .remain_newest_one   (remain_newest_one),
    .busy_valid          (busy_valid),
    .busy_desc           (busy_desc),
    .node_free_valid     (node_free_valid),
    .node_free_index     (node_free_index),
    .desc_free_valid     (deq_desc_free_valid),
    .desc_free_index     (deq_desc_free_index),
    .deq_valid           (deq_valid),
    .deq_desc            (deq_desc)
  );

  // Queue state, remaining copies and counts
  qm_queue_state u_queue_state (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .deq_turn        (deq_turn),
    .walk_write      (walk_running && !walk_index[7]),
    .walk_index      (walk_index[6:0]),
    .enq_read_valid  (enq_state_read_valid),
    .enq_read_queue  (enq_state_read_queue),
    .deq_read_valid  (deq_state_read_valid),
    .deq_read_queue  (deq_state_read_queue),
    .enq_view_queue  (enq_state_view_queue),
    .deq_view_queue  (deq_state_view_queue),
    .view            (state_view),
    .enq_write_valid (enq_state_write_valid),
    .enq_write_queue (enq_state_write_queue),
    .enq_write_state (enq_state_write),
    .deq_write_valid (deq_state_write_valid),
    .deq_write_queue (deq_state_write_queue),
    .deq_write_state (deq_state_write),
    .record_valid    (record_valid),
    .record_queue    (record_queue),
    .record_occupancy (record_occupancy),
    .record_copies   (record_copies),
    .bank_ren        (state_ren),
    .bank_raddr      (state_raddr),
    .bank_wen        (state_wen),
    .bank_waddr      (state_waddr),
    .bank_wdata      (state_wdata),
    .bank_wmask      (state_wmask),
    .bank_rdata      (state_rdata)
  );

  qm_remain_count #(
    .DESC_ENTRIES (DESC_ENTRIES)
  ) u_remain_count (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .deq_turn            (deq_turn),
    .enq_read_valid      (enq_remain_read_valid),
    .enq_read_word       (enq_remain_read_word),
    .deq_read_valid      (deq_remain_read_valid),
    .deq_read_word       (deq_remain_read_word),
    .enq_update_valid    (enq_remain_update_valid),
    .enq_update_set      (enq_remain_update_set),
    .enq_update_value    (enq_remain_update_value),
    .enq_update_desc     (enq_remain_update_desc),
    .deq_update_valid    (deq_remain_update_valid),
    .deq_update_desc     (deq_remain_update_desc),
    .newest_one          (remain_newest_one),
    .bank_ren            (remain_ren),
    .bank_raddr          (remain_raddr),
    .bank_wen            (remain_wen),
    .bank_waddr          (remain_waddr),
    .bank_wdata          (remain_wdata),
    .bank_wmask          (remain_wmask),
    .bank_rdata          (remain_rdata)
  );

  qm_queue_counts u_queue_counts (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .deq_turn        (deq_turn),
    .walk_write      (walk_running),
    .walk_index      (walk_index),
    .lookup_valid    (count_lookup_valid),
    .lookup_queue    (count_lookup_queue),
    .capture_update  (count_capture_update),
    .capture_report  (count_capture_report),
    .capture_queue   (count_capture_queue),
    .capture_accept  (count_capture_accept),
    .capture_dropped (count_capture_dropped),
    .report_valid    (count_report_valid),
    .report_data     (count_report_data),
    .mem_ce          (counts_ce),
    .mem_we          (counts_we),
    .mem_addr        (counts_addr),
    .mem_wdata       (counts_wdata),
    .mem_rdata       (counts_rdata)
  );

  // Free lists
  qm_free_list #(
    .ENTRIES  (DESC_ENTRIES),
    .RESERVED (0)
  ) u_desc_free (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .alloc       (desc_alloc),
    .free_valid  (enq_desc_free_valid || deq_desc_free_valid),
    .free_index  (deq_turn ? deq_desc_free_index : enq_desc_free_index),
    .ready_valid (desc_ready_valid),
    .ready_index (desc_ready_index),
    .free_count  (free_descs)
  );

  qm_free_list #(
    .ENTRIES  (NODES),
    .RESERVED (QUEUES)
  ) u_node_free (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .alloc       (node_alloc),
    .free_valid  (node_free_valid),
    .free_index  (node_free_index),
    .ready_valid (node_ready_valid),
    .ready_index (node_ready_index),
    .free_count  (free_nodes)
  );

  // Admission tables and registers
  qm_admission_tables u_admission_tables (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_mode        (scan_mode),
    .threshold_write  (threshold_write),
    .profile_write    (profile_write),
    .write_index      (table_index),
    .write_data       (table_data),
    .lookup_queue     (profile_queue),
    .lookup_profile   (profile),
    .threshold_select (threshold_select),
    .threshold        (threshold),
    .read_index       (table_index),
    .read_threshold   (read_threshold),
    .read_profile     (read_profile)
  );

  qm_slice_registers #(
    .DESC_ENTRIES (DESC_ENTRIES),
    .MEMS         (MEMS)
  ) u_registers (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .deq_turn           (deq_turn),
    .walk_running       (walk_running),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .threshold_write    (threshold_write),
    .profile_write      (profile_write),
    .table_index        (table_index),
    .table_data         (table_data),
    .read_threshold     (read_threshold),
    .read_profile       (read_profile),
    .refuse_all         (refuse_all),
    .overflow_clear     (overflow_clear),
    .count_read_request (count_read_request),
    .count_read_queue   (count_read_queue),
    .count_read_dropped (count_read_dropped),
    .count_read_taken   (count_read_taken),
    .count_report_valid (count_report_valid),
    .count_report_data  (count_report_data),
    .init_done          (init_done),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .grant_overflow     (grant_overflow),
    .free_descs         (free_descs),
    .free_nodes         (free_nodes),
    .cause_threshold    (cause_threshold),
    .cause_no_node      (cause_no_node),
    .cause_no_desc      (cause_no_desc),
    .cause_empty        (cause_empty),
    .mem_fail           (mem_fail),
    .mem_fail_addr      (mem_fail_addr)
  );

  // Pool banks on the descriptor index's upper bits
  always_comb begin
    for (int b = 0; b < POOL_SLOTS; b++) begin
      if (deq_turn) begin
        pool_ce[b] = deq_pool_read_valid && (int'(deq_pool_read_index) >> 8) == b;
      end else begin
        pool_ce[b] = enq_pool_write_valid && (int'(enq_pool_write_index) >> 8) == b;
      end
    end
  end

  assign pool_we = !deq_turn;
  assign pool_addr = deq_turn ? deq_pool_read_index[7:0] : enq_pool_write_index[7:0];

  // Link banks on the node's upper bits
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (deq_turn) begin
        link_ce[b] = deq_link_read_valid && deq_link_read_node[NODE_W-1:8] == 2'(b);
      end else begin
        link_ce[b] = enq_link_write_valid && enq_link_write_node[NODE_W-1:8] == 2'(b);
      end
    end
  end

  assign link_we = !deq_turn;
  assign link_addr = deq_turn ? deq_link_read_node[7:0] : enq_link_write_node[7:0];

  // Memories, in BIST result order
  qm_sram_256x64 u_pool0 (
    .clk        (clk_core),
    .bist_mode  (bist_mode),
    .ce         (pool_ce[0]),
    .we         (pool_we),
    .addr       (pool_addr),
    .wdata      (enq_pool_write_data),
    .bist_ce    (bist_pool_ce[0]),
    .bist_we    (bist_pool_we[0]),
    .bist_addr  (bist_pool_addr[0]),
    .bist_wdata (bist_pool_wdata[0]),
    .rdata_q    (pool_rdata[0])
  );

  qm_sram_256x64 u_pool1 (
    .clk        (clk_core),
    .bist_mode  (bist_mode),
    .ce         (pool_ce[1]),
    .we         (pool_we),
    .addr       (pool_addr),
    .wdata      (enq_pool_write_data),
    .bist_ce    (bist_pool_ce[1]),
    .bist_we    (bist_pool_we[1]),
    .bist_addr  (bist_pool_addr[1]),
    .bist_wdata (bist_pool_wdata[1]),
    .rdata_q    (pool_rdata[1])
  );

  qm_sram_256x32 u_link0 (
    .clk        (clk_core),
    .bist_mode  (bist_mode),
    .ce         (link_ce[0]),
    .we         (link_we),
    .addr       (link_addr),
    .wdata      (enq_link_write_data),
    .bist_ce    (bist_link_ce[0]),
    .bist_we    (bist_link_we[0]),
    .bist_addr  (bist_link_addr[0]),
    .bist_wdata (bist_link_wdata[0]),
    .rdata_q    (link_rdata[0])
  );

  qm_sram_256x32 u_link1 (
    .clk        (clk_core),
    .bist_mode  (bist_mode),
    .ce         (link_ce[1]),
    .we         (link_we),
    .addr       (link_addr),
    .wdata      (enq_link_write_data),
    .bist_ce    (bist_link_ce[1]),
    .bist_we    (bist_link_we[1]),
    .bist_addr  (bist_link_addr[1]),
    .bist_wdata (bist_link_wdata[1]),
    .rdata_q    (link_rdata[1])
  );

  qm_sram_256x32 u_link2 (
    .clk        (clk_core),
    .bist_mode  (bist_mode),
    .ce         (link_ce[2]),
    .we         (link_we),
    .addr       (link_addr),
    .wdata      (enq_link_write_data),
    .bist_ce    (bist_link_ce[2]),
    .bist_we    (bist_link_we[2]),
    .bist_addr  (bist_link_addr[2]),
    .bist_wdata (bist_link_wdata[2]),
    .rdata_q    (link_rdata[2])
  );

  qm_sram_256x32 u_link3 (
    .clk        (clk_core),
    .bist_mode  (bist_mode),
    .ce         (link_ce[3]),
    .we         (link_we),
    .addr       (link_addr),
    .wdata      (enq_link_write_data),
    .bist_ce    (bist_link_ce[3]),
    .bist_we    (bist_link_we[3]),
    .bist_addr  (bist_link_addr[3]),
    .bist_wdata (bist_link_wdata[3]),
    .rdata_q    (link_rdata[3])
  );

  qm_regfile_128x64 u_qstate0 (
    .clk        (clk_core),
    .bist_mode  (bist_mode),
    .ren        (state_ren[0]),
    .raddr      (state_raddr),
    .wen        (state_wen[0]),
    .waddr      (state_waddr),
    .wdata      (state_wdata[0]),
    .wmask      (state_wmask),
    .bist_ren   (bist_state_ren[0]),
    .bist_raddr (bist_state_raddr[0]),
    .bist_wen   (bist_state_wen[0]),
    .bist_waddr (bist_state_waddr[0]),
    .bist_wdata (bist_state_wdata[0]),
    .bist_wmask (bist_state_wmask[0]),
    .rdata_q    (state_rdata[0])
  );

  qm_regfile_128x64 u_qstate1 (
    .clk        (clk_core),
    .bist_mode  (bist_mode),
    .ren        (state_ren[1]),
    .raddr      (state_raddr),
    .wen        (state_wen[1]),
    .waddr      (state_waddr),
    .wdata      (state_wdata[1]),
    .wmask      (state_wmask),
    .bist_ren   (bist_state_ren[1]),
    .bist_raddr (bist_state_raddr[1]),
    .bist_wen   (bist_state_wen[1]),
    .bist_waddr (bist_state_waddr[1]),
    .bist_wdata (bist_state_wdata[1]),
    .bist_wmask (bist_state_wmask[1]),
    .rdata_q    (state_rdata[1])
  );

  qm_regfile_64x64 u_remain (
    .clk        (clk_core),
    .bist_mode  (bist_mode),
    .ren        (remain_ren[0]),
    .raddr      (remain_raddr),
    .wen        (remain_wen[0]),
    .waddr      (remain_waddr),
    .wdata      (remain_wdata),
    .wmask      (remain_wmask),
    .bist_ren   (bist_remain_ren),
    .bist_raddr (bist_remain_raddr),
    .bist_wen   (bist_remain_wen),
    .bist_waddr (bist_remain_waddr),
    .bist_wdata (bist_remain_wdata),
    .bist_wmask (bist_remain_wmask),
    .rdata_q    (remain_rdata[0])
  );

  qm_sram_256x64 u_counts (
    .clk        (clk_core),
    .bist_mode  (bist_mode),
    .ce         (counts_ce),
    .we         (counts_we),
    .addr       (counts_addr),
    .wdata      (counts_wdata),
    .bist_ce    (bist_counts_ce),
    .bist_we    (bist_counts_we),
    .bist_addr  (bist_counts_addr),
    .bist_wdata (bist_counts_wdata),
    .rdata_q    (counts_rdata)
  );

  // Upper banks above 512 descriptors, on the BIST commands of pool0 and remain
  if (POOL_BANKS > 2) begin : g_pool2
    qm_sram_256x64 u_pool2 (
      .clk        (clk_core),
      .bist_mode  (bist_mode),
      .ce         (pool_ce[2]),
      .we         (pool_we),
      .addr       (pool_addr),
      .wdata      (enq_pool_write_data),
      .bist_ce    (bist_pool_ce[0]),
      .bist_we    (bist_pool_we[0]),
      .bist_addr  (bist_pool_addr[0]),
      .bist_wdata (bist_pool_wdata[0]),
      .rdata_q    (pool_rdata[2])
    );
    assign upper_rdata[0] = pool_rdata[2];
  end else begin : g_no_pool2
    assign upper_rdata[0] = '0;
  end

  if (POOL_BANKS > 3) begin : g_pool3
    qm_sram_256x64 u_pool3 (
      .clk        (clk_core),
      .bist_mode  (bist_mode),
      .ce         (pool_ce[3]),
      .we         (pool_we),
      .addr       (pool_addr),
      .wdata      (enq_pool_write_data),
      .bist_ce    (bist_pool_ce[0]),
      .bist_we    (bist_pool_we[0]),
      .bist_addr  (bist_pool_addr[0]),
      .bist_wdata (bist_pool_wdata[0]),
      .rdata_q    (pool_rdata[3])
    );
    assign upper_rdata[1] = pool_rdata[3];
  end else begin : g_no_pool3
    assign upper_rdata[1] = '0;
  end

  if (REMAIN_BANKS > 1) begin : g_remain1
    qm_regfile_64x64 u_remain1 (
      .clk        (clk_core),
      .bist_mode  (bist_mode),
      .ren        (remain_ren[1]),
      .raddr      (remain_raddr),
      .wen        (remain_wen[1]),
      .waddr      (remain_waddr),
      .wdata      (remain_wdata),
      .wmask      (remain_wmask),
      .bist_ren   (bist_remain_ren),
      .bist_raddr (bist_remain_raddr),
      .bist_wen   (bist_remain_wen),
      .bist_waddr (bist_remain_waddr),
      .bist_wdata (bist_remain_wdata),
      .bist_wmask (bist_remain_wmask),
      .rdata_q    (remain_rdata[1])
    );
    assign upper_rdata[2] = remain_rdata[1];
  end else begin : g_no_remain1
    assign upper_rdata[2] = '0;
  end

  // BIST engine
  qm_bist #(
    .POOL_BANKS   (POOL_SLOTS),
    .REMAIN_BANKS (REMAIN_BANKS)
  ) u_bist (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .bist_mode          (bist_mode),
    .start              (bist_start),
    .done               (bist_engine_done),
    .fail               (bist_engine_fail),
    .mem_fail           (mem_fail),
    .mem_fail_addr      (mem_fail_addr),
    .bist_pool0_ce      (bist_pool_ce[0]),
    .bist_pool0_we      (bist_pool_we[0]),
    .bist_pool0_addr    (bist_pool_addr[0]),
    .bist_pool0_wdata   (bist_pool_wdata[0]),
    .rdata_pool0        (pool_rdata[0]),
    .bist_pool1_ce      (bist_pool_ce[1]),
    .bist_pool1_we      (bist_pool_we[1]),
    .bist_pool1_addr    (bist_pool_addr[1]),
    .bist_pool1_wdata   (bist_pool_wdata[1]),
    .rdata_pool1        (pool_rdata[1]),
    .bist_link0_ce      (bist_link_ce[0]),
    .bist_link0_we      (bist_link_we[0]),
    .bist_link0_addr    (bist_link_addr[0]),
    .bist_link0_wdata   (bist_link_wdata[0]),
    .rdata_link0        (link_rdata[0]),
    .bist_link1_ce      (bist_link_ce[1]),
    .bist_link1_we      (bist_link_we[1]),
    .bist_link1_addr    (bist_link_addr[1]),
    .bist_link1_wdata   (bist_link_wdata[1]),
    .rdata_link1        (link_rdata[1]),
    .bist_link2_ce      (bist_link_ce[2]),
    .bist_link2_we      (bist_link_we[2]),
    .bist_link2_addr    (bist_link_addr[2]),
    .bist_link2_wdata   (bist_link_wdata[2]),
    .rdata_link2        (link_rdata[2]),
    .bist_link3_ce      (bist_link_ce[3]),
    .bist_link3_we      (bist_link_we[3]),
    .bist_link3_addr    (bist_link_addr[3]),
    .bist_link3_wdata   (bist_link_wdata[3]),
    .rdata_link3        (link_rdata[3]),
    .bist_counts_ce     (bist_counts_ce),
    .bist_counts_we     (bist_counts_we),
    .bist_counts_addr   (bist_counts_addr),
    .bist_counts_wdata  (bist_counts_wdata),
    .rdata_counts       (counts_rdata),
    .bist_qstate0_ren   (bist_state_ren[0]),
    .bist_qstate0_raddr (bist_state_raddr[0]),
    .bist_qstate0_wen   (bist_state_wen[0]),
    .bist_qstate0_waddr (bist_state_waddr[0]),
    .bist_qstate0_wdata (bist_state_wdata[0]),
    .bist_qstate0_wmask (bist_state_wmask[0]),
    .rdata_qstate0      (state_rdata[0]),
    .bist_qstate1_ren   (bist_state_ren[1]),
    .bist_qstate1_raddr (bist_state_raddr[1]),
    .bist_qstate1_wen   (bist_state_wen[1]),
    .bist_qstate1_waddr (bist_state_waddr[1]),
    .bist_qstate1_wdata (bist_state_wdata[1]),
    .bist_qstate1_wmask (bist_state_wmask[1]),
    .rdata_qstate1      (state_rdata[1]),
    .bist_remain_ren    (bist_remain_ren),
    .bist_remain_raddr  (bist_remain_raddr),
    .bist_remain_wen    (bist_remain_wen),
    .bist_remain_waddr  (bist_remain_waddr),
    .bist_remain_wdata  (bist_remain_wdata),
    .bist_remain_wmask  (bist_remain_wmask),
    .rdata_remain       (remain_rdata[0]),
    .rdata_pool2        (upper_rdata[0]),
    .rdata_pool3        (upper_rdata[1]),
    .rdata_remain1      (upper_rdata[2])
  );

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_done <= bist_engine_done;
      bist_fail <= bist_engine_fail;
    end
  end

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
