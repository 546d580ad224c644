--- a/rtl/mie.sv
+++ b/rtl/mie.sv
@@ -589,6 +589,7 @@
     .refresh_op_epoch     (refresh_op_epoch),
     .staging_data         (staging_data),
     .start_request        (start_request),
+    .sweep_request        (sweep_request),
     .sweep_region         (sweep_region),
     .start_grant          (start_grant),
     .end_request          (end_request),
--- a/rtl/mie_slot.sv
+++ b/rtl/mie_slot.sv
@@ -67,6 +67,7 @@
   input  logic [23:0]   refresh_op_epoch,
   input  logic [511:0]  staging_data,
   input  logic          start_request,
+  input  logic          sweep_request,
   input  logic [10:0]   sweep_region,
   output logic          start_grant,
   input  logic          end_request,
@@ -119,6 +120,7 @@
   } op_t;
 
   localparam logic [23:0] EPOCH_LAST = 24'hFFFFFF;
+  localparam logic [5:0]  SWEEP_AGE_PRIORITY = 6'd43;
 
   // slot arbiter
   // A grant at edge g absorbs at g + 3. The phase of that edge is free when
@@ -147,6 +149,12 @@
   logic               grant_refresh;
   logic               grant_any;
 
+  logic [5:0]         sweep_age;
+  logic               sweep_aged;
+  logic               refresh_ahead;
+  logic               ahead_closing;
+  logic               start_priority;
+
   always_comb begin
     slot_free = 1'b1;
     for (int k = 1; k < HISTORY; k += 2) begin
@@ -156,10 +164,26 @@
     end
   end
 
+  // sweep priority
+  // The age stops at 43, the first count with every bit of 43 set, so only
+  // those bits are compared.
+  assign sweep_aged = &(sweep_age | ~SWEEP_AGE_PRIORITY);
+  assign start_priority = start_request && (sweep_aged || refresh_ahead);
+
+  always_ff @(posedge clk) begin
+    if (rst || !start_request) begin
+      sweep_age <= '0;
+    end else if (!sweep_aged) begin
+      sweep_age <= sweep_age + 6'd1;
+    end
+  end
+
   // A write's outcome is known only after its modify stage, so the next write
   // waits until then, and a sweep start waits for every write that could wrap.
-  assign write_ok = write_request && !write_recent;
-  assign start_ok = start_request && !refresh_recent && !write_request && !write_waiting && !write_recent;
+  // With priority it waits only for a write granted at the edge before.
+  assign write_ok = write_request && !write_recent && !ahead_closing;
+  assign start_ok = start_request && !refresh_recent && !write_recent
+                 && (start_priority || (!write_request && !write_waiting));
   assign end_ok = end_request && !refresh_recent;
 
   // Returns written every other cycle would cancel every retry in the same
@@ -174,11 +198,11 @@
   // slot, so the refresh keeps to its share and the slot stays free for up to
   // two cycles until the write can be granted.
   assign demand_waits = demand || write_following;
-  assign refresh_turn = refresh_class && (share_count == 2'd3 || !demand_waits);
+  assign refresh_turn = refresh_class && (share_count == 2'd3 || !demand_waits || start_priority);
 
   assign end_grant = slot_free && end_ok;
   assign grant_refresh = slot_free && !end_ok && refresh_turn;
-  assign grant_demand = slot_free && !end_ok && !refresh_turn && demand;
+  assign grant_demand = slot_free && !end_ok && !refresh_turn && demand && !start_priority;
   assign read_grant = grant_demand && read_request && (!write_ok || read_turn);
   assign write_grant = grant_demand && !read_grant;
   assign op_grant = grant_refresh && op_ok;
@@ -262,6 +286,11 @@
   assign lookup_valid = s1_valid && (s1_op == OP_READ || s1_op == OP_WRITE || s1_op == OP_START);
   assign lookup_region = s1_region;
 
+  // A write granted in the cycle after the closing slot of the refresh ahead
+  // would be decided after that refresh has ended and before the sweep's start,
+  // so none is granted then.
+  assign ahead_closing = refresh_ahead && s1_valid && s1_op == OP_END;
+
   // modify stage
   op_t         s2_op;
   logic        s2_valid;
@@ -342,6 +371,18 @@
   assign start_digest = entry_digest;
   assign end_commit = s2_end;
 
+  // refresh ahead of the requested sweep
+  // Only a refresh started by a write while the sweep is eligible counts. The
+  // record is kept through a commit and dropped once the start is decided or
+  // the request is withdrawn.
+  always_ff @(posedge clk) begin
+    if (rst || !sweep_request || (s2_start && !refresh_running)) begin
+      refresh_ahead <= 1'b0;
+    end else if (s2_write && write_wrap && start_request) begin
+      refresh_ahead <= 1'b1;
+    end
+  end
+
   // fault of the modify stage
   logic        fault_now;
   logic [2:0]  fault_kind_now;
