--- a/model/thirlmere_model_pkg.sv
+++ b/model/thirlmere_model_pkg.sv
@@ -30,6 +30,11 @@
   localparam int ADDR_CREDIT = 'h070;
   localparam logic [31:0] ID_VALUE = 32'h544C4147;
 
+  // STATUS BITS
+  localparam logic [31:0] STATUS_INIT_DONE = 32'h0000_0001;
+  localparam logic [31:0] STATUS_UNREACHABLE = 32'h0000_0002;
+  localparam logic [31:0] STATUS_CREDIT_ERROR = 32'h0000_FF00;   // bit 8 + l for link l
+
   // DECISION KINDS
   typedef enum int {
     KIND_ENQUEUE,
@@ -191,12 +196,18 @@
     // Bits that can read 1
     function logic [31:0] read_mask(int addr);
       if (addr == ADDR_ID) return 32'hFFFF_FFFF;
-      if (addr == ADDR_STATUS) return 32'h0000_0001;
+      if (addr == ADDR_STATUS) return STATUS_INIT_DONE | STATUS_UNREACHABLE | STATUS_CREDIT_ERROR;
       if (addr >= ADDR_OCCUPANCY && addr < ADDR_OCCUPANCY + 8) return 32'h0000_0FFF;
       if (addr >= ADDR_CREDIT && addr < ADDR_CREDIT + 8) return 32'h0000_007F;
       return write_mask(addr);
     endfunction
 
+    // Bits that a write of 1 clears and a write of 0 leaves
+    function logic [31:0] clear_mask(int addr);
+      if (addr == ADDR_STATUS) return STATUS_UNREACHABLE | STATUS_CREDIT_ERROR;
+      return 32'h0;
+    endfunction
+
     // Value after rst_n; STATUS, OCCUPANCY and CREDIT follow the core state
     function logic [31:0] reset_value(int addr);
       if (addr == ADDR_ID) return ID_VALUE;
@@ -258,6 +269,10 @@
     longint credit_error_count;
     longint zero_length_count;
 
+    // sticky error flags of STATUS, cleared by rst_n alone
+    bit unreachable_flag;
+    logic [7:0] credit_error_flag;
+
     function new(int queues);
       queues_per_link = queues;
       reset();
@@ -303,6 +318,8 @@
       forced_move_count = 0;
       credit_error_count = 0;
       zero_length_count = 0;
+      unreachable_flag = 0;
+      credit_error_flag = 8'h00;
     endfunction
 
     function int queue_of(int link, int module_id);
@@ -442,6 +459,7 @@
         result.link = 0;
         result.forced = 0;
         unreach_count++;
+        unreachable_flag = 1;
         return result;
       end
 
@@ -514,6 +532,7 @@
         startup_left[link]--;
       end else if (credit_order[link].size() == 0) begin
         credit_error_count++;
+        credit_error_flag[link] = 1'b1;
       end else begin
         position = credit_order[link].pop_front();
         departure_step[link * queues_per_link + position]++;
@@ -524,6 +543,20 @@
       end
     endfunction
 
+    // A write to STATUS at its acknowledge. The model has no cycles, so the event in the write's own
+    // cycle, which keeps its flag, is left to the bench.
+    function void write_status(logic [31:0] data);
+      if (data[1]) begin
+        unreachable_flag = 0;
+      end
+      credit_error_flag &= ~data[15:8];
+    endfunction
+
+    // STATUS as read with initialisation done
+    function logic [31:0] status();
+      return STATUS_INIT_DONE | {16'd0, credit_error_flag, 6'd0, unreachable_flag, 1'b0};
+    endfunction
+
     function entry_t lookup(logic [127:0] key, logic [2:0] module_id);
       return table_entry[flow_index(key, module_id)];
     endfunction
