// Four-entry grant queue, up to four writes a cycle in lane order.
// The lanes arrive late in the cycle, after the run up the spine, so the
// entries left after a pop are worked out from flops alone and a lane only
// picks the free entry it lands in. The head is a register, so a grant written
// on one edge can start its dequeue on the next.
module qm_grant_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [3:0]  gnt_valid,
  input  logic [31:0] gnt_queue,
  input  logic        pop,
  output logic        head_valid,
  output logic [7:0]  head_queue,
  output logic        overflow
);

  logic [3:0][7:0] entries;
  logic [3:0][7:0] kept;
  logic [2:0]      count;
  logic [2:0]      left;
  logic [3:0]      lanes;
  logic [3:0][2:0] ahead;
  logic [2:0]      arriving;
  logic [3:0]      total;
  logic [3:0][7:0] entries_next;
  logic [3:0]      entry_full;

  // Entries left after the pop
  assign left = count - 3'(pop);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      kept[i] = (pop && i < 3) ? entries[(i + 1) % 4] : entries[i];
      entry_full[i] = 3'(i) < left;
    end
  end

  // Lane order among the valid lanes
  assign lanes = gnt_valid & {4{enable}};

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      ahead[j] = '0;
      for (int k = 0; k < j; k++) begin
        ahead[j] = ahead[j] + 3'(lanes[k]);
      end
    end
  end

  assign arriving = ahead[3] + 3'(lanes[3]);

  // Each free entry takes the lane that lands in it
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      entries_next[i] = kept[i];
      for (int j = 0; j < 4; j++) begin
        if (!entry_full[i] && lanes[j] && left + ahead[j] == 3'(i)) begin
          entries_next[i] = gnt_queue[8*j +: 8];
        end
      end
    end
  end

  // A lane that finds the queue full is dropped
  assign total = 4'(left) + 4'(arriving);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      overflow <= 1'b0;
    end else begin
      count <= (total > 4'd4) ? 3'd4 : total[2:0];
      overflow <= total > 4'd4;
    end
  end

  always_ff @(posedge clk) begin
    entries <= entries_next;
  end

  assign head_valid = count != '0;
  assign head_queue = entries[0];

  a_pop_nonempty : assert property (@(posedge clk) disable iff (!rst_n) pop |-> head_valid);

endmodule
