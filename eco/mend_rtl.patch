diff --git a/rtl/deq_engine.sv b/rtl/deq_engine.sv
index c9e522c..d3763b9 100644
--- a/rtl/deq_engine.sv
+++ b/rtl/deq_engine.sv
@@ -16,6 +16,7 @@ module deq_engine #(
   input  logic [7:0][2:0]                    current,
   input  logic [8*QUEUES_PER_LINK-1:0][33:0] head_desc,
   output logic                               pick_enable,
+  output logic                               newly_enable,
   input  logic [7:0]                         pick_select,
   input  logic                               pick_chase,
   input  logic [10:0]                        pick_slot,
@@ -63,6 +64,7 @@ module deq_engine #(
   logic        discard_push;
   logic        discard_take;
   logic        discard_priority;
+  logic        discard_room;
   logic [22:0] discard_head;
 
   logic        chase_read;
@@ -114,6 +116,7 @@ module deq_engine #(
       discard_write <= 4'd0;
       discard_count <= 5'd0;
       discard_priority <= 1'b0;
+      discard_room <= 1'b1;
       for (int entry = 0; entry < DISCARD_DEPTH; entry++) begin
         discard_entry[entry] <= 23'd0;
       end
@@ -127,11 +130,19 @@ module deq_engine #(
       end
       discard_count <= discard_count_next;
       discard_priority <= discard_count_next >= 5'(PRIORITY_LEVEL);
+      discard_room <= discard_count_next < 5'(DISCARD_DEPTH);
     end
   end
 
-  // Picks wait while the discard buffer is nearly full
+  // a push into a full buffer needs a take in the same cycle
+  assert property (@(posedge clk) disable iff (core_reset)
+    !(discard_push & ~discard_take & (discard_count == 5'(DISCARD_DEPTH))));
+
+  // Picks wait while the discard buffer is nearly full. A newly active link is still picked while
+  // the buffer has a free entry, which keeps its latency bounded through a burst of discards; the
+  // descriptor took an input cycle without a discard, so the buffer gives up one output cycle for it.
   assign pick_enable = !discard_priority;
+  assign newly_enable = discard_room;
 
   // OUTPUT REGISTER
   always_ff @(posedge clk) begin
diff --git a/rtl/flowlet_decide.sv b/rtl/flowlet_decide.sv
index 2afb605..992db27 100644
--- a/rtl/flowlet_decide.sv
+++ b/rtl/flowlet_decide.sv
@@ -22,6 +22,8 @@ module flowlet_decide #(
   input  logic [7:0][11:0]       enqueue_count,
   input  logic [7:0][11:0]       departure_count,
   input  logic [7:0][15:0]       reached_tick,
+  input  logic [7:0]             reached_fresh,
+  input  logic [7:0]             queue_closed,       // the module's queue on each link takes no enqueue
   input  logic [15:0]            now,
   input  logic [15:0]            window_start,
   input  logic                   window_wrapped,
@@ -70,6 +72,7 @@ module flowlet_decide #(
   logic [2:0]             module_best;
   logic                   module_best_valid;
   logic                   best_at_cap;
+  logic [7:0]             link_full;           // at the cap, or the module's queue closed
   logic                   use_previous;
   logic                   use_older;
   logic [31:0]            entry;
@@ -123,7 +126,8 @@ module flowlet_decide #(
   assign module_reach = reach[module_number];
   assign module_best = best_link[module_number];
   assign module_best_valid = best_valid[module_number];
-  assign best_at_cap = at_cap[module_best];
+  assign link_full = at_cap | queue_closed;
+  assign best_at_cap = link_full[module_best];
 
   // ENTRY SELECT
   assign use_previous = c2_match_previous & c3_enqueued;
@@ -151,7 +155,7 @@ module flowlet_decide #(
     assign outstanding[link] = ~queue_empty & (queue_wrapped ? (from_departed | before_enqueued) : (from_departed & before_enqueued));
 
     assign mark_distance = reached_tick[link] - entry_last_seen;
-    assign before_mark[link] = ~mark_distance[15] & (mark_distance != 16'd0);
+    assign before_mark[link] = ~mark_distance[15] & (mark_distance != 16'd0) & reached_fresh[link];
   end
 
   // GAP TEST
@@ -169,7 +173,7 @@ module flowlet_decide #(
   assign new_or_forced = ~entry_valid | ~link_reachable;
   assign take_best = ~stay & module_best_valid;
   assign target = take_best ? module_best : entry_link;
-  assign target_at_cap = take_best ? best_at_cap : at_cap[entry_link];
+  assign target_at_cap = take_best ? best_at_cap : link_full[entry_link];
   assign no_target = new_or_forced & ~module_best_valid;
 
   // OUTCOME
diff --git a/rtl/link_arbiter.sv b/rtl/link_arbiter.sv
index f5e59a8..069aaec 100644
--- a/rtl/link_arbiter.sv
+++ b/rtl/link_arbiter.sv
@@ -4,7 +4,9 @@ module link_arbiter (
   input  logic       core_reset,
   input  logic [7:0] ready,
   input  logic [7:0] link_nonempty,
+  input  logic [7:0] link_sendable,   // a credit, or the link marked down
   input  logic       pick_enable,
+  input  logic       newly_enable,    // newly active links may still be picked
   output logic [7:0] pick_select
 );
 
@@ -26,7 +28,9 @@ module link_arbiter (
   endfunction
 
   // NEWLY ACTIVE, OLDEST FIRST
-  assign rising = link_nonempty & ~nonempty_before;
+  // A link that goes non-empty without a credit waits for its credit in the round robin. Counted
+  // as newly active, it would go ahead of links that go idle-to-busy with credit later.
+  assign rising = link_nonempty & ~nonempty_before & link_sendable;
   assign newly_ready = ready & newly_active;
 
   always_comb begin
@@ -65,12 +69,12 @@ module link_arbiter (
   end
 
   always_comb begin
-    if (!pick_enable) begin
-      pick_select = 8'd0;
-    end else if (newly_ready != 8'd0) begin
+    if (newly_enable && newly_ready != 8'd0) begin
       pick_select = oldest;
-    end else begin
+    end else if (pick_enable) begin
       pick_select = round_robin;
+    end else begin
+      pick_select = 8'd0;
     end
   end
 
diff --git a/rtl/link_load.sv b/rtl/link_load.sv
index 55e40fe..7b0923a 100644
--- a/rtl/link_load.sv
+++ b/rtl/link_load.sv
@@ -7,6 +7,7 @@ module link_load (
   input  logic [7:0][11:0] cap,
   input  logic [7:0][11:0] high_mark,
   input  logic [7:0]       increment,          // one-hot link of this cycle's enqueue decision
+  input  logic [7:0][7:0]  closed,             // [module][link]: the module's queue takes no enqueue
   input  logic             pick_valid,
   input  logic [2:0]       pick_link,
   output logic [7:0][11:0] occupancy,
@@ -50,7 +51,7 @@ module link_load (
   // REACH
   for (genvar module_number = 0; module_number < 8; module_number++) begin : g_reach
     assign reach[module_number] = module_mask[module_number] & ~link_down;
-    assign eligible[module_number] = reach[module_number] & ~at_cap;
+    assign eligible[module_number] = reach[module_number] & ~at_cap & ~closed[module_number];
   end
 
   // LOAD ORDER
diff --git a/rtl/queue_manager.sv b/rtl/queue_manager.sv
index d697755..7a902cb 100644
--- a/rtl/queue_manager.sv
+++ b/rtl/queue_manager.sv
@@ -73,6 +73,8 @@ module queue_manager #(
   logic [7:0]        has_credit;
   logic [7:0]        link_nonempty;
   logic              pick_enable;
+  logic              newly_enable;
+  logic [7:0]        link_sendable;
   logic [7:0]        pick_select;
 
   // Dequeue
@@ -186,6 +188,7 @@ module queue_manager #(
     end
 
     assign link_nonempty[link] = nonempty[link * QUEUES_PER_LINK +: QUEUES_PER_LINK] != '0;
+    assign link_sendable[link] = has_credit[link] | link_down[link];
 
     drr_sched #(
       .QUEUES_PER_LINK (QUEUES_PER_LINK)
@@ -224,7 +227,9 @@ module queue_manager #(
     .core_reset    (core_reset),
     .ready         (ready),
     .link_nonempty (link_nonempty),
+    .link_sendable (link_sendable),
     .pick_enable   (pick_enable),
+    .newly_enable  (newly_enable),
     .pick_select   (pick_select)
   );
 
@@ -242,6 +247,7 @@ module queue_manager #(
     .current        (current),
     .head_desc      (head_desc),
     .pick_enable    (pick_enable),
+    .newly_enable   (newly_enable),
     .pick_select    (pick_select),
     .pick_chase     (pick_chase),
     .pick_slot      (pick_slot),
diff --git a/rtl/queue_seq.sv b/rtl/queue_seq.sv
index a5d4891..5f40378 100644
--- a/rtl/queue_seq.sv
+++ b/rtl/queue_seq.sv
@@ -14,6 +14,9 @@ module queue_seq #(
   output logic [7:0][11:0]       enqueue_count,
   output logic [7:0][11:0]       departure_count,
   output logic [7:0][15:0]       reached_tick,
+  output logic [7:0]             reached_fresh,       // the reached mark was taken at most 32,768 ticks ago
+  output logic [7:0]             queue_closed,        // the queue's deferred drains fill its window
+  output logic [7:0][7:0]        closed_by_module,    // [module][link]
 
   // picks and credit returns
   input  logic                   pick_valid,
@@ -29,6 +32,10 @@ module queue_seq #(
   logic [11:0]                enqueue_total [QUEUES];
   logic [11:0]                departure_total [QUEUES];
   logic [15:0]                reached [QUEUES];
+  logic [QUEUES-1:0]          fresh;
+  logic [QUEUES-1:0]          closed;
+  logic [1:0]                 quarter_before;
+  logic                       crossing;
   logic [INDEX_WIDTH-1:0]     pick_index;
   logic [7:0][11:0]           enqueue_next;
   logic [7:0]                 pop;
@@ -37,6 +44,18 @@ module queue_seq #(
 
   assign pick_index = INDEX_WIDTH'(pick_queue % QUEUES_PER_LINK);
 
+  // QUARTER CROSSINGS
+  // A change of the time's top two bits marks a crossing of a multiple of 16,384 ticks
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      quarter_before <= 2'd0;
+    end else begin
+      quarter_before <= now[15:14];
+    end
+  end
+
+  assign crossing = now[15:14] != quarter_before;
+
   // LOOKUP
   // The queue select is decoded in C1 and registered once per link, so that the wide selects
   // of C2 start from flops close to their loads.
@@ -53,14 +72,22 @@ module queue_seq #(
       enqueue_count[link] = 12'd0;
       departure_count[link] = 12'd0;
       reached_tick[link] = 16'd0;
+      reached_fresh[link] = 1'b0;
+      queue_closed[link] = 1'b0;
       for (int index = 0; index < QUEUES_PER_LINK; index++) begin
         enqueue_count[link] = enqueue_count[link] | (enqueue_total[link * QUEUES_PER_LINK + index] & {12{lookup_select[link][index]}});
         departure_count[link] = departure_count[link] | (departure_total[link * QUEUES_PER_LINK + index] & {12{lookup_select[link][index]}});
         reached_tick[link] = reached_tick[link] | (reached[link * QUEUES_PER_LINK + index] & {16{lookup_select[link][index]}});
+        reached_fresh[link] = reached_fresh[link] | (fresh[link * QUEUES_PER_LINK + index] & lookup_select[link][index]);
+        queue_closed[link] = queue_closed[link] | (closed[link * QUEUES_PER_LINK + index] & lookup_select[link][index]);
       end
     end
 
     assign enqueue_next[link] = (enqueue_count[link] + 12'd1) & {12{~core_reset}};
+
+    for (genvar module_number = 0; module_number < 8; module_number++) begin : g_module
+      assign closed_by_module[module_number][link] = closed[link * QUEUES_PER_LINK + module_number % QUEUES_PER_LINK];
+    end
   end
 
   // CREDIT ORDER
@@ -153,6 +180,9 @@ module queue_seq #(
     logic [11:0] mark_enqueues;
     logic [15:0] mark_set_tick;
     logic [15:0] mark_reached_tick;
+    logic [1:0]  mark_quarters;       // crossings since the mark was taken, up to 2
+    logic [1:0]  reached_quarters;    // crossings since the reached mark was taken, up to 2
+    logic        mark_reached;
 
     assign pick_hit = pick_valid & (pick_queue == 6'(queue));
     assign send_hit = pick_hit & ~pick_drain;
@@ -209,7 +239,7 @@ module queue_seq #(
     // drain mark
     clock_gate u_mark_gate (
       .clk         (clk),
-      .enable      ((departures == mark_enqueues) | core_reset),
+      .enable      (mark_reached | core_reset),
       .test_enable (scan_en),
       .gated_clk   (mark_clock)
     );
@@ -223,9 +253,33 @@ module queue_seq #(
       mark_set_tick <= now;
     end
 
+    // mark age
+    // A reached mark taken more than 32,768 ticks ago can make a recent entry read as written before
+    // it, so the decision uses a mark only while at most one crossing has passed since it was taken.
+    assign mark_reached = departures == mark_enqueues;
+
+    // The counts sit on the free-running clock: a gate of their own would open in every cycle of an
+    // idle queue, whose mark is reached in every cycle.
+    always_ff @(posedge clk) begin
+      if (core_reset) begin
+        mark_quarters <= 2'd0;
+        reached_quarters <= 2'd0;
+      end else if (mark_reached) begin
+        mark_quarters <= 2'd0;
+        reached_quarters <= mark_quarters[1] ? 2'd2 : mark_quarters + 2'(crossing);
+      end else if (crossing) begin
+        mark_quarters <= mark_quarters[1] ? 2'd2 : mark_quarters + 2'd1;
+        reached_quarters <= reached_quarters[1] ? 2'd2 : reached_quarters + 2'd1;
+      end
+    end
+
     assign enqueue_total[queue] = enqueues;
     assign departure_total[queue] = departures;
     assign reached[queue] = mark_reached_tick;
+    assign fresh[queue] = ~reached_quarters[1];
+
+    // A queue with 1,792 deferred drains takes no enqueue, so that E - D stays below 4,096
+    assign closed[queue] = deferred[11] | (deferred[10] & deferred[9] & deferred[8]);
   end
 
 endmodule
diff --git a/rtl/reg_bridge.sv b/rtl/reg_bridge.sv
index a81c177..c7774df 100644
--- a/rtl/reg_bridge.sv
+++ b/rtl/reg_bridge.sv
@@ -2,6 +2,7 @@
 module reg_bridge (
   input  logic        clk,
   input  logic        core_reset,
+  input  logic        port_reset,           // reg_rst_n released in clk
   input  logic        reg_clk,
   input  logic        reg_reset,
   input  logic        scan_en,
@@ -17,15 +18,19 @@ module reg_bridge (
 );
 
   logic request_sync;
+  logic reset_seen;
+  logic both_reset;
   logic started;
   logic done_level;
   logic capture;
   logic sample_clock;
 
   // SYNCHRONIZERS
+  // The request level is followed through a core reset alone, so that the handshake can finish an
+  // access performed before the reset. With both resets asserted, as at power-up, it is cleared.
   sync_cell u_request_sync (
     .clk      (clk),
-    .reset    (core_reset),
+    .reset    (both_reset),
     .data_in  (request_level),
     .data_out (request_sync)
   );
@@ -37,12 +42,23 @@ module reg_bridge (
     .data_out (done_sync)
   );
 
+  // The core reset asserts between edges. The handshake takes it from two flops, so that the done
+  // level, the started flag and the read-data gate all see it at one clean edge.
+  sync_cell u_core_reset_sync (
+    .clk      (clk),
+    .reset    (1'b0),
+    .data_in  (core_reset),
+    .data_out (reset_seen)
+  );
+
+  assign both_reset = reset_seen & port_reset;
+
   // REQUEST SAMPLE
-  assign capture = request_sync & ~started;
+  assign capture = request_sync & ~started & ~reset_seen;
 
   clock_gate u_sample_gate (
     .clk         (clk),
-    .enable      (capture | core_reset),
+    .enable      (capture),
     .test_enable (scan_en),
     .gated_clk   (sample_clock)
   );
@@ -55,12 +71,18 @@ module reg_bridge (
 
   // CORE HANDSHAKE
   // One access per request level; done stays up until the request is seen low.
-  assign access_valid = started & ~done_level;
+  assign access_valid = started & ~done_level & ~reset_seen;
 
+  // A core reset keeps the done level of a performed access while the request is still up, so the
+  // port takes the read data of that access, which holds still, and the access is not repeated. An
+  // access taken but not performed is dropped and taken again after the reset.
   always_ff @(posedge clk) begin
-    if (core_reset) begin
+    if (both_reset) begin
       started <= 1'b0;
       done_level <= 1'b0;
+    end else if (reset_seen) begin
+      started <= started & done_level & request_sync;
+      done_level <= done_level & request_sync;
     end else begin
       if (capture) begin
         started <= 1'b1;
diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index 9c892dc..d53c1c3 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -316,9 +316,10 @@ module reg_file #(
     end
   end
 
+  // The read data has no reset, and a reset must not reload it while its done level crosses
   clock_gate u_read_gate (
     .clk         (clk),
-    .enable      (access_valid | core_reset),
+    .enable      (access_valid),
     .test_enable (scan_en),
     .gated_clk   (read_clock)
   );
diff --git a/rtl/thirlmere_lag.sv b/rtl/thirlmere_lag.sv
index 98fac7d..b2cb430 100644
--- a/rtl/thirlmere_lag.sv
+++ b/rtl/thirlmere_lag.sv
@@ -28,6 +28,7 @@ module thirlmere_lag #(
   // resets
   logic                             core_reset;
   logic                             reg_reset;
+  logic                             port_reset;
   logic                             init_done;
   logic                             clear_done;
 
@@ -67,6 +68,9 @@ module thirlmere_lag #(
   logic [7:0][11:0]                 enqueue_count;
   logic [7:0][11:0]                 departure_count;
   logic [7:0][15:0]                 reached_tick;
+  logic [7:0]                       reached_fresh;
+  logic [7:0]                       queue_closed;
+  logic [7:0][7:0]                  closed_by_module;
   logic [15:0]                      now;
   logic [15:0]                      window_start;
   logic                             window_wrapped;
@@ -117,6 +121,13 @@ module thirlmere_lag #(
     .reset_out  (reg_reset)
   );
 
+  // the register port's reset as the core clock sees it, for the register handshake alone
+  reset_sync u_port_reset (
+    .clk        (clk),
+    .reset_in_n (reg_rst_n),
+    .reset_out  (port_reset)
+  );
+
   // ENQUEUE PIPELINE
   in_stage u_in_stage (
     .clk           (clk),
@@ -170,6 +181,8 @@ module thirlmere_lag #(
     .enqueue_count     (enqueue_count),
     .departure_count   (departure_count),
     .reached_tick      (reached_tick),
+    .reached_fresh     (reached_fresh),
+    .queue_closed      (queue_closed),
     .now               (now),
     .window_start      (window_start),
     .window_wrapped    (window_wrapped),
@@ -199,6 +212,7 @@ module thirlmere_lag #(
     .cap             (cap),
     .high_mark       (high_mark),
     .increment       (decide_links),
+    .closed          (closed_by_module),
     .pick_valid      (pick_valid),
     .pick_link       (pick_link),
     .occupancy       (occupancy),
@@ -221,6 +235,9 @@ module thirlmere_lag #(
     .enqueue_count   (enqueue_count),
     .departure_count (departure_count),
     .reached_tick    (reached_tick),
+    .reached_fresh   (reached_fresh),
+    .queue_closed    (queue_closed),
+    .closed_by_module (closed_by_module),
     .pick_valid      (pick_valid),
     .pick_drain      (pick_drain),
     .pick_link       (pick_link),
@@ -287,6 +304,7 @@ module thirlmere_lag #(
   reg_bridge u_reg_bridge (
     .clk                (clk),
     .core_reset         (core_reset),
+    .port_reset         (port_reset),
     .reg_clk            (reg_clk),
     .reg_reset          (reg_reset),
     .scan_en            (scan_en),
