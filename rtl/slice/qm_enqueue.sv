// Enqueue pipeline: copies of the held packet, admission and the queue writes.
// The input register keeps a packet until its last copy has moved on, and each
// slot moves the next non-empty group into the copy stage, which reads the
// queue state and threshold. One slot later the admission compare decides, in
// one cycle, whether the link node, queue state and counts are written.
module qm_enqueue
  import qm_pkg::*;
#(
  parameter int DESC_ENTRIES = 512,
  localparam int DESC_W = $clog2(DESC_ENTRIES)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 deq_turn,
  input  logic                 run,

  // Enqueue and release ports
  input  logic                 enq_valid,
  output logic                 enq_ready,
  input  logic [87:0]          enq_data,
  output logic                 rel_valid,
  output logic [23:0]          rel_ptr,

  // Count register reads, taking an enqueue slot
  input  logic                 count_read_request,
  input  logic [7:0]           count_read_queue,
  input  logic                 count_read_dropped,
  output logic                 count_read_taken,

  // Free lists
  input  logic                 desc_ready_valid,
  input  logic [DESC_W-1:0]    desc_ready_index,
  output logic                 desc_alloc,
  output logic                 desc_free_valid,
  output logic [DESC_W-1:0]    desc_free_index,
  input  logic                 node_ready_valid,
  input  logic [NODE_W-1:0]    node_ready_index,
  output logic                 node_alloc,

  // Admission tables
  output logic [7:0]           profile_queue,
  input  logic [2:0]           profile,
  output logic [4:0]           threshold_select,
  input  logic [20:0]          threshold,
  input  logic                 refuse_all,

  // Queue state
  output logic                 state_read_valid,
  output logic [7:0]           state_read_queue,
  output logic [7:0]           state_view_queue,
  input  queue_state_t         state_view,
  output logic                 state_write_valid,
  output logic [7:0]           state_write_queue,
  output queue_state_t         state_write,

  // Link node and pool writes
  output logic                 link_write_valid,
  output logic [NODE_W-1:0]    link_write_node,
  output logic [31:0]          link_write_data,
  output logic                 pool_write_valid,
  output logic [DESC_W-1:0]    pool_write_index,
  output logic [63:0]          pool_write_data,

  // Remaining copies
  output logic                 remain_read_valid,
  output logic [DESC_W-4:0]    remain_read_word,
  output logic                 remain_update_valid,
  output logic                 remain_update_set,
  output logic [REMAIN_W-1:0]  remain_update_value,
  output logic [DESC_W-1:0]    remain_update_desc,
  input  logic                 remain_newest_one,

  // Counts
  output logic                 count_lookup_valid,
  output logic [7:0]           count_lookup_queue,
  output logic                 count_capture_update,
  output logic                 count_capture_report,
  output logic [7:0]           count_capture_queue,
  output logic                 count_capture_accept,
  output logic                 count_capture_dropped,

  // Drop causes, one-cycle pulses
  output logic                 cause_threshold,
  output logic                 cause_no_node,
  output logic                 cause_no_desc,
  output logic                 cause_empty,

  // Descriptors of packets still being admitted
  output logic [2:0]           busy_valid,
  output logic [2:0][DESC_W-1:0] busy_desc
);

  localparam int COUNT_WAIT_SLOTS = 23;
  localparam int NODE_DESC_LSB = NODE_W;
  localparam int NODE_GROUP_LSB = NODE_W + DESC_W;
  localparam int NODE_BITS_LSB = NODE_W + DESC_W + 3;

  // Input register
  logic                     packet_valid;
  logic                     packet_started;
  logic [GROUPS-1:0]        packet_pending;
  logic [2:0]               packet_total;
  stored_desc_t             packet_fields;
  logic [GROUPS-1:0][7:0]   packet_bits;
  logic [GROUPS-1:0][7:0]   packet_queue;
  logic [DESC_W-1:0]        packet_desc;

  logic [GROUPS-1:0][7:0]   in_bits;
  logic [GROUPS-1:0][7:0]   in_queue;
  logic [GROUPS-1:0]        in_nonempty;
  logic [2:0]               in_copies;
  logic                     take;

  // Copy selection
  logic [GROUPS-1:0]        lowest;
  logic                     single;
  logic [7:0]               next_queue;
  logic [7:0]               next_bits;
  logic [2:0]               next_group;
  logic                     move_packet;
  logic                     take_count;
  logic [4:0]               count_waited;
  logic                     count_due;
  enqueue_op_t              next_kind;
  logic                     vacate;
  logic                     packet_valid_next;
  logic [GROUPS-1:0]        pending_next;
  logic                     single_next;

  // Copy stage, loaded at the end of a dequeue cycle
  enqueue_op_t              copy_kind;
  logic                     copy_first;
  logic                     copy_dropped;
  logic [7:0]               copy_queue;
  logic [7:0]               copy_bits;
  logic [2:0]               copy_group;
  logic [DESC_W-1:0]        copy_desc;
  stored_desc_t             copy_fields;
  logic [2:0]               copy_total;
  logic [2:0]               copy_profile;
  logic                     copy_active;
  logic [OCCUPANCY_W:0]     headroom;

  // Admission stage, loaded at the end of an enqueue cycle
  enqueue_op_t              admit_kind;
  logic                     admit_first;
  logic                     admit_dropped;
  logic [7:0]               admit_queue;
  logic [7:0]               admit_bits;
  logic [2:0]               admit_group;
  logic [DESC_W-1:0]        admit_desc;
  logic [LENGTH_W-1:0]      admit_length;
  logic [POINTER_W-1:0]     admit_pointer;
  logic [2:0]               admit_total;
  logic [OCCUPANCY_W-1:0]   admit_headroom;
  logic                     admit_borrow;
  logic                     admit_active;
  logic                     fits;
  logic                     accept;
  logic                     refuse;
  logic                     release_copy;
  logic                     release_any;

  // Settled stage
  logic                     settled_active;
  logic [DESC_W-1:0]        settled_desc;

  // Port fields
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      in_bits[g] = enq_data[40 + 8*g +: 8];
      in_nonempty[g] = |in_bits[g];
      in_queue[g] = queue_hash(in_bits[g], 3'(g));
    end
  end

  always_comb begin
    in_copies = '0;
    for (int g = 0; g < GROUPS; g++) begin
      in_copies = in_copies + 3'(in_nonempty[g]);
    end
  end

  assign take = enq_valid && enq_ready;

  // Next non-empty group
  assign lowest = packet_pending & ~(packet_pending - 1'b1);
  assign single = (packet_pending & (packet_pending - 1'b1)) == '0;

  always_comb begin
    next_queue = '0;
    next_bits = '0;
    next_group = '0;
    for (int g = 0; g < GROUPS; g++) begin
      next_queue = next_queue | (packet_queue[g] & {8{lowest[g]}});
      next_bits = next_bits | (packet_bits[g] & {8{lowest[g]}});
      next_group = next_group | (3'(g) & {3{lowest[g]}});
    end
  end

  // Slot use
  // A count read takes a slot that the input register leaves empty. It takes
  // the slot from a packet only after waiting COUNT_WAIT_SLOTS slots, so that
  // reads use at most one slot in 24 and a slice keeps 298 packets per us at
  // 830.08 MHz with one copy in three.
  assign count_due = count_waited == 5'(COUNT_WAIT_SLOTS);
  assign take_count = deq_turn && count_read_request && (!(run && packet_valid) || count_due);
  assign move_packet = deq_turn && run && packet_valid && !take_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_waited <= '0;
    end else if (deq_turn) begin
      count_waited <= (count_read_request && !take_count) ? count_waited + 5'd1 : '0;
    end
  end

  always_comb begin
    next_kind = OP_NONE;
    if (take_count) begin
      next_kind = OP_COUNT_READ;
    end else if (move_packet) begin
      if (packet_pending == '0) begin
        next_kind = OP_EMPTY;
      end else if (!packet_started && !desc_ready_valid) begin
        next_kind = OP_NO_DESC;
      end else begin
        next_kind = OP_COPY;
      end
    end
  end

  assign vacate = move_packet && (next_kind != OP_COPY || single);
  assign count_read_taken = take_count;
  assign desc_alloc = move_packet && next_kind == OP_COPY && !packet_started;

  // Input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_valid <= 1'b0;
      packet_started <= 1'b0;
      packet_pending <= '0;
    end else if (take) begin
      packet_valid <= 1'b1;
      packet_started <= 1'b0;
      packet_pending <= in_nonempty;
    end else if (move_packet) begin
      packet_valid <= !vacate;
      packet_started <= 1'b1;
      packet_pending <= packet_pending & ~lowest;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      packet_fields <= stored_desc_t'(enq_data[STORED_W-1:0]);
      packet_bits <= in_bits;
      packet_queue <= in_queue;
      packet_total <= in_copies;
    end
    if (desc_alloc) begin
      packet_desc <= desc_ready_index;
    end
  end

  // Ready for the next edge: the register is free, or its last move happens
  // on that edge. The count request and its wait only change on move edges,
  // so their values now are their values then.
  assign packet_valid_next = take || (packet_valid && !vacate);
  assign pending_next = take ? in_nonempty : (move_packet ? packet_pending & ~lowest : packet_pending);
  assign single_next = (pending_next & (pending_next - 1'b1)) == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_ready <= 1'b0;
    end else begin
      enq_ready <= run && (!packet_valid_next || (!deq_turn && single_next && !(count_read_request && count_due)));
    end
  end

  // Copy stage
  assign profile_queue = next_queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_kind <= OP_NONE;
    end else if (deq_turn) begin
      copy_kind <= next_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (deq_turn) begin
      copy_first <= !packet_started;
      copy_dropped <= count_read_dropped;
      copy_queue <= take_count ? count_read_queue : next_queue;
      copy_bits <= next_bits;
      copy_group <= next_group;
      copy_desc <= packet_started ? packet_desc : desc_ready_index;
      copy_fields <= packet_fields;
      copy_total <= packet_total;
      copy_profile <= profile;
    end
  end

  assign copy_active = copy_kind == OP_COPY;

  // Enqueue cycle of the copy stage: queue state, counts, pool and remaining count
  assign state_read_valid = copy_active;
  assign state_read_queue = copy_queue;
  assign count_lookup_valid = copy_active || copy_kind == OP_COUNT_READ;
  assign count_lookup_queue = copy_queue;
  assign pool_write_valid = copy_active && copy_first;
  assign pool_write_index = copy_desc;
  assign pool_write_data = 64'(copy_fields);
  assign remain_read_valid = copy_active && !copy_first;
  assign remain_read_word = copy_desc[DESC_W-1:3];

  // Headroom while the queue state is read, borrow kept beside it; the
  // refuse-all control sets the borrow, which refuses the copy as a threshold does
  assign threshold_select = {copy_profile, copy_fields.precedence};
  assign headroom = {1'b0, threshold} - (OCCUPANCY_W + 1)'(copy_fields.length);

  // Admission stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit_kind <= OP_NONE;
    end else if (!deq_turn) begin
      admit_kind <= copy_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (!deq_turn) begin
      admit_first <= copy_first;
      admit_dropped <= copy_dropped;
      admit_queue <= copy_queue;
      admit_bits <= copy_bits;
      admit_group <= copy_group;
      admit_desc <= copy_desc;
      admit_length <= copy_fields.length;
      admit_pointer <= copy_fields.pointer;
      admit_total <= copy_total;
      admit_headroom <= headroom[OCCUPANCY_W-1:0];
      admit_borrow <= headroom[OCCUPANCY_W] | refuse_all;
    end
  end

  assign admit_active = admit_kind == OP_COPY;

  // Admission compare against the forwarded occupancy
  assign state_view_queue = admit_queue;
  assign fits = !admit_borrow && (state_view.occupancy <= admit_headroom);
  assign accept = admit_active && fits && node_ready_valid;
  assign refuse = admit_active && !accept;

  // Queue state: the new node becomes the tail
  assign state_write_valid = accept;
  assign state_write_queue = admit_queue;

  always_comb begin
    state_write = state_view;
    state_write.tail = node_ready_index;
    state_write.occupancy = state_view.occupancy + OCCUPANCY_W'(admit_length);
    state_write.copies = state_view.copies + 1'b1;
  end

  // The copy goes into the old tail node
  assign link_write_valid = accept;
  assign link_write_node = state_view.tail;

  always_comb begin
    link_write_data = '0;
    link_write_data[NODE_W-1:0] = node_ready_index;
    link_write_data[NODE_DESC_LSB +: DESC_W] = admit_desc;
    link_write_data[NODE_GROUP_LSB +: 3] = admit_group;
    link_write_data[NODE_BITS_LSB +: 8] = admit_bits;
  end

  assign node_alloc = !deq_turn && accept;

  // Remaining count: set by the first copy, decremented by a refusal
  assign remain_update_valid = admit_active && (admit_first || !accept);
  assign remain_update_set = admit_first;
  assign remain_update_value = REMAIN_W'(admit_total) - REMAIN_W'(!accept);
  assign remain_update_desc = admit_desc;

  // Release when a refusal takes the count to zero, or the packet is refused whole
  assign release_copy = refuse && (admit_first ? (admit_total == 3'd1) : remain_newest_one);
  assign release_any = release_copy || admit_kind == OP_EMPTY || admit_kind == OP_NO_DESC;
  assign desc_free_valid = !deq_turn && release_copy;
  assign desc_free_index = admit_desc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid <= 1'b0;
    end else begin
      rel_valid <= !deq_turn && release_any;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_ptr <= '0;
    end else if (!deq_turn && release_any) begin
      rel_ptr <= admit_pointer;
    end
  end

  // Counts
  assign count_capture_update = admit_active;
  assign count_capture_report = admit_kind == OP_COUNT_READ;
  assign count_capture_queue = admit_queue;
  assign count_capture_accept = accept;
  assign count_capture_dropped = admit_dropped;

  // Drop causes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cause_threshold <= 1'b0;
      cause_no_node <= 1'b0;
      cause_no_desc <= 1'b0;
      cause_empty <= 1'b0;
    end else begin
      cause_threshold <= !deq_turn && admit_active && !fits;
      cause_no_node <= !deq_turn && admit_active && fits && !node_ready_valid;
      cause_no_desc <= !deq_turn && admit_kind == OP_NO_DESC;
      cause_empty <= !deq_turn && admit_kind == OP_EMPTY;
    end
  end

  // Settled stage, kept so that a dequeue sees the packet busy one more slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settled_active <= 1'b0;
    end else if (!deq_turn) begin
      settled_active <= admit_active;
    end
  end

  always_ff @(posedge clk) begin
    if (!deq_turn) begin
      settled_desc <= admit_desc;
    end
  end

  // Packets still being admitted, as seen in a dequeue cycle
  assign busy_valid = {settled_active, copy_active, packet_valid && packet_started};
  assign busy_desc = {settled_desc, copy_desc, packet_desc};

  // Slot rules
  a_move_on_turn : assert property (@(posedge clk) disable iff (!rst_n) desc_alloc |-> desc_ready_valid);
  a_take_when_free : assert property (@(posedge clk) disable iff (!rst_n) take |-> !packet_valid || vacate);

  // A count read never waits longer than its bound
  a_count_wait : assert property (@(posedge clk) disable iff (!rst_n) count_waited <= 5'(COUNT_WAIT_SLOTS));

endmodule
