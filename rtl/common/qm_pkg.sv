// Shared sizes, word layouts and the queue hash
package qm_pkg;

  // Queues and link nodes
  localparam int QUEUES = 256;
  localparam int QUEUE_W = 8;
  localparam int NODES = 1024;
  localparam int NODE_W = 10;
  localparam int GROUPS = 6;

  // Packet fields
  localparam int POINTER_W = 24;
  localparam int LENGTH_W = 11;
  localparam int OCCUPANCY_W = 21;
  localparam int COPIES_W = 10;
  localparam int REMAIN_W = 8;

  // Queue state word, head in the low bits
  typedef struct packed {
    logic [COPIES_W-1:0]    copies;
    logic [OCCUPANCY_W-1:0] occupancy;
    logic [NODE_W-1:0]      tail;
    logic [NODE_W-1:0]      head;
  } queue_state_t;

  localparam int STATE_W = $bits(queue_state_t);

  // Descriptor as stored in the pool, bits 39:0 of the lane descriptor
  typedef struct packed {
    logic [1:0]           precedence;
    logic [2:0]           traffic_class;
    logic [LENGTH_W-1:0]  length;
    logic [POINTER_W-1:0] pointer;
  } stored_desc_t;

  localparam int STORED_W = $bits(stored_desc_t);

  // Operations in the enqueue pipeline
  typedef enum logic [2:0] {
    OP_NONE,
    OP_COPY,
    OP_EMPTY,
    OP_NO_DESC,
    OP_COUNT_READ
  } enqueue_op_t;

  // Queue of a copy: q = b ^ {b[4:0], b[7:5]} ^ (37 * g mod 256)
  function automatic logic [QUEUE_W-1:0] queue_hash(logic [7:0] bits, logic [2:0] group);
    logic [7:0] spread;
    spread = 8'(37 * int'(group));
    return bits ^ {bits[4:0], bits[7:5]} ^ spread;
  endfunction

endpackage
