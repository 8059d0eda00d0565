diff -ruN a/rtl/slice/qm_dequeue.sv b/rtl/slice/qm_dequeue.sv
--- a/rtl/slice/qm_dequeue.sv
+++ b/rtl/slice/qm_dequeue.sv
@@ -23,6 +23,7 @@
   input  logic [31:0]                 gnt_queue,
   output logic                        gnt_credit,
   output logic                        grant_overflow,
+  input  logic                        overflow_clear,
 
   // Queue state
   output logic                        state_read_valid,
@@ -136,11 +137,14 @@
 
   assign start = deq_turn && run && waiting_valid;
 
+  // Overflow flag, sticky until a STATUS write clears it; an overflow wins
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       grant_overflow <= 1'b0;
     end else if (overflow) begin
       grant_overflow <= 1'b1;
+    end else if (overflow_clear) begin
+      grant_overflow <= 1'b0;
     end
   end
 
@@ -328,4 +332,7 @@
   // Never take from an empty queue
   a_take_counted : assert property (@(posedge clk) disable iff (!rst_n) deq_turn && entry_take |-> newest_copies != '0);
 
+  // An overflow in the cycle of a clear leaves the flag set
+  a_overflow_kept : assert property (@(posedge clk) disable iff (!rst_n) overflow |=> grant_overflow);
+
 endmodule
diff -ruN a/rtl/slice/qm_enqueue.sv b/rtl/slice/qm_enqueue.sv
--- a/rtl/slice/qm_enqueue.sv
+++ b/rtl/slice/qm_enqueue.sv
@@ -42,6 +42,7 @@
   input  logic [2:0]           profile,
   output logic [4:0]           threshold_select,
   input  logic [20:0]          threshold,
+  input  logic                 refuse_all,
 
   // Queue state
   output logic                 state_read_valid,
@@ -299,7 +300,8 @@
   assign remain_read_valid = copy_active && !copy_first;
   assign remain_read_word = copy_desc[DESC_W-1:3];
 
-  // Headroom while the queue state is read, borrow kept beside it
+  // Headroom while the queue state is read, borrow kept beside it; the
+  // refuse-all control sets the borrow, which refuses the copy as a threshold does
   assign threshold_select = {copy_profile, copy_fields.precedence};
   assign headroom = {1'b0, threshold} - (OCCUPANCY_W + 1)'(copy_fields.length);
 
@@ -324,7 +326,7 @@
       admit_pointer <= copy_fields.pointer;
       admit_total <= copy_total;
       admit_headroom <= headroom[OCCUPANCY_W-1:0];
-      admit_borrow <= headroom[OCCUPANCY_W];
+      admit_borrow <= headroom[OCCUPANCY_W] | refuse_all;
     end
   end
 
diff -ruN a/rtl/slice/qm_slice.sv b/rtl/slice/qm_slice.sv
--- a/rtl/slice/qm_slice.sv
+++ b/rtl/slice/qm_slice.sv
@@ -92,6 +92,7 @@
   logic                         deq_desc_free_valid;
   logic [DESC_W-1:0]            deq_desc_free_index;
   logic                         grant_overflow;
+  logic                         overflow_clear;
 
   // Shared state
   queue_state_t                 state_view;
@@ -124,6 +125,7 @@
   logic [20:0]                  table_data;
   logic [20:0]                  read_threshold;
   logic [2:0]                   read_profile;
+  logic                         refuse_all;
   logic                         count_read_request;
   logic [7:0]                   count_read_queue;
   logic                         count_read_dropped;
@@ -257,6 +259,7 @@
     .profile               (profile),
     .threshold_select      (threshold_select),
     .threshold             (threshold),
+    .refuse_all            (refuse_all),
     .state_read_valid      (enq_state_read_valid),
     .state_read_queue      (enq_state_read_queue),
     .state_view_queue      (enq_state_view_queue),
@@ -304,6 +307,7 @@
     .gnt_queue           (gnt_queue),
     .gnt_credit          (gnt_credit),
     .grant_overflow      (grant_overflow),
+    .overflow_clear      (overflow_clear),
     .state_read_valid    (deq_state_read_valid),
     .state_read_queue    (deq_state_read_queue),
     .state_view_queue    (deq_state_view_queue),
@@ -483,6 +487,8 @@
     .table_data         (table_data),
     .read_threshold     (read_threshold),
     .read_profile       (read_profile),
+    .refuse_all         (refuse_all),
+    .overflow_clear     (overflow_clear),
     .count_read_request (count_read_request),
     .count_read_queue   (count_read_queue),
     .count_read_dropped (count_read_dropped),
diff -ruN a/rtl/slice/qm_slice_registers.sv b/rtl/slice/qm_slice_registers.sv
--- a/rtl/slice/qm_slice_registers.sv
+++ b/rtl/slice/qm_slice_registers.sv
@@ -2,7 +2,9 @@
 // A request is held until the initialization walk has finished (a walk held
 // back by bist_mode does not block it). Count reads wait for an enqueue slot
 // and table writes are acknowledged two cycles after they take effect, so
-// that the next admission already sees the new value.
+// that the next admission already sees the new value. A STATUS write with
+// bit 3 set clears GRANT_OVERFLOW, and CONTROL bit 23 refuses every copy;
+// both take effect in WRITE_SETTLE, before the acknowledge.
 module qm_slice_registers #(
   parameter int DESC_ENTRIES = 512,
   localparam int DESC_W = $clog2(DESC_ENTRIES)
@@ -20,13 +22,15 @@
   output logic            reg_ack,
   output logic [31:0]     reg_rdata,
 
-  // Admission tables
+  // Admission tables and controls
   output logic            threshold_write,
   output logic            profile_write,
   output logic [7:0]      table_index,
   output logic [20:0]     table_data,
   input  logic [20:0]     read_threshold,
   input  logic [2:0]      read_profile,
+  output logic            refuse_all,
+  output logic            overflow_clear,
 
   // Count reads through the enqueue pipeline
   output logic            count_read_request,
@@ -65,6 +69,7 @@
   logic          count_access;
   logic          threshold_access;
   logic          profile_access;
+  logic          control_write;
   logic [31:0]   read_data;
 
   logic [31:0]   threshold_drops;
@@ -85,6 +90,8 @@
   assign proceed = state == ACCESS && !walk_running;
   assign threshold_write = proceed && write_access && threshold_access;
   assign profile_write = proceed && write_access && profile_access;
+  assign control_write = state == WRITE_SETTLE && reg_addr == 12'h003;
+  assign overflow_clear = state == WRITE_SETTLE && reg_addr == 12'h000 && reg_wdata[3];
 
   // Access sequence
   always_ff @(posedge clk) begin
@@ -159,6 +166,7 @@
         12'h000: read_data = {28'd0, grant_overflow, bist_fail, bist_done, init_done};
         12'h001: read_data = 32'(free_descs);
         12'h002: read_data = 32'(free_nodes);
+        12'h003: read_data = {8'd0, refuse_all, 23'd0};
         12'h010: read_data = threshold_drops;
         12'h011: read_data = no_node_drops;
         12'h012: read_data = no_desc_drops;
@@ -180,6 +188,15 @@
     end
   end
 
+  // CONTROL: refuse every copy
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      refuse_all <= 1'b0;
+    end else if (control_write) begin
+      refuse_all <= reg_wdata[23];
+    end
+  end
+
   // Drop-cause counters
   always_ff @(posedge clk) begin
     if (!rst_n) begin
