diff -ruN a/tb/qm_ref_model.sv b/tb/qm_ref_model.sv
--- a/tb/qm_ref_model.sv
+++ b/tb/qm_ref_model.sv
@@ -134,6 +134,9 @@
     int    profile[QUEUES];
     logic [20:0] threshold[8][4];
 
+    // CONTROL bit 23 (release 1.2): every copy is refused as by its threshold
+    bit    refuse_all;
+
     // free counts and the packets in the pool
     int free_nodes;
     int free_descriptors;
@@ -192,6 +195,7 @@
           threshold[p][d] = THRESHOLD_RESET;
         end
       end
+      refuse_all = 1'b0;
       free_nodes = NODES;
       free_descriptors = DESCRIPTORS;
       remaining.delete();
@@ -261,7 +265,7 @@
             occupied += added[j];
           end
         end
-        fits = (occupied + int'(packet.length)) <= int'(threshold[profile[result.queue[k]]][packet.precedence]);
+        fits = !refuse_all && (occupied + int'(packet.length)) <= int'(threshold[profile[result.queue[k]]][packet.precedence]);
         // a copy that fails both conditions is a threshold refusal
         if (!fits) begin
           result.cause[k] = 2'(CAUSE_THRESHOLD);
diff -ruN a/tb/qm_tb.sv b/tb/qm_tb.sv
--- a/tb/qm_tb.sv
+++ b/tb/qm_tb.sv
@@ -39,6 +39,7 @@
   localparam logic [11:0] REG_STATUS = 12'h000;
   localparam logic [11:0] REG_FREE_DESCRIPTORS = 12'h001;
   localparam logic [11:0] REG_FREE_NODES = 12'h002;
+  localparam logic [11:0] REG_CONTROL = 12'h003;
   localparam logic [11:0] REG_THRESHOLD = 12'h010;
   localparam logic [11:0] REG_NO_NODE = 12'h011;
   localparam logic [11:0] REG_NO_DESCRIPTOR = 12'h012;
@@ -247,6 +248,7 @@
   int      moving_packet [SLICES];
   int      ready_low_through [SLICES];
   int      next_pointer [SLICES];
+  bit      enqueue_held [SLICES];
   int      enqueue_mode = ENQUEUE_NONE;
 
   // grant stimulus
@@ -271,6 +273,7 @@
   bit      maybe_active [SLICES];
   int      grant_mode = GRANTS_NONE;
   int      round_robin = 0;
+  int      last_bundle_at = -1;
 
   // core reset and mode windows, in cycles
   int core_quiet_from = 0;
@@ -313,6 +316,7 @@
       moving_packet[s] = -1;
       ready_low_through[s] = -100;
       next_pointer[s] = 0;
+      enqueue_held[s] = 1'b0;
       credits[s] = 0;
       in_queue[s] = 0;
       maybe_active[s] = 1'b0;
@@ -656,7 +660,7 @@
     bit load;
     for (int s = 0; s < SLICES; s++) begin
       load = 1'b0;
-      if (!offered[s]) begin
+      if (!offered[s] && !enqueue_held[s]) begin
         if (offers[s].size() > 0) begin
           if (offers[s][0].not_before <= now + 1) begin
             packet = offers[s][0].packet;
@@ -781,6 +785,7 @@
 
     if (bundles.size() > 0 && bundles[0].not_before <= now + 1 && bundle_ready(bundles[0])) begin
       bundle = bundles.pop_front();
+      last_bundle_at = now + 1;
       for (int j = 0; j < int'(bundle.lanes); j++) begin
         send_grant(valid, slices, queues, j, int'(bundle.slice[j]), int'(bundle.queue[j]), bundle.kind, now);
       end
@@ -1092,6 +1097,11 @@
     end
   endtask
 
+  // STATUS as a whole word: walk done, no BIST, and GRANT_OVERFLOW
+  task automatic check_status_word(int s, bit overflow, string when);
+    check_reg(slice_address(s, REG_STATUS), {28'd0, overflow, 3'b001}, $sformatf("slice %0d STATUS %s", s, when));
+  endtask
+
   // Threshold and profile writes; the model takes them once acknowledged,
   // and the tests write them only while no packet is being admitted
   task automatic set_threshold(int s, int profile, int precedence, int value);
@@ -1795,6 +1805,138 @@
     for (int s = 0; s < SLICES; s++) begin
       check_status(s, 1'b1);
     end
+
+    // Release 1.2: GRANT_OVERFLOW is cleared by a STATUS write with bit 3
+    // set, and by nothing else; the other STATUS bits stay read-only
+    overflow_clearing();
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // GRANT_OVERFLOW, write-one-to-clear (release 1.2)
+
+  int clear_cases [3] = '{0, 0, 0};
+
+  task automatic overflow_clearing();
+    logic [31:0] data;
+    int trial;
+
+    // Every slice holds the flag. A STATUS write with bit 3 clear, a read
+    // whose write data has bit 3 set, and writes of bit 3 to other
+    // registers leave it.
+    for (int s = 0; s < SLICES; s++) begin
+      reg_write_word(slice_address(s, REG_STATUS), 32'hffff_fff7);
+      reg_access(1'b0, slice_address(s, REG_STATUS), 32'hffff_ffff, data);
+      if (data !== 32'h0000_0009) begin
+        fail($sformatf("slice %0d STATUS read 0x%08h after a write with bit 3 clear, expected 0x00000009", s, data));
+      end
+    end
+    reg_write_word(spine_address(REG_ID), 32'h0000_0008);
+    reg_write_word(slice_address(2, REG_FREE_DESCRIPTORS), 32'h0000_0008);
+    reg_write_word(slice_address(2, REG_CONTROL), 32'h0000_0008);
+    reg_write_word(slice_address(2, REG_THRESHOLD), 32'h0000_0008);
+    reg_write_word(slice_address(2, 12'h800), 32'hffff_ffff);
+    for (int s = 0; s < SLICES; s++) begin
+      check_status_word(s, 1'b1, "after writes that leave GRANT_OVERFLOW");
+    end
+
+    // Cleared slice by slice: the next slice keeps it, and bit 23 of a
+    // STATUS write does not reach CONTROL
+    for (int s = 0; s < SLICES; s++) begin
+      reg_write_word(slice_address(s, REG_STATUS), (s % 2 == 0) ? 32'h0000_0008 : 32'hffff_ffff);
+      check_status_word(s, 1'b0, "after a clearing write");
+      if (s + 1 < SLICES) begin
+        check_status_word(s + 1, 1'b1, "after a clearing write to the slice before");
+      end
+      check_reg(slice_address(s, REG_CONTROL), 32'h0, $sformatf("slice %0d CONTROL after STATUS writes", s));
+    end
+
+    // An overflow burst against a clearing write, every slice in turn: from
+    // 8 cycles after the request to 12 cycles before it, a cycle apart, where
+    // the clear meets the overflow, then on to 47 cycles before it
+    trial = 0;
+    for (int lead = -8; lead <= 47; lead += (lead < 12) ? 1 : 5) begin
+      overflow_against_clear(trial % SLICES, lead);
+      trial++;
+    end
+    $display("GRANT_OVERFLOW against a clearing write: %0d overflows before the request, %0d in flight, %0d after the acknowledge",
+             clear_cases[0], clear_cases[1], clear_cases[2]);
+    if (clear_cases[0] == 0 || clear_cases[1] == 0 || clear_cases[2] == 0) begin
+      fail("bench: the overflow sweep missed a case before, during or after a clearing write");
+    end
+
+    // the slices still admit their copies
+    for (int s = 0; s < SLICES; s++) begin
+      offer(s, make_packet(s, group_bits(s % 6, random_bits()), random_range(1, 2047), 0, 0), 0);
+    end
+    wait_idle(200, "after clearing writes");
+    drain("after clearing writes");
+    for (int s = 0; s < SLICES; s++) begin
+      check_free(s);
+    end
+  endtask
+
+  // An overflow burst on slice s, its grants on the port in cycles B to B+3,
+  // and a STATUS write with bit 3 raised at the first clk_reg edge from
+  // cycle B - lead. An overflow whose grants were all on the port before the
+  // request rose is cleared, one whose grants came after the acknowledge was
+  // seen is kept, and one in between may go either way.
+  task automatic overflow_against_clear(int s, int lead);
+    logic [31:0] data;
+    bit ok;
+    int burst_at;
+    int raised;
+    int acked;
+    int kind;
+    int waited;
+
+    reg_write_word(slice_address(s, REG_STATUS), 32'h0000_0008);
+    check_status_word(s, 1'b0, "before an overflow");
+    wait_credits(200, "overflow against a clearing write");
+    burst_at = cycle + 60;
+    overflow_burst(s, burst_at);
+    while (cycle < burst_at - lead) begin
+      @(posedge clk_core);
+    end
+    @(posedge clk_reg);
+    reg_raise(1'b1, slice_address(s, REG_STATUS), 32'h0000_0008);
+    raised = cycle;
+    @(posedge clk_reg);
+    reg_wait_ack(data, 4000, ok);
+    acked = cycle;
+    settle();
+    reg_req = 1'b0;
+    if (!ok) begin
+      fail($sformatf("slice %0d clearing STATUS write got no acknowledge", s));
+      return;
+    end
+    waited = 0;
+    do begin
+      @(posedge clk_reg);
+      waited++;
+    end while (reg_ack !== 1'b0 && waited < 4000);
+    while (cycle < burst_at + 80) begin
+      @(posedge clk_core);
+    end
+    if (last_bundle_at != burst_at + 3) begin
+      fail($sformatf("bench: the overflow burst on slice %0d ended in cycle %0d, planned for %0d", s, last_bundle_at,
+                     burst_at + 3));
+    end
+    settle_overflow(s);
+    wait_idle(200, "overflow against a clearing write");
+
+    kind = (burst_at + 3 < raised) ? 0 : (burst_at > acked) ? 2 : 1;
+    clear_cases[kind]++;
+    reg_read(slice_address(s, REG_STATUS), data);
+    if (kind == 1) begin
+      $display("slice %0d: overflow in cycles %0d to %0d, clearing write raised in cycle %0d and acknowledged by cycle %0d: GRANT_OVERFLOW %0d",
+               s, burst_at, burst_at + 3, raised, acked, data[3]);
+      if (data !== 32'h0000_0001 && data !== 32'h0000_0009) begin
+        fail($sformatf("slice %0d STATUS read 0x%08h after an overflow during a clearing write", s, data));
+      end
+    end else if (data !== {28'd0, kind == 2, 3'b001}) begin
+      fail($sformatf("slice %0d STATUS read 0x%08h after an overflow in cycles %0d to %0d %s a clearing write (raised in cycle %0d, acknowledged by cycle %0d)",
+                     s, data, burst_at, burst_at + 3, (kind == 0) ? "before" : "after", raised, acked));
+    end
   endtask
 
   task automatic overflow_burst(int s, int base);
@@ -2008,6 +2150,103 @@
       check_slice_counts(1);
       drain("profile table");
     end
+
+    // Release 1.2: CONTROL bit 23 set and cleared on every slice while all
+    // slices enqueue and dequeue
+    refuse_all_in_traffic();
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Refuse-all (release 1.2)
+
+  // CONTROL written on slice s while it takes no packet, from before the
+  // write's request until its acknowledge is seen, since the interface leaves
+  // the outcome of a copy admitted while the write is in flight free. The
+  // model takes the new value with the acknowledge, and the slice's packets
+  // resume at once.
+  task automatic set_refuse_all(int s, logic [31:0] word);
+    logic [31:0] data;
+    bit ok;
+    int waited;
+    enqueue_held[s] = 1'b1;
+    waited = 0;
+    while ((offered[s] || cycle <= last_transfer[s] + ADMISSION_CYCLES + 2) && waited < 2000) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    @(posedge clk_reg);
+    reg_raise(1'b1, slice_address(s, REG_CONTROL), word);
+    @(posedge clk_reg);
+    reg_wait_ack(data, 4000, ok);
+    model[s].refuse_all = word[23];
+    enqueue_held[s] = 1'b0;
+    settle();
+    reg_req = 1'b0;
+    if (!ok) begin
+      fail($sformatf("slice %0d CONTROL write got no acknowledge", s));
+      return;
+    end
+    waited = 0;
+    do begin
+      @(posedge clk_reg);
+      waited++;
+    end while (reg_ack !== 1'b0 && waited < 4000);
+  endtask
+
+  // While the bit is set every copy of the slice is refused as by its
+  // threshold: counted in THRESHOLD and in its queue's DROPPED, and the
+  // buffer released when the whole packet is refused. Thresholds are open
+  // again, so every other outcome is fixed.
+  task automatic refuse_all_in_traffic();
+    int dropped_before [SLICES][QUEUES];
+    int start;
+    int q;
+    int found;
+
+    for (int s = 0; s < SLICES; s++) begin
+      open_admission(s);
+      check_reg(slice_address(s, REG_CONTROL), 32'h0, $sformatf("slice %0d CONTROL", s));
+      for (int k = 0; k < QUEUES; k++) begin
+        dropped_before[s][k] = model[s].dropped[k];
+      end
+    end
+    enqueue_mode = ENQUEUE_WORKLOAD;
+    grant_mode = GRANTS_WORKLOAD;
+    wait_cycles(200);
+    for (int round = 0; round < 2; round++) begin
+      for (int s = round; s < SLICES; s += 2) begin
+        set_refuse_all(s, (s < 4) ? 32'h0080_0000 : 32'hffff_ffff);
+      end
+      wait_cycles(200);
+      for (int s = round; s < SLICES; s += 2) begin
+        check_reg(slice_address(s, REG_CONTROL), 32'h0080_0000, $sformatf("slice %0d CONTROL with refuse-all set", s));
+        check_reg(slice_address(s ^ 1, REG_CONTROL), 32'h0, $sformatf("slice %0d CONTROL beside a refusing slice", s ^ 1));
+      end
+      for (int s = round; s < SLICES; s += 2) begin
+        set_refuse_all(s, (s < 4) ? 32'h0000_0000 : 32'hff7f_ffff);
+      end
+      wait_cycles(200);
+    end
+    drain("refuse all");
+
+    // THRESHOLD, and the counts of a queue that refused copies meanwhile
+    for (int s = 0; s < SLICES; s++) begin
+      check_reg(slice_address(s, REG_CONTROL), 32'h0, $sformatf("slice %0d CONTROL after refuse-all", s));
+      check_cause(s, REG_THRESHOLD, "THRESHOLD");
+      start = random_below(QUEUES);
+      found = -1;
+      for (int i = 0; i < QUEUES && found < 0; i++) begin
+        q = (start + i) % QUEUES;
+        if (model[s].dropped[q] > dropped_before[s][q]) begin
+          found = q;
+        end
+      end
+      if (found < 0) begin
+        fail($sformatf("bench: slice %0d refused no copy while refuse-all was set", s));
+      end else begin
+        check_queue_counts(s, found);
+      end
+    end
   endtask
 
   // ---------------------------------------------------------------------------
@@ -2207,6 +2446,11 @@
     check_reg(slice_address(4, REG_BIST_RESULT + 12'd10), 32'h0, "slice BIST_RESULT 10");
     check_reg(slice_address(4, 12'h800), 32'h0, "slice 0x800");
     check_reg(slice_address(7, REG_ACCEPTED + 12'h33), 32'h0, "ACCEPTED");
+    check_reg(slice_address(4, REG_CONTROL), 32'h0, "CONTROL after reset");
+    reg_write_word(slice_address(4, REG_CONTROL), 32'hffff_ffff);
+    check_reg(slice_address(4, REG_CONTROL), 32'h0080_0000, "CONTROL reserved bits");
+    reg_write_word(slice_address(4, REG_CONTROL), 32'hff7f_ffff);
+    check_reg(slice_address(4, REG_CONTROL), 32'h0, "CONTROL written 0");
 
     // register port reset with a write in flight, then a read right after
     old_value = 32'hdead_beef;
@@ -2327,6 +2571,25 @@
     drain("after register resets");
     check_free(6);
     check_reg(spine_address(REG_INIT_DONE), 32'h0000_00ff, "INIT_DONE");
+
+    // Release 1.2: a core reset clears CONTROL in every slice, whose copies
+    // are then admitted again
+    for (int s = 0; s < SLICES; s++) begin
+      reg_write_word(slice_address(s, REG_CONTROL), 32'h0080_0000);
+      model[s].refuse_all = 1'b1;
+      check_reg(slice_address(s, REG_CONTROL), 32'h0080_0000, $sformatf("slice %0d CONTROL before a core reset", s));
+    end
+    core_reset_pulse(20, 1'b1);
+    wait_walk("core reset with refuse-all set");
+    for (int s = 0; s < SLICES; s++) begin
+      check_reg(slice_address(s, REG_CONTROL), 32'h0, $sformatf("slice %0d CONTROL after a core reset", s));
+      offer(s, make_packet(s, group_bits(s % 6, random_bits()), 64, 0, 0), 0);
+    end
+    wait_idle(400, "after a core reset with refuse-all set");
+    for (int s = 0; s < SLICES; s++) begin
+      check_free(s);
+    end
+    drain("after a core reset with refuse-all set");
   endtask
 
   // ---------------------------------------------------------------------------
