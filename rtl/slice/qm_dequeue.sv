// Dequeue pipeline: grant queue, three dependent reads and the write-back.
// The grant at the head of the grant queue reads its queue state in the next
// dequeue cycle, then the head link node one slot later and the pool entry and
// remaining count one slot after that, each address coming from the previous
// read's capture register. A dequeue takes the head from a dequeue of the same
// queue ahead of it, and its occupancy and copy count follow every queue-state
// write until its own write-back.
module qm_dequeue
  import qm_pkg::*;
#(
  parameter int DESC_ENTRIES = 512,
  localparam int DESC_W = $clog2(DESC_ENTRIES),
  localparam int POOL_BANKS = DESC_ENTRIES / 256
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        deq_turn,
  input  logic                        run,
  input  logic [2:0]                  slice_id,

  // Grants and credits
  input  logic [3:0]                  gnt_valid,
  input  logic [31:0]                 gnt_queue,
  output logic                        gnt_credit,
  output logic                        grant_overflow,
  input  logic                        overflow_clear,

  // Queue state
  output logic                        state_read_valid,
  output logic [7:0]                  state_read_queue,
  output logic [7:0]                  state_view_queue,
  input  queue_state_t                state_view,
  input  logic                        record_valid,
  input  logic [7:0]                  record_queue,
  input  logic [OCCUPANCY_W-1:0]      record_occupancy,
  input  logic [COPIES_W-1:0]         record_copies,
  output logic                        state_write_valid,
  output logic [7:0]                  state_write_queue,
  output queue_state_t                state_write,

  // Link node read
  output logic                        link_read_valid,
  output logic [NODE_W-1:0]           link_read_node,
  input  logic [3:0][31:0]            link_rdata,

  // Pool read
  output logic                        pool_read_valid,
  output logic [DESC_W-1:0]           pool_read_index,
  input  logic [POOL_BANKS-1:0][63:0] pool_rdata,

  // Remaining copies
  output logic                        remain_read_valid,
  output logic [DESC_W-4:0]           remain_read_word,
  output logic                        remain_update_valid,
  output logic [DESC_W-1:0]           remain_update_desc,
  input  logic                        remain_newest_one,

  // Packets still being admitted
  input  logic [2:0]                  busy_valid,
  input  logic [2:0][DESC_W-1:0]      busy_desc,

  // Free lists
  output logic                        node_free_valid,
  output logic [NODE_W-1:0]           node_free_index,
  output logic                        desc_free_valid,
  output logic [DESC_W-1:0]           desc_free_index,

  // Descriptor output
  output logic                        deq_valid,
  output logic [63:0]                 deq_desc
);

  localparam int NODE_DESC_LSB = NODE_W;
  localparam int NODE_GROUP_LSB = NODE_W + DESC_W;
  localparam int NODE_BITS_LSB = NODE_W + DESC_W + 3;

  logic                   waiting_valid;
  logic [7:0]             waiting_queue;
  logic                   start;
  logic                   overflow;
  logic [2:0]             startup_credits;
  logic                   startup_credit;

  // Lookup stage, while the queue state is read
  logic                   lookup_valid;
  logic [7:0]             lookup_queue;
  logic                   follow_ahead;
  logic                   follow_second;
  logic [NODE_W-1:0]      newest_head;
  logic                   lookup_nonempty;

  // Head stage, while the link node is read
  logic                   head_valid;
  logic [7:0]             head_queue;
  logic [NODE_W-1:0]      head_node;
  logic                   head_nonempty;
  logic [OCCUPANCY_W-1:0] head_occupancy;
  logic [COPIES_W-1:0]    head_copies;
  logic [NODE_BITS_LSB+7:0] link_word;
  logic [NODE_W-1:0]      link_next;
  logic [DESC_W-1:0]      link_desc;
  logic [2:0]             link_group;
  logic [7:0]             link_bits;
  logic                   busy;
  logic                   take;
  logic                   head_record;

  // Entry stage, while the pool and remaining count are read
  logic                   entry_valid;
  logic                   entry_take;
  logic [7:0]             entry_queue;
  logic [NODE_W-1:0]      entry_head;
  logic [NODE_W-1:0]      entry_next;
  logic [DESC_W-1:0]      entry_desc;
  logic [2:0]             entry_group;
  logic [7:0]             entry_bits;
  logic [OCCUPANCY_W-1:0] entry_occupancy;
  logic [COPIES_W-1:0]    entry_copies;
  logic                   entry_record;
  stored_desc_t           stored;
  logic [OCCUPANCY_W-1:0] newest_occupancy;
  logic [COPIES_W-1:0]    newest_copies;
  logic [63:0]            desc_out;

  // Grant queue
  qm_grant_queue u_grant_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (run),
    .gnt_valid  (gnt_valid),
    .gnt_queue  (gnt_queue),
    .pop        (start),
    .head_valid (waiting_valid),
    .head_queue (waiting_queue),
    .overflow   (overflow)
  );

  assign start = deq_turn && run && waiting_valid;

  // Overflow flag, sticky until a STATUS write clears it; an overflow wins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_overflow <= 1'b0;
    end else if (overflow) begin
      grant_overflow <= 1'b1;
    end else if (overflow_clear) begin
      grant_overflow <= 1'b0;
    end
  end

  // Credits: one per started dequeue, and four after the walk
  assign startup_credit = deq_turn && run && !start && startup_credits != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      startup_credits <= 3'd4;
      gnt_credit <= 1'b0;
    end else begin
      if (startup_credit) begin
        startup_credits <= startup_credits - 1'b1;
      end
      gnt_credit <= start || startup_credit;
    end
  end

  // Queue-state read, straight from the grant queue head
  assign state_read_valid = start;
  assign state_read_queue = waiting_queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else if (deq_turn) begin
      lookup_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (deq_turn) begin
      lookup_queue <= waiting_queue;
    end
  end

  // Head: from the dequeue one slot ahead once its link node is read, from
  // the one two slots ahead before its write-back, else from the queue state
  assign state_view_queue = lookup_queue;
  assign follow_ahead = head_valid && take && head_queue == lookup_queue;
  assign follow_second = entry_valid && entry_take && entry_queue == lookup_queue;

  always_comb begin
    if (follow_ahead) begin
      newest_head = link_next;
    end else if (follow_second) begin
      newest_head = entry_next;
    end else begin
      newest_head = state_view.head;
    end
  end

  assign lookup_nonempty = newest_head != state_view.tail;
  assign link_read_valid = lookup_valid;
  assign link_read_node = newest_head;

  // Head stage
  assign head_record = record_valid && record_queue == head_queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (deq_turn) begin
      head_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (deq_turn) begin
      head_queue <= lookup_queue;
      head_node <= newest_head;
      head_nonempty <= lookup_nonempty;
      head_occupancy <= state_view.occupancy;
      head_copies <= state_view.copies;
    end else if (head_record) begin
      head_occupancy <= record_occupancy;
      head_copies <= record_copies;
    end
  end

  assign link_word = link_rdata[head_node[NODE_W-1:8]][NODE_BITS_LSB+7:0];
  assign link_next = link_word[NODE_W-1:0];
  assign link_desc = link_word[NODE_DESC_LSB +: DESC_W];
  assign link_group = link_word[NODE_GROUP_LSB +: 3];
  assign link_bits = link_word[NODE_BITS_LSB +: 8];

  // A copy of a packet still being admitted is not taken yet
  always_comb begin
    busy = 1'b0;
    for (int i = 0; i < 3; i++) begin
      busy = busy || (busy_valid[i] && busy_desc[i] == link_desc);
    end
  end

  assign take = head_valid && head_nonempty && !busy;

  assign pool_read_valid = head_valid && head_nonempty;
  assign pool_read_index = link_desc;
  assign remain_read_valid = head_valid && head_nonempty;
  assign remain_read_word = link_desc[DESC_W-1:3];

  // Entry stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_take <= 1'b0;
    end else if (deq_turn) begin
      entry_valid <= head_valid;
      entry_take <= take;
    end
  end

  assign entry_record = record_valid && record_queue == entry_queue;

  always_ff @(posedge clk) begin
    if (deq_turn) begin
      entry_queue <= head_queue;
      entry_head <= head_node;
      entry_next <= link_next;
      entry_desc <= link_desc;
      entry_group <= link_group;
      entry_bits <= link_bits;
      entry_occupancy <= head_record ? record_occupancy : head_occupancy;
      entry_copies <= head_record ? record_copies : head_copies;
    end else if (entry_record) begin
      entry_occupancy <= record_occupancy;
      entry_copies <= record_copies;
    end
  end

  // Write-back with the newest occupancy and copy count
  assign stored = stored_desc_t'(pool_rdata[int'(entry_desc) >> 8][STORED_W-1:0]);
  assign newest_occupancy = entry_record ? record_occupancy : entry_occupancy;
  assign newest_copies = entry_record ? record_copies : entry_copies;

  assign state_write_valid = entry_take;
  assign state_write_queue = entry_queue;

  always_comb begin
    state_write = '0;
    state_write.head = entry_next;
    state_write.occupancy = newest_occupancy - OCCUPANCY_W'(stored.length);
    state_write.copies = newest_copies - 1'b1;
  end

  assign remain_update_valid = entry_take;
  assign remain_update_desc = entry_desc;

  // The old head node and, after the last copy, the descriptor are free
  assign node_free_valid = deq_turn && entry_take;
  assign node_free_index = entry_head;
  assign desc_free_valid = deq_turn && entry_take && remain_newest_one;
  assign desc_free_index = entry_desc;

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deq_valid <= 1'b0;
    end else begin
      deq_valid <= deq_turn && entry_valid;
    end
  end

  always_comb begin
    desc_out = '0;
    desc_out[63] = !entry_take;
    desc_out[62:60] = slice_id;
    desc_out[59:52] = entry_queue;
    if (entry_take) begin
      desc_out[51] = remain_newest_one;
      desc_out[50:43] = entry_bits;
      desc_out[42:40] = entry_group;
      desc_out[STORED_W-1:0] = stored;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deq_desc <= '0;
    end else if (deq_turn && entry_valid) begin
      deq_desc <= desc_out;
    end
  end

  // Never take from an empty queue
  a_take_counted : assert property (@(posedge clk) disable iff (!rst_n) deq_turn && entry_take |-> newest_copies != '0);

  // An overflow in the cycle of a clear leaves the flag set
  a_overflow_kept : assert property (@(posedge clk) disable iff (!rst_n) overflow |=> grant_overflow);

endmodule
