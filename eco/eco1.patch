diff --git a/design.json b/design.json
index 5f2a530..dcebd29 100644
--- a/design.json
+++ b/design.json
@@ -13,6 +13,7 @@
   "rtl/ssb_lane.v",
   "rtl/ssb_lane_queue.v",
   "rtl/ssb_bank_arbiter.v",
+  "rtl/ssb_lane_order.v",
   "rtl/ssb_crossbar.v",
   "rtl/ssb_accumulator_bank.v",
   "rtl/ssb_slice.v",
@@ -25,7 +26,8 @@
   "rtl/ssb_broadcaster.v",
   "rtl/ssb_collector.v",
   "rtl/ssb_output_stage.v",
-  "rtl/ssb_top.v"
+  "rtl/ssb_top.v",
+  "tb/ssb_grant_checks.sv"
  ],
  "inc": [],
  "clocks": [
diff --git a/designs/ssb_slice.json b/designs/ssb_slice.json
index 3dd7744..8fcc0f8 100644
--- a/designs/ssb_slice.json
+++ b/designs/ssb_slice.json
@@ -13,9 +13,11 @@
   "rtl/ssb_lane.v",
   "rtl/ssb_lane_queue.v",
   "rtl/ssb_bank_arbiter.v",
+  "rtl/ssb_lane_order.v",
   "rtl/ssb_crossbar.v",
   "rtl/ssb_accumulator_bank.v",
-  "rtl/ssb_slice.v"
+  "rtl/ssb_slice.v",
+  "tb/ssb_grant_checks.sv"
  ],
  "inc": [],
  "clocks": [
diff --git a/rtl/ssb_bank_arbiter.v b/rtl/ssb_bank_arbiter.v
index e324153..55df066 100644
--- a/rtl/ssb_bank_arbiter.v
+++ b/rtl/ssb_bank_arbiter.v
@@ -1,11 +1,32 @@
-// Bank grant: lowest-numbered requesting lane
+// Bank grant: the requesting head that reached its queue head first
 module ssb_bank_arbiter #(
     parameter LANES = 4
 ) (
-    input  wire [LANES-1:0] request,
-    output wire [LANES-1:0] grant
+    input  wire [LANES-1:0]             request,
+    input  wire [LANES*(LANES-1)/2-1:0] lower_first,
+    output wire [LANES-1:0]             grant
 );
 
-    assign grant = request & (~request + {{(LANES-1){1'b0}}, 1'b1});
+    genvar k;
+    genvar j;
+    generate
+        for (k = 0; k < LANES; k = k + 1) begin : g_lane
+            wire [LANES-1:0] ahead;
+
+            for (j = 0; j < LANES; j = j + 1) begin : g_other
+                if (j < k) begin : g_lower
+                    localparam integer PAIR = j * LANES - j * (j + 1) / 2 + k - j - 1;
+                    assign ahead[j] = request[j] & lower_first[PAIR];
+                end else if (j > k) begin : g_upper
+                    localparam integer PAIR = k * LANES - k * (k + 1) / 2 + j - k - 1;
+                    assign ahead[j] = request[j] & ~lower_first[PAIR];
+                end else begin : g_self
+                    assign ahead[j] = 1'b0;
+                end
+            end
+
+            assign grant[k] = request[k] & ~|ahead;
+        end
+    endgenerate
 
 endmodule
diff --git a/rtl/ssb_crossbar.v b/rtl/ssb_crossbar.v
index a6fcab5..571cbae 100644
--- a/rtl/ssb_crossbar.v
+++ b/rtl/ssb_crossbar.v
@@ -1,6 +1,7 @@
 // Lane queues and the lane-to-bank crossbar. Every cycle each bank takes at most
-// one queue head, chosen by its own arbiter. Pops are registered once and sent
-// back to the walker as queue credits.
+// one queue head, chosen by its own arbiter from the order in which the heads
+// arrived. Pops are registered once and sent back to the walker as queue
+// credits.
 module ssb_crossbar #(
     parameter LANES = 4,
     parameter QUEUE_DEPTH = 10
@@ -26,6 +27,18 @@ module ssb_crossbar #(
     wire [LANES-1:0]    pop;
     wire [LANES*2-1:0]  lane_busy;
 
+    // arrival order of the heads, shared by the bank arbiters
+    wire [LANES*(LANES-1)/2-1:0] lower_first;
+
+    ssb_lane_order #(
+        .LANES(LANES)
+    ) u_lane_order (
+        .core_clk   (core_clk),
+        .head_valid (head_valid),
+        .pop        (pop),
+        .lower_first(lower_first)
+    );
+
     // lane queues
     genvar k;
     genvar b;
@@ -63,8 +76,9 @@ module ssb_crossbar #(
             ssb_bank_arbiter #(
                 .LANES(LANES)
             ) u_arbiter (
-                .request(request),
-                .grant  (grant[LANES*b +: LANES])
+                .request    (request),
+                .lower_first(lower_first),
+                .grant      (grant[LANES*b +: LANES])
             );
 
             always @* begin
diff --git a/rtl/ssb_lane_order.v b/rtl/ssb_lane_order.v
new file mode 100644
index 0000000..928d4ba
--- /dev/null
+++ b/rtl/ssb_lane_order.v
@@ -0,0 +1,33 @@
+// Arrival order of the lane queue heads, one bit for each pair of lanes. The
+// bit of pair (i, j), i < j, is 1 while lane i's head goes before lane j's. A
+// lane restarts in a cycle in which its head is popped or it has none, so its
+// next head goes behind every head that stays. Two lanes that restart together
+// fall back to lane order.
+module ssb_lane_order #(
+    parameter LANES = 4
+) (
+    input  wire                         core_clk,
+    input  wire [LANES-1:0]             head_valid,
+    input  wire [LANES-1:0]             pop,
+    output reg  [LANES*(LANES-1)/2-1:0] lower_first
+);
+
+    wire [LANES-1:0] restart = pop | ~head_valid;
+
+    // No reset term: the queues are empty during a core reset, so every lane
+    // restarts in every cycle and the bits are all ones from the second edge.
+    genvar i;
+    genvar j;
+    generate
+        for (i = 0; i < LANES; i = i + 1) begin : g_lower
+            for (j = i + 1; j < LANES; j = j + 1) begin : g_upper
+                localparam integer PAIR = i * LANES - i * (i + 1) / 2 + j - i - 1;
+
+                always @(posedge core_clk) begin
+                    lower_first[PAIR] <= restart[j] | (lower_first[PAIR] & ~restart[i]);
+                end
+            end
+        end
+    endgenerate
+
+endmodule
diff --git a/tb/ssb_grant_checks.sv b/tb/ssb_grant_checks.sv
new file mode 100644
index 0000000..bcdee47
--- /dev/null
+++ b/tb/ssb_grant_checks.sv
@@ -0,0 +1,72 @@
+// Bench checks of the grant order, bound into the crossbar
+module ssb_grant_checks #(
+    parameter LANES = 4
+) (
+    input wire               core_clk,
+    input wire               reset,
+    input wire [LANES-1:0]   head_valid,
+    input wire [LANES*37-1:0] head_data,
+    input wire [LANES-1:0]   pop,
+    input wire [4*LANES-1:0] grant
+);
+
+  // Cycles in which each lane's present head requested and was refused. The
+  // count follows the definition of the wait, not the order register, and a
+  // valid head always requests its bank.
+  int wait_count [LANES];
+
+  always @(posedge core_clk) begin
+    for (int k = 0; k < LANES; k++) begin
+      if (reset || pop[k] || !head_valid[k]) begin
+        wait_count[k] <= 0;
+      end else begin
+        wait_count[k] <= wait_count[k] + 1;
+      end
+    end
+  end
+
+  // Grant of each bank from the counts: the longest wait, the lowest lane
+  // among equals
+  logic [LANES-1:0] expected [4];
+
+  always_comb begin
+    for (int b = 0; b < 4; b++) begin
+      int chosen;
+      chosen = -1;
+      for (int k = 0; k < LANES; k++) begin
+        if (head_valid[k] && head_data[37*k + 34 +: 2] == b[1:0] && (chosen < 0 || wait_count[k] > wait_count[chosen])) begin
+          chosen = k;
+        end
+      end
+      expected[b] = '0;
+      if (chosen >= 0) begin
+        expected[b][chosen] = 1'b1;
+      end
+    end
+  end
+
+  for (genvar k = 0; k < LANES; k++) begin : g_lane
+    a_head_wait: assert property (@(posedge core_clk) disable iff (reset)
+        head_valid[k] |-> wait_count[k] < LANES)
+      else $error("lane %0d: its head was refused %0d cycles in a row", k, $sampled(wait_count[k]));
+  end
+
+  for (genvar b = 0; b < 4; b++) begin : g_bank
+    a_longest_first: assert property (@(posedge core_clk) disable iff (reset)
+        grant[LANES*b +: LANES] == expected[b])
+      else $error("bank %0d granted lanes %b, the longest-waiting head is %b",
+                  b, $sampled(grant[LANES*b +: LANES]), $sampled(expected[b]));
+  end
+
+endmodule
+
+bind ssb_crossbar ssb_grant_checks #(
+    .LANES(LANES)
+) u_grant_checks (
+    .core_clk  (core_clk),
+    .reset     (reset),
+    .head_valid(head_valid),
+    .head_data (head_data),
+    .pop       (pop),
+    .grant     (grant)
+);
diff --git a/tb/ssb_tb.sv b/tb/ssb_tb.sv
index f887680..a5e5489 100644
--- a/tb/ssb_tb.sv
+++ b/tb/ssb_tb.sv
@@ -819,7 +819,7 @@ module ssb_tb;
     int frame_cycles;
     real stall_pct;
 
-    load_case("workload", source);
+    load_case("workload_eco", source);
     start_sending();
     append_case(source, sent);
     power_up();
@@ -941,8 +941,9 @@ module ssb_tb;
   task automatic run_pace();
     case_span_t source;
     case_span_t sent;
-    load_case("pace", source);
-    load_trains("pace");
+    load_case("pace_eco", source);
+    load_trains("pace_eco");
+    load_paced("pace_eco");
     start_sending();
     append_case(source, sent);
     power_up();
@@ -952,6 +953,7 @@ module ssb_tb;
       fail($sformatf("%0d FRAME headers accepted, the case has %0d", frames_accepted, source.frames));
     end
     check_pace();
+    check_paced_cycles(0);
   endtask
 
   // Paced trains under bank conflicts
@@ -1043,26 +1045,35 @@ module ssb_tb;
     return count;
   endfunction
 
-  // Bank conflicts, then frames that fill the lane queues behind lane 0
+  // Bank conflicts, then frames of the grant-order shapes and frames that
+  // fill the lane queues. Both trains are paced by the longest-waiting grant.
   task automatic run_conflicts();
     case_span_t conflicts;
+    case_span_t order;
     case_span_t fill;
     case_span_t sent;
     int frames_before;
+    int order_frames;
     load_case("conflicts", conflicts);
-    load_case("queue_fill", fill);
-    load_paced("queue_fill");
+    load_case("grant_order", order);
+    load_case("queue_fill_eco", fill);
     frames_before = count_packets(conflicts.tx_first, conflicts.tx_end, TYPE_FRAME);
+    order_frames = count_packets(order.tx_first, order.tx_end, TYPE_FRAME);
     start_sending();
     append_case(conflicts, sent);
+    append_case(order, sent);
     append_case(fill, sent);
     power_up();
     wait_sent(sent.tx_end);
     wait_results(sent.rx_end);
-    if (frames_accepted != frames_before + fill.frames) begin
-      fail($sformatf("%0d FRAME headers accepted, the cases have %0d", frames_accepted, frames_before + fill.frames));
+    if (frames_accepted != frames_before + order_frames + fill.frames) begin
+      fail($sformatf("%0d FRAME headers accepted, the cases have %0d", frames_accepted,
+                     frames_before + order_frames + fill.frames));
     end
+    load_paced("grant_order");
     check_paced_cycles(frames_before);
+    load_paced("queue_fill_eco");
+    check_paced_cycles(frames_before + order_frames);
   endtask
 
   task automatic run_flow();
