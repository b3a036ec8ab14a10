--- a/model/thirlmere_model_pkg.sv
+++ b/model/thirlmere_model_pkg.sv
@@ -7,6 +7,7 @@ package thirlmere_model_pkg;
   localparam int MAX_QUEUES = 64;
   localparam int ALLOWANCE = 64;
   localparam int SLOTS = 2048;
+  localparam int CLOSED_DEFERRED = 1792;  // deferred drains that close a queue to enqueues
 
   // REGISTER ADDRESSES
   localparam int ADDR_ID = 'h000;
@@ -247,6 +248,9 @@ package thirlmere_model_pkg;
     logic [11:0] mark_seq [MAX_QUEUES];
     logic [15:0] mark_tick [MAX_QUEUES];
     logic [15:0] reached_tick [MAX_QUEUES];
+    int mark_quarters [MAX_QUEUES];       // multiples of 16,384 ticks crossed since the mark was taken, up to 2
+    int reached_quarters [MAX_QUEUES];    // the same since the reached mark was taken
+    logic [1:0] quarter_before;           // now[15:14] of the previous cycle
     int sent [MAX_QUEUES];                // sends waiting for their credit
     int deferred [MAX_QUEUES];            // drains not yet counted in D
     int sent_before [MAX_QUEUES];         // both as registered at the cycle start
@@ -308,12 +312,15 @@ package thirlmere_model_pkg;
         mark_seq[q] = 0;
         mark_tick[q] = 0;
         reached_tick[q] = 0;
+        mark_quarters[q] = 0;
+        reached_quarters[q] = 0;
         sent[q] = 0;
         deferred[q] = 0;
         sent_before[q] = 0;
         deferred_before[q] = 0;
         departure_step[q] = 0;
       end
+      quarter_before = 2'd0;
       unreach_count = 0;
       forced_move_count = 0;
       credit_error_count = 0;
@@ -338,12 +345,17 @@ package thirlmere_model_pkg;
       return occupancy[link] > high_mark[link];
     endfunction
 
-    // Least-loaded reachable link below its cap, ties to the lowest; -1 when none
+    // A queue with 1,792 or more deferred drains takes no enqueue, which keeps E - D inside the window
+    function bit closed(int queue);
+      return deferred_before[queue] >= CLOSED_DEFERRED;
+    endfunction
+
+    // Least-loaded reachable link below its cap and open for the module, ties to the lowest; -1 when none
     function int best_link(int module_id);
       int best;
       best = -1;
       for (int l = 0; l < LINKS; l++) begin
-        if (reaches(module_id, l) && !at_cap(l)) begin
+        if (reaches(module_id, l) && !at_cap(l) && !closed(queue_of(l, module_id))) begin
           if (best < 0 || occupancy[l] < occupancy[best]) begin
             best = l;
           end
@@ -360,10 +372,11 @@ package thirlmere_model_pkg;
       return distance < window;
     endfunction
 
+    // A reached mark taken two or more quarter crossings ago is stale and not used
     function bit before_mark(logic [15:0] last_seen, int queue);
       logic [15:0] distance;
       distance = reached_tick[queue] - last_seen;
-      return distance >= 1 && distance <= 32767;
+      return reached_quarters[queue] <= 1 && distance >= 1 && distance <= 32767;
     endfunction
 
     function bit departed(entry_t entry, int queue);
@@ -375,11 +388,19 @@ package thirlmere_model_pkg;
     // is counted only while no send of its queue waits for credit, one a cycle, so D moves by at
     // most one and never steps over the mark.
     function void mark_cycle(logic [15:0] now);
+      int crossing;
+      crossing = (now[15:14] != quarter_before) ? 1 : 0;
+      quarter_before = now[15:14];
       for (int q = 0; q < queues_per_link * LINKS; q++) begin
         if (departure_seq[q] == mark_seq[q]) begin
           reached_tick[q] = mark_tick[q];
+          reached_quarters[q] = (mark_quarters[q] + crossing > 2) ? 2 : mark_quarters[q] + crossing;
           mark_seq[q] = enqueue_seq[q];
           mark_tick[q] = now;
+          mark_quarters[q] = 0;
+        end else begin
+          mark_quarters[q] = (mark_quarters[q] + crossing > 2) ? 2 : mark_quarters[q] + crossing;
+          reached_quarters[q] = (reached_quarters[q] + crossing > 2) ? 2 : reached_quarters[q] + crossing;
         end
         if (sent_before[q] == 0 && deferred_before[q] > 0) begin
           departure_step[q]++;
@@ -463,8 +484,8 @@ package thirlmere_model_pkg;
         return result;
       end
 
-      // cap
-      if (at_cap(target)) begin
+      // cap, or a queue closed by its deferred drains
+      if (at_cap(target) || closed(queue_of(target, module_id))) begin
         result.kind = KIND_CAP;
         result.link = target;
         result.forced = 0;
