--- a/tb/thirlmere_lag_tb.sv
+++ b/tb/thirlmere_lag_tb.sv
@@ -704,6 +704,9 @@
         link_down_pending = masked[7:0] & ~link_down_shadow;
       end
       reg_access(1, addr, value, unused);
+      if (addr == ADDR_STATUS) begin
+        model.write_status(value);
+      end
       link_up_pending = 8'h00;
       link_down_pending = 8'h00;
       if ($test$plusargs("trace_registers")) begin
@@ -879,6 +882,7 @@
         check_reg(ADDR_UNREACH_COUNT, model.unreach_count[31:0], "UNREACH_COUNT against the model");
         check_reg(ADDR_FORCED_MOVE_COUNT, model.forced_move_count[31:0], "FORCED_MOVE_COUNT against the model");
         check_reg(ADDR_CREDIT_ERROR_COUNT, model.credit_error_count[31:0], "CREDIT_ERROR_COUNT against the model");
+        check_reg(ADDR_STATUS, model.status(), "STATUS flags against the model");
       end
       // every accepted descriptor is counted once
       if (discard_sum + sends[0] + sends[1] + sends[2] + sends[3] + sends[4] + sends[5] + sends[6] + sends[7] + unreach +
--- a/tb/thirlmere_lag_tests.svh
+++ b/tb/thirlmere_lag_tests.svh
@@ -1464,6 +1464,116 @@
       end
     endtask
 
+    // STATUS FLAG TIMING
+    // A timed access is counted from the last clk edge before the second reg_clk edge after its request
+    // rises. The request is raised only where that reg_clk edge lies at least 100 ps from every clk
+    // edge, so it reaches the core at the same place against that count every time, and an event can
+    // be placed against it. Returns at the time to raise the request.
+    static task place_request(output longint crossing);
+      realtime edge_time;
+      realtime clk_period;
+      realtime reg_edge;
+      realtime reg_period;
+      real position;
+      real fraction;
+      longint edge_count;
+      forever begin
+        @(posedge clk);
+        #0.1;
+        edge_time = $realtime - 0.1;
+        edge_count = cycle;
+        @(posedge clk);
+        #0.1;
+        clk_period = $realtime - 0.1 - edge_time;
+        @(posedge reg_clk);
+        reg_edge = $realtime;
+        @(posedge reg_clk);
+        reg_period = $realtime - reg_edge;
+        #1.0;
+        position = ($realtime - 1.0 + 2 * reg_period - edge_time) / clk_period;
+        fraction = position - $floor(position);
+        crossing = edge_count + longint'($floor(position));
+        if (fraction * clk_period >= 0.1 && (1.0 - fraction) * clk_period >= 0.1) break;
+      end
+    endtask
+
+    // The request placed by place_request, held until its acknowledge
+    static task timed_access(input bit write, input int addr, input logic [31:0] wdata, input longint crossing,
+                             output logic [31:0] rdata);
+      int waited;
+      rdata = 32'h0;
+      if (reg_ack !== 1'b0) begin
+        fail($sformatf("scenario: reg_ack high before the timed access to 0x%03h", addr));
+      end
+      reg_idle = 0;
+      reg_req = 1;
+      reg_write = write;
+      reg_addr = addr[9:0];
+      reg_wdata = wdata;
+      @(posedge reg_clk);
+      @(posedge reg_clk);
+      #0.05;
+      if (cycle != crossing) begin
+        fail($sformatf("scenario: the request to 0x%03h crossed after clk edge %0d, planned %0d", addr, cycle, crossing));
+      end
+      waited = 0;
+      while (reg_ack !== 1'b1 && waited < 400) begin
+        @(posedge reg_clk);
+        #1.0;
+        waited++;
+      end
+      rdata = reg_rdata;
+      reg_req = 0;
+      while (reg_ack !== 1'b0 && waited < 400) begin
+        @(posedge reg_clk);
+        #1.0;
+        waited++;
+      end
+      if (waited >= 400) begin
+        fail($sformatf("timed access to 0x%03h: no complete acknowledge in 400 reg_clk cycles", addr));
+      end
+      reg_write = 0;
+      reg_addr = 0;
+      reg_wdata = 0;
+      reg_idle = 1;
+    endtask
+
+    // One spare credit return on a link, driven in a given clk cycle
+    static task spare_return_at(int link, longint at_cycle);
+      while (cycle < at_cycle - 1) begin
+        @(posedge clk);
+        #0.1;
+      end
+      if (cycle != at_cycle - 1) begin
+        fail($sformatf("scenario: spare return on link %0d planned for cycle %0d, now %0d", link, at_cycle, cycle));
+      end
+      mac_extra[link]++;
+    endtask
+
+    // Flags 0 to 7 are credit_error[l] and flag 8 is unreachable
+    static function logic [31:0] flag_bit(int flag);
+      return (flag == 8) ? STATUS_UNREACHABLE : (32'h100 << flag);
+    endfunction
+
+    static function string flag_name(int flag);
+      return (flag == 8) ? "unreachable" : $sformatf("credit_error[%0d]", flag);
+    endfunction
+
+    // A flag's event in a given cycle: a descriptor of a module that no link reaches, accepted then, or
+    // a spare credit return driven then
+    static task flag_event(int flag, longint at_cycle, int unreach_flow);
+      int handle;
+      if (flag == 8) begin
+        handle = offer(unreach_flow, random_length(), at_cycle);
+        wait_accepted(handle);
+        if (accept_cycle_of[handle] != at_cycle) begin
+          fail($sformatf("scenario: handle %0d accepted at cycle %0d, planned %0d", handle, accept_cycle_of[handle], at_cycle));
+        end
+      end else begin
+        spare_return_at(flag, at_cycle);
+      end
+    endtask
+
     // REGISTERS
     static task run_registers();
       logic [31:0] value;
@@ -1472,6 +1582,8 @@
       int h;
       int f;
       int other_flow;
+      int unreach_flow;
+      int event_shift [2];
       longint bytes [2];
       watchdog_limit = 300000;
       all_macs(1, 20);
@@ -1700,6 +1812,114 @@
       check_counters_quiet(1);
       exact_mode = 0;
 
+      // STATUS FLAGS
+      // Each flag set by its event with no access in flight, kept by a write of 0 and by a write of 1 to
+      // every other bit, then cleared by a write of 1
+      set_mask(6, 8'h00);
+      unreach_flow = fresh_flow(6);
+      wait_drained();
+      write_reg(ADDR_STATUS, registers.clear_mask(ADDR_STATUS));
+      check_reg(ADDR_STATUS, STATUS_INIT_DONE, "STATUS with every flag cleared");
+      for (int flag = 0; flag <= 8; flag++) begin
+        flag_event(flag, cycle + 4, unreach_flow);
+        wait_cycles(20);
+        check_reg(ADDR_STATUS, STATUS_INIT_DONE | flag_bit(flag), $sformatf("%s set by its event alone", flag_name(flag)));
+        write_reg(ADDR_STATUS, 32'h0);
+        check_reg(ADDR_STATUS, STATUS_INIT_DONE | flag_bit(flag), $sformatf("%s kept by a write of 0", flag_name(flag)));
+        write_reg(ADDR_STATUS, ~flag_bit(flag));
+        check_reg(ADDR_STATUS, STATUS_INIT_DONE | flag_bit(flag),
+                  $sformatf("%s kept by a write of 1 to every other bit", flag_name(flag)));
+        write_reg(ADDR_STATUS, flag_bit(flag));
+        check_reg(ADDR_STATUS, STATUS_INIT_DONE, $sformatf("%s cleared by a write of 1", flag_name(flag)));
+      end
+
+      // counter write in the event's cycle
+      // Events are placed from 3 cycles before to 5 after the crossing of a write to their counter. The
+      // counter keeps the written value up to the event in the write's own cycle and counts the later
+      // ones, which places the access cycle for each kind of event. The flag must be set every time.
+      for (int kind = 0; kind < 2; kind++) begin
+        int flag;
+        int counter;
+        logic [31:0] counts [9];
+        logic [31:0] statuses [9];
+        flag = (kind == 0) ? 8 : 2;
+        counter = (kind == 0) ? ADDR_UNREACH_COUNT : ADDR_CREDIT_ERROR_COUNT;
+        event_shift[kind] = -4;
+        for (int offset = -3; offset <= 5; offset++) begin
+          longint crossing;
+          write_reg(ADDR_STATUS, registers.clear_mask(ADDR_STATUS));
+          place_request(crossing);
+          fork
+            timed_access(1, counter, 32'h0000_5A00, crossing, value);
+            flag_event(flag, crossing + offset, unreach_flow);
+          join
+          wait_cycles(12);
+          read_reg(counter, counts[offset + 3]);
+          read_reg(ADDR_STATUS, statuses[offset + 3]);
+          if (counts[offset + 3] == 32'h0000_5A00) begin
+            event_shift[kind] = offset;
+          end
+        end
+        if (event_shift[kind] < -3 || event_shift[kind] == 5) begin
+          fail($sformatf("scenario: the write of counter 0x%03h never met its event in the sweep (%h at offset -3, %h at 5)",
+                         counter, counts[0], counts[8]));
+        end
+        for (int offset = -3; offset <= 5; offset++) begin
+          logic [31:0] expected;
+          expected = (offset > event_shift[kind]) ? 32'h0000_5A01 : 32'h0000_5A00;
+          if (counts[offset + 3] !== expected) begin
+            fail($sformatf("counter 0x%03h written with its event %0d cycles from the crossing read %h, expected %h", counter,
+                           offset, counts[offset + 3], expected));
+          end
+          if (statuses[offset + 3] !== (STATUS_INIT_DONE | flag_bit(flag))) begin
+            fail($sformatf("%s not set by its event %s a write to counter 0x%03h%s: STATUS %h", flag_name(flag),
+                           (offset == event_shift[kind]) ? "in the cycle of" :
+                           $sformatf("%0d cycles from the cycle of", offset - event_shift[kind]), counter,
+                           (offset == event_shift[kind]) ? ", which took the written value" : "", statuses[offset + 3]));
+          end
+        end
+      end
+      $display("STATUS flags: events in the access cycle at offsets %0d (unreachable) and %0d (credit return)",
+               event_shift[0], event_shift[1]);
+
+      // set and clear in one cycle, and a read in the event's cycle, on every flag
+      for (int flag = 0; flag <= 8; flag++) begin
+        int shift;
+        shift = event_shift[(flag == 8) ? 0 : 1];
+        for (int offset = -1; offset <= 1; offset++) begin
+          longint crossing;
+          logic [31:0] expected;
+          string when;
+          when = (offset < 0) ? "one cycle before" : (offset == 0) ? "in the cycle of" : "one cycle after";
+          write_reg(ADDR_STATUS, registers.clear_mask(ADDR_STATUS));
+          place_request(crossing);
+          fork
+            timed_access(1, ADDR_STATUS, flag_bit(flag), crossing, value);
+            flag_event(flag, crossing + shift + offset, unreach_flow);
+          join
+          wait_cycles(12);
+          expected = STATUS_INIT_DONE | ((offset >= 0) ? flag_bit(flag) : 32'h0);
+          check_reg(ADDR_STATUS, expected, $sformatf("%s with its event %s a write of 1 that clears it", flag_name(flag), when));
+
+          write_reg(ADDR_STATUS, registers.clear_mask(ADDR_STATUS));
+          place_request(crossing);
+          fork
+            timed_access(0, ADDR_STATUS, 0, crossing, value);
+            flag_event(flag, crossing + shift + offset, unreach_flow);
+          join
+          expected = STATUS_INIT_DONE | ((offset < 0) ? flag_bit(flag) : 32'h0);
+          if (value !== expected) begin
+            fail($sformatf("STATUS read with the event of %s %s the read: %h, expected %h", flag_name(flag), when, value,
+                           expected));
+          end
+          wait_cycles(12);
+          check_reg(ADDR_STATUS, STATUS_INIT_DONE | flag_bit(flag), $sformatf("%s after a read in the cycle of its event", flag_name(flag)));
+        end
+      end
+      write_reg(ADDR_STATUS, registers.clear_mask(ADDR_STATUS));
+      set_mask(6, 8'h40);
+      check_reg(ADDR_STATUS, model.status(), "STATUS against the model after the flag checks");
+
       // counter wrap and long carries, every link
       for (int l = 0; l < 8; l++) begin
         write_reg(ADDR_DEQ_COUNT + l, (l % 2 == 1) ? 32'hFFFF_FFFE : 32'h03FF_FFFE);
@@ -2055,6 +2275,53 @@
       reg_rst_n = 1;
       check_reg(ADDR_ID, ID_VALUE, "ID in the first cycle after reg_rst_n");
 
+      // STATUS flags set while quiet, then reg_rst_n and rst_n each alone in mid-traffic, with a STATUS
+      // read in the first cycle after each
+      set_mask(5, 8'h00);
+      k = fresh_flow(5);
+      send_now(x1, k);
+      expect_decision(x1, KIND_UNREACHABLE, 0);
+      set_mask(5, 8'hFF);
+      for (int l = 0; l < 8; l++) begin
+        mac_extra[l] = 1;
+      end
+      wait_drained();
+      check_reg(ADDR_STATUS, STATUS_INIT_DONE | registers.clear_mask(ADDR_STATUS), "every flag set before the resets");
+      for (int i = 0; i < 2000; i++) begin
+        void'(offer(flow_ids[i % 32], random_length()));
+      end
+      wait_cycles(400);
+      sends_before = sent_since_reset[0];
+      @(posedge reg_clk);
+      #1.0;
+      reg_rst_n = 0;
+      repeat (3) @(posedge reg_clk);
+      #1.0;
+      reg_rst_n = 1;
+      read_reg(ADDR_STATUS, value);
+      if (value !== (STATUS_INIT_DONE | registers.clear_mask(ADDR_STATUS))) begin
+        fail($sformatf("STATUS %h in the first access after reg_rst_n in mid-traffic, expected 0000ff03: reg_rst_n leaves the flags",
+                       value));
+      end
+      if (sent_since_reset[0] == sends_before) begin
+        fail("scenario: no traffic on link 0 across reg_rst_n");
+      end
+      wait_cycles(300);
+      if (live.size() == 0) begin
+        fail("scenario: no descriptor held when rst_n fell");
+      end
+      pulse_core_reset(3, 40);
+      read_reg(ADDR_STATUS, value);
+      if ((value & registers.clear_mask(ADDR_STATUS)) !== 32'h0) begin
+        fail($sformatf("STATUS %h in the first access after rst_n in mid-traffic: rst_n clears every flag", value));
+      end
+      wait_init();
+      wait_cycles(20);
+      check_reg(ADDR_STATUS, STATUS_INIT_DONE, "STATUS after rst_n cleared the flags");
+      for (int f = 0; f < 32; f++) begin
+        flow_ids[f] = fresh_flow(f % 8);
+      end
+
       // a second core reset with traffic, request raised in the first cycle after release
       for (int i = 0; i < 2000; i++) begin
         void'(offer(flow_ids[i % 32], random_length()));
