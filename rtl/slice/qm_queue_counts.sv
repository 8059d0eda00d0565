// Accepted and dropped counts per queue in one single-port memory.
// The enqueue pipeline reads a queue's word in its own cycle and writes it back
// incremented in the dequeue's cycle, so every slot has one read and one
// write. The word written on the edge before a capture is not in that read
// yet, so it is forwarded to a following copy of the same queue.
module qm_queue_counts (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        deq_turn,

  // Initialization walk
  input  logic        walk_write,
  input  logic [7:0]  walk_index,

  // Read, in the enqueue cycle after a copy or register read enters
  input  logic        lookup_valid,
  input  logic [7:0]  lookup_queue,

  // Capture, in the enqueue cycle of the admission
  input  logic        capture_update,
  input  logic        capture_report,
  input  logic [7:0]  capture_queue,
  input  logic        capture_accept,
  input  logic        capture_dropped,

  // Register read result, in the following cycle
  output logic        report_valid,
  output logic [31:0] report_data,

  // Memory
  output logic        mem_ce,
  output logic        mem_we,
  output logic [7:0]  mem_addr,
  output logic [63:0] mem_wdata,
  input  logic [63:0] mem_rdata
);

  logic        held_update;
  logic        held_report;
  logic [7:0]  held_queue;
  logic        held_accept;
  logic        held_dropped;
  logic [63:0] held_word;

  logic        last_valid;
  logic [7:0]  last_queue;
  logic [63:0] last_word;

  logic [31:0] counter;
  logic [31:0] incremented;
  logic [63:0] next_word;

  // Capture with forwarding of the last write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_update <= 1'b0;
      held_report <= 1'b0;
    end else if (!deq_turn) begin
      held_update <= capture_update;
      held_report <= capture_report;
    end
  end

  always_ff @(posedge clk) begin
    if (!deq_turn) begin
      held_queue <= capture_queue;
      held_accept <= capture_accept;
      held_dropped <= capture_dropped;
      held_word <= (last_valid && last_queue == capture_queue) ? last_word : mem_rdata;
    end
  end

  // One incrementer, accepted count in the low half
  assign counter = held_accept ? held_word[31:0] : held_word[63:32];
  assign incremented = counter + 1'b1;
  assign next_word = held_accept ? {held_word[63:32], incremented} : {incremented, held_word[31:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else if (deq_turn) begin
      last_valid <= held_update;
    end
  end

  always_ff @(posedge clk) begin
    if (deq_turn) begin
      last_queue <= held_queue;
      last_word <= next_word;
    end
  end

  // Memory port: read in the enqueue cycle, write in the dequeue cycle
  always_comb begin
    if (walk_write) begin
      mem_ce = 1'b1;
      mem_we = 1'b1;
      mem_addr = walk_index;
      mem_wdata = '0;
    end else if (deq_turn) begin
      mem_ce = held_update;
      mem_we = 1'b1;
      mem_addr = held_queue;
      mem_wdata = next_word;
    end else begin
      mem_ce = lookup_valid;
      mem_we = 1'b0;
      mem_addr = lookup_queue;
      mem_wdata = next_word;
    end
  end

  // Register read result
  assign report_valid = deq_turn && held_report;
  assign report_data = held_dropped ? held_word[63:32] : held_word[31:0];

  // Every capture is an admission or a register read
  a_capture_single : assert property (@(posedge clk) disable iff (!rst_n) !(capture_update && capture_report));

endmodule
