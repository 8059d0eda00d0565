// Moguer-QM top: eight queue slices on a spine that steers grants, merges
// descriptor lanes, bridges the register port into clk_core, distributes the
// core reset and collects BIST results. Spine flops sit at the ends of the
// long runs, grants and credits at the south end, register and test at the north.
module qm_top (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        s0_enq_valid,
  output logic        s0_enq_ready,
  input  logic [87:0] s0_enq_data,
  output logic        s0_rel_valid,
  output logic [23:0] s0_rel_ptr,
  input  logic        s1_enq_valid,
  output logic        s1_enq_ready,
  input  logic [87:0] s1_enq_data,
  output logic        s1_rel_valid,
  output logic [23:0] s1_rel_ptr,
  input  logic        s2_enq_valid,
  output logic        s2_enq_ready,
  input  logic [87:0] s2_enq_data,
  output logic        s2_rel_valid,
  output logic [23:0] s2_rel_ptr,
  input  logic        s3_enq_valid,
  output logic        s3_enq_ready,
  input  logic [87:0] s3_enq_data,
  output logic        s3_rel_valid,
  output logic [23:0] s3_rel_ptr,
  input  logic        s4_enq_valid,
  output logic        s4_enq_ready,
  input  logic [87:0] s4_enq_data,
  output logic        s4_rel_valid,
  output logic [23:0] s4_rel_ptr,
  input  logic        s5_enq_valid,
  output logic        s5_enq_ready,
  input  logic [87:0] s5_enq_data,
  output logic        s5_rel_valid,
  output logic [23:0] s5_rel_ptr,
  input  logic        s6_enq_valid,
  output logic        s6_enq_ready,
  input  logic [87:0] s6_enq_data,
  output logic        s6_rel_valid,
  output logic [23:0] s6_rel_ptr,
  input  logic        s7_enq_valid,
  output logic        s7_enq_ready,
  input  logic [87:0] s7_enq_data,
  output logic        s7_rel_valid,
  output logic [23:0] s7_rel_ptr,
  input  logic        gnt0_valid,
  input  logic [2:0]  gnt0_slice,
  input  logic [7:0]  gnt0_queue,
  input  logic        gnt1_valid,
  input  logic [2:0]  gnt1_slice,
  input  logic [7:0]  gnt1_queue,
  input  logic        gnt2_valid,
  input  logic [2:0]  gnt2_slice,
  input  logic [7:0]  gnt2_queue,
  input  logic        gnt3_valid,
  input  logic [2:0]  gnt3_slice,
  input  logic [7:0]  gnt3_queue,
  output logic [7:0]  gnt_credit,
  output logic        deq0_valid,
  output logic [63:0] deq0_desc,
  output logic        deq1_valid,
  output logic [63:0] deq1_desc,
  output logic        deq2_valid,
  output logic [63:0] deq2_desc,
  output logic        deq3_valid,
  output logic [63:0] deq3_desc,
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic        scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [67:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [67:0] scan_out,
  input  logic        bist_mode,
  output logic        bist_done,
  output logic        bist_fail
);

  logic             south_rst_n;
  logic             north_rst_n;
  logic [3:0]       row_rst_n;
  logic             reg_rst_n;

  logic [7:0][3:0]  slice_gnt_valid;
  logic [31:0]      slice_gnt_queue;
  logic [7:0]       slice_credit;
  logic             credit_enable;
  logic [7:0]       slice_deq_valid;
  logic [7:0][63:0] slice_deq_desc;

  logic             core_req;
  logic             core_write;
  logic [15:0]      core_addr;
  logic [31:0]      core_wdata;
  logic             core_busy;
  logic             core_done;
  logic [31:0]      core_rdata;

  logic             spine_write;
  logic [11:0]      spine_addr;
  logic [31:0]      spine_wdata;
  logic [31:0]      spine_rdata;
  logic [7:0]       bus_req;
  logic             bus_write;
  logic [11:0]      bus_addr;
  logic [31:0]      bus_wdata;
  logic [7:0]       bus_ack;
  logic [7:0][31:0] bus_rdata;

  logic [7:0]       slice_init_done;
  logic             bist_start;
  logic [7:0]       slice_bist_done;
  logic [7:0]       slice_bist_fail;

  // Resets
  qm_reset_tree u_core_reset (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .scan_mode     (scan_mode),
    .south_rst_n   (south_rst_n),
    .north_rst_n   (north_rst_n),
    .row_rst_n     (row_rst_n),
    .credit_enable (credit_enable)
  );

  qm_reset_sync u_reg_reset (
    .clk         (clk_reg),
    .rst_async_n (rst_reg_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (reg_rst_n),
    .rst_seen_n  ()
  );

  // Grants and credits
  qm_grant_steer u_grant_steer (
    .clk_core        (clk_core),
    .rst_n           (south_rst_n),
    .gnt_valid       ({gnt3_valid, gnt2_valid, gnt1_valid, gnt0_valid}),
    .gnt_slice       ({gnt3_slice, gnt2_slice, gnt1_slice, gnt0_slice}),
    .gnt_queue       ({gnt3_queue, gnt2_queue, gnt1_queue, gnt0_queue}),
    .slice_gnt_valid (slice_gnt_valid),
    .slice_gnt_queue (slice_gnt_queue),
    .slice_credit    (slice_credit),
    .credit_enable   (credit_enable),
    .gnt_credit      (gnt_credit)
  );

  // Descriptor lanes
  qm_lane_merge u_lane0 (
    .clk_core   (clk_core),
    .rst_n      (south_rst_n),
    .even_valid (slice_deq_valid[0]),
    .even_desc  (slice_deq_desc[0]),
    .odd_valid  (slice_deq_valid[1]),
    .odd_desc   (slice_deq_desc[1]),
    .lane_valid (deq0_valid),
    .lane_desc  (deq0_desc)
  );

  qm_lane_merge u_lane1 (
    .clk_core   (clk_core),
    .rst_n      (south_rst_n),
    .even_valid (slice_deq_valid[2]),
    .even_desc  (slice_deq_desc[2]),
    .odd_valid  (slice_deq_valid[3]),
    .odd_desc   (slice_deq_desc[3]),
    .lane_valid (deq1_valid),
    .lane_desc  (deq1_desc)
  );

  qm_lane_merge u_lane2 (
    .clk_core   (clk_core),
    .rst_n      (south_rst_n),
    .even_valid (slice_deq_valid[4]),
    .even_desc  (slice_deq_desc[4]),
    .odd_valid  (slice_deq_valid[5]),
    .odd_desc   (slice_deq_desc[5]),
    .lane_valid (deq2_valid),
    .lane_desc  (deq2_desc)
  );

  qm_lane_merge u_lane3 (
    .clk_core   (clk_core),
    .rst_n      (south_rst_n),
    .even_valid (slice_deq_valid[6]),
    .even_desc  (slice_deq_desc[6]),
    .odd_valid  (slice_deq_valid[7]),
    .odd_desc   (slice_deq_desc[7]),
    .lane_valid (deq3_valid),
    .lane_desc  (deq3_desc)
  );

  // Register port
  qm_reg_port u_reg_port (
    .clk_reg    (clk_reg),
    .rst_n      (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .core_req   (core_req),
    .core_write (core_write),
    .core_addr  (core_addr),
    .core_wdata (core_wdata),
    .core_busy  (core_busy),
    .core_done  (core_done),
    .core_rdata (core_rdata)
  );

  qm_reg_master u_reg_master (
    .clk_core    (clk_core),
    .rst_n       (north_rst_n),
    .port_req    (core_req),
    .port_write  (core_write),
    .port_addr   (core_addr),
    .port_wdata  (core_wdata),
    .port_busy   (core_busy),
    .port_done   (core_done),
    .port_rdata  (core_rdata),
    .spine_write (spine_write),
    .spine_addr  (spine_addr),
    .spine_wdata (spine_wdata),
    .spine_rdata (spine_rdata),
    .bus_req     (bus_req),
    .bus_write   (bus_write),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .bus_ack     (bus_ack),
    .bus_rdata   (bus_rdata)
  );

  qm_spine_regs u_spine_regs (
    .clk_core        (clk_core),
    .rst_n           (north_rst_n),
    .bist_mode       (bist_mode),
    .write           (spine_write),
    .addr            (spine_addr),
    .wdata           (spine_wdata),
    .rdata           (spine_rdata),
    .slice_init_done (slice_init_done),
    .slice_bist_done (slice_bist_done),
    .slice_bist_fail (slice_bist_fail),
    .bist_start      (bist_start),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

  // Top scan chains
  // Bits 64 to 67 are connected when the top chains are stitched after
  // placement, so their inputs are unread here.
  assign scan_out[67:64] = 4'd0;

  // Slices

  qm_slice u_slice0 (
    .clk_core   (clk_core),
    .rst_n      (row_rst_n[0]),
    .slice_id   (3'd0),
    .slot_phase (1'b0),
    .enq_valid  (s0_enq_valid),
    .enq_ready  (s0_enq_ready),
    .enq_data   (s0_enq_data),
    .rel_valid  (s0_rel_valid),
    .rel_ptr    (s0_rel_ptr),
    .gnt_valid  (slice_gnt_valid[0]),
    .gnt_queue  (slice_gnt_queue),
    .gnt_credit (slice_credit[0]),
    .deq_valid  (slice_deq_valid[0]),
    .deq_desc   (slice_deq_desc[0]),
    .reg_req    (bus_req[0]),
    .reg_write  (bus_write),
    .reg_addr   (bus_addr),
    .reg_wdata  (bus_wdata),
    .reg_ack    (bus_ack[0]),
    .reg_rdata  (bus_rdata[0]),
    .init_done  (slice_init_done[0]),
    .bist_mode  (bist_mode),
    .bist_start (bist_start),
    .bist_done  (slice_bist_done[0]),
    .bist_fail  (slice_bist_fail[0]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[7:0]),
    .scan_out   (scan_out[7:0])
  );

  qm_slice u_slice1 (
    .clk_core   (clk_core),
    .rst_n      (row_rst_n[0]),
    .slice_id   (3'd1),
    .slot_phase (1'b1),
    .enq_valid  (s1_enq_valid),
    .enq_ready  (s1_enq_ready),
    .enq_data   (s1_enq_data),
    .rel_valid  (s1_rel_valid),
    .rel_ptr    (s1_rel_ptr),
    .gnt_valid  (slice_gnt_valid[1]),
    .gnt_queue  (slice_gnt_queue),
    .gnt_credit (slice_credit[1]),
    .deq_valid  (slice_deq_valid[1]),
    .deq_desc   (slice_deq_desc[1]),
    .reg_req    (bus_req[1]),
    .reg_write  (bus_write),
    .reg_addr   (bus_addr),
    .reg_wdata  (bus_wdata),
    .reg_ack    (bus_ack[1]),
    .reg_rdata  (bus_rdata[1]),
    .init_done  (slice_init_done[1]),
    .bist_mode  (bist_mode),
    .bist_start (bist_start),
    .bist_done  (slice_bist_done[1]),
    .bist_fail  (slice_bist_fail[1]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[15:8]),
    .scan_out   (scan_out[15:8])
  );

  qm_slice u_slice2 (
    .clk_core   (clk_core),
    .rst_n      (row_rst_n[1]),
    .slice_id   (3'd2),
    .slot_phase (1'b0),
    .enq_valid  (s2_enq_valid),
    .enq_ready  (s2_enq_ready),
    .enq_data   (s2_enq_data),
    .rel_valid  (s2_rel_valid),
    .rel_ptr    (s2_rel_ptr),
    .gnt_valid  (slice_gnt_valid[2]),
    .gnt_queue  (slice_gnt_queue),
    .gnt_credit (slice_credit[2]),
    .deq_valid  (slice_deq_valid[2]),
    .deq_desc   (slice_deq_desc[2]),
    .reg_req    (bus_req[2]),
    .reg_write  (bus_write),
    .reg_addr   (bus_addr),
    .reg_wdata  (bus_wdata),
    .reg_ack    (bus_ack[2]),
    .reg_rdata  (bus_rdata[2]),
    .init_done  (slice_init_done[2]),
    .bist_mode  (bist_mode),
    .bist_start (bist_start),
    .bist_done  (slice_bist_done[2]),
    .bist_fail  (slice_bist_fail[2]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[23:16]),
    .scan_out   (scan_out[23:16])
  );

  qm_slice u_slice3 (
    .clk_core   (clk_core),
    .rst_n      (row_rst_n[1]),
    .slice_id   (3'd3),
    .slot_phase (1'b1),
    .enq_valid  (s3_enq_valid),
    .enq_ready  (s3_enq_ready),
    .enq_data   (s3_enq_data),
    .rel_valid  (s3_rel_valid),
    .rel_ptr    (s3_rel_ptr),
    .gnt_valid  (slice_gnt_valid[3]),
    .gnt_queue  (slice_gnt_queue),
    .gnt_credit (slice_credit[3]),
    .deq_valid  (slice_deq_valid[3]),
    .deq_desc   (slice_deq_desc[3]),
    .reg_req    (bus_req[3]),
    .reg_write  (bus_write),
    .reg_addr   (bus_addr),
    .reg_wdata  (bus_wdata),
    .reg_ack    (bus_ack[3]),
    .reg_rdata  (bus_rdata[3]),
    .init_done  (slice_init_done[3]),
    .bist_mode  (bist_mode),
    .bist_start (bist_start),
    .bist_done  (slice_bist_done[3]),
    .bist_fail  (slice_bist_fail[3]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[31:24]),
    .scan_out   (scan_out[31:24])
  );

  qm_slice u_slice4 (
    .clk_core   (clk_core),
    .rst_n      (row_rst_n[2]),
    .slice_id   (3'd4),
    .slot_phase (1'b0),
    .enq_valid  (s4_enq_valid),
    .enq_ready  (s4_enq_ready),
    .enq_data   (s4_enq_data),
    .rel_valid  (s4_rel_valid),
    .rel_ptr    (s4_rel_ptr),
    .gnt_valid  (slice_gnt_valid[4]),
    .gnt_queue  (slice_gnt_queue),
    .gnt_credit (slice_credit[4]),
    .deq_valid  (slice_deq_valid[4]),
    .deq_desc   (slice_deq_desc[4]),
    .reg_req    (bus_req[4]),
    .reg_write  (bus_write),
    .reg_addr   (bus_addr),
    .reg_wdata  (bus_wdata),
    .reg_ack    (bus_ack[4]),
    .reg_rdata  (bus_rdata[4]),
    .init_done  (slice_init_done[4]),
    .bist_mode  (bist_mode),
    .bist_start (bist_start),
    .bist_done  (slice_bist_done[4]),
    .bist_fail  (slice_bist_fail[4]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[39:32]),
    .scan_out   (scan_out[39:32])
  );

  qm_slice u_slice5 (
    .clk_core   (clk_core),
    .rst_n      (row_rst_n[2]),
    .slice_id   (3'd5),
    .slot_phase (1'b1),
    .enq_valid  (s5_enq_valid),
    .enq_ready  (s5_enq_ready),
    .enq_data   (s5_enq_data),
    .rel_valid  (s5_rel_valid),
    .rel_ptr    (s5_rel_ptr),
    .gnt_valid  (slice_gnt_valid[5]),
    .gnt_queue  (slice_gnt_queue),
    .gnt_credit (slice_credit[5]),
    .deq_valid  (slice_deq_valid[5]),
    .deq_desc   (slice_deq_desc[5]),
    .reg_req    (bus_req[5]),
    .reg_write  (bus_write),
    .reg_addr   (bus_addr),
    .reg_wdata  (bus_wdata),
    .reg_ack    (bus_ack[5]),
    .reg_rdata  (bus_rdata[5]),
    .init_done  (slice_init_done[5]),
    .bist_mode  (bist_mode),
    .bist_start (bist_start),
    .bist_done  (slice_bist_done[5]),
    .bist_fail  (slice_bist_fail[5]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[47:40]),
    .scan_out   (scan_out[47:40])
  );

  qm_slice u_slice6 (
    .clk_core   (clk_core),
    .rst_n      (row_rst_n[3]),
    .slice_id   (3'd6),
    .slot_phase (1'b0),
    .enq_valid  (s6_enq_valid),
    .enq_ready  (s6_enq_ready),
    .enq_data   (s6_enq_data),
    .rel_valid  (s6_rel_valid),
    .rel_ptr    (s6_rel_ptr),
    .gnt_valid  (slice_gnt_valid[6]),
    .gnt_queue  (slice_gnt_queue),
    .gnt_credit (slice_credit[6]),
    .deq_valid  (slice_deq_valid[6]),
    .deq_desc   (slice_deq_desc[6]),
    .reg_req    (bus_req[6]),
    .reg_write  (bus_write),
    .reg_addr   (bus_addr),
    .reg_wdata  (bus_wdata),
    .reg_ack    (bus_ack[6]),
    .reg_rdata  (bus_rdata[6]),
    .init_done  (slice_init_done[6]),
    .bist_mode  (bist_mode),
    .bist_start (bist_start),
    .bist_done  (slice_bist_done[6]),
    .bist_fail  (slice_bist_fail[6]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[55:48]),
    .scan_out   (scan_out[55:48])
  );

  qm_slice u_slice7 (
    .clk_core   (clk_core),
    .rst_n      (row_rst_n[3]),
    .slice_id   (3'd7),
    .slot_phase (1'b1),
    .enq_valid  (s7_enq_valid),
    .enq_ready  (s7_enq_ready),
    .enq_data   (s7_enq_data),
    .rel_valid  (s7_rel_valid),
    .rel_ptr    (s7_rel_ptr),
    .gnt_valid  (slice_gnt_valid[7]),
    .gnt_queue  (slice_gnt_queue),
    .gnt_credit (slice_credit[7]),
    .deq_valid  (slice_deq_valid[7]),
    .deq_desc   (slice_deq_desc[7]),
    .reg_req    (bus_req[7]),
    .reg_write  (bus_write),
    .reg_addr   (bus_addr),
    .reg_wdata  (bus_wdata),
    .reg_ack    (bus_ack[7]),
    .reg_rdata  (bus_rdata[7]),
    .init_done  (slice_init_done[7]),
    .bist_mode  (bist_mode),
    .bist_start (bist_start),
    .bist_done  (slice_bist_done[7]),
    .bist_fail  (slice_bist_fail[7]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[63:56]),
    .scan_out   (scan_out[63:56])
  );

endmodule
