// Remaining-copy bytes: the read-modify-write stage shared by both pipelines.
// Each update reads its byte two edges before it writes, and the writes of the
// two edges in between may concern the same descriptor, so the newest of those
// two records wins over the stored byte. The enqueue sets the byte on a first
// copy and decrements it on a refusal, the dequeue decrements it on every copy
// it takes.
module qm_remain_count
  import qm_pkg::*;
#(
  parameter int DESC_ENTRIES = 512,
  localparam int DESC_W = $clog2(DESC_ENTRIES),
  localparam int WORD_W = DESC_W - 3,
  localparam int BANKS = (DESC_ENTRIES + 511) / 512
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   deq_turn,

  // Reads, by word of eight bytes
  input  logic                   enq_read_valid,
  input  logic [WORD_W-1:0]      enq_read_word,
  input  logic                   deq_read_valid,
  input  logic [WORD_W-1:0]      deq_read_word,

  // Updates, two edges after the read of the same descriptor
  input  logic                   enq_update_valid,
  input  logic                   enq_update_set,
  input  logic [REMAIN_W-1:0]    enq_update_value,
  input  logic [DESC_W-1:0]      enq_update_desc,
  input  logic                   deq_update_valid,
  input  logic [DESC_W-1:0]      deq_update_desc,
  output logic                   newest_one,

  // Register file banks, eight bytes a word
  output logic [BANKS-1:0]       bank_ren,
  output logic [5:0]             bank_raddr,
  output logic [BANKS-1:0]       bank_wen,
  output logic [5:0]             bank_waddr,
  output logic [63:0]            bank_wdata,
  output logic [63:0]            bank_wmask,
  input  logic [BANKS-1:0][63:0] bank_rdata
);

  logic                read_valid;
  logic [WORD_W-1:0]   read_word;
  logic                update_valid;
  logic                update_set;
  logic [DESC_W-1:0]   update_desc;
  logic [DESC_W-1:0]   next_update_desc;
  logic                newer_match;
  logic                older_match;
  logic [WORD_W-1:0]   update_word;
  logic [REMAIN_W-1:0] stored;
  logic [REMAIN_W-1:0] newest;
  logic [REMAIN_W-1:0] result;
  logic [7:0]          byte_select;

  logic                record_valid;
  logic [DESC_W-1:0]   record_desc;
  logic [REMAIN_W-1:0] record_value;
  logic [REMAIN_W-1:0] older_value;

  // Port owner of this cycle
  assign read_valid = deq_turn ? deq_read_valid : enq_read_valid;
  assign read_word = deq_turn ? deq_read_word : enq_read_word;
  assign update_valid = deq_turn ? deq_update_valid : enq_update_valid;
  assign update_set = !deq_turn && enq_update_set;
  assign update_desc = deq_turn ? deq_update_desc : enq_update_desc;

  assign update_word = update_desc[DESC_W-1:3];

  // Read
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_ren[b] = read_valid && ((int'(read_word) >> 6) == b);
    end
  end

  assign bank_raddr = 6'(read_word);

  // Newest value of the byte
  assign stored = bank_rdata[int'(update_word) >> 6][update_desc[2:0]*8 +: 8];

  // Both pipelines hold the descriptor of their update from the cycle
  // before, so the record selects are registered.
  assign next_update_desc = deq_turn ? enq_update_desc : deq_update_desc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newer_match <= 1'b0;
      older_match <= 1'b0;
    end else begin
      newer_match <= update_valid && update_desc == next_update_desc;
      older_match <= record_valid && record_desc == next_update_desc;
    end
  end

  always_comb begin
    if (newer_match) begin
      newest = record_value;
    end else if (older_match) begin
      newest = older_value;
    end else begin
      newest = stored;
    end
  end

  assign newest_one = (newest == REMAIN_W'(1));
  assign result = update_set ? enq_update_value : newest - 1'b1;

  // Write under the byte mask
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_wen[b] = update_valid && ((int'(update_word) >> 6) == b);
    end
  end

  assign bank_waddr = 6'(update_word);
  assign bank_wdata = {8{result}};
  assign byte_select = 8'(1) << update_desc[2:0];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      bank_wmask[i*8 +: 8] = {8{byte_select[i]}};
    end
  end

  // Records of the last two writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    record_desc <= update_desc;
    record_value <= result;
    older_value <= record_value;
  end

  // A decrement never passes zero
  a_no_underflow : assert property (@(posedge clk) disable iff (!rst_n) update_valid && !update_set |-> newest != '0);

endmodule
