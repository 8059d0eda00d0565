`timescale 1ns/1ps

// Reference model of one Moguer-QM slice, at the level of its ports and registers
package qm_ref_model;

  localparam int QUEUES = 256;
  localparam int NODES = 768;
  localparam int DESCRIPTORS = 512;
  localparam logic [20:0] THRESHOLD_RESET = 21'h1f_ffff;

  // A packet may sit in admission for this many cycles after its transfer,
  // and a whole-packet or all-copies refusal must be released within the next.
  localparam int ADMISSION_CYCLES = 16;
  localparam int RELEASE_CYCLES = 24;

  // A packet stays in admission for two slots after the cycle in which its
  // last copy moves on, and a dequeue decides whether to take the head copy
  // in the cycle that ends at its edge 7, four cycles before its descriptor
  // is on the lane.
  localparam int ADMISSION_TAIL_CYCLES = 4;
  localparam int DECISION_TO_LANE = 4;

  // Enqueue word, in port bit order
  typedef struct packed {
    logic [47:0] bitmap;
    logic [1:0]  precedence;
    logic [2:0]  traffic_class;
    logic [10:0] length;
    logic [23:0] pointer;
  } packet_t;

  typedef struct {
    int          packet;
    int          enqueued_at;
    logic [23:0] pointer;
    logic [10:0] length;
    logic [2:0]  traffic_class;
    logic [1:0]  precedence;
    logic [2:0]  group;
    logic [7:0]  bits;
  } copy_t;

  // Cause codes of a copy and of a whole packet
  localparam int CAUSE_NONE = 0;
  localparam int CAUSE_THRESHOLD = 1;
  localparam int CAUSE_NO_NODE = 2;
  localparam int WHOLE_NONE = 0;
  localparam int WHOLE_EMPTY_BITMAP = 1;
  localparam int WHOLE_NO_DESCRIPTOR = 2;
  localparam int WHOLE_EITHER = 3;

  typedef struct packed {
    logic [2:0]       copies;
    logic [5:0][2:0]  group;
    logic [5:0][7:0]  bits;
    logic [5:0][7:0]  queue;
    logic [5:0][1:0]  cause;
    logic [1:0]       whole;
  } outcome_t;

  typedef struct {
    int   queue;
    int   cycle;
    bit   maybe;
    bit   found_empty;
  } grant_t;

  typedef struct {
    logic [23:0] pointer;
    int          deadline;
  } release_t;

  function automatic logic [7:0] queue_of(int group, logic [7:0] bits);
    logic [7:0] offset;
    offset = 8'((37 * group) % 256);
    return bits ^ {bits[4:0], bits[7:5]} ^ offset;
  endfunction

  // Group bits that send group g to queue q, or 0 when the hash can't reach it
  function automatic logic [7:0] bits_for(int group, logic [7:0] queue, int pick);
    int found;
    found = 0;
    for (int b = 1; b < 256; b++) begin
      if (queue_of(group, 8'(b)) == queue) begin
        if (found == pick) begin
          return 8'(b);
        end
        found++;
      end
    end
    for (int b = 1; b < 256; b++) begin
      if (queue_of(group, 8'(b)) == queue) begin
        return 8'(b);
      end
    end
    return 8'h00;
  endfunction

  function automatic logic [63:0] descriptor_of(copy_t copy, bit last, int queue, int slice);
    logic [63:0] word;
    word = '0;
    word[23:0] = copy.pointer;
    word[34:24] = copy.length;
    word[37:35] = copy.traffic_class;
    word[39:38] = copy.precedence;
    word[42:40] = copy.group;
    word[50:43] = copy.bits;
    word[51] = last;
    word[59:52] = 8'(queue);
    word[62:60] = 3'(slice);
    word[63] = 1'b0;
    return word;
  endfunction

  function automatic string describe(logic [63:0] word);
    if (word[63]) begin
      return $sformatf("empty slice %0d queue 0x%02h low 0x%013h", word[62:60], word[59:52], word[51:0]);
    end
    return $sformatf("slice %0d queue 0x%02h ptr 0x%06h len %0d tc %0d dp %0d group %0d bits 0x%02h last %0d",
                     word[62:60], word[59:52], word[23:0], word[34:24], word[37:35], word[39:38],
                     word[42:40], word[50:43], word[51]);
  endfunction

  class slice_model;

    int slice;
    string errors[$];

    // queue contents and per-queue state
    copy_t queue_list[QUEUES][$];
    int    occupancy[QUEUES];
    int    accepted[QUEUES];
    int    dropped[QUEUES];
    int    profile[QUEUES];
    logic [20:0] threshold[8][4];

    // CONTROL bit 23 (release 1.2): every copy is refused as by its threshold
    bit    refuse_all;

    // free counts and the packets in the pool
    int free_nodes;
    int free_descriptors;
    int remaining[int];
    int next_packet;
    int last_move[int];

    // drop-cause counters; a whole-packet refusal whose cause the contract
    // leaves open (empty bitmap and no descriptor) is kept apart
    int count_threshold;
    int count_no_node;
    int count_no_descriptor;
    int count_empty_bitmap;
    int count_empty_or_no_descriptor;

    // grants whose descriptor is still due, and releases still due, both in order
    grant_t   grants[$];
    release_t releases[$];
    int       discarded;
    int       maybe_grants;

    // the last packet's admission, kept to judge grants that overlap it
    packet_t  window_packet;
    int       window_start;
    outcome_t window_outcome;
    int       window_occupancy[6];
    int       window_nodes;
    int       window_descriptors;
    int       window_claims[QUEUES];
    bit       window_open;

    // activity, for the bench's figures
    int transfers;
    int dequeues;

    function new(int index);
      slice = index;
      reset();
    endfunction

    function void error(string text);
      errors.push_back($sformatf("slice %0d: %s", slice, text));
    endfunction

    // Core reset: queues, free lists, counters, table and profiles
    function void reset();
      for (int q = 0; q < QUEUES; q++) begin
        queue_list[q].delete();
        occupancy[q] = 0;
        accepted[q] = 0;
        dropped[q] = 0;
        profile[q] = 0;
      end
      for (int p = 0; p < 8; p++) begin
        for (int d = 0; d < 4; d++) begin
          threshold[p][d] = THRESHOLD_RESET;
        end
      end
      refuse_all = 1'b0;
      free_nodes = NODES;
      free_descriptors = DESCRIPTORS;
      remaining.delete();
      last_move.delete();
      count_threshold = 0;
      count_no_node = 0;
      count_no_descriptor = 0;
      count_empty_bitmap = 0;
      count_empty_or_no_descriptor = 0;
      grants.delete();
      releases.delete();
      discarded = 0;
      maybe_grants = 0;
      window_open = 1'b0;
    endfunction

    function bit idle();
      return grants.size() == 0 && releases.size() == 0;
    endfunction

    function int copies_held();
      return NODES - free_nodes;
    endfunction

    function bit thresholds_open();
      for (int p = 0; p < 8; p++) begin
        for (int d = 0; d < 4; d++) begin
          if (threshold[p][d] != THRESHOLD_RESET) begin
            return 1'b0;
          end
        end
      end
      return 1'b1;
    endfunction

    // Admission of every copy of a packet, from given queue occupancies
    // (one per copy, before this packet) and free counts.
    function outcome_t decide(packet_t packet, int base[6], int nodes, int descriptors);
      outcome_t result;
      int added[6];
      int occupied;
      bit fits;
      result = '0;
      for (int g = 0; g < 6; g++) begin
        if (packet.bitmap[8*g +: 8] != 8'h00) begin
          result.group[result.copies] = 3'(g);
          result.bits[result.copies] = packet.bitmap[8*g +: 8];
          result.queue[result.copies] = queue_of(g, packet.bitmap[8*g +: 8]);
          result.copies++;
        end
      end
      if (result.copies == 0) begin
        result.whole = (descriptors == 0) ? 2'(WHOLE_EITHER) : 2'(WHOLE_EMPTY_BITMAP);
        return result;
      end
      if (descriptors == 0) begin
        result.whole = 2'(WHOLE_NO_DESCRIPTOR);
        return result;
      end
      for (int k = 0; k < 6; k++) begin
        added[k] = 0;
      end
      for (int k = 0; k < int'(result.copies); k++) begin
        occupied = base[k];
        for (int j = 0; j < k; j++) begin
          if (result.queue[j] == result.queue[k]) begin
            occupied += added[j];
          end
        end
        fits = !refuse_all && (occupied + int'(packet.length)) <= int'(threshold[profile[result.queue[k]]][packet.precedence]);
        // a copy that fails both conditions is a threshold refusal
        if (!fits) begin
          result.cause[k] = 2'(CAUSE_THRESHOLD);
        end else if (nodes == 0) begin
          result.cause[k] = 2'(CAUSE_NO_NODE);
        end else begin
          result.cause[k] = 2'(CAUSE_NONE);
          added[k] = int'(packet.length);
          nodes--;
        end
      end
      return result;
    endfunction

    // The copy that a grant to queue q would take after `claims` earlier
    // grants to q, and what taking it would free. Nothing when that copy
    // belongs to `packet_excluded`.
    function void claim_effect(int q, int claims, int packet_excluded, ref int length, ref int node, ref int descriptor);
      copy_t copy;
      length = 0;
      node = 0;
      descriptor = 0;
      if (claims >= queue_list[q].size()) begin
        return;
      end
      copy = queue_list[q][claims];
      if (copy.packet == packet_excluded) begin
        return;
      end
      length = int'(copy.length);
      node = 1;
      if (remaining.exists(copy.packet) && remaining[copy.packet] == 1) begin
        descriptor = 1;
      end
    endfunction

    // Transfer of a packet at cycle `now`. Admission is decided at once,
    // both with none and with all of the outstanding dequeues done first;
    // the bench arranges its traffic so that both give one outcome.
    function outcome_t enqueue(packet_t packet, int now, ref int accepted_queues[$]);
      outcome_t shape;
      outcome_t early;
      outcome_t late;
      int base_early[6];
      int base_late[6];
      int nodes_late;
      int descriptors_late;
      int length;
      int node;
      int descriptor;
      int packet_id;
      int kept;
      copy_t copy;

      accepted_queues.delete();
      transfers++;
      for (int k = 0; k < 6; k++) begin
        base_early[k] = 0;
      end
      shape = decide(packet, base_early, 1, 1);
      for (int k = 0; k < int'(shape.copies); k++) begin
        base_early[k] = occupancy[shape.queue[k]];
      end
      base_late = base_early;

      // outstanding dequeues, each taking the next copy of its queue
      nodes_late = free_nodes;
      descriptors_late = free_descriptors;
      for (int q = 0; q < QUEUES; q++) begin
        window_claims[q] = 0;
      end
      foreach (grants[i]) begin
        int q;
        q = grants[i].queue;
        claim_effect(q, window_claims[q], -1, length, node, descriptor);
        window_claims[q]++;
        for (int k = 0; k < int'(shape.copies); k++) begin
          if (int'(shape.queue[k]) == q) begin
            base_late[k] -= length;
          end
        end
        nodes_late += node;
        descriptors_late += descriptor;
      end
      early = decide(packet, base_early, free_nodes, free_descriptors);
      late = decide(packet, base_late, nodes_late, descriptors_late);
      if (early != late) begin
        error($sformatf("bench ordering: admission of ptr 0x%06h depends on dequeues in flight", packet.pointer));
      end

      // kept for grants that arrive while this packet is admitted
      window_packet = packet;
      window_start = now;
      window_outcome = early;
      window_occupancy = base_late;
      window_nodes = nodes_late;
      window_descriptors = descriptors_late;
      window_open = early.whole == 2'(WHOLE_NONE);

      // whole-packet refusals
      if (early.whole != 2'(WHOLE_NONE)) begin
        case (int'(early.whole))
          WHOLE_EMPTY_BITMAP: count_empty_bitmap++;
          WHOLE_NO_DESCRIPTOR: count_no_descriptor++;
          default: count_empty_or_no_descriptor++;
        endcase
        releases.push_back('{pointer: packet.pointer, deadline: now + RELEASE_CYCLES});
        return early;
      end

      // copies in group order
      packet_id = next_packet;
      next_packet++;
      free_descriptors--;
      kept = 0;
      for (int k = 0; k < int'(early.copies); k++) begin
        int q;
        q = int'(early.queue[k]);
        case (int'(early.cause[k]))
          CAUSE_NONE: begin
            copy.packet = packet_id;
            copy.enqueued_at = now;
            copy.pointer = packet.pointer;
            copy.length = packet.length;
            copy.traffic_class = packet.traffic_class;
            copy.precedence = packet.precedence;
            copy.group = early.group[k];
            copy.bits = early.bits[k];
            queue_list[q].push_back(copy);
            occupancy[q] += int'(packet.length);
            accepted[q]++;
            free_nodes--;
            kept++;
            accepted_queues.push_back(q);
          end
          CAUSE_THRESHOLD: begin
            dropped[q]++;
            count_threshold++;
          end
          default: begin
            dropped[q]++;
            count_no_node++;
          end
        endcase
      end
      if (kept == 0) begin
        free_descriptors++;
        releases.push_back('{pointer: packet.pointer, deadline: now + RELEASE_CYCLES});
      end else begin
        remaining[packet_id] = kept;
      end
      return early;
    endfunction

    // A grant on the port in cycle `now`
    function void grant(int q, int now, bit maybe, bit found_empty);
      grant_t entry;
      entry.queue = q;
      entry.cycle = now;
      entry.maybe = maybe;
      entry.found_empty = found_empty;
      if (maybe) begin
        maybe_grants++;
      end
      check_window_grant(q, now);
      grants.push_back(entry);
    endfunction

    // A grant that may dequeue before the last packet's admission ends must
    // not change that admission; this guards the bench's own traffic plans.
    function void check_window_grant(int q, int now);
      int claims;
      int length;
      int node;
      int descriptor;
      int packet_id;
      outcome_t again;
      if (!window_open || now > window_start + ADMISSION_CYCLES) begin
        window_open = 1'b0;
        return;
      end
      if (window_outcome.whole != 2'(WHOLE_NONE)) begin
        return;
      end
      claims = 0;
      foreach (grants[i]) begin
        if (grants[i].queue == q) begin
          claims++;
        end
      end
      packet_id = next_packet - 1;
      claim_effect(q, claims, packet_id, length, node, descriptor);
      for (int k = 0; k < int'(window_outcome.copies); k++) begin
        if (int'(window_outcome.queue[k]) == q) begin
          window_occupancy[k] -= length;
        end
      end
      window_nodes += node;
      window_descriptors += descriptor;
      again = decide(window_packet, window_occupancy, window_nodes, window_descriptors);
      if (again.cause != window_outcome.cause) begin
        error($sformatf("bench ordering: grant to queue 0x%02h in cycle %0d may change the admission of ptr 0x%06h",
                        q, now, window_packet.pointer));
      end
    endfunction

    // The cycle in which a packet's last copy moved on, seen as enq_ready
    function void last_move_seen(int packet, int now);
      last_move[packet] = now;
    endfunction

    // Whether a dequeue that decided in cycle `decision` finds the head copy
    // of queue q out of admission
    function bit head_admitted(int q, int decision);
      int packet;
      packet = queue_list[q][0].packet;
      return last_move.exists(packet) && decision > last_move[packet] + ADMISSION_TAIL_CYCLES;
    endfunction

    // A release seen on the port
    function void release_seen(logic [23:0] pointer, int now);
      if (releases.size() == 0) begin
        error($sformatf("cycle %0d: release of ptr 0x%06h that no refusal explains", now, pointer));
        return;
      end
      if (releases[0].pointer != pointer) begin
        error($sformatf("cycle %0d: release of ptr 0x%06h, expected ptr 0x%06h next", now, pointer, releases[0].pointer));
        return;
      end
      void'(releases.pop_front());
    endfunction

    function void check_deadlines(int now);
      if (releases.size() > 0 && releases[0].deadline < now) begin
        error($sformatf("cycle %0d: release of ptr 0x%06h missing", now, releases[0].pointer));
        void'(releases.pop_front());
      end
    endfunction

    // A descriptor seen on its lane in cycle `now`; returns the grant it answers
    function grant_t descriptor_seen(logic [63:0] word, int now, ref bit matched);
      grant_t entry;
      int q;
      copy_t head;
      logic [63:0] expected;
      bit last;
      matched = 1'b0;
      entry = '{queue: -1, cycle: 0, maybe: 1'b0, found_empty: 1'b0};
      q = int'(word[59:52]);

      // grants that the slice may have discarded are skipped when not answered
      while (grants.size() > 0 && grants[0].maybe && grants[0].queue != q) begin
        void'(grants.pop_front());
        discarded++;
      end
      if (grants.size() == 0) begin
        error($sformatf("cycle %0d: descriptor without a grant: %s", now, describe(word)));
        return entry;
      end
      entry = grants.pop_front();
      matched = 1'b1;
      if (entry.queue != q) begin
        error($sformatf("cycle %0d: descriptor for queue 0x%02h, next grant was queue 0x%02h (cycle %0d): %s",
                        now, q, entry.queue, entry.cycle, describe(word)));
        return entry;
      end

      // empty answer: for an empty queue, or while the head copy's packet is
      // still in admission
      if (word[63]) begin
        if (word[51:0] != '0) begin
          error($sformatf("cycle %0d: empty descriptor with bits 51:0 set: %s", now, describe(word)));
        end
        if (queue_list[q].size() > 0 && head_admitted(q, now - DECISION_TO_LANE)) begin
          error($sformatf("cycle %0d: grant of cycle %0d found queue 0x%02h empty, but it holds %0d copies (head ptr 0x%06h, last copy moved on in cycle %0d)",
                          now, entry.cycle, q, queue_list[q].size(), queue_list[q][0].pointer,
                          last_move[queue_list[q][0].packet]));
        end
        return entry;
      end

      if (queue_list[q].size() == 0) begin
        error($sformatf("cycle %0d: descriptor from queue 0x%02h, which is empty: %s", now, q, describe(word)));
        return entry;
      end
      head = queue_list[q][0];
      if (!head_admitted(q, now - DECISION_TO_LANE)) begin
        error($sformatf("cycle %0d: dequeue took a copy of a packet still in admission (last copy moved on in cycle %0d): %s",
                        now, last_move.exists(head.packet) ? last_move[head.packet] : -1, describe(word)));
      end
      last = remaining[head.packet] == 1;
      expected = descriptor_of(head, last, q, slice);
      if (word != expected) begin
        error($sformatf("cycle %0d: descriptor %s, expected %s", now, describe(word), describe(expected)));
      end
      void'(queue_list[q].pop_front());
      occupancy[q] -= int'(head.length);
      free_nodes++;
      dequeues++;
      remaining[head.packet]--;
      if (remaining[head.packet] == 0) begin
        remaining.delete(head.packet);
        last_move.delete(head.packet);
        free_descriptors++;
      end
      return entry;
    endfunction

    // Grants that the slice may have discarded and that nothing answered
    function void settle_maybe();
      for (int i = grants.size() - 1; i >= 0; i--) begin
        if (grants[i].maybe) begin
          grants.delete(i);
          discarded++;
        end
      end
    endfunction

    // Expected values of the drop-cause registers, as ranges where the cause is open
    function bit cause_matches(int address, logic [31:0] value);
      case (address)
        'h010: return value == 32'(count_threshold);
        'h011: return value == 32'(count_no_node);
        'h012: return value >= 32'(count_no_descriptor) && value <= 32'(count_no_descriptor + count_empty_or_no_descriptor);
        'h013: return value >= 32'(count_empty_bitmap) && value <= 32'(count_empty_bitmap + count_empty_or_no_descriptor);
        default: return 1'b0;
      endcase
    endfunction

  endclass

endpackage
