--- a/model/thirlmere_model_pkg.sv
+++ b/model/thirlmere_model_pkg.sv
@@ -262,6 +262,7 @@
     int credit [LINKS];
     int startup_left [LINKS];
     int credit_order [LINKS][$];
+    int store_held;                       // accepted descriptors counted in the store, until they leave
 
     // counters
     longint enq_count [LINKS];
@@ -321,6 +322,7 @@
         departure_step[q] = 0;
       end
       quarter_before = 2'd0;
+      store_held = 0;
       unreach_count = 0;
       forced_move_count = 0;
       credit_error_count = 0;
@@ -541,6 +543,22 @@
       occupancy[link]--;
     endfunction
 
+    // STORE SLOTS
+    // A descriptor holds its slot from the accepting edge, on its way to the store, until it leaves
+    // deq_data. The bench counts only the descriptors that surely take a slot, so store_held is never
+    // above the block's own count.
+    function void take_slot();
+      store_held++;
+    endfunction
+
+    function void free_slot();
+      store_held--;
+    endfunction
+
+    function bit store_full();
+      return store_held >= SLOTS;
+    endfunction
+
     // One crd_return pulse
     function void credit_return(int link);
       return_driven[link] = 1;
