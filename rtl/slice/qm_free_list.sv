// Free list of descriptors or link nodes: a bitmap with a first-free allocator.
// The bitmap is searched in two levels, per group of 32 entries and then inside
// the first group with a free entry, and the result is registered, so the next
// free index is ready one cycle after every change. Allocations come at most
// every other cycle, so the registered index is always current when it is taken.
module qm_free_list #(
  parameter int ENTRIES = 512,
  parameter int RESERVED = 0,
  localparam int INDEX_W = $clog2(ENTRIES)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               alloc,
  input  logic               free_valid,
  input  logic [INDEX_W-1:0] free_index,
  output logic               ready_valid,
  output logic [INDEX_W-1:0] ready_index,
  output logic [INDEX_W:0]   free_count
);

  localparam int GROUP_W = 32;
  localparam int GROUP_COUNT = ENTRIES / GROUP_W;
  localparam int GROUP_INDEX_W = $clog2(GROUP_COUNT);
  localparam int BIT_INDEX_W = $clog2(GROUP_W);
  localparam logic [ENTRIES-1:0] RESET_MAP = ~((ENTRIES)'(0)) << RESERVED;

  logic [ENTRIES-1:0]       free_map;
  logic [ENTRIES-1:0]       free_map_next;
  logic [GROUP_COUNT-1:0]   group_any;
  logic [GROUP_COUNT-1:0]   group_any_next;
  logic [GROUP_COUNT-1:0]   group_kept;
  logic [GROUP_COUNT-1:0]   group_freed;
  logic [ENTRIES-1:0]       alloc_mask;
  logic [ENTRIES-1:0]       free_mask;
  logic [GROUP_INDEX_W-1:0] group_select;
  logic [GROUP_W-1:0]       group_word;
  logic [BIT_INDEX_W-1:0]   bit_select;

  // Bitmap update. The allocation strobe comes late in the cycle (it is the
  // admission result for link nodes), so both the bitmap and the group summary
  // are prepared for either case and the strobe only selects.
  always_comb begin
    alloc_mask = '0;
    alloc_mask[ready_index] = 1'b1;
    free_mask = '0;
    free_mask[free_index] = 1'b1;
  end

  assign free_map_next = (free_map & ~(alloc_mask & {ENTRIES{alloc}})) | (free_mask & {ENTRIES{free_valid}});

  always_comb begin
    for (int g = 0; g < GROUP_COUNT; g++) begin
      group_kept[g] = |(free_map[g*GROUP_W +: GROUP_W] & ~alloc_mask[g*GROUP_W +: GROUP_W]);
      group_freed[g] = free_index[INDEX_W-1:BIT_INDEX_W] == GROUP_INDEX_W'(g);
      group_any_next[g] = (alloc ? group_kept[g] : group_any[g]) || (free_valid && group_freed[g]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= RESET_MAP;
    end else begin
      free_map <= free_map_next;
    end
  end

  // Group summary, kept in step with the bitmap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUP_COUNT; g++) begin
        group_any[g] <= |RESET_MAP[g*GROUP_W +: GROUP_W];
      end
    end else begin
      group_any <= group_any_next;
    end
  end

  // First group with a free entry
  always_comb begin
    group_select = '0;
    for (int g = GROUP_COUNT - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        group_select = GROUP_INDEX_W'(g);
      end
    end
  end

  assign group_word = free_map[group_select*GROUP_W +: GROUP_W];

  // First free entry inside it
  always_comb begin
    bit_select = '0;
    for (int b = GROUP_W - 1; b >= 0; b--) begin
      if (group_word[b]) begin
        bit_select = BIT_INDEX_W'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_valid <= 1'b0;
      ready_index <= '0;
    end else begin
      ready_valid <= |group_any;
      ready_index <= {group_select, bit_select};
    end
  end

  // Free counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= (INDEX_W + 1)'(ENTRIES - RESERVED);
    end else if (free_valid && !alloc) begin
      free_count <= free_count + 1'b1;
    end else if (alloc && !free_valid) begin
      free_count <= free_count - 1'b1;
    end
  end

  // Allocator use
  a_alloc_ready : assert property (@(posedge clk) disable iff (!rst_n) alloc |-> ready_valid);
  a_alloc_spaced : assert property (@(posedge clk) disable iff (!rst_n) alloc |=> !alloc);
  a_free_unused : assert property (@(posedge clk) disable iff (!rst_n) free_valid |-> !free_map[free_index]);

endmodule
