--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -188,6 +188,35 @@
     assign quantum[queue_index] = quantum_value;
   end
 
+  // STATUS FLAGS
+  // unreachable (bit 1) and credit_error[l] (bits 15:8) are set by their events, also in a cycle in
+  // which a write to the event's counter drops the count. Writing 1 to a flag's bit clears it and 0
+  // leaves it; a set in the cycle of a clear wins. Their clock gate opens for a STATUS write and for
+  // the events, since every other gate of the register file opens for its own address only.
+  logic       status_write;
+  logic       status_clock;
+  logic       unreachable;
+  logic [7:0] credit_error_flag;
+
+  assign status_write = write_access & (access_address == 10'h001);
+
+  clock_gate u_status_gate (
+    .clk         (clk),
+    .enable      (status_write | event_unreach | (credit_error != 8'd0) | core_reset),
+    .test_enable (scan_en),
+    .gated_clk   (status_clock)
+  );
+
+  always_ff @(posedge status_clock) begin
+    if (core_reset) begin
+      unreachable <= 1'b0;
+      credit_error_flag <= 8'd0;
+    end else begin
+      unreachable <= event_unreach | (unreachable & ~(status_write & access_write_data[1]));
+      credit_error_flag <= credit_error | (credit_error_flag & ~({8{status_write}} & access_write_data[15:8]));
+    end
+  end
+
   // COUNTER EVENTS
   always_comb begin
     credit_error_total = 4'd0;
@@ -267,7 +296,7 @@
         4'h0: begin
           case (access_address[2:0])
             3'd0: read_value = IDENTITY;
-            3'd1: read_value = {31'd0, init_done};
+            3'd1: read_value = {16'd0, credit_error_flag, 6'd0, unreachable, init_done};
             3'd2: read_value = {16'd0, tick_divider};
             3'd3: read_value = {16'd0, gap_threshold};
             3'd4: read_value = {24'd0, link_down};
