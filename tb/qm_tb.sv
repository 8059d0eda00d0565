`timescale 1ns/1ps

// Self-checking testbench of qm_top against the slice reference model
module qm_tb;

  import qm_ref_model::*;

  localparam int SLICES = 8;
  localparam int LANES = 4;
  localparam int CREDITS = 4;
  localparam int WALK_CYCLES = 256;
  localparam int MAX_ERRORS = 20;

  // The flops take a reset at this edge after its pin changes
  localparam int CORE_RESET_EDGES = 4;
  localparam int REG_RESET_EDGES = 3;

  // grant kinds
  localparam int GRANT_NORMAL = 0;
  localparam int GRANT_IGNORED = 1;
  localparam int GRANT_MAYBE = 2;

  // automatic traffic
  localparam int ENQUEUE_NONE = 0;
  localparam int ENQUEUE_WORKLOAD = 1;
  localparam int ENQUEUE_RANDOM = 2;
  localparam int GRANTS_NONE = 0;
  localparam int GRANTS_WORKLOAD = 1;
  localparam int GRANTS_BURST = 2;
  localparam int GRANTS_DRAIN = 3;
  localparam int GRANTS_RANDOM = 4;

  // spine and slice registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_SCRATCH = 12'h001;
  localparam logic [11:0] REG_INIT_DONE = 12'h002;
  localparam logic [11:0] REG_BIST_CTRL = 12'h003;
  localparam logic [11:0] REG_BIST_STATUS = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h000;
  localparam logic [11:0] REG_FREE_DESCRIPTORS = 12'h001;
  localparam logic [11:0] REG_FREE_NODES = 12'h002;
  localparam logic [11:0] REG_CONTROL = 12'h003;
  localparam logic [11:0] REG_THRESHOLD = 12'h010;
  localparam logic [11:0] REG_NO_NODE = 12'h011;
  localparam logic [11:0] REG_NO_DESCRIPTOR = 12'h012;
  localparam logic [11:0] REG_EMPTY_BITMAP = 12'h013;
  localparam logic [11:0] REG_THRESHOLD_TABLE = 12'h040;
  localparam logic [11:0] REG_QUEUE_PROFILE = 12'h100;
  localparam logic [11:0] REG_ACCEPTED = 12'h200;
  localparam logic [11:0] REG_DROPPED = 12'h300;
  localparam logic [11:0] REG_BIST_RESULT = 12'h400;
  localparam logic [31:0] ID_VALUE = 32'h514d_0001;

  // BIST memory numbering
  localparam string MEMORY_NAMES [10] = '{"u_pool0", "u_pool1", "u_link0", "u_link1", "u_link2",
                                          "u_link3", "u_qstate0", "u_qstate1", "u_remain", "u_counts"};

  // run settings
  string       test_name = "workload";
  int          seed = 1;
  real         core_period = 1.2047;
  real         reg_period = 5.0;
  int unsigned random_state = 32'h2545_f491;

  // clocks, resets and test pins
  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic        bist_mode = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [67:0] scan_in = '0;
  logic [67:0] scan_out;
  logic        bist_done;
  logic        bist_fail;

  // enqueue and release ports
  logic        enq_valid [SLICES];
  logic        enq_ready [SLICES];
  logic [87:0] enq_data [SLICES];
  logic        rel_valid [SLICES];
  logic [23:0] rel_ptr [SLICES];

  // grant lanes, credits and descriptor lanes
  logic        gnt_valid [LANES];
  logic [2:0]  gnt_slice [LANES];
  logic [7:0]  gnt_queue [LANES];
  logic [7:0]  gnt_credit;
  logic        deq_valid [LANES];
  logic [63:0] deq_desc [LANES];

  // register port
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  initial begin
    for (int s = 0; s < SLICES; s++) begin
      enq_valid[s] = 1'b0;
      enq_data[s] = '0;
    end
    for (int j = 0; j < LANES; j++) begin
      gnt_valid[j] = 1'b0;
      gnt_slice[j] = '0;
      gnt_queue[j] = '0;
    end
  end

  qm_top dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .s0_enq_valid (enq_valid[0]),
    .s0_enq_ready (enq_ready[0]),
    .s0_enq_data  (enq_data[0]),
    .s0_rel_valid (rel_valid[0]),
    .s0_rel_ptr   (rel_ptr[0]),
    .s1_enq_valid (enq_valid[1]),
    .s1_enq_ready (enq_ready[1]),
    .s1_enq_data  (enq_data[1]),
    .s1_rel_valid (rel_valid[1]),
    .s1_rel_ptr   (rel_ptr[1]),
    .s2_enq_valid (enq_valid[2]),
    .s2_enq_ready (enq_ready[2]),
    .s2_enq_data  (enq_data[2]),
    .s2_rel_valid (rel_valid[2]),
    .s2_rel_ptr   (rel_ptr[2]),
    .s3_enq_valid (enq_valid[3]),
    .s3_enq_ready (enq_ready[3]),
    .s3_enq_data  (enq_data[3]),
    .s3_rel_valid (rel_valid[3]),
    .s3_rel_ptr   (rel_ptr[3]),
    .s4_enq_valid (enq_valid[4]),
    .s4_enq_ready (enq_ready[4]),
    .s4_enq_data  (enq_data[4]),
    .s4_rel_valid (rel_valid[4]),
    .s4_rel_ptr   (rel_ptr[4]),
    .s5_enq_valid (enq_valid[5]),
    .s5_enq_ready (enq_ready[5]),
    .s5_enq_data  (enq_data[5]),
    .s5_rel_valid (rel_valid[5]),
    .s5_rel_ptr   (rel_ptr[5]),
    .s6_enq_valid (enq_valid[6]),
    .s6_enq_ready (enq_ready[6]),
    .s6_enq_data  (enq_data[6]),
    .s6_rel_valid (rel_valid[6]),
    .s6_rel_ptr   (rel_ptr[6]),
    .s7_enq_valid (enq_valid[7]),
    .s7_enq_ready (enq_ready[7]),
    .s7_enq_data  (enq_data[7]),
    .s7_rel_valid (rel_valid[7]),
    .s7_rel_ptr   (rel_ptr[7]),
    .gnt0_valid   (gnt_valid[0]),
    .gnt0_slice   (gnt_slice[0]),
    .gnt0_queue   (gnt_queue[0]),
    .gnt1_valid   (gnt_valid[1]),
    .gnt1_slice   (gnt_slice[1]),
    .gnt1_queue   (gnt_queue[1]),
    .gnt2_valid   (gnt_valid[2]),
    .gnt2_slice   (gnt_slice[2]),
    .gnt2_queue   (gnt_queue[2]),
    .gnt3_valid   (gnt_valid[3]),
    .gnt3_slice   (gnt_slice[3]),
    .gnt3_queue   (gnt_queue[3]),
    .gnt_credit   (gnt_credit),
    .deq0_valid   (deq_valid[0]),
    .deq0_desc    (deq_desc[0]),
    .deq1_valid   (deq_valid[1]),
    .deq1_desc    (deq_desc[1]),
    .deq2_valid   (deq_valid[2]),
    .deq2_desc    (deq_desc[2]),
    .deq3_valid   (deq_valid[3]),
    .deq3_desc    (deq_desc[3]),
    .clk_reg      (clk_reg),
    .rst_reg_n    (rst_reg_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .bist_mode    (bist_mode),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Errors and random numbers

  int errors = 0;
  bit finishing = 1'b0;

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR at %0.3f ns: %s", $realtime, text);
    end
    if (errors == 5 * MAX_ERRORS) begin
      $display("%0d errors, stopping", errors);
      $display("BENCH FAIL");
      $fatal(1, "BENCH FAIL");
    end
  endfunction

  // xorshift, so that the traffic does not depend on the simulator's generator
  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // ---------------------------------------------------------------------------
  // Bench state of the cycle engine and the test sequences

  slice_model model [SLICES];

  int cycle = 0;
  bit checking = 1'b0;

  // enqueue stimulus
  typedef struct {
    packet_t packet;
    int      not_before;
  } offer_t;

  offer_t  offers [SLICES][$];
  packet_t current [SLICES];
  bit      offered [SLICES];
  int      last_transfer [SLICES];
  int      transfers [SLICES];
  int      last_descriptor [SLICES];
  int      last_move [SLICES];
  int      moving_packet [SLICES];
  int      ready_low_through [SLICES];
  int      next_pointer [SLICES];
  bit      enqueue_held [SLICES];
  int      enqueue_mode = ENQUEUE_NONE;

  // grant stimulus
  typedef struct packed {
    int              not_before;
    int              kind;
    logic [2:0]      lanes;
    logic [3:0][2:0] slice;
    logic [3:0][7:0] queue;
  } bundle_t;

  typedef struct {
    int queue;
    int ready;
  } token_t;

  bundle_t bundles [$];
  bundle_t building;
  token_t  tokens [SLICES][$];
  int      credits [SLICES];
  int      in_queue [SLICES];
  bit      maybe_active [SLICES];
  int      grant_mode = GRANTS_NONE;
  int      round_robin = 0;
  int      last_bundle_at = -1;

  // core reset and mode windows, in cycles
  int core_quiet_from = 0;
  int core_quiet_until = 1 << 30;
  int ready_low_until = 1 << 30;
  int credit_quiet_from = 1 << 30;
  int credit_zero_at = -1;
  int flush_at = -1;

  // figures
  int window_from = 1 << 30;
  int window_to = 1 << 30;
  int window_copies [SLICES];
  int window_packets [SLICES];
  int window_dequeues [SLICES];
  int latency_empty_max = 0;
  int latency_empty_count = 0;
  int latency_all_max = 0;
  int descriptors_seen = 0;
  int empty_descriptors_seen = 0;
  int releases_seen = 0;
  int credits_full_at = 0;
  int core_rise = 0;

  // random test
  int pool [SLICES][16];
  bit sensitive_grants [SLICES];
  int phase_until [SLICES];
  int grant_percent = 50;
  int enqueue_percent = 100;
  int single_percent = 0;

  initial begin
    for (int s = 0; s < SLICES; s++) begin
      model[s] = new(s);
      offered[s] = 1'b0;
      last_transfer[s] = -100;
      transfers[s] = 0;
      last_descriptor[s] = -100;
      last_move[s] = -100;
      moving_packet[s] = -1;
      ready_low_through[s] = -100;
      next_pointer[s] = 0;
      enqueue_held[s] = 1'b0;
      credits[s] = 0;
      in_queue[s] = 0;
      maybe_active[s] = 1'b0;
      window_copies[s] = 0;
      window_packets[s] = 0;
      window_dequeues[s] = 0;
      sensitive_grants[s] = 1'b0;
      phase_until[s] = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Packets

  function automatic packet_t make_packet(int s, logic [47:0] bitmap, int length, int precedence, int traffic_class);
    packet_t packet;
    packet.bitmap = bitmap;
    packet.precedence = 2'(precedence);
    packet.traffic_class = 3'(traffic_class);
    packet.length = 11'(length);
    packet.pointer = {3'(s), 21'(next_pointer[s])} ^ 24'h5a_5a5a;
    next_pointer[s]++;
    return packet;
  endfunction

  function automatic logic [47:0] group_bits(int group, logic [7:0] bits);
    logic [47:0] bitmap;
    bitmap = '0;
    bitmap[8*group +: 8] = bits;
    return bitmap;
  endfunction

  // A copy of group g to queue q
  function automatic logic [47:0] group_to(int group, int queue, int pick);
    logic [7:0] bits;
    bits = bits_for(group, 8'(queue), pick);
    if (bits == 8'h00) begin
      fail($sformatf("bench: group %0d can't reach queue 0x%02h", group, queue));
    end
    return group_bits(group, bits);
  endfunction

  function automatic bit even_queue(int queue);
    return ^(8'(queue)) == 1'b0;
  endfunction

  // Groups 0 and 3 reach the queues of even parity, the others the odd ones
  function automatic bit group_reaches(int group, int queue);
    return (group == 0 || group == 3) ? even_queue(queue) : !even_queue(queue);
  endfunction

  function automatic int group_count(logic [47:0] bitmap);
    int count;
    count = 0;
    for (int g = 0; g < 6; g++) begin
      if (bitmap[8*g +: 8] != 8'h00) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic logic [7:0] random_bits();
    return 8'(random_range(1, 255));
  endfunction

  function automatic packet_t workload_packet(int s);
    logic [47:0] bitmap;
    int first;
    int second;
    first = random_below(6);
    bitmap = group_bits(first, random_bits());
    if (random_below(3) == 0) begin
      second = (first + 1 + random_below(5)) % 6;
      bitmap |= group_bits(second, random_bits());
    end
    return make_packet(s, bitmap, random_range(40, 1600), random_below(4), random_below(8));
  endfunction

  function automatic int random_length();
    case (random_below(10))
      0: return 0;
      1: return 2047;
      2: return random_range(1, 8);
      default: return random_range(1, 2047);
    endcase
  endfunction

  function automatic packet_t random_packet(int s);
    logic [47:0] bitmap;
    int groups;
    int pick;
    int queue;
    bitmap = '0;
    pick = random_below(100);
    groups = (pick < 3) ? 0 : (pick < 55) ? 1 : (pick < 75) ? 2 : random_range(3, 6);
    if (random_below(100) < single_percent) begin
      groups = 1;
    end
    while (group_count(bitmap) < groups) begin
      int group;
      group = random_below(6);
      if (bitmap[8*group +: 8] == 8'h00) begin
        if (random_below(20) == 0) begin
          bitmap[8*group +: 8] = random_bits();
        end else begin
          do begin
            queue = pool[s][random_below(16)];
          end while (!group_reaches(group, queue));
          bitmap |= group_to(group, queue, random_below(2));
        end
      end
    end
    return make_packet(s, bitmap, random_length(), random_below(4), random_below(8));
  endfunction

  // ---------------------------------------------------------------------------
  // Cycle engine: sample the outputs, check them, drive the next inputs.
  // Cycle c is the clock period that starts at the c-th rising edge; a value
  // driven at an edge is on the port in the next cycle, and a value sampled
  // at an edge was on the port in the cycle that ends there.

  function automatic bit core_quiet(int now);
    return now >= core_quiet_from && now <= core_quiet_until;
  endfunction

  // reset, walk or BIST: no transfer and no credit
  function automatic bit core_held(int now);
    return (now >= core_quiet_from && now <= ready_low_until) || core_quiet(now) || bist_mode;
  endfunction

  function automatic void flush_models();
    for (int s = 0; s < SLICES; s++) begin
      model[s].reset();
      tokens[s].delete();
      in_queue[s] = 0;
      maybe_active[s] = 1'b0;
      moving_packet[s] = -1;
    end
  endfunction

  function automatic void sample_outputs(int now);
    bit matched;
    grant_t answered;
    int s;
    int accepted_queues[$];
    outcome_t outcome;
    int moves;
    int first_move;

    // releases
    for (int i = 0; i < SLICES; i++) begin
      if (rel_valid[i] === 1'b1) begin
        releases_seen++;
        if (core_quiet(now) || bist_mode) begin
          fail($sformatf("cycle %0d: slice %0d release of ptr 0x%06h during reset or BIST", now, i, rel_ptr[i]));
        end else begin
          model[i].release_seen(rel_ptr[i], now);
        end
      end else if (rel_valid[i] !== 1'b0) begin
        fail($sformatf("cycle %0d: slice %0d rel_valid is %b", now, i, rel_valid[i]));
      end
    end

    // descriptor lanes
    for (int r = 0; r < LANES; r++) begin
      if (deq_valid[r] === 1'b1) begin
        descriptors_seen++;
        s = int'(deq_desc[r][62:60]);
        if (core_quiet(now) || bist_mode) begin
          fail($sformatf("cycle %0d: lane %0d descriptor during reset or BIST: %s", now, r, describe(deq_desc[r])));
          continue;
        end
        if ($isunknown(deq_desc[r])) begin
          fail($sformatf("cycle %0d: lane %0d descriptor has unknown bits: %h", now, r, deq_desc[r]));
          continue;
        end
        if ((s >> 1) != r) begin
          fail($sformatf("cycle %0d: lane %0d carries slice %0d: %s", now, r, s, describe(deq_desc[r])));
          continue;
        end
        answered = model[s].descriptor_seen(deq_desc[r], now, matched);
        last_descriptor[s] = now;
        if (!matched) begin
          continue;
        end
        if (deq_desc[r][63]) begin
          empty_descriptors_seen++;
        end
        if (answered.maybe) begin
          credits[s]--;
        end
        if (answered.found_empty) begin
          latency_empty_max = (now - answered.cycle > latency_empty_max) ? now - answered.cycle : latency_empty_max;
          latency_empty_count++;
        end
        if (!answered.maybe) begin
          latency_all_max = (now - answered.cycle > latency_all_max) ? now - answered.cycle : latency_all_max;
        end
        if (!deq_desc[r][63] && now >= window_from && now < window_to) begin
          window_dequeues[s]++;
        end
      end else if (deq_valid[r] !== 1'b0) begin
        fail($sformatf("cycle %0d: lane %0d deq_valid is %b", now, r, deq_valid[r]));
      end
    end

    // credits
    if ($isunknown(gnt_credit)) begin
      fail($sformatf("cycle %0d: gnt_credit is %b", now, gnt_credit));
    end else begin
      for (int i = 0; i < SLICES; i++) begin
        if (gnt_credit[i]) begin
          if (core_held(now)) begin
            fail($sformatf("cycle %0d: slice %0d returned a credit during reset, walk or BIST", now, i));
          end else if (now == credit_zero_at) begin
            // the pulse of the cycle in which rst_core_n fell: allowed, and not
            // counted, since the scheduler zeroes its count at this edge
          end else if (now >= credit_quiet_from && now <= ready_low_until) begin
            fail($sformatf("cycle %0d: slice %0d returned a credit after rst_core_n fell in cycle %0d", now, i,
                           credit_zero_at));
          end else begin
            credits[i]++;
            if (in_queue[i] > 0) begin
              in_queue[i]--;
            end
            if (credits[i] == CREDITS) begin
              credits_full_at = now;
            end
            if (credits[i] > CREDITS && !maybe_active[i]) begin
              fail($sformatf("cycle %0d: slice %0d returned a credit beyond four", now, i));
              credits[i] = CREDITS;
            end
          end
        end
      end
    end
    // the first edge at which rst_core_n is low: the scheduler takes its
    // credits to zero, after the grants of that cycle were driven
    if (now == credit_zero_at) begin
      for (int s = 0; s < SLICES; s++) begin
        credits[s] = 0;
        in_queue[s] = 0;
      end
    end

    // enqueue transfers
    for (int i = 0; i < SLICES; i++) begin
      if (enq_ready[i] !== 1'b0 && enq_ready[i] !== 1'b1) begin
        fail($sformatf("cycle %0d: slice %0d enq_ready is %b", now, i, enq_ready[i]));
        continue;
      end
      if (enq_ready[i] && core_held(now)) begin
        fail($sformatf("cycle %0d: slice %0d enq_ready high during reset, walk or BIST", now, i));
        continue;
      end
      if (enq_ready[i] && now <= ready_low_through[i]) begin
        fail($sformatf("cycle %0d: slice %0d enq_ready high while its packet still has a copy to move", now, i));
      end
      // ready rises in the cycle whose edge moves the held packet's last copy on
      if (enq_ready[i] && moving_packet[i] >= 0) begin
        model[i].last_move_seen(moving_packet[i], now);
        moving_packet[i] = -1;
      end
      if (offered[i] && enq_ready[i]) begin
        outcome = model[i].enqueue(current[i], now, accepted_queues);
        if (outcome.whole == 0) begin
          moving_packet[i] = model[i].next_packet - 1;
        end
        foreach (accepted_queues[k]) begin
          tokens[i].push_back('{queue: accepted_queues[k], ready: now + ADMISSION_CYCLES + 1});
        end
        offered[i] = 1'b0;
        last_transfer[i] = now;
        transfers[i]++;
        // The packet leaves the input register one copy per slot, the first
        // at the next edge, or a slot later when this transfer coincided with
        // the last move of the packet before, and ready stays low until its
        // last move can come at the next edge. A packet refused whole may
        // leave at once, outside the slot pattern, so it sets no bound.
        if (outcome.whole == 0) begin
          moves = int'(outcome.copies);
          first_move = (now <= last_move[i]) ? now + 2 : now + 1;
          last_move[i] = first_move + 2 * (moves - 1);
          ready_low_through[i] = last_move[i] - 1;
        end else begin
          last_move[i] = now;
          ready_low_through[i] = now;
        end
        if (now >= window_from && now < window_to) begin
          window_packets[i]++;
          window_copies[i] += int'(outcome.copies);
        end
      end
      model[i].check_deadlines(now);
    end

    for (int i = 0; i < SLICES; i++) begin
      while (model[i].errors.size() > 0) begin
        fail(model[i].errors.pop_front());
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Enqueue drivers

  function automatic bit sensitive(int s);
    return !model[s].thresholds_open() || model[s].free_nodes < 48 || model[s].free_descriptors < 24;
  endfunction

  function automatic bit bundle_names(int s);
    foreach (bundles[i]) begin
      for (int j = 0; j < int'(bundles[i].lanes); j++) begin
        if (int'(bundles[i].slice[j]) == s) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // In the random test a slice whose admission could depend on the order of
  // two requests takes turns: packets only while no grant is out, grants
  // only while no packet is offered or admitted. Its packets also go one at
  // a time, and only some cycles after the last dequeue, because the
  // contract leaves open how soon a node or descriptor freed by a dequeue or
  // by a packet's last refusal can be taken again.
  function automatic bit random_offer_allowed(int s, int now);
    if (!sensitive(s)) begin
      return 1'b1;
    end
    return !sensitive_grants[s] && model[s].grants.size() == 0 && !bundle_names(s) &&
           now > last_transfer[s] + ADMISSION_CYCLES + 2 && now > last_descriptor[s] + 8;
  endfunction

  function automatic bit random_grant_allowed(int s, int now);
    if (!sensitive(s) && !offered[s]) begin
      return 1'b1;
    end
    if (!sensitive(s) && offered[s] && !sensitive_after_offer(s)) begin
      return 1'b1;
    end
    return sensitive_grants[s] && !offered[s] && now > last_transfer[s] + ADMISSION_CYCLES + 2;
  endfunction

  // an offered packet must not bring the slice near its limits with grants out
  function automatic bit sensitive_after_offer(int s);
    return model[s].free_nodes < 48 + 6 || model[s].free_descriptors < 24 + 1;
  endfunction

  task automatic drive_enqueue(int now);
    packet_t packet;
    bit load;
    for (int s = 0; s < SLICES; s++) begin
      load = 1'b0;
      if (!offered[s] && !enqueue_held[s]) begin
        if (offers[s].size() > 0) begin
          if (offers[s][0].not_before <= now + 1) begin
            packet = offers[s][0].packet;
            void'(offers[s].pop_front());
            load = 1'b1;
          end
        end else if (enqueue_mode == ENQUEUE_WORKLOAD) begin
          if (model[s].free_nodes >= 96 && model[s].free_descriptors >= 64 && rst_core_n) begin
            packet = workload_packet(s);
            load = 1'b1;
          end
        end else if (enqueue_mode == ENQUEUE_RANDOM) begin
          if (random_below(100) < enqueue_percent && random_offer_allowed(s, now) && rst_core_n) begin
            packet = random_packet(s);
            load = 1'b1;
          end
        end
      end
      if (load) begin
        current[s] = packet;
        offered[s] = 1'b1;
        enq_valid[s] <= 1'b1;
        enq_data[s] <= packet;
      end else if (!offered[s]) begin
        enq_valid[s] <= 1'b0;
        enq_data[s] <= {random_word(), random_word(), random_word()};
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Grant drivers

  function automatic int claims_on(int s, int q);
    int claims;
    claims = 0;
    foreach (model[s].grants[i]) begin
      if (model[s].grants[i].queue == q) begin
        claims++;
      end
    end
    return claims;
  endfunction

  // A queue of slice s with a copy that no outstanding grant will take and
  // whose admission is over, or -1
  function automatic int queue_to_drain(int s, int now);
    int start;
    int q;
    start = random_below(QUEUES);
    for (int i = 0; i < QUEUES; i++) begin
      q = (start + i) % QUEUES;
      if (model[s].queue_list[q].size() > claims_on(s, q)) begin
        if (model[s].queue_list[q][claims_on(s, q)].enqueued_at + ADMISSION_CYCLES + 1 < now) begin
          return q;
        end
      end
    end
    return -1;
  endfunction

  function automatic int random_pool_queue(int s);
    int q;
    q = pool[s][random_below(16)];
    if (model[s].queue_list[q].size() == 0 && random_below(2) == 0) begin
      q = pool[s][random_below(16)];
    end
    return q;
  endfunction

  // One grant on lane j; the model learns of it in the cycle it is on the port
  function automatic void send_grant(ref bit [3:0] valid, ref int slices[4], ref int queues[4], input int j, input int s,
                                input int q, input int kind, input int now);
    bit found_empty;
    valid[j] = 1'b1;
    slices[j] = s;
    queues[j] = q;
    if (kind == GRANT_NORMAL) begin
      credits[s]--;
      found_empty = in_queue[s] == 0;
      in_queue[s]++;
      model[s].grant(q, now + 1, 1'b0, found_empty);
    end else if (kind == GRANT_MAYBE) begin
      maybe_active[s] = 1'b1;
      model[s].grant(q, now + 1, 1'b1, 1'b0);
    end
  endfunction

  function automatic bit bundle_ready(bundle_t bundle);
    int needed [SLICES];
    if (bundle.kind != GRANT_NORMAL) begin
      return 1'b1;
    end
    for (int s = 0; s < SLICES; s++) begin
      needed[s] = 0;
    end
    for (int j = 0; j < int'(bundle.lanes); j++) begin
      needed[bundle.slice[j]]++;
    end
    for (int s = 0; s < SLICES; s++) begin
      if (needed[s] > credits[s]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic drive_grants(int now);
    bit [3:0] valid;
    int slices [4];
    int queues [4];
    int lane;
    int s;
    int q;
    bundle_t bundle;
    valid = '0;
    for (int j = 0; j < LANES; j++) begin
      slices[j] = random_below(8);
      queues[j] = random_below(256);
    end
    lane = 0;

    if (bundles.size() > 0 && bundles[0].not_before <= now + 1 && bundle_ready(bundles[0])) begin
      bundle = bundles.pop_front();
      last_bundle_at = now + 1;
      for (int j = 0; j < int'(bundle.lanes); j++) begin
        send_grant(valid, slices, queues, j, int'(bundle.slice[j]), int'(bundle.queue[j]), bundle.kind, now);
      end
    end else if (bundles.size() == 0 && rst_core_n && !bist_mode) begin
      case (grant_mode)
        GRANTS_WORKLOAD: begin
          for (int pass = 0; pass < 2; pass++) begin
            for (int k = 0; k < SLICES && lane < LANES; k++) begin
              s = (round_robin + k) % SLICES;
              if (credits[s] > 0 && tokens[s].size() > 0 && tokens[s][0].ready <= now + 1) begin
                send_grant(valid, slices, queues, lane, s, tokens[s][0].queue, GRANT_NORMAL, now);
                void'(tokens[s].pop_front());
                lane++;
              end
            end
          end
          round_robin = (round_robin + 1) % SLICES;
        end
        GRANTS_BURST: begin
          for (int k = 0; k < SLICES; k++) begin
            s = (round_robin + k) % SLICES;
            if (credits[s] == CREDITS) begin
              for (int j = 0; j < LANES; j++) begin
                if (tokens[s].size() > 0 && tokens[s][0].ready <= now + 1) begin
                  q = tokens[s][0].queue;
                  void'(tokens[s].pop_front());
                end else begin
                  q = random_below(QUEUES);
                  if (claims_on(s, q) < model[s].queue_list[q].size()) begin
                    q = -1;
                  end
                end
                if (q >= 0) begin
                  send_grant(valid, slices, queues, j, s, q, GRANT_NORMAL, now);
                end
              end
              round_robin = (s + 1) % SLICES;
              break;
            end
          end
        end
        GRANTS_DRAIN: begin
          for (int k = 0; k < SLICES && lane < LANES; k++) begin
            s = (round_robin + k) % SLICES;
            if (credits[s] > 0) begin
              q = queue_to_drain(s, now + 1);
              if (q >= 0) begin
                send_grant(valid, slices, queues, lane, s, q, GRANT_NORMAL, now);
                lane++;
              end
            end
          end
          round_robin = (round_robin + 1) % SLICES;
        end
        GRANTS_RANDOM: begin
          for (int j = 0; j < LANES; j++) begin
            s = random_below(SLICES);
            if (random_below(100) < grant_percent && credits[s] > 0 && random_grant_allowed(s, now)) begin
              q = random_pool_queue(s);
              send_grant(valid, slices, queues, lane, s, q, GRANT_NORMAL, now);
              lane++;
              // now and then the same queue again, back to back
              while (lane < LANES && credits[s] > 0 && random_below(4) == 0) begin
                send_grant(valid, slices, queues, lane, s, q, GRANT_NORMAL, now);
                lane++;
              end
            end
            if (lane >= LANES) begin
              break;
            end
          end
        end
        default: begin
        end
      endcase
    end

    for (int j = 0; j < LANES; j++) begin
      gnt_valid[j] <= valid[j];
      gnt_slice[j] <= 3'(slices[j]);
      gnt_queue[j] <= 8'(queues[j]);
    end
  endtask

  // random test: sensitive slices alternate between packets and grants
  function automatic void update_phases(int now);
    for (int s = 0; s < SLICES; s++) begin
      if (now >= phase_until[s]) begin
        sensitive_grants[s] = !sensitive_grants[s];
        phase_until[s] = now + random_range(30, 120);
      end
    end
  endfunction

  always @(posedge clk_core) begin
    int now;
    now = cycle;
    if (now == flush_at) begin
      flush_models();
    end
    if (checking && !finishing) begin
      sample_outputs(now);
    end
    if (enqueue_mode == ENQUEUE_RANDOM) begin
      update_phases(now);
    end
    drive_enqueue(now);
    drive_grants(now);
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Register port master and its protocol checks, in clk_reg

  int reg_cycle = 0;
  bit reg_checking = 1'b0;
  int reg_quiet_from = 0;
  int reg_quiet_until = 1 << 30;
  bit ack_last = 1'b0;
  int ack_count = 0;
  bit req_last = 1'b0;
  int reg_lenient_until = -1;

  always @(posedge clk_reg) begin
    int now;
    now = reg_cycle;
    if (reg_checking && !finishing) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
        fail($sformatf("reg cycle %0d: reg_ack is %b", now, reg_ack));
      end else begin
        if (now >= reg_quiet_from && now <= reg_quiet_until && reg_ack) begin
          fail($sformatf("reg cycle %0d: reg_ack high during a register port reset", now));
        end
        if (reg_req && !req_last) begin
          ack_count = 0;
        end
        if (reg_ack && !ack_last) begin
          ack_count++;
          if (!reg_req && now > reg_lenient_until) begin
            fail($sformatf("reg cycle %0d: reg_ack rose without a request", now));
          end
          if (ack_count > 1) begin
            fail($sformatf("reg cycle %0d: second acknowledge of one request", now));
          end
        end
        if (!reg_ack && ack_last && reg_req && now > reg_lenient_until) begin
          fail($sformatf("reg cycle %0d: reg_ack fell while reg_req was high", now));
        end
      end
      ack_last = reg_ack === 1'b1;
    end
    req_last = reg_req;
    reg_cycle <= reg_cycle + 1;
  end

  function automatic logic [15:0] spine_address(logic [11:0] register);
    return {4'h0, register};
  endfunction

  function automatic logic [15:0] slice_address(int s, logic [11:0] register);
    return {4'(s + 1), register};
  endfunction

  task automatic reg_wait_ack(output logic [31:0] data, input int limit, output bit ok);
    int waited;
    waited = 0;
    ok = 1'b1;
    while (reg_ack !== 1'b1) begin
      @(posedge clk_reg);
      waited++;
      if (waited > limit) begin
        ok = 1'b0;
        return;
      end
    end
    data = reg_rdata;
  endtask

  // Inputs that the test sequence drives change a little after the clock
  // edge, so that every simulator gives them to the next edge
  task automatic settle();
    #(0.1);
  endtask

  // Raise a request right after the current clk_reg edge
  task automatic reg_raise(bit write, logic [15:0] address, logic [31:0] wdata);
    settle();
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
  endtask

  // One process performs the handshake for every ordinary access; the test
  // tasks only hand it the request. This keeps the access out of each call
  // site, where the simulator would otherwise copy it.
  bit          master_busy = 1'b0;
  bit          master_write = 1'b0;
  logic [15:0] master_address = '0;
  logic [31:0] master_wdata = '0;
  logic [31:0] master_rdata = '0;

  initial begin
    bit ok;
    int waited;
    forever begin
      wait (master_busy);
      @(posedge clk_reg);
      waited = 0;
      while (reg_ack !== 1'b0 && waited <= 4000) begin
        @(posedge clk_reg);
        waited++;
      end
      if (waited > 4000) begin
        fail($sformatf("register access to 0x%04h: reg_ack never fell before the request", master_address));
      end else begin
        reg_raise(master_write, master_address, master_wdata);
        @(posedge clk_reg);
        reg_wait_ack(master_rdata, 4000, ok);
        settle();
        reg_req = 1'b0;
        if (!ok) begin
          fail($sformatf("register %s of 0x%04h got no acknowledge", master_write ? "write" : "read",
                         master_address));
        end else begin
          reg_write = 1'(random_below(2));
          reg_addr = 16'(random_word());
          reg_wdata = random_word();
          waited = 0;
          do begin
            @(posedge clk_reg);
            waited++;
          end while (reg_ack !== 1'b0 && waited <= 4000);
          if (waited > 4000) begin
            fail($sformatf("register access to 0x%04h: reg_ack stayed high", master_address));
          end
        end
      end
      master_busy = 1'b0;
    end
  end

  task automatic reg_access(bit write, logic [15:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    master_write = write;
    master_address = address;
    master_wdata = wdata;
    master_rdata = '0;
    master_busy = 1'b1;
    wait (!master_busy);
    rdata = master_rdata;
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic reg_write_word(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic check_reg(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s (0x%04h) read 0x%08h, expected 0x%08h", what, address, data, expected));
    end
  endtask

  // drop-cause counters, whose range allows for refusals with two causes
  task automatic check_cause(int s, logic [11:0] register, string what);
    logic [31:0] data;
    reg_read(slice_address(s, register), data);
    if (!model[s].cause_matches(int'(register), data)) begin
      fail($sformatf("slice %0d %s read %0d, model has %0d/%0d/%0d/%0d (+%0d open)", s, what, data,
                     model[s].count_threshold, model[s].count_no_node, model[s].count_no_descriptor,
                     model[s].count_empty_bitmap, model[s].count_empty_or_no_descriptor));
    end
  endtask

  task automatic check_slice_counts(int s);
    check_reg(slice_address(s, REG_FREE_DESCRIPTORS), 32'(model[s].free_descriptors),
              $sformatf("slice %0d FREE_DESCRIPTORS", s));
    check_reg(slice_address(s, REG_FREE_NODES), 32'(model[s].free_nodes), $sformatf("slice %0d FREE_NODES", s));
    check_cause(s, REG_THRESHOLD, "THRESHOLD");
    check_cause(s, REG_NO_NODE, "NO_NODE");
    check_cause(s, REG_NO_DESCRIPTOR, "NO_DESCRIPTOR");
    check_cause(s, REG_EMPTY_BITMAP, "EMPTY_BITMAP");
  endtask

  task automatic check_free(int s);
    check_reg(slice_address(s, REG_FREE_DESCRIPTORS), 32'(model[s].free_descriptors),
              $sformatf("slice %0d FREE_DESCRIPTORS", s));
    check_reg(slice_address(s, REG_FREE_NODES), 32'(model[s].free_nodes), $sformatf("slice %0d FREE_NODES", s));
  endtask

  task automatic check_queue_counts(int s, int q);
    check_reg(slice_address(s, REG_ACCEPTED + 12'(q)), 32'(model[s].accepted[q]),
              $sformatf("slice %0d ACCEPTED[0x%02h]", s, q));
    check_reg(slice_address(s, REG_DROPPED + 12'(q)), 32'(model[s].dropped[q]),
              $sformatf("slice %0d DROPPED[0x%02h]", s, q));
  endtask

  task automatic check_status(int s, bit overflow);
    logic [31:0] data;
    reg_read(slice_address(s, REG_STATUS), data);
    if (data[0] !== 1'b1 || data[3] !== overflow || data[31:4] !== '0) begin
      fail($sformatf("slice %0d STATUS read 0x%08h, expected walk done and GRANT_OVERFLOW %0d", s, data, overflow));
    end
  endtask

  // STATUS as a whole word: walk done, no BIST, and GRANT_OVERFLOW
  task automatic check_status_word(int s, bit overflow, string when);
    check_reg(slice_address(s, REG_STATUS), {28'd0, overflow, 3'b001}, $sformatf("slice %0d STATUS %s", s, when));
  endtask

  // Threshold and profile writes; the model takes them once acknowledged,
  // and the tests write them only while no packet is being admitted
  task automatic set_threshold(int s, int profile, int precedence, int value);
    reg_write_word(slice_address(s, REG_THRESHOLD_TABLE + 12'(4 * profile + precedence)), 32'(value));
    model[s].threshold[profile][precedence] = 21'(value);
  endtask

  task automatic set_profile(int s, int q, int profile);
    reg_write_word(slice_address(s, REG_QUEUE_PROFILE + 12'(q)), 32'(profile));
    model[s].profile[q] = profile;
  endtask

  // ---------------------------------------------------------------------------
  // Sequencing tasks

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  function automatic bit traffic_idle(int now);
    for (int s = 0; s < SLICES; s++) begin
      if (offers[s].size() > 0 || offered[s] || !model[s].idle() || now <= last_transfer[s] + ADMISSION_CYCLES + 4) begin
        return 1'b0;
      end
    end
    return bundles.size() == 0;
  endfunction

  task automatic wait_idle(int limit, string what);
    int waited;
    waited = 0;
    while (!traffic_idle(cycle)) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: traffic did not settle in %0d cycles", what, limit));
        for (int s = 0; s < SLICES; s++) begin
          if (model[s].grants.size() > 0 || model[s].releases.size() > 0 || offered[s]) begin
            $display("  slice %0d: %0d grants and %0d releases due, offered %0d, credits %0d", s,
                     model[s].grants.size(), model[s].releases.size(), offered[s], credits[s]);
          end
        end
        return;
      end
    end
  endtask

  function automatic bit all_drained();
    for (int s = 0; s < SLICES; s++) begin
      if (model[s].copies_held() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Grant every copy that the model holds, then wait for the last answers
  task automatic drain(string what);
    int waited;
    enqueue_mode = ENQUEUE_NONE;
    wait_idle(4000, {what, " before drain"});
    grant_mode = GRANTS_DRAIN;
    waited = 0;
    while (!all_drained()) begin
      @(posedge clk_core);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("%s: drain did not finish", what));
        break;
      end
    end
    grant_mode = GRANTS_NONE;
    wait_idle(2000, {what, " after drain"});
    for (int s = 0; s < SLICES; s++) begin
      tokens[s].delete();
    end
  endtask

  task automatic offer(int s, packet_t packet, int not_before);
    offers[s].push_back('{packet: packet, not_before: not_before});
  endtask

  function automatic void bundle_start();
    building = '0;
  endfunction

  function automatic void bundle_add(int s, int q);
    building.slice[building.lanes] = 3'(s);
    building.queue[building.lanes] = 8'(q);
    building.lanes++;
  endfunction

  function automatic void bundle_push(int not_before, int kind);
    building.not_before = not_before;
    building.kind = kind;
    bundles.push_back(building);
  endfunction

  function automatic void grant_one(int s, int q, int not_before);
    bundle_start();
    bundle_add(s, q);
    bundle_push(not_before, GRANT_NORMAL);
  endfunction

  task automatic wait_credits(int limit, string what);
    int waited;
    bit full;
    waited = 0;
    do begin
      full = 1'b1;
      for (int s = 0; s < SLICES; s++) begin
        full &= credits[s] == CREDITS;
      end
      if (!full) begin
        @(posedge clk_core);
        waited++;
      end
    end while (!full && waited <= limit);
    if (!full) begin
      fail($sformatf("%s: credits did not come back (%0d %0d %0d %0d %0d %0d %0d %0d)", what, credits[0], credits[1],
                     credits[2], credits[3], credits[4], credits[5], credits[6], credits[7]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  // Core reset pulse, low at `length` edges. The pin falls in cycle F, and the
  // synchronizer and the distribution flop bring the reset to the flops at the
  // end of cycle F+3, so the outputs are judged quiet from cycle F+4 until the
  // pin is back and the walk has run. The scheduler takes its credits to zero
  // at the end of cycle F, the first edge at which the pin is low, without
  // counting a credit of cycle F, and again when the pin rises if
  // count_from_rise is set. A credit may come in cycle F, and none from cycle
  // F+1 until the walk's four.
  task automatic core_reset_pulse(int length, bit walk_expected, bit count_from_rise = 1'b0);
    int fall;
    int rise;
    @(posedge clk_core);
    fall = cycle + 1;
    credit_zero_at = fall;
    credit_quiet_from = fall + 1;
    flush_at = fall + CORE_RESET_EDGES;
    core_quiet_from = fall + CORE_RESET_EDGES;
    core_quiet_until = 1 << 30;
    ready_low_until = 1 << 30;
    settle();
    rst_core_n = 1'b0;
    repeat (length) @(posedge clk_core);
    rise = cycle + 1;
    core_quiet_until = rise + CORE_RESET_EDGES - 1;
    ready_low_until = walk_expected ? rise + CORE_RESET_EDGES + WALK_CYCLES - 6 : 1 << 30;
    settle();
    rst_core_n = 1'b1;
    if (count_from_rise) begin
      for (int s = 0; s < SLICES; s++) begin
        credits[s] = 0;
      end
    end
    core_rise = rise;
    $display("core reset: pin low in cycles %0d to %0d", fall, rise - 1);
  endtask

  // After power-up or a core reset: the walk ends, every slice returns its
  // four credits, and the enqueue ports open
  task automatic wait_walk(string what);
    wait_credits(WALK_CYCLES + 400, what);
    ready_low_until = -1;
    credit_quiet_from = 1 << 30;
  endtask

  task automatic power_up(bit bist_at_start);
    bist_mode = bist_at_start;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    core_quiet_from = CORE_RESET_EDGES;
    reg_quiet_from = REG_RESET_EDGES;

    // outputs and the design's assertions are judged only once the reset has reached the flops
    repeat (CORE_RESET_EDGES + 2) @(posedge clk_core);
    checking = 1'b1;
    $asserton;
    repeat (40) begin
      @(posedge clk_core);
      if (reg_cycle > REG_RESET_EDGES + 1) begin
        reg_checking = 1'b1;
      end
    end
    @(posedge clk_reg);
    reg_quiet_until = reg_cycle + REG_RESET_EDGES;
    settle();
    rst_reg_n = 1'b1;
    @(posedge clk_core);
    core_quiet_until = cycle + CORE_RESET_EDGES;
    ready_low_until = bist_at_start ? 1 << 30 : cycle + 1 + CORE_RESET_EDGES + WALK_CYCLES - 6;
    settle();
    rst_core_n = 1'b1;
    if (!bist_at_start) begin
      wait_walk("power-up");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Figures and the end of a run

  task automatic print_summary();
    int packets;
    int dequeues;
    int refusals [4];
    packets = 0;
    dequeues = 0;
    refusals = '{0, 0, 0, 0};
    for (int s = 0; s < SLICES; s++) begin
      packets += model[s].transfers;
      dequeues += model[s].dequeues;
      refusals[0] += model[s].count_threshold;
      refusals[1] += model[s].count_no_node;
      refusals[2] += model[s].count_no_descriptor;
      refusals[3] += model[s].count_empty_bitmap;
    end
    $display("summary: %0d cycles, %0d packets, %0d dequeues, %0d descriptors (%0d empty), %0d releases",
             cycle, packets, dequeues, descriptors_seen, empty_descriptors_seen, releases_seen);
    $display("summary: copies refused by threshold %0d, for want of a node %0d; packets refused for want of a descriptor %0d, for an empty bitmap %0d",
             refusals[0], refusals[1], refusals[2], refusals[3]);
    if (latency_empty_count > 0) begin
      $display("summary: dequeue latency %0d cycles at most over %0d grants to an idle slice (%0d over all grants)",
               latency_empty_max, latency_empty_count, latency_all_max);
    end
  endtask

  task automatic finish_run();
    for (int s = 0; s < SLICES; s++) begin
      while (model[s].errors.size() > 0) begin
        fail(model[s].errors.pop_front());
      end
    end
    finishing = 1'b1;
    print_summary();
    if (errors > 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $fatal(1, "BENCH FAIL");
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  function automatic int nth_queue(bit even, int n);
    int found;
    found = 0;
    for (int q = 0; q < QUEUES; q++) begin
      if (even_queue(q) == even) begin
        if (found == n) begin
          return q;
        end
        found++;
      end
    end
    return 0;
  endfunction

  task automatic start_functional();
    power_up(1'b0);
    check_reg(spine_address(REG_ID), ID_VALUE, "ID");
    check_reg(spine_address(REG_INIT_DONE), 32'h0000_00ff, "INIT_DONE");
  endtask

  task automatic check_all_status(int overflow_slice);
    for (int s = 0; s < SLICES; s++) begin
      check_status(s, s == overflow_slice);
    end
  endtask

  // Single grants to every slice, far apart, so that each finds its slice's
  // grant queue empty; the start cycle moves to meet both dequeue phases
  task automatic latency_probe(int rounds);
    int q;
    for (int round = 0; round < rounds; round++) begin
      for (int s = 0; s < SLICES; s++) begin
        offer(s, make_packet(s, group_bits(random_below(6), random_bits()), random_range(64, 1500),
                             random_below(4), random_below(8)), 0);
      end
      wait_idle(400, "latency probe fill");
      for (int s = 0; s < SLICES; s++) begin
        q = queue_to_drain(s, cycle + 8);
        if (q >= 0) begin
          grant_one(s, q, cycle + 8 + 3 * s + round);
        end
      end
      wait_idle(400, "latency probe");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sustained traffic on every slice, with the throughput figures

  task automatic test_workload();
    real microseconds;
    int lowest_copies;
    int lowest_packets;
    int lowest_dequeues;
    int window;

    start_functional();
    enqueue_mode = ENQUEUE_WORKLOAD;
    wait_cycles(360);
    grant_mode = GRANTS_WORKLOAD;
    wait_cycles(600);

    window = 8000;
    window_from = cycle + 4;
    window_to = window_from + window;
    wait_cycles(window + 8);
    enqueue_mode = ENQUEUE_NONE;

    lowest_copies = 1 << 30;
    lowest_packets = 1 << 30;
    lowest_dequeues = 1 << 30;
    for (int s = 0; s < SLICES; s++) begin
      $display("slice %0d: %0d packets, %0d copies, %0d dequeues in %0d cycles", s, window_packets[s],
               window_copies[s], window_dequeues[s], window);
      lowest_copies = (window_copies[s] < lowest_copies) ? window_copies[s] : lowest_copies;
      lowest_packets = (window_packets[s] < lowest_packets) ? window_packets[s] : lowest_packets;
      lowest_dequeues = (window_dequeues[s] < lowest_dequeues) ? window_dequeues[s] : lowest_dequeues;
    end

    drain("workload");
    latency_probe(4);
    drain("workload probe");
    for (int s = 0; s < SLICES; s++) begin
      check_free(s);
    end
    check_slice_counts(0);
    for (int i = 0; i < 2; i++) begin
      check_queue_counts(7, random_below(QUEUES));
    end
    check_all_status(-1);

    microseconds = window * core_period / 1000.0;
    $display("FIGURE slice_enqueue_mops %0d", $rtoi(lowest_copies / microseconds + 0.5));
    $display("FIGURE slice_dequeue_mops %0d", $rtoi(lowest_dequeues / microseconds + 0.5));
    $display("FIGURE slice_packet_mops %0d", $rtoi(lowest_packets / microseconds + 0.5));
    $display("FIGURE dequeue_latency_cycles %0d", latency_empty_max);
    if (latency_empty_count == 0) begin
      fail("workload: no grant found its slice's grant queue empty, so the latency was not measured");
    end
  endtask

  // One slice at its full packet rate at the specification's 1.2047 ns, with
  // 64-byte packets, one in three copied twice, every copy granted at once, and
  // software reading its ACCEPTED and DROPPED counts back to back. The slice
  // must keep 298 packets per us.
  task automatic count_read_rate();
    localparam int RATE_SLICE = 3;
    localparam int RATE_WINDOW = 5000;
    logic [47:0] bitmap;
    logic [31:0] data;
    int first;
    int reads;
    real microseconds;
    real rate;

    core_period = 1.2047;
    wait_cycles(4);
    for (int i = 0; i < 2400; i++) begin
      first = random_below(6);
      bitmap = group_bits(first, random_bits());
      if (i % 3 == 2) begin
        bitmap |= group_bits((first + 1 + random_below(5)) % 6, random_bits());
      end
      offer(RATE_SLICE, make_packet(RATE_SLICE, bitmap, 64, 0, 0), 0);
    end
    grant_mode = GRANTS_WORKLOAD;
    wait_cycles(300);

    window_packets[RATE_SLICE] = 0;
    window_from = cycle + 4;
    window_to = window_from + RATE_WINDOW;
    reads = 0;
    while (cycle < window_to) begin
      reg_read(slice_address(RATE_SLICE, REG_ACCEPTED + 12'(reads % QUEUES)), data);
      reg_read(slice_address(RATE_SLICE, REG_DROPPED + 12'(reads % QUEUES)), data);
      reads += 2;
    end
    offers[RATE_SLICE].delete();

    microseconds = RATE_WINDOW * core_period / 1000.0;
    rate = window_packets[RATE_SLICE] / microseconds;
    $display("count reads: slice %0d took %0d packets in %0d cycles of %0.4f ns (%0.1f per us) with %0d count reads",
             RATE_SLICE, window_packets[RATE_SLICE], RATE_WINDOW, core_period, rate, reads);
    if (rate < 298.0) begin
      fail($sformatf("count reads: slice %0d took %0.1f packets per us, below 298", RATE_SLICE, rate));
    end
    drain("count reads");
    check_all_status(-1);
  endtask

  // ---------------------------------------------------------------------------
  // Copies and dequeues that meet on one queue

  task automatic test_same_queue();
    int qa;
    int qb;
    int qc;
    int case_queue [SLICES];
    int case_kind [SLICES];
    int case_offset [SLICES];
    int base;
    int length;
    int old_copies;
    int kinds;
    logic [47:0] bitmap;

    start_functional();

    // back-to-back copies to one queue, some accepted and some dropped
    qa = nth_queue(1'b1, 5);
    qb = nth_queue(1'b0, 7);
    qc = nth_queue(1'b0, 9);
    foreach (case_queue[s]) begin
      case_queue[s] = 0;
    end
    for (int s = 0; s < SLICES; s += 5) begin
      set_profile(s, qb, 2);
      set_threshold(s, 2, 1, 700);
    end
    for (int s = 0; s < SLICES; s += 5) begin
      offer(s, make_packet(s, group_to(0, qa, 0) | group_to(3, qa, 1), 300, 0, 1), 0);
      offer(s, make_packet(s, group_to(1, qb, 0) | group_to(2, qb, 1), 700, 1, 2), 0);
      offer(s, make_packet(s, group_to(1, qb, 1) | group_to(2, qb, 0), 700, 1, 3), 0);
      offer(s, make_packet(s, group_to(1, qb, 0), 500, 0, 4), 0);
      for (int i = 0; i < 5; i++) begin
        offer(s, make_packet(s, group_to(0, qa, i % 2), random_range(1, 2047), 0, i), 0);
      end
      offer(s, make_packet(s, group_to(0, qa, 1) | group_to(3, qa, 0) | group_to(1, qb, 1) | group_to(2, qb, 0) |
                              group_bits(4, random_bits()) | group_to(5, qc, 0), 1, 1, 5), 0);
      offer(s, make_packet(s, group_to(1, qb, 0) | group_to(2, qb, 0), 0, 1, 6), 0);
    end
    wait_idle(600, "same queue copies");
    for (int s = 0; s < SLICES; s += 5) begin
      check_queue_counts(s, qa);
      check_queue_counts(s, qb);
      check_queue_counts(s, qc);
      check_slice_counts(s);
    end
    drain("same queue copies");

    // A dequeue and an enqueue of one queue, swept against each other.
    // Kinds: 1 old copy and 1 grant; 2 and 2; 3 and 3; 1 old copy, 1 grant
    // and a packet with two copies to the queue; an empty queue and 1 grant.
    // Offsets run from 6 cycles before the grant to 8 after it. Thresholds
    // stay open for precedences 1 to 3, so every outcome is fixed; the
    // occupancy left behind is then checked at an exact threshold (dp 0).
    for (int s = 0; s < SLICES; s++) begin
      case_queue[s] = nth_queue(1'b1, 20 + s);
      set_profile(s, case_queue[s], 1);
    end
    kinds = 5 * 15;
    for (int batch = 0; batch * SLICES < kinds; batch++) begin
      for (int s = 0; s < SLICES; s++) begin
        int index;
        index = batch * SLICES + s;
        case_kind[s] = (index < kinds) ? index / 15 : -1;
        case_offset[s] = index % 15 - 6;
        old_copies = (case_kind[s] == 1) ? 2 : (case_kind[s] == 2) ? 3 : (case_kind[s] == 4) ? 0 : 1;
        if (case_kind[s] < 0) begin
          continue;
        end
        for (int i = 0; i < old_copies; i++) begin
          offer(s, make_packet(s, group_to(0, case_queue[s], i % 2), random_range(100, 1500), random_range(1, 3),
                               random_below(8)), 0);
        end
      end
      wait_idle(400, "sweep setup");

      base = cycle + 24;
      for (int s = 0; s < SLICES; s++) begin
        int grants;
        if (case_kind[s] < 0) begin
          continue;
        end
        grants = (case_kind[s] == 1) ? 2 : (case_kind[s] == 2) ? 3 : 1;
        bundle_start();
        for (int j = 0; j < grants; j++) begin
          bundle_add(s, case_queue[s]);
        end
        bundle_push(base + 2 * s, GRANT_NORMAL);
        bitmap = group_to(0, case_queue[s], 0);
        if (case_kind[s] == 3) begin
          bitmap |= group_to(3, case_queue[s], 1);
        end
        offer(s, make_packet(s, bitmap, random_range(1, 2047), random_range(1, 3), random_below(8)),
              base + 2 * s + case_offset[s]);
      end
      wait_idle(400, "sweep");

      // the occupancy left behind, at an exact threshold
      for (int s = 0; s < SLICES; s++) begin
        if (case_kind[s] < 0) begin
          continue;
        end
        length = random_range(1, 2047);
        set_threshold(s, 1, 0, model[s].occupancy[case_queue[s]] + length);
        offer(s, make_packet(s, group_to(0, case_queue[s], 1), length, 0, 0), 0);
        offer(s, make_packet(s, group_to(0, case_queue[s], 0), 1, 0, 0), 0);
      end
      wait_idle(400, "sweep occupancy");
      drain("sweep");
    end
    for (int s = 0; s < SLICES; s++) begin
      check_queue_counts(s, case_queue[s]);
      check_slice_counts(s);
    end

    // The packet rate under back-to-back count reads, at the specification's
    // period. It runs here and not in the workload run, whose activity gives
    // the power figure at one period.
    count_read_rate();
  endtask

  // ---------------------------------------------------------------------------
  // Multicast: copies dequeued in adjacent slots, refusals during a dequeue

  task automatic test_multicast();
    logic [7:0] refused_bits [6];
    int qa [SLICES];
    int qb [SLICES];
    int refused_queue [6];
    int queues [6];
    int count;
    int base;
    int offset;
    logic [47:0] bitmap;

    start_functional();

    // every copy of a packet granted in one or two cycles
    for (int copies = 2; copies <= 6; copies++) begin
      for (int s = 0; s < SLICES; s++) begin
        bitmap = '0;
        if (copies == 2 && s % 2 == 1) begin
          bitmap = group_to(0, 8'h44, 0) | group_to(3, 8'h44, 1);
        end else begin
          for (int g = 0; g < copies; g++) begin
            bitmap |= group_bits(g, random_bits());
          end
        end
        offer(s, make_packet(s, bitmap, random_range(0, 2047), random_below(4), random_below(8)), 0);
      end
      wait_idle(400, "multicast fill");
      base = cycle + 10;
      for (int s = 0; s < SLICES; s++) begin
        count = 0;
        for (int q = 0; q < QUEUES; q++) begin
          for (int i = 0; i < model[s].queue_list[q].size(); i++) begin
            queues[count] = q;
            count++;
          end
        end
        bundle_start();
        for (int i = 0; i < count && i < 4; i++) begin
          bundle_add(s, queues[i]);
        end
        bundle_push(base + 2 * s, GRANT_NORMAL);
        if (count > 4) begin
          bundle_start();
          for (int i = 4; i < count; i++) begin
            bundle_add(s, queues[i]);
          end
          bundle_push(base + 2 * s + 1, GRANT_NORMAL);
        end
      end
      wait_idle(400, "multicast dequeue");
    end

    // queues of profile 7, which refuses every copy of precedence 2
    for (int g = 0; g < 6; g++) begin
      refused_bits[g] = random_bits();
      refused_queue[g] = queue_of(g, refused_bits[g]);
    end
    for (int s = 0; s < SLICES; s++) begin
      qa[s] = nth_queue(1'b1, 40 + s);
      qb[s] = nth_queue(1'b0, 40 + s);
      for (int g = 0; g < 6; g++) begin
        if (refused_queue[g] == qa[s] || refused_queue[g] == qb[s]) begin
          qa[s] = nth_queue(1'b1, 60 + s);
          qb[s] = nth_queue(1'b0, 60 + s);
        end
      end
      for (int g = 0; g < 6; g++) begin
        set_profile(s, refused_queue[g], 7);
      end
      set_threshold(s, 7, 2, 0);
    end

    // A grant waits on the accepted copy of a packet whose other copies are
    // refused around it: copy 3 refused while copy 1 is granted; copies 2 to
    // 6 refused after copy 1; copy 2 accepted between refused ones. The
    // buffer must not be released, and the copy that leaves last carries the
    // last-copy flag. The grant moves from 2 cycles before the transfer to 17
    // after it, every slice meeting every other offset in both phases.
    for (int kind = 0; kind < 3; kind++) begin
      for (int round = 0; round < 10; round++) begin
        base = cycle + 24;
        for (int s = 0; s < SLICES; s++) begin
          offset = -2 + 2 * round + (s >> 1) % 2;
          case (kind)
            0: bitmap = group_to(0, qa[s], 0) | group_to(1, qb[s], 0) | group_bits(2, refused_bits[2]);
            1: begin
              bitmap = group_to(0, qa[s], 1);
              for (int g = 1; g < 6; g++) begin
                bitmap |= group_bits(g, refused_bits[g]);
              end
            end
            default: begin
              bitmap = group_to(1, qb[s], 1);
              for (int g = 0; g < 5; g++) begin
                if (g != 1) begin
                  bitmap |= group_bits(g, refused_bits[g]);
                end
              end
            end
          endcase
          offer(s, make_packet(s, bitmap, random_range(1, 2047), 2, kind), base + 8 * s);
          grant_one(s, (kind == 2) ? qb[s] : qa[s], base + 8 * s + offset);
        end
        wait_idle(400, "refusals around a grant");
        drain("refusals around a grant");
      end
    end

    // A count register read raised 6 to 9 cycles before the transfer of a
    // packet whose first copy is accepted and whose last is refused, while a
    // grant waits on the first copy. The read takes a slot that the input
    // register leaves empty, before or after the packet's copies.
    bitmap = group_bits(1, refused_bits[1]);
    for (int lead = 6; lead < 10; lead++) begin
      for (offset = 0; offset < 3; offset++) begin
        for (int s = 0; s < SLICES; s++) begin
          count_read_between_copies(s, bitmap | group_to(0, qa[s], 0), lead, offset);
          drain("count read between copies");
        end
      end
    end

    // A count register read that has waited 23 slots behind held packets
    // takes the next slot, so it can fall between the copies of a packet and
    // keep the packet in admission a slot longer (specification, Register
    // port and resets, and Late refusal). Here packets with empty bitmaps
    // hold the input register while the read waits, and a packet whose first
    // copy is accepted and whose last is refused follows them, with a grant
    // to the first copy's queue. The number of held packets runs over six
    // values, and with 29 or 30 the read's slot fell between the two copies
    // in every slice (runs/33).
    for (int fillers = 27; fillers < 33; fillers++) begin
      for (offset = 0; offset < 3; offset++) begin
        for (int s = 0; s < SLICES; s++) begin
          count_read_held_between_copies(s, bitmap | group_to(0, qa[s], 0), fillers, offset);
          drain("count read between copies");
        end
      end
    end

    for (int s = 0; s < SLICES; s++) begin
      check_free(s);
    end
    check_slice_counts(3);
    check_queue_counts(3, qa[3]);
    check_queue_counts(3, refused_queue[2]);
  endtask

  // A packet transferred `lead` cycles after the request of a read of an
  // ACCEPTED count that no copy of it touches, and a grant to the queue of
  // its first copy `offset` cycles after the transfer
  task automatic count_read_between_copies(int s, logic [47:0] bitmap, int lead, int offset);
    logic [31:0] data;
    int counted;
    int base;
    counted = nth_queue(1'b0, 100 + s);
    fork
      begin
        reg_read(slice_address(s, REG_ACCEPTED + 12'(counted)), data);
        if (data !== 32'(model[s].accepted[counted])) begin
          fail($sformatf("slice %0d ACCEPTED[0x%02h] read %0d between the copies of a packet, expected %0d", s, counted,
                         data, model[s].accepted[counted]));
        end
      end
      begin
        wait (reg_req === 1'b1);
        wait_cycles(lead);
        base = cycle + 1;
        offer(s, make_packet(s, bitmap, random_range(1, 2047), 2, 3), base);
        grant_one(s, queue_of(0, bitmap[7:0]), base + offset);
      end
    join
  endtask

  // `fillers` packets with empty bitmaps, then a packet with the given
  // bitmap, with a read of an ACCEPTED count that no copy touches raised as
  // the first of them is transferred, and a grant to the queue of the
  // packet's first copy `offset` cycles after its transfer
  task automatic count_read_held_between_copies(int s, logic [47:0] bitmap, int fillers, int offset);
    logic [31:0] data;
    int counted;
    int first;
    counted = nth_queue(1'b0, 100 + s);
    first = transfers[s];
    for (int i = 0; i < fillers; i++) begin
      offer(s, make_packet(s, '0, random_range(1, 2047), 2, 0), 0);
    end
    offer(s, make_packet(s, bitmap, random_range(1, 2047), 2, 3), 0);
    fork
      begin
        while (transfers[s] <= first) begin
          @(posedge clk_core);
        end
        reg_read(slice_address(s, REG_ACCEPTED + 12'(counted)), data);
        if (data !== 32'(model[s].accepted[counted])) begin
          fail($sformatf("slice %0d ACCEPTED[0x%02h] read %0d between the copies of a packet, expected %0d", s, counted,
                         data, model[s].accepted[counted]));
        end
      end
      begin
        while (transfers[s] <= first + fillers) begin
          @(posedge clk_core);
        end
        grant_one(s, queue_of(0, bitmap[7:0]), last_transfer[s] + offset);
      end
    join
  endtask

  // ---------------------------------------------------------------------------
  // Grant queue: four grants in one cycle, overflow, empty queues

  task automatic test_grants();
    int base;
    int overflow_slice;

    start_functional();

    // four grants to one slice in one cycle, whenever its four credits are back
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < 40; i++) begin
        offer(s, make_packet(s, group_bits(random_below(6), random_bits()), random_range(0, 2047), random_below(4),
                             random_below(8)), 0);
      end
    end
    wait_idle(1000, "grant fill");
    grant_mode = GRANTS_BURST;
    wait_cycles(500);
    grant_mode = GRANTS_NONE;
    wait_idle(400, "grant bursts");

    // every lane busy, with packets arriving
    enqueue_mode = ENQUEUE_WORKLOAD;
    grant_mode = GRANTS_WORKLOAD;
    wait_cycles(800);
    drain("grant workload");
    check_all_status(-1);

    // empty queues: one queue number on four slices, then four queues of one slice
    base = cycle + 10;
    bundle_start();
    for (int j = 0; j < LANES; j++) begin
      bundle_add(2 * j + j % 2, 8'h5c);
    end
    bundle_push(base, GRANT_NORMAL);
    bundle_start();
    for (int j = 0; j < LANES; j++) begin
      bundle_add(5, 8'hf0 + j);
    end
    bundle_push(base + 1, GRANT_NORMAL);
    wait_idle(200, "empty grants");

    // overflow: sixteen grants to one slice in four cycles, twelve of them
    // without a credit; the first four are answered and most others are lost
    overflow_slice = 6;
    overflow_burst(overflow_slice, cycle + 10);
    wait_cycles(80);
    settle_overflow(overflow_slice);
    wait_idle(200, "grant overflow");
    check_all_status(overflow_slice);

    // the slice works on, and the flag stays
    for (int i = 0; i < 6; i++) begin
      offer(overflow_slice, make_packet(overflow_slice, group_bits(i, random_bits()), random_range(1, 2047), 0, 0), 0);
    end
    wait_idle(200, "after overflow");
    drain("after overflow");
    check_status(overflow_slice, 1'b1);
    check_free(overflow_slice);

    // then every other slice overflows too, by one, two and three grants
    // beyond a full grant queue
    base = cycle + 10;
    for (int s = 0; s < SLICES; s++) begin
      if (s != overflow_slice) begin
        overflow_steps(s, base);
        base += 5;
      end
    end
    wait_cycles(120);
    for (int s = 0; s < SLICES; s++) begin
      if (s != overflow_slice) begin
        settle_overflow(s);
      end
    end
    wait_idle(200, "grant overflow everywhere");
    for (int s = 0; s < SLICES; s++) begin
      check_status(s, 1'b1);
    end

    // Release 1.2: GRANT_OVERFLOW is cleared by a STATUS write with bit 3
    // set, and by nothing else; the other STATUS bits stay read-only
    overflow_clearing();
  endtask

  // ---------------------------------------------------------------------------
  // GRANT_OVERFLOW, write-one-to-clear (release 1.2)

  int clear_cases [3] = '{0, 0, 0};

  task automatic overflow_clearing();
    logic [31:0] data;
    int trial;

    // Every slice holds the flag. A STATUS write with bit 3 clear, a read
    // whose write data has bit 3 set, and writes of bit 3 to other
    // registers leave it.
    for (int s = 0; s < SLICES; s++) begin
      reg_write_word(slice_address(s, REG_STATUS), 32'hffff_fff7);
      reg_access(1'b0, slice_address(s, REG_STATUS), 32'hffff_ffff, data);
      if (data !== 32'h0000_0009) begin
        fail($sformatf("slice %0d STATUS read 0x%08h after a write with bit 3 clear, expected 0x00000009", s, data));
      end
    end
    reg_write_word(spine_address(REG_ID), 32'h0000_0008);
    reg_write_word(slice_address(2, REG_FREE_DESCRIPTORS), 32'h0000_0008);
    reg_write_word(slice_address(2, REG_CONTROL), 32'h0000_0008);
    reg_write_word(slice_address(2, REG_THRESHOLD), 32'h0000_0008);
    reg_write_word(slice_address(2, 12'h800), 32'hffff_ffff);
    for (int s = 0; s < SLICES; s++) begin
      check_status_word(s, 1'b1, "after writes that leave GRANT_OVERFLOW");
    end

    // Cleared slice by slice: the next slice keeps it, and bit 23 of a
    // STATUS write does not reach CONTROL
    for (int s = 0; s < SLICES; s++) begin
      reg_write_word(slice_address(s, REG_STATUS), (s % 2 == 0) ? 32'h0000_0008 : 32'hffff_ffff);
      check_status_word(s, 1'b0, "after a clearing write");
      if (s + 1 < SLICES) begin
        check_status_word(s + 1, 1'b1, "after a clearing write to the slice before");
      end
      check_reg(slice_address(s, REG_CONTROL), 32'h0, $sformatf("slice %0d CONTROL after STATUS writes", s));
    end

    // An overflow burst against a clearing write, every slice in turn: from
    // 8 cycles after the request to 12 cycles before it, a cycle apart, where
    // the clear meets the overflow, then on to 47 cycles before it
    trial = 0;
    for (int lead = -8; lead <= 47; lead += (lead < 12) ? 1 : 5) begin
      overflow_against_clear(trial % SLICES, lead);
      trial++;
    end
    $display("GRANT_OVERFLOW against a clearing write: %0d overflows before the request, %0d in flight, %0d after the acknowledge",
             clear_cases[0], clear_cases[1], clear_cases[2]);
    if (clear_cases[0] == 0 || clear_cases[1] == 0 || clear_cases[2] == 0) begin
      fail("bench: the overflow sweep missed a case before, during or after a clearing write");
    end

    // the slices still admit their copies
    for (int s = 0; s < SLICES; s++) begin
      offer(s, make_packet(s, group_bits(s % 6, random_bits()), random_range(1, 2047), 0, 0), 0);
    end
    wait_idle(200, "after clearing writes");
    drain("after clearing writes");
    for (int s = 0; s < SLICES; s++) begin
      check_free(s);
    end
  endtask

  // An overflow burst on slice s, its grants on the port in cycles B to B+3,
  // and a STATUS write with bit 3 raised at the first clk_reg edge from
  // cycle B - lead. An overflow whose grants were all on the port before the
  // request rose is cleared, one whose grants came after the acknowledge was
  // seen is kept, and one in between may go either way.
  task automatic overflow_against_clear(int s, int lead);
    logic [31:0] data;
    bit ok;
    int burst_at;
    int raised;
    int acked;
    int kind;
    int waited;

    reg_write_word(slice_address(s, REG_STATUS), 32'h0000_0008);
    check_status_word(s, 1'b0, "before an overflow");
    wait_credits(200, "overflow against a clearing write");
    burst_at = cycle + 60;
    overflow_burst(s, burst_at);
    while (cycle < burst_at - lead) begin
      @(posedge clk_core);
    end
    @(posedge clk_reg);
    reg_raise(1'b1, slice_address(s, REG_STATUS), 32'h0000_0008);
    raised = cycle;
    @(posedge clk_reg);
    reg_wait_ack(data, 4000, ok);
    acked = cycle;
    settle();
    reg_req = 1'b0;
    if (!ok) begin
      fail($sformatf("slice %0d clearing STATUS write got no acknowledge", s));
      return;
    end
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 4000);
    while (cycle < burst_at + 80) begin
      @(posedge clk_core);
    end
    if (last_bundle_at != burst_at + 3) begin
      fail($sformatf("bench: the overflow burst on slice %0d ended in cycle %0d, planned for %0d", s, last_bundle_at,
                     burst_at + 3));
    end
    settle_overflow(s);
    wait_idle(200, "overflow against a clearing write");

    kind = (burst_at + 3 < raised) ? 0 : (burst_at > acked) ? 2 : 1;
    clear_cases[kind]++;
    reg_read(slice_address(s, REG_STATUS), data);
    if (kind == 1) begin
      $display("slice %0d: overflow in cycles %0d to %0d, clearing write raised in cycle %0d and acknowledged by cycle %0d: GRANT_OVERFLOW %0d",
               s, burst_at, burst_at + 3, raised, acked, data[3]);
      if (data !== 32'h0000_0001 && data !== 32'h0000_0009) begin
        fail($sformatf("slice %0d STATUS read 0x%08h after an overflow during a clearing write", s, data));
      end
    end else if (data !== {28'd0, kind == 2, 3'b001}) begin
      fail($sformatf("slice %0d STATUS read 0x%08h after an overflow in cycles %0d to %0d %s a clearing write (raised in cycle %0d, acknowledged by cycle %0d)",
                     s, data, burst_at, burst_at + 3, (kind == 0) ? "before" : "after", raised, acked));
    end
  endtask

  task automatic overflow_burst(int s, int base);
    for (int k = 0; k < 4; k++) begin
      bundle_start();
      for (int j = 0; j < LANES; j++) begin
        bundle_add(s, 16 + 4 * k + j);
      end
      bundle_push(base + k, (k == 0) ? GRANT_NORMAL : GRANT_MAYBE);
    end
  endtask

  task automatic overflow_steps(int s, int base);
    for (int k = 0; k < 4; k++) begin
      bundle_start();
      for (int j = 0; j < ((k == 0) ? LANES : k); j++) begin
        bundle_add(s, 16 + 4 * k + j);
      end
      bundle_push(base + k, (k == 0) ? GRANT_NORMAL : GRANT_MAYBE);
    end
  endtask

  // Grants that nothing answered were discarded; the credits must be whole
  // again. The grant queue takes at most two grants beyond its four in the
  // three cycles after it fills.
  task automatic settle_overflow(int s);
    int discarded;
    int extra;
    model[s].settle_maybe();
    maybe_active[s] = 1'b0;
    discarded = model[s].discarded;
    extra = model[s].maybe_grants;
    model[s].discarded = 0;
    model[s].maybe_grants = 0;
    $display("grant overflow: slice %0d discarded %0d of %0d grants without credit", s, discarded, extra);
    if (discarded < extra - 2) begin
      fail($sformatf("grant overflow: slice %0d discarded only %0d of %0d grants without credit", s, discarded, extra));
    end
    if (credits[s] != CREDITS) begin
      fail($sformatf("grant overflow: slice %0d holds %0d credits after the burst", s, credits[s]));
      credits[s] = CREDITS;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Admission: empty bitmaps, exact thresholds, profiles and precedences

  task automatic test_admission();
    int qx;
    int qy;
    int qz;
    int qw;
    int mix_queues [8];
    int groups;
    int group;
    int q;
    logic [47:0] bitmap;

    start_functional();

    // empty bitmaps between ordinary packets, back to back
    for (int s = 1; s < SLICES; s += 5) begin
      offer(s, make_packet(s, '0, 100, 0, 0), 0);
      offer(s, make_packet(s, group_bits(0, random_bits()) | group_bits(4, random_bits()), 200, 1, 1), 0);
      offer(s, make_packet(s, '0, 0, 2, 2), 0);
      offer(s, make_packet(s, '0, 2047, 3, 3), 0);
      offer(s, make_packet(s, group_bits(5, random_bits()), 300, 0, 4), 0);
      offer(s, make_packet(s, '0, 5, 1, 5), 0);
      offer(s, make_packet(s, group_bits(2, random_bits()), 0, 0, 6), 0);
    end
    wait_idle(400, "empty bitmaps");
    check_slice_counts(1);
    check_slice_counts(6);
    drain("empty bitmaps");

    // exact thresholds on slice 2: 0, length - 1, length, and a large one
    qx = nth_queue(1'b1, 3);
    qy = nth_queue(1'b1, 4);
    qz = nth_queue(1'b1, 5);
    qw = nth_queue(1'b1, 6);
    set_profile(2, qx, 3);
    set_profile(2, qy, 4);
    set_profile(2, qz, 5);
    set_profile(2, qw, 6);
    set_threshold(2, 3, 0, 0);
    set_threshold(2, 4, 1, 2046);
    set_threshold(2, 5, 2, 2047);
    set_threshold(2, 5, 3, 1);
    set_threshold(2, 6, 0, 100000);

    // threshold 0: only zero lengths, while the occupancy is 0
    offer(2, make_packet(2, group_to(0, qx, 0), 5, 0, 0), 0);
    offer(2, make_packet(2, group_to(0, qx, 1), 0, 0, 0), 0);
    offer(2, make_packet(2, group_to(3, qx, 0), 0, 0, 0), 0);
    offer(2, make_packet(2, group_to(0, qx, 0), 1, 0, 0), 0);
    offer(2, make_packet(2, group_to(0, qx, 0), 2047, 0, 0), 0);
    // threshold one below the length, then the length itself
    offer(2, make_packet(2, group_to(0, qy, 0), 2047, 1, 1), 0);
    offer(2, make_packet(2, group_to(0, qy, 1), 2046, 1, 1), 0);
    offer(2, make_packet(2, group_to(0, qy, 0), 0, 1, 1), 0);
    offer(2, make_packet(2, group_to(0, qy, 0), 1, 1, 1), 0);
    // threshold equal to the length; a threshold of 1 for a length of 2
    offer(2, make_packet(2, group_to(0, qz, 0), 2, 3, 2), 0);
    offer(2, make_packet(2, group_to(0, qz, 0), 2047, 2, 2), 0);
    offer(2, make_packet(2, group_to(3, qz, 0), 2047, 2, 2), 0);
    offer(2, make_packet(2, group_to(0, qz, 1), 0, 2, 2), 0);
    offer(2, make_packet(2, group_to(0, qz, 1), 1, 3, 2), 0);
    // 48 copies of 2047 bytes below 100000, then the rest exactly
    for (int i = 0; i < 49; i++) begin
      offer(2, make_packet(2, group_to(0, qw, i % 2), 2047, 0, 3), 0);
    end
    offer(2, make_packet(2, group_to(0, qw, 0), 100000 - 48 * 2047, 0, 3), 0);
    offer(2, make_packet(2, group_to(0, qw, 0), 0, 0, 3), 0);
    offer(2, make_packet(2, group_to(0, qw, 1), 1, 0, 3), 0);
    wait_idle(800, "exact thresholds");
    check_queue_counts(2, qx);
    check_queue_counts(2, qy);
    check_queue_counts(2, qz);
    check_queue_counts(2, qw);
    check_slice_counts(2);

    // one dequeue makes room for exactly one more copy of that length
    grant_one(2, qw, cycle + 4);
    wait_idle(200, "threshold dequeue");
    offer(2, make_packet(2, group_to(0, qw, 0), 2047, 0, 3), 0);
    offer(2, make_packet(2, group_to(0, qw, 0), 1, 0, 3), 0);
    wait_idle(200, "threshold after dequeue");
    check_queue_counts(2, qw);
    drain("exact thresholds");

    // every profile and precedence on slice 3, with random thresholds
    for (int i = 0; i < 8; i++) begin
      mix_queues[i] = nth_queue(i % 2 == 0, 70 + i);
      if (i > 0) begin
        set_profile(3, mix_queues[i], i);
      end
    end
    for (int p = 0; p < 8; p++) begin
      for (int d = 0; d < 4; d++) begin
        set_threshold(3, p, d, random_range(0, 9000));
      end
    end
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 120; i++) begin
        bitmap = '0;
        groups = random_range(1, 3);
        for (int k = 0; k < groups; k++) begin
          group = random_below(6);
          q = mix_queues[2 * random_below(4) + (group_reaches(group, mix_queues[0]) ? 0 : 1)];
          if (bitmap[8*group +: 8] == 8'h00) begin
            bitmap |= group_to(group, q, random_below(2));
          end
        end
        offer(3, make_packet(3, bitmap, random_length(), random_below(4), random_below(8)), 0);
      end
      wait_idle(2000, "profiles");
      for (int i = 0; i < 8; i++) begin
        check_queue_counts(3, mix_queues[i]);
      end
      check_slice_counts(3);
      drain("profiles");
    end

    // Headrooms of exactly 2^k bytes for k = 0 to 20, three on each slice:
    // the threshold is 2^k above the length, so the first copy is accepted
    // and the second takes the occupancy to the edge. A lost headroom bit
    // refuses the second copy.
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < 3; i++) begin
        int k;
        int length;
        k = s + 8 * i;
        if (k <= 20) begin
          length = (k < 11) ? 1 << k : 2047;
          mix_queues[i] = nth_queue(1'b1, 110 + 3 * s + i);
          set_profile(s, mix_queues[i], 4 + i);
          set_threshold(s, 4 + i, 1, (1 << k) + length);
          for (int n = 0; n < 3; n++) begin
            offer(s, make_packet(s, group_to(0, mix_queues[i], n % 2), length, 1, n), 0);
          end
        end
      end
    end
    wait_idle(800, "headroom bits");
    drain("headroom bits");

    // Every profile of slice 1, written twice with complementary values and
    // checked through admission. Profiles of odd parity refuse every copy
    // of precedence 0 with a length, so one wrong bit of a queue's profile
    // turns its copy's refusal into an acceptance or back.
    for (int p = 0; p < 8; p++) begin
      if (^3'(p)) begin
        set_threshold(1, p, 0, 0);
      end
    end
    for (int pass = 0; pass < 2; pass++) begin
      for (int q = 0; q < QUEUES; q++) begin
        set_profile(1, q, (pass == 0) ? q % 8 : 7 - q % 8);
      end
      for (int q = 8 * pass; q < 8 * pass + 8; q++) begin
        check_reg(slice_address(1, REG_QUEUE_PROFILE + 12'(q)), 32'(model[1].profile[q]),
                  $sformatf("slice 1 QUEUE_PROFILE[0x%02h]", q));
      end
      for (int q = 0; q < QUEUES; q++) begin
        do begin
          group = random_below(6);
        end while (!group_reaches(group, q));
        offer(1, make_packet(1, group_to(group, q, random_below(2)), random_range(1, 2047), 0, random_below(8)), 0);
      end
      wait_idle(1000, "profile table");
      check_slice_counts(1);
      drain("profile table");
    end

    // Release 1.2: CONTROL bit 23 set and cleared on every slice while all
    // slices enqueue and dequeue
    refuse_all_in_traffic();
  endtask

  // ---------------------------------------------------------------------------
  // Refuse-all (release 1.2)

  // CONTROL written on slice s while it takes no packet, from before the
  // write's request until its acknowledge is seen, since the interface leaves
  // the outcome of a copy admitted while the write is in flight free. The
  // model takes the new value with the acknowledge, and the slice's packets
  // resume at once.
  task automatic set_refuse_all(int s, logic [31:0] word);
    logic [31:0] data;
    bit ok;
    int waited;
    enqueue_held[s] = 1'b1;
    waited = 0;
    while ((offered[s] || cycle <= last_transfer[s] + ADMISSION_CYCLES + 2) && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    @(posedge clk_reg);
    reg_raise(1'b1, slice_address(s, REG_CONTROL), word);
    @(posedge clk_reg);
    reg_wait_ack(data, 4000, ok);
    model[s].refuse_all = word[23];
    enqueue_held[s] = 1'b0;
    settle();
    reg_req = 1'b0;
    if (!ok) begin
      fail($sformatf("slice %0d CONTROL write got no acknowledge", s));
      return;
    end
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 4000);
  endtask

  // While the bit is set every copy of the slice is refused as by its
  // threshold: counted in THRESHOLD and in its queue's DROPPED, and the
  // buffer released when the whole packet is refused. Thresholds are open
  // again, so every other outcome is fixed.
  task automatic refuse_all_in_traffic();
    int dropped_before [SLICES][QUEUES];
    int start;
    int q;
    int found;

    for (int s = 0; s < SLICES; s++) begin
      open_admission(s);
      check_reg(slice_address(s, REG_CONTROL), 32'h0, $sformatf("slice %0d CONTROL", s));
      for (int k = 0; k < QUEUES; k++) begin
        dropped_before[s][k] = model[s].dropped[k];
      end
    end
    enqueue_mode = ENQUEUE_WORKLOAD;
    grant_mode = GRANTS_WORKLOAD;
    wait_cycles(200);
    for (int round = 0; round < 2; round++) begin
      for (int s = round; s < SLICES; s += 2) begin
        set_refuse_all(s, (s < 4) ? 32'h0080_0000 : 32'hffff_ffff);
      end
      wait_cycles(200);
      for (int s = round; s < SLICES; s += 2) begin
        check_reg(slice_address(s, REG_CONTROL), 32'h0080_0000, $sformatf("slice %0d CONTROL with refuse-all set", s));
        check_reg(slice_address(s ^ 1, REG_CONTROL), 32'h0, $sformatf("slice %0d CONTROL beside a refusing slice", s ^ 1));
      end
      for (int s = round; s < SLICES; s += 2) begin
        set_refuse_all(s, (s < 4) ? 32'h0000_0000 : 32'hff7f_ffff);
      end
      wait_cycles(200);
    end
    drain("refuse all");

    // THRESHOLD, and the counts of a queue that refused copies meanwhile
    for (int s = 0; s < SLICES; s++) begin
      check_reg(slice_address(s, REG_CONTROL), 32'h0, $sformatf("slice %0d CONTROL after refuse-all", s));
      check_cause(s, REG_THRESHOLD, "THRESHOLD");
      start = random_below(QUEUES);
      found = -1;
      for (int i = 0; i < QUEUES && found < 0; i++) begin
        q = (start + i) % QUEUES;
        if (model[s].dropped[q] > dropped_before[s][q]) begin
          found = q;
        end
      end
      if (found < 0) begin
        fail($sformatf("bench: slice %0d refused no copy while refuse-all was set", s));
      end else begin
        check_queue_counts(s, found);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Running out of link nodes (slice 2) and descriptors (every other slice)

  function automatic logic [47:0] six_groups();
    logic [47:0] bitmap;
    bitmap = '0;
    for (int g = 0; g < 6; g++) begin
      bitmap |= group_bits(g, random_bits());
    end
    return bitmap;
  endfunction

  task automatic test_exhaustion();
    int node_slice;
    int q;

    start_functional();
    node_slice = 2;

    // 128 packets of six copies take all 768 nodes; 512 single copies take
    // every descriptor
    for (int i = 0; i < 128; i++) begin
      offer(node_slice, make_packet(node_slice, six_groups(), random_range(0, 2047), random_below(4), random_below(8)), 0);
    end
    for (int s = 0; s < SLICES; s++) begin
      if (s != node_slice) begin
        for (int i = 0; i < 512; i++) begin
          offer(s, make_packet(s, group_bits(random_below(6), random_bits()), random_range(0, 2047), random_below(4),
                               random_below(8)), 0);
        end
      end
    end
    wait_idle(4000, "exhaustion fill");
    check_slice_counts(node_slice);
    check_slice_counts(5);

    // No node: every copy refused and the buffer released. No descriptor:
    // the packet refused whole, and the descriptors in use keep their
    // contents.
    for (int i = 0; i < 3; i++) begin
      for (int s = 0; s < SLICES; s++) begin
        offer(s, make_packet(s, six_groups(), random_range(1, 2047), random_below(4), random_below(8)), 0);
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      offer(s, make_packet(s, group_bits(3, random_bits()), 0, 0, 0), 0);
    end
    wait_idle(400, "exhausted");
    check_slice_counts(node_slice);
    check_slice_counts(5);

    // one node back at a time, taken at once by a single copy: two
    // dequeues from each of 24 queues return nodes from many groups of the
    // free list
    for (int i = 0; i < 48; i++) begin
      if (i % 2 == 0) begin
        q = queue_to_drain(node_slice, cycle);
      end
      grant_one(node_slice, q, cycle + 4);
      wait_idle(200, "single node return");
      offer(node_slice, make_packet(node_slice, group_bits(random_below(6), random_bits()), random_range(0, 2047),
                                    random_below(4), random_below(8)), 0);
      wait_idle(200, "single node reuse");
    end

    // three nodes back: a six-copy packet keeps its first three copies;
    // one descriptor back: one packet fits and the next is refused
    for (int i = 0; i < 3; i++) begin
      q = queue_to_drain(node_slice, cycle);
      grant_one(node_slice, q, cycle + 4 + 2 * i);
      wait_idle(200, "node return");
    end
    for (int s = 0; s < SLICES; s++) begin
      if (s != node_slice) begin
        q = queue_to_drain(s, cycle);
        grant_one(s, q, cycle + 4 + s);
      end
    end
    wait_idle(200, "descriptor return");
    offer(node_slice, make_packet(node_slice, six_groups(), 64, 0, 0), 0);
    for (int s = 0; s < SLICES; s++) begin
      if (s != node_slice) begin
        offer(s, make_packet(s, group_bits(1, random_bits()) | group_bits(4, random_bits()), 64, 0, 0), 0);
        offer(s, make_packet(s, group_bits(2, random_bits()), 64, 0, 0), 0);
      end
    end
    wait_idle(400, "partial");
    check_slice_counts(node_slice);
    check_slice_counts(5);

    // drain, then ordinary traffic again
    drain("exhaustion");
    check_slice_counts(node_slice);
    check_slice_counts(5);
    enqueue_mode = ENQUEUE_WORKLOAD;
    grant_mode = GRANTS_WORKLOAD;
    wait_cycles(400);
    drain("recovery");
    for (int s = 0; s < SLICES; s++) begin
      check_free(s);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Register port: map, and each reset alone with an access in flight

  // Finish the request that is up: wait for reg_ack, drop the request, wait
  // for reg_ack to fall
  task automatic reg_complete(output logic [31:0] data, output realtime acked_at, input string what);
    bit ok;
    int waited;
    reg_wait_ack(data, 4000, ok);
    acked_at = $realtime;
    settle();
    reg_req = 1'b0;
    if (!ok) begin
      fail($sformatf("%s: no acknowledge", what));
      return;
    end
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 4000);
  endtask

  // Register port reset pulse with the request of `first` up; the request is
  // dropped as the pin falls. `early` raises the next request one cycle
  // before the reset ends, else in the first cycle after it.
  task automatic reg_reset_in_flight(int delay, bit first_write, logic [15:0] first_address, logic [31:0] first_data,
                                     bit early);
    int fall;
    int rise;
    @(posedge clk_reg);
    reg_raise(first_write, first_address, first_data);
    repeat (delay + 1) @(posedge clk_reg);
    fall = reg_cycle + 1;
    reg_quiet_from = fall + REG_RESET_EDGES;
    reg_quiet_until = 1 << 30;
    reg_lenient_until = 1 << 30;
    settle();
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    repeat (4) @(posedge clk_reg);
    rise = reg_cycle + 1;
    settle();
    rst_reg_n = 1'b1;
    reg_quiet_until = rise + REG_RESET_EDGES - 1;
    reg_lenient_until = rise + REG_RESET_EDGES - 1;
    repeat (REG_RESET_EDGES - 1) @(posedge clk_reg);
    if (!early) begin
      @(posedge clk_reg);
    end
  endtask

  task automatic test_reg_reset();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] old_value;
    realtime acked_at;
    realtime rose_at;
    int transfers;

    start_functional();

    // register map
    check_reg(spine_address(REG_SCRATCH), 32'h0, "SCRATCH after reset");
    reg_write_word(spine_address(REG_SCRATCH), 32'hdead_beef);
    check_reg(spine_address(REG_SCRATCH), 32'hdead_beef, "SCRATCH");
    reg_write_word(spine_address(REG_ID), 32'h0);
    check_reg(spine_address(REG_ID), ID_VALUE, "ID after a write");
    check_reg(spine_address(REG_BIST_STATUS), 32'h0, "BIST_STATUS");
    reg_write_word(spine_address(REG_BIST_CTRL), 32'h1);
    check_reg(spine_address(REG_BIST_STATUS), 32'h0, "BIST_STATUS after a start without bist_mode");
    check_reg(spine_address(12'h005), 32'h0, "spine 0x005");
    reg_write_word(spine_address(12'hfff), 32'hffff_ffff);
    check_reg(spine_address(12'hfff), 32'h0, "spine 0xfff");
    check_reg(16'h9000, 32'h0, "address 0x9000");
    check_reg(16'hf123, 32'h0, "address 0xf123");
    for (int s = 0; s < SLICES; s++) begin
      check_status(s, 1'b0);
    end
    reg_write_word(slice_address(4, REG_THRESHOLD_TABLE + 12'd31), 32'hffff_ffff);
    check_reg(slice_address(4, REG_THRESHOLD_TABLE + 12'd31), 32'h001f_ffff, "THRESHOLD_TABLE reserved bits");
    reg_write_word(slice_address(4, REG_THRESHOLD_TABLE + 12'd9), 32'h0012_3456);
    check_reg(slice_address(4, REG_THRESHOLD_TABLE + 12'd9), 32'h0012_3456, "THRESHOLD_TABLE");
    model[4].threshold[2][1] = 21'h12_3456;
    reg_write_word(slice_address(4, REG_QUEUE_PROFILE + 12'h0a7), 32'hffff_fffd);
    check_reg(slice_address(4, REG_QUEUE_PROFILE + 12'h0a7), 32'h5, "QUEUE_PROFILE");
    model[4].profile[8'ha7] = 5;
    reg_write_word(slice_address(4, REG_FREE_NODES), 32'h0);
    check_reg(slice_address(4, REG_FREE_NODES), 32'd768, "FREE_NODES after a write");
    check_reg(slice_address(4, 12'h020), 32'h0, "slice 0x020");
    check_reg(slice_address(4, 12'h0ff), 32'h0, "slice 0x0ff");
    check_reg(slice_address(4, REG_BIST_RESULT + 12'd10), 32'h0, "slice BIST_RESULT 10");
    check_reg(slice_address(4, 12'h800), 32'h0, "slice 0x800");
    check_reg(slice_address(7, REG_ACCEPTED + 12'h33), 32'h0, "ACCEPTED");
    check_reg(slice_address(4, REG_CONTROL), 32'h0, "CONTROL after reset");
    reg_write_word(slice_address(4, REG_CONTROL), 32'hffff_ffff);
    check_reg(slice_address(4, REG_CONTROL), 32'h0080_0000, "CONTROL reserved bits");
    reg_write_word(slice_address(4, REG_CONTROL), 32'hff7f_ffff);
    check_reg(slice_address(4, REG_CONTROL), 32'h0, "CONTROL written 0");

    // register port reset with a write in flight, then a read right after
    old_value = 32'hdead_beef;
    for (int delay = 0; delay < 4; delay++) begin
      value = random_word();
      reg_reset_in_flight(delay, 1'b1, spine_address(REG_SCRATCH), value, delay == 3);
      reg_raise(1'b0, spine_address(REG_SCRATCH), '0);
      reg_complete(data, acked_at, "read after register port reset");
      if (data !== value && !(delay == 0 && data === old_value)) begin
        fail($sformatf("register port reset %0d cycles into a write: SCRATCH read 0x%08h, expected 0x%08h", delay,
                       data, value));
      end
      old_value = data;
    end

    // a read in flight, then a read of another register: its own data
    for (int delay = 0; delay < 3; delay++) begin
      reg_reset_in_flight(delay, 1'b0, spine_address(REG_ID), '0, delay == 1);
      reg_raise(1'b0, spine_address(REG_SCRATCH), '0);
      reg_complete(data, acked_at, "read after register port reset");
      if (data !== old_value) begin
        fail($sformatf("register port reset during an ID read: SCRATCH read 0x%08h, expected 0x%08h", data,
                       old_value));
      end
    end

    // a write in flight, then a write: the second one wins
    for (int delay = 0; delay < 3; delay++) begin
      value = random_word();
      reg_reset_in_flight(delay, 1'b1, spine_address(REG_SCRATCH), ~value, delay == 2);
      reg_raise(1'b1, spine_address(REG_SCRATCH), value);
      reg_complete(data, acked_at, "write after register port reset");
      check_reg(spine_address(REG_SCRATCH), value, "SCRATCH after two writes around a register port reset");
    end

    // a slice read in flight, then a spine read
    reg_reset_in_flight(1, 1'b0, slice_address(2, REG_FREE_NODES), '0, 1'b0);
    reg_raise(1'b0, spine_address(REG_ID), '0);
    reg_complete(data, acked_at, "ID after register port reset");
    if (data !== ID_VALUE) begin
      fail($sformatf("register port reset during a slice read: ID read 0x%08h", data));
    end

    // core reset with a write in flight: once the acknowledge comes after
    // the reset, the write was performed after it
    for (int delay = 0; delay < 12; delay += 3) begin
      value = random_word();
      reg_write_word(spine_address(REG_SCRATCH), 32'h1234_5678);
      @(posedge clk_reg);
      reg_raise(1'b1, spine_address(REG_SCRATCH), value);
      fork
        begin
          repeat (delay) @(posedge clk_core);
          core_reset_pulse(40, 1'b1);
          rose_at = $realtime;
        end
        begin
          @(posedge clk_reg);
          reg_complete(data, acked_at, "write across a core reset");
        end
      join
      wait_walk("core reset with a write in flight");
      reg_read(spine_address(REG_SCRATCH), data);
      if (acked_at > rose_at && data !== value) begin
        fail($sformatf("core reset %0d cycles into a write acknowledged after it: SCRATCH 0x%08h, expected 0x%08h",
                       delay, data, value));
      end
      if (acked_at <= rose_at && data !== 32'h0) begin
        fail($sformatf("core reset %0d cycles into a write acknowledged before its end: SCRATCH 0x%08h, expected 0",
                       delay, data));
      end
      $display("core reset %0d cycles into a write: acknowledged %0s the reset ended", delay,
               acked_at > rose_at ? "after" : "before");
    end

    // core reset with a slice read in flight: the value before or after
    transfers = 0;
    for (int i = 0; i < 5; i++) begin
      offer(6, make_packet(6, group_bits(i, random_bits()), 64, 0, 0), 0);
    end
    wait_idle(200, "slice read fill");
    @(posedge clk_reg);
    reg_raise(1'b0, slice_address(6, REG_FREE_NODES), '0);
    fork
      begin
        repeat (2) @(posedge clk_core);
        core_reset_pulse(40, 1'b1);
        rose_at = $realtime;
      end
      begin
        @(posedge clk_reg);
        reg_complete(data, acked_at, "slice read across a core reset");
      end
    join
    wait_walk("core reset with a slice read in flight");
    if (data !== 32'd768 && !(acked_at <= rose_at && data === 32'd763)) begin
      fail($sformatf("core reset during a FREE_NODES read: read %0d", data));
    end

    // an access in the first clk_reg cycle after a core reset ends
    for (int i = 0; i < 2; i++) begin
      reg_write_word(spine_address(REG_SCRATCH), 32'h0bad_cafe);
      core_reset_pulse(20, 1'b1);
      repeat (CORE_RESET_EDGES) @(posedge clk_core);
      @(posedge clk_reg);
      reg_raise(1'b0, (i == 0) ? spine_address(REG_SCRATCH) : slice_address(3, REG_FREE_DESCRIPTORS), '0);
      reg_complete(data, acked_at, "read after a core reset");
      if (data !== ((i == 0) ? 32'h0 : 32'd512)) begin
        fail($sformatf("read in the first cycle after a core reset: 0x%08h", data));
      end
      wait_walk("core reset");
    end

    // traffic still runs
    enqueue_mode = ENQUEUE_WORKLOAD;
    grant_mode = GRANTS_WORKLOAD;
    wait_cycles(300);
    drain("after register resets");
    check_free(6);
    check_reg(spine_address(REG_INIT_DONE), 32'h0000_00ff, "INIT_DONE");

    // Release 1.2: a core reset clears CONTROL in every slice, whose copies
    // are then admitted again
    for (int s = 0; s < SLICES; s++) begin
      reg_write_word(slice_address(s, REG_CONTROL), 32'h0080_0000);
      model[s].refuse_all = 1'b1;
      check_reg(slice_address(s, REG_CONTROL), 32'h0080_0000, $sformatf("slice %0d CONTROL before a core reset", s));
    end
    core_reset_pulse(20, 1'b1);
    wait_walk("core reset with refuse-all set");
    for (int s = 0; s < SLICES; s++) begin
      check_reg(slice_address(s, REG_CONTROL), 32'h0, $sformatf("slice %0d CONTROL after a core reset", s));
      offer(s, make_packet(s, group_bits(s % 6, random_bits()), 64, 0, 0), 0);
    end
    wait_idle(400, "after a core reset with refuse-all set");
    for (int s = 0; s < SLICES; s++) begin
      check_free(s);
    end
    drain("after a core reset with refuse-all set");
  endtask

  // ---------------------------------------------------------------------------
  // Core reset alone in mid-traffic

  task automatic test_core_reset();
    logic [31:0] data;
    realtime acked_at;
    int queues [$];

    start_functional();
    reg_write_word(spine_address(REG_SCRATCH), 32'h0000_1234);
    set_threshold(1, 0, 0, 1000);
    set_profile(1, 8'h21, 3);
    set_threshold(1, 0, 0, 21'h1f_ffff);

    enqueue_mode = ENQUEUE_WORKLOAD;
    grant_mode = GRANTS_WORKLOAD;
    wait_cycles(700 + random_below(50));

    // grants on every lane during the reset and the walk must be ignored
    fork
      core_reset_pulse(30, 1'b1);
      begin
        wait_cycles(5);
        for (int k = 0; k < 40; k++) begin
          bundle_start();
          for (int j = 0; j < LANES; j++) begin
            bundle_add((k + 2 * j) % SLICES, random_below(QUEUES));
          end
          bundle_push(0, GRANT_IGNORED);
          wait_cycles((k < 20) ? 1 : 9);
        end
      end
    join

    // the scheduler and pipes hold off until the walk has ended, so that the
    // credits and free counts can be checked whole
    enqueue_mode = ENQUEUE_NONE;
    grant_mode = GRANTS_NONE;

    // a register read in the first clk_reg cycle after the reset ends
    repeat (CORE_RESET_EDGES) @(posedge clk_core);
    @(posedge clk_reg);
    reg_raise(1'b0, spine_address(REG_SCRATCH), '0);
    reg_complete(data, acked_at, "SCRATCH after core reset");
    if (data !== 32'h0) begin
      fail($sformatf("SCRATCH after core reset read 0x%08h", data));
    end
    check_reg(slice_address(4, REG_FREE_NODES), 32'd768, "FREE_NODES after core reset");
    wait_walk("core reset in traffic");
    $display("core reset: the last credit came back %0d cycles after the pin rose", credits_full_at - core_rise);
    check_reg(spine_address(REG_INIT_DONE), 32'h0000_00ff, "INIT_DONE after core reset");
    check_reg(slice_address(1, REG_QUEUE_PROFILE + 12'h21), 32'h0, "QUEUE_PROFILE after core reset");
    check_reg(slice_address(1, REG_THRESHOLD_TABLE), 32'h001f_ffff, "THRESHOLD_TABLE after core reset");
    wait_cycles(40);
    for (int s = 0; s < SLICES; s++) begin
      check_free(s);
    end

    // traffic resumes, and the counts start again from zero
    enqueue_mode = ENQUEUE_WORKLOAD;
    grant_mode = GRANTS_WORKLOAD;
    wait_cycles(900);
    drain("after core reset");
    check_all_status(-1);
    for (int s = 0; s < SLICES; s += 3) begin
      check_slice_counts(s);
    end
    for (int q = 0; q < QUEUES && queues.size() < 3; q++) begin
      if (model[5].accepted[q] > 0) begin
        queues.push_back(q);
      end
    end
    foreach (queues[i]) begin
      check_queue_counts(5, queues[i]);
    end

    short_core_resets();
  endtask

  // Core resets of two edges and longer in traffic at the full grant rate. The
  // scheduler counts every credit from the fall, or in every other reset from
  // the rise, and after each walk spends all four of a slice in one cycle, so a
  // credit returned while the reset was on its way would overflow the grant
  // queue.
  task automatic short_core_resets();
    int lengths [8] = '{2, 2, 3, 2, 5, 2, 4, 2};
    for (int k = 0; k < 8; k++) begin
      enqueue_mode = ENQUEUE_WORKLOAD;
      grant_mode = GRANTS_WORKLOAD;
      wait_cycles(120 + random_below(40));
      core_reset_pulse(lengths[k], 1'b1, k[0]);
      enqueue_mode = ENQUEUE_NONE;
      grant_mode = GRANTS_NONE;
      wait_walk($sformatf("core reset of %0d edges", lengths[k]));
      grant_mode = GRANTS_BURST;
      wait_cycles(40);
      grant_mode = GRANTS_NONE;
      wait_idle(400, $sformatf("grant bursts after a core reset of %0d edges", lengths[k]));
      for (int s = 0; s < SLICES; s++) begin
        if (credits[s] != CREDITS) begin
          fail($sformatf("slice %0d holds %0d credits after a core reset of %0d edges", s, credits[s], lengths[k]));
        end
      end
      check_all_status(-1);
    end
    drain("after short core resets");
  endtask

  // ---------------------------------------------------------------------------
  // BIST

  task automatic wait_bist_done(int limit);
    int waited;
    waited = 0;
    while (bist_done !== 1'b1 && waited <= limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (bist_done !== 1'b1) begin
      fail($sformatf("bist_done did not rise in %0d cycles", limit));
    end else begin
      $display("BIST done %0d cycles after the start was acknowledged", waited);
    end
  endtask

  // Faults the memory models were given, with the first failing address
  // that BIST must report for each
  typedef struct {
    int slice;
    int memory;
    int address;
  } bist_fault_t;

  bist_fault_t bist_faults [$];

  function automatic bit bist_slice_failed(int s);
    foreach (bist_faults[i]) begin
      if (bist_faults[i].slice == s) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [31:0] bist_result(int s, int m);
    foreach (bist_faults[i]) begin
      if (bist_faults[i].slice == s && bist_faults[i].memory == m) begin
        return {1'b1, 23'h0, 8'(bist_faults[i].address)};
      end
    end
    return 32'h0;
  endfunction

  task automatic run_bist();
    logic [31:0] data;
    logic [31:0] expected;

    power_up(1'b1);
    wait_cycles(WALK_CYCLES + 60);
    check_reg(spine_address(REG_INIT_DONE), 32'h0, "INIT_DONE while bist_mode is high");
    check_reg(spine_address(REG_BIST_STATUS), 32'h0, "BIST_STATUS before BIST");
    check_reg(spine_address(REG_ID), ID_VALUE, "ID in bist_mode");
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
      fail($sformatf("bist_done %b bist_fail %b before BIST", bist_done, bist_fail));
    end
    for (int k = 0; k < 8; k++) begin
      bundle_start();
      for (int j = 0; j < LANES; j++) begin
        bundle_add(random_below(SLICES), random_below(QUEUES));
      end
      bundle_push(0, GRANT_IGNORED);
    end

    reg_write_word(spine_address(REG_BIST_CTRL), 32'h1);
    wait_bist_done(8000);
    wait_cycles(4);
    if (bist_fail !== (bist_faults.size() > 0)) begin
      fail($sformatf("bist_fail is %b", bist_fail));
    end
    expected = 32'h0000_00ff;
    for (int s = 0; s < SLICES; s++) begin
      expected[8 + s] = bist_slice_failed(s);
    end
    check_reg(spine_address(REG_BIST_STATUS), expected, "BIST_STATUS");
    for (int s = 0; s < SLICES; s++) begin
      reg_read(slice_address(s, REG_STATUS), data);
      if (data !== {29'h0, bist_slice_failed(s), 1'b1, 1'b0}) begin
        fail($sformatf("slice %0d STATUS after BIST read 0x%08h", s, data));
      end
      for (int m = 0; m < 10; m++) begin
        check_reg(slice_address(s, REG_BIST_RESULT + 12'(m)), bist_result(s, m),
                  $sformatf("slice %0d BIST_RESULT %0d (%s)", s, m, MEMORY_NAMES[m]));
      end
    end
  endtask

  task automatic test_bist();
    run_bist();

    // core reset with bist_mode still high: the walk waits for bist_mode low
    core_reset_pulse(20, 1'b0);
    wait_cycles(6);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
      fail($sformatf("bist_done %b bist_fail %b after core reset", bist_done, bist_fail));
    end
    wait_cycles(WALK_CYCLES + 40);
    check_reg(spine_address(REG_INIT_DONE), 32'h0, "INIT_DONE with bist_mode still high");
    check_reg(spine_address(REG_BIST_STATUS), 32'h0, "BIST_STATUS after core reset");
    @(posedge clk_core);
    ready_low_until = cycle + 1 + WALK_CYCLES - 6;
    settle();
    bist_mode = 1'b0;
    wait_walk("walk after BIST");
    check_reg(spine_address(REG_INIT_DONE), 32'h0000_00ff, "INIT_DONE after BIST");

    // traffic works on freshly walked queues
    enqueue_mode = ENQUEUE_WORKLOAD;
    grant_mode = GRANTS_WORKLOAD;
    wait_cycles(800);
    drain("after BIST");
    for (int s = 0; s < SLICES; s++) begin
      check_free(s);
    end
    check_slice_counts(2);

    // a start without bist_mode is ignored
    reg_write_word(spine_address(REG_BIST_CTRL), 32'h1);
    wait_cycles(200);
    if (bist_done !== 1'b0) begin
      fail("BIST started without bist_mode");
    end
    check_reg(spine_address(REG_BIST_STATUS), 32'h0, "BIST_STATUS after a start without bist_mode");
    enqueue_mode = ENQUEUE_WORKLOAD;
    grant_mode = GRANTS_WORKLOAD;
    wait_cycles(200);
    drain("after ignored BIST start");
    check_all_status(-1);
  endtask

  // A fault name may be a common part of several memory names, as the
  // memory models read it (u_link for all four link banks)
  function automatic bit names_memory(string name, int m);
    string full;
    full = MEMORY_NAMES[m];
    for (int i = 0; i + name.len() <= full.len(); i++) begin
      if (full.substr(i, i + name.len() - 1) == name) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string spaced(string text);
    for (int i = 0; i < text.len(); i++) begin
      if (text.getc(i) == ",") begin
        text.putc(i, " ");
      end
    end
    return text;
  endfunction

  // A stored bit that keeps the complement of what is written fails the
  // first read of its address in March C-. A mask bit stuck enabled passes
  // March C-, whose writes are all unmasked, and fails the masked pass at
  // its first address.
  task automatic test_bist_fault();
    string fault;
    string name;
    bist_fault_t entry;
    int fault_bit;
    int restarted;

    if ($value$plusargs("mem_fault=%s", fault)) begin
      if ($sscanf(spaced(fault), "%d %s %d %d", entry.slice, name, entry.address, fault_bit) != 4) begin
        fail($sformatf("can't read +mem_fault=%s", fault));
      end else begin
        for (int m = 0; m < 10; m++) begin
          if (names_memory(name, m)) begin
            entry.memory = m;
            bist_faults.push_back(entry);
          end
        end
      end
    end
    if ($value$plusargs("mem_mask_fault=%s", fault)) begin
      if ($sscanf(spaced(fault), "%d %s %d", entry.slice, name, fault_bit) != 3) begin
        fail($sformatf("can't read +mem_mask_fault=%s", fault));
      end else begin
        entry.address = 0;
        for (int m = 6; m < 9; m++) begin
          if (names_memory(name, m)) begin
            entry.memory = m;
            bist_faults.push_back(entry);
          end
        end
      end
    end
    if (bist_faults.size() == 0) begin
      fail("bist_fault needs +mem_fault=SLICE,NAME,ADDRESS,BIT or +mem_mask_fault=SLICE,NAME,BIT naming a memory");
    end
    foreach (bist_faults[i]) begin
      $display("BIST fault expected in slice %0d memory %0d (%s) at address %0d", bist_faults[i].slice,
               bist_faults[i].memory, MEMORY_NAMES[bist_faults[i].memory], bist_faults[i].address);
    end
    run_bist();

    // A second start clears done, fail and every result at once, and the
    // run finds the same faults again. The results are read back only while
    // the run is still in its first write pass, where nothing can fail.
    reg_write_word(spine_address(REG_BIST_CTRL), 32'h1);
    restarted = cycle;
    wait_cycles(8);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
      fail($sformatf("bist_done %b bist_fail %b just after a second start", bist_done, bist_fail));
    end
    check_reg(spine_address(REG_BIST_STATUS), 32'h0, "BIST_STATUS just after a second start");
    foreach (bist_faults[i]) begin
      if (cycle < restarted + 200) begin
        check_reg(slice_address(bist_faults[i].slice, REG_BIST_RESULT + 12'(bist_faults[i].memory)), 32'h0,
                  $sformatf("slice %0d BIST_RESULT %0d just after a second start", bist_faults[i].slice,
                            bist_faults[i].memory));
      end
    end
    wait_bist_done(8000);
    wait_cycles(4);
    foreach (bist_faults[i]) begin
      check_reg(slice_address(bist_faults[i].slice, REG_BIST_RESULT + 12'(bist_faults[i].memory)),
                bist_result(bist_faults[i].slice, bist_faults[i].memory),
                $sformatf("slice %0d BIST_RESULT %0d after a second run", bist_faults[i].slice, bist_faults[i].memory));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Random mix

  task automatic randomize_admission(int s);
    int q;
    for (int i = 0; i < 3; i++) begin
      q = pool[s][random_below(16)];
      set_profile(s, q, random_below(8));
    end
    for (int i = 0; i < 3; i++) begin
      set_threshold(s, random_below(8), random_below(4), (random_below(3) == 0) ? 21'h1f_ffff : random_range(0, 9000));
    end
  endtask

  task automatic open_admission(int s);
    for (int p = 0; p < 8; p++) begin
      for (int d = 0; d < 4; d++) begin
        if (model[s].threshold[p][d] != THRESHOLD_RESET) begin
          set_threshold(s, p, d, THRESHOLD_RESET);
        end
      end
    end
  endtask

  task automatic test_random();
    int s;

    start_functional();
    for (int i = 0; i < SLICES; i++) begin
      for (int k = 0; k < 16; k++) begin
        pool[i][k] = nth_queue(k % 2 == 0, random_below(128));
      end
    end

    for (int round = 0; round < 7; round++) begin
      enqueue_mode = ENQUEUE_NONE;
      grant_mode = GRANTS_NONE;
      wait_idle(3000, "random round");

      // some slices get random thresholds, others open ones
      for (int k = 0; k < 2; k++) begin
        s = random_below(SLICES);
        if (random_below(3) == 0 || round == 2) begin
          open_admission(s);
        end else begin
          randomize_admission(s);
        end
      end
      if (round % 2 == 1) begin
        s = random_below(SLICES);
        check_slice_counts(s);
        check_queue_counts(s, pool[s][random_below(16)]);
      end

      // round 2 fills the slices up to their node and descriptor limits,
      // round 3 mostly drains them
      enqueue_percent = (round == 3) ? 20 : (round == 2) ? 100 : random_range(20, 100);
      grant_percent = (round == 3) ? 90 : (round == 2) ? 0 : random_range(10, 90);
      single_percent = (round == 2) ? 90 : 0;
      $display("random round %0d: enqueue %0d%%, grants %0d%%", round, enqueue_percent, grant_percent);
      enqueue_mode = ENQUEUE_RANDOM;
      grant_mode = GRANTS_RANDOM;
      wait_cycles(1500);
    end

    enqueue_mode = ENQUEUE_NONE;
    grant_mode = GRANTS_NONE;
    wait_idle(3000, "random end");
    for (int i = 0; i < SLICES; i++) begin
      check_slice_counts(i);
    end
    s = random_below(SLICES);
    for (int k = 0; k < 16; k++) begin
      check_queue_counts(s, pool[s][k]);
    end
    drain("random");
    for (int i = 0; i < SLICES; i++) begin
      check_free(i);
    end
    check_all_status(-1);
  endtask

  // ---------------------------------------------------------------------------
  // Run

  initial begin
    int limit_us;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    // Until the reset reaches the flops, the state is random (gate-level runs) or unknown, and
    // the design's assertions would judge it.
    $assertoff;

    random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    $display("qm_tb: test %s, seed %0d, clk_core period %0.4f ns, clk_reg period %0.1f ns", test_name, seed,
             core_period, reg_period);

    fork
      forever begin
        #(core_period / 2.0);
        clk_core = ~clk_core;
      end
      begin
        #(0.37);
        forever begin
          #(reg_period / 2.0);
          clk_reg = ~clk_reg;
        end
      end
    join_none

    limit_us = 60;
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0d us", test_name, limit_us));
        finish_run();
      end
    join_none

    case (test_name)
      "workload", "same_queue", "multicast", "grants", "admission", "exhaustion", "reg_reset", "core_reset", "bist",
      "bist_fault", "random": tests_started = 1'b1;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  // Each test runs in a process of its own, because the simulator copies
  // every task a process calls into that process's code, and one process
  // holding all tests compiles slowly
  bit tests_started = 1'b0;

  initial begin
    wait (tests_started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "same_queue") begin
      test_same_queue();
      finish_run();
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "multicast") begin
      test_multicast();
      finish_run();
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "grants") begin
      test_grants();
      finish_run();
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "admission") begin
      test_admission();
      finish_run();
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "exhaustion") begin
      test_exhaustion();
      finish_run();
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "reg_reset") begin
      test_reg_reset();
      finish_run();
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_run();
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "bist") begin
      test_bist();
      finish_run();
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "bist_fault") begin
      test_bist_fault();
      finish_run();
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

endmodule
