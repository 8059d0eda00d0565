// Queue state access: bank select, masked writes and forwarding of recent writes.
// Both pipelines use a queue's state one cycle after the read, when the writes
// of the last two edges may not be in it yet, so we keep those two writes as
// records and return the newest value of every field. The reader of the next
// cycle is known a cycle ahead, which lets the record selects come from flops.
module qm_queue_state
  import qm_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               deq_turn,

  // Initialization walk
  input  logic               walk_write,
  input  logic [6:0]         walk_index,

  // Reads
  input  logic               enq_read_valid,
  input  logic [7:0]         enq_read_queue,
  input  logic               deq_read_valid,
  input  logic [7:0]         deq_read_queue,

  // Forwarded view of the word read one cycle earlier, for the queue of the
  // admission stage in an enqueue cycle and of the first dequeue stage else
  input  logic [7:0]         enq_view_queue,
  input  logic [7:0]         deq_view_queue,
  output queue_state_t       view,

  // Writes
  input  logic               enq_write_valid,
  input  logic [7:0]         enq_write_queue,
  input  queue_state_t       enq_write_state,
  input  logic               deq_write_valid,
  input  logic [7:0]         deq_write_queue,
  input  queue_state_t       deq_write_state,

  // Write of the last edge, for the dequeue stages
  output logic               record_valid,
  output logic [7:0]         record_queue,
  output logic [OCCUPANCY_W-1:0] record_occupancy,
  output logic [COPIES_W-1:0] record_copies,

  // Register file banks, queue bit 0 selects the bank
  output logic [1:0]         bank_ren,
  output logic [6:0]         bank_raddr,
  output logic [1:0]         bank_wen,
  output logic [6:0]         bank_waddr,
  output logic [1:0][63:0]   bank_wdata,
  output logic [63:0]        bank_wmask,
  input  logic [1:0][63:0]   bank_rdata
);

  localparam logic [63:0] HEAD_MASK = 64'((1 << NODE_W) - 1);
  localparam logic [63:0] TAIL_MASK = HEAD_MASK << NODE_W;
  localparam logic [63:0] COUNT_MASK = 64'(((1 << (OCCUPANCY_W + COPIES_W)) - 1)) << (2 * NODE_W);

  logic               read_valid;
  logic [7:0]         read_queue;
  logic               write_valid;
  logic [7:0]         write_queue;
  queue_state_t       write_state;

  queue_state_t       record_state;
  logic               record_head;
  logic               record_tail;
  queue_state_t       older_state;
  logic               older_head;
  logic               older_tail;

  queue_state_t [1:0] walk_state;
  logic               view_bank;
  queue_state_t       stored;
  logic [7:0]         next_view_queue;
  logic               newer_match;
  logic               older_match;

  // Read port, owned by the pipeline of this cycle
  assign read_valid = deq_turn ? deq_read_valid : enq_read_valid;
  assign read_queue = deq_turn ? deq_read_queue : enq_read_queue;

  assign bank_ren[0] = read_valid && !read_queue[0];
  assign bank_ren[1] = read_valid && read_queue[0];
  assign bank_raddr = read_queue[7:1];

  // Write port
  assign write_valid = deq_turn ? deq_write_valid : enq_write_valid;
  assign write_queue = deq_turn ? deq_write_queue : enq_write_queue;
  assign write_state = deq_turn ? deq_write_state : enq_write_state;

  // The walk sets head and tail to the queue's own node, which is its dummy tail
  always_comb begin
    if (walk_write) begin
      bank_wen = 2'b11;
      bank_waddr = walk_index;
      bank_wmask = '1;
      for (int b = 0; b < 2; b++) begin
        walk_state[b] = '0;
        walk_state[b].head = NODE_W'({walk_index, 1'(b)});
        walk_state[b].tail = NODE_W'({walk_index, 1'(b)});
        bank_wdata[b] = 64'(walk_state[b]);
      end
    end else begin
      walk_state = '0;
      bank_wen[0] = write_valid && !write_queue[0];
      bank_wen[1] = write_valid && write_queue[0];
      bank_waddr = write_queue[7:1];
      bank_wmask = (deq_turn ? HEAD_MASK : TAIL_MASK) | COUNT_MASK;
      bank_wdata[0] = 64'(write_state);
      bank_wdata[1] = 64'(write_state);
    end
  end

  // Records of the last two writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= write_valid && !walk_write;
    end
  end

  always_ff @(posedge clk) begin
    record_queue <= write_queue;
    record_state <= write_state;
    record_head <= deq_turn;
    record_tail <= !deq_turn;
    older_state <= record_state;
    older_head <= record_head;
    older_tail <= record_tail;
  end

  assign record_occupancy = record_state.occupancy;
  assign record_copies = record_state.copies;

  // Record selects for the next cycle's reader
  assign next_view_queue = deq_turn ? enq_view_queue : deq_view_queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newer_match <= 1'b0;
      older_match <= 1'b0;
    end else begin
      newer_match <= write_valid && !walk_write && write_queue == next_view_queue;
      older_match <= record_valid && record_queue == next_view_queue;
    end
  end

  always_ff @(posedge clk) begin
    view_bank <= next_view_queue[0];
  end

  // Forwarded view, newest write first
  assign stored = queue_state_t'(bank_rdata[view_bank][STATE_W-1:0]);

  always_comb begin
    view = stored;
    if (newer_match) begin
      view.occupancy = record_state.occupancy;
      view.copies = record_state.copies;
    end else if (older_match) begin
      view.occupancy = older_state.occupancy;
      view.copies = older_state.copies;
    end
    if (newer_match && record_head) begin
      view.head = record_state.head;
    end else if (older_match && older_head) begin
      view.head = older_state.head;
    end
    if (newer_match && record_tail) begin
      view.tail = record_state.tail;
    end else if (older_match && older_tail) begin
      view.tail = older_state.tail;
    end
  end

  // Walk and traffic never overlap
  a_walk_quiet : assert property (@(posedge clk) disable iff (!rst_n) walk_write |-> !write_valid && !read_valid);

endmodule
