--- a/tb/thirlmere_lag_tb.sv
+++ b/tb/thirlmere_lag_tb.sv
@@ -1118,6 +1118,20 @@ module thirlmere_lag_tb;
 
 
 
+  // REGISTER READ DATA
+  // reg_rdata holds while reg_ack is 1. It may change in the step in which reg_ack rises or falls, so
+  // the check looks 10 ps after the change.
+  realtime ack_rise_time;
+  always @(posedge reg_ack) ack_rise_time = $realtime;
+  always @(reg_rdata) begin
+    realtime changed;
+    changed = $realtime;
+    #0.01;
+    if (reg_ack === 1'b1 && ack_rise_time < changed) begin
+      bench::fail($sformatf("reg_rdata changed to %h while reg_ack was 1", reg_rdata));
+    end
+  end
+
   // REGISTER SERVER
   initial begin
     reg_request_t request;
--- a/tb/thirlmere_lag_tests.svh
+++ b/tb/thirlmere_lag_tests.svh
@@ -321,6 +321,9 @@
                  link_worst);
         if (link_worst > latency_worst) latency_worst = link_worst;
       end
+
+      credit_wait_latency();
+      discard_burst_latency();
       set_all_masks(8'hFF);
       $display("FIGURE idle_latency_cycles %0d", latency_worst);
       if (latency_worst > 10) begin
@@ -330,6 +333,163 @@
       check_counters_quiet();
     endtask
 
+    // One frame leaves the MAC of each link in the mask in cycle at_cycle, with no wire delay, so that its
+    // credit return is sampled at the edge after it
+    static task frame_exit_at(logic [7:0] links, longint at_cycle);
+      while (cycle < at_cycle - 1) begin
+        @(posedge clk);
+        #0.1;
+      end
+      if (cycle != at_cycle - 1) begin
+        fail($sformatf("scenario: frame exit planned for cycle %0d, now %0d", at_cycle, cycle));
+      end
+      for (int l = 0; l < 8; l++) begin
+        if (links[l]) begin
+          mac_wire[l] = 0;
+          mac_next_exit[l] = 0;
+          mac_exit_enable[l] = 1;
+        end
+      end
+      @(posedge clk);
+      #0.1;
+      for (int l = 0; l < 8; l++) begin
+        if (links[l]) begin
+          mac_exit_enable[l] = 0;
+        end
+      end
+    endtask
+
+    // IDLE LINK BEHIND LINKS THAT WAIT FOR CREDIT
+    // Links 0 to 6 each hold 64 frames in their MACs and get one descriptor while they have no credit.
+    // Link 7 then takes a descriptor while idle with credit, and the waiting links get one credit each
+    // in the cycle sampled at edge e0 + d, where e0 accepts link 7's descriptor.
+    static task credit_wait_latency();
+      int flows [8];
+      int waiting [$];
+      int h;
+      int latency;
+      longint base [8];
+      longint e0;
+      for (int m = 0; m < 8; m++) begin
+        set_mask(m, 8'h01 << m);
+        flows[m] = fresh_flow(m);
+      end
+      for (int l = 0; l < 7; l++) begin
+        mac_exit_enable[l] = 0;
+        base[l] = sent_since_reset[l];
+      end
+      for (int i = 0; i < 64 * 7; i++) begin
+        void'(offer(flows[i % 7], random_length()));
+      end
+      wait_offered();
+      for (int l = 0; l < 7; l++) begin
+        wait_sends(l, base[l] + 64);
+      end
+      wait_cycles(20);
+      for (int trial = 0; trial < 14; trial++) begin
+        int links;
+        int offset;
+        links = (trial < 8) ? 7 : 14 - trial;
+        offset = (trial < 8) ? trial + 1 : 5;
+        waiting.delete();
+        for (int l = 0; l < links; l++) begin
+          waiting.push_back(offer(flows[l], random_length()));
+        end
+        wait_offered();
+        wait_cycles(40);
+        e0 = cycle + 6;
+        h = offer(flows[7], random_length(), e0);
+        frame_exit_at(8'hFF >> (8 - links), e0 + offset - 1);
+        wait_output(h);
+        if (accept_cycle_of[h] != e0) begin
+          fail($sformatf("scenario: link 7's descriptor accepted at cycle %0d, planned %0d", accept_cycle_of[h], e0));
+        end
+        latency = int'(output_cycle_of[h] - 1 - accept_cycle_of[h]);
+        $display("link 7 idle, %0d links waiting for credit, their returns sampled at e0 + %0d: latency %0d cycles", links,
+                 offset, latency);
+        if (latency > latency_worst) latency_worst = latency;
+        if (latency > 10) begin
+          fail($sformatf("link 7 idle behind %0d links that went active without credit: latency %0d cycles, above 10",
+                         links, latency));
+        end
+        foreach (waiting[k]) begin
+          wait_output(waiting[k]);
+        end
+      end
+      for (int l = 0; l < 7; l++) begin
+        mac_settings(l, 1, 30);
+        mac_exit_enable[l] = 1;
+      end
+      wait_drained();
+    endtask
+
+    // IDLE LINK IN A DISCARD BURST
+    // Links 0 to 6 drain a backlog of 64-byte descriptors with credit, so picks fill the output, while
+    // zero-length descriptors arrive one a cycle with one descriptor of module 7 in the middle.
+    static task discard_burst_latency();
+      int flows [7];
+      int link7_flow;
+      int zero_flow;
+      int h;
+      int latency;
+      int waiting;
+      int most_waiting;
+      longint base [7];
+      longint t;
+      for (int m = 0; m < 7; m++) begin
+        set_mask(m, 8'h01 << m);
+        flows[m] = fresh_flow(m);
+      end
+      set_mask(7, 8'h80);
+      link7_flow = fresh_flow(7);
+      zero_flow = fresh_flow(0);
+      for (int burst = 20; burst <= 80; burst += 20) begin
+        for (int l = 0; l < 7; l++) begin
+          mac_exit_enable[l] = 0;
+          base[l] = sent_since_reset[l];
+        end
+        for (int i = 0; i < 7 * (64 + 48); i++) begin
+          void'(offer(flows[i % 7], 64));
+        end
+        wait_offered();
+        for (int l = 0; l < 7; l++) begin
+          wait_sends(l, base[l] + 64);
+        end
+        wait_cycles(20);
+        for (int l = 0; l < 7; l++) begin
+          mac_exit_enable[l] = 1;
+        end
+        t = cycle + 60;
+        for (int i = 0; i <= burst; i++) begin
+          if (i == burst / 2) begin
+            h = offer(link7_flow, random_length(), t + i);
+          end else begin
+            void'(offer(zero_flow, 0, t + i));
+          end
+        end
+        most_waiting = 0;
+        while (send_queue.size() != 0 || presenting || cycle < t + burst + 20) begin
+          @(posedge clk);
+          waiting = 0;
+          foreach (live[k]) begin
+            if (live[k].length == 0 && cycle >= live[k].accept_cycle + DISCARD_LATENCY) waiting++;
+          end
+          if (waiting > most_waiting) most_waiting = waiting;
+        end
+        wait_output(h);
+        latency = int'(output_cycle_of[h] - 1 - accept_cycle_of[h]);
+        $display("link 7 idle in a burst of %0d discards, links 0 to 6 backlogged: latency %0d cycles", burst, latency);
+        if (most_waiting < 11) begin
+          fail($sformatf("scenario: only %0d discards of the burst of %0d waited behind the picks", most_waiting, burst));
+        end
+        if (latency > latency_worst) latency_worst = latency;
+        if (latency > 10) begin
+          fail($sformatf("link 7 idle in a burst of %0d discards: latency %0d cycles, above 10", burst, latency));
+        end
+        wait_drained();
+      end
+    endtask
+
     // FLOWLET RULES, EXACT AGAINST THE MODEL
     static task run_flowlet();
       int h;
@@ -789,7 +949,7 @@
           wait_drained();
         end
         mac_settings(1, 1, 10);
-        wait_cycles(32800);
+        stale_mark(32800);
         mac_exit_enable[1] = 0;
         send_now(f0, flow_f);
         expect_decision(f0, KIND_ENQUEUE, 1);
@@ -808,6 +968,123 @@
       departures_every_queue();
     endtask
 
+    // DRAIN MARK OF A QUEUE THAT NEVER EMPTIES
+    // Link 2 sends one frame in 50 cycles and module 0 keeps about 330 descriptors queued there, so the
+    // mark of queue (2, 0) is reached about every 20,000 ticks and the reached mark can be more than
+    // 32,768 ticks old. A new flowlet's packet P written then must not read as before that mark: its next
+    // packet N, with link 6 opened as the least-loaded link, stays on link 2 behind P. The feed runs for
+    // at least the given number of cycles, and the block is drained again on return.
+    static task stale_mark(longint least_cycles);
+      int feed [64];
+      int flow_f;
+      int p;
+      int n;
+      int queue;
+      int next;
+      int ahead;
+      longint start;
+      logic [15:0] age;
+      logic [11:0] to_mark;
+      int held_flow [8];
+      int held [8];
+      int behind [8];
+      int next_packet [8];
+
+      // one frame of module 1 held in the MAC of every other link, so that the mark of each of
+      // those queues stays unreached through the feed and goes stale
+      for (int l = 0; l < 8; l++) begin
+        if (l == 2) continue;
+        held_flow[l] = fresh_flow(1);
+        set_mask(1, 8'h01 << l);
+        mac_exit_enable[l] = 0;
+        send_now(held[l], held_flow[l]);
+        expect_decision(held[l], KIND_ENQUEUE, l);
+      end
+
+      write_reg(ADDR_TICK_DIV, 1);
+      write_reg(ADDR_GAP_THRESHOLD, 45000);
+      write_reg(ADDR_CAP + 6, 0);
+      set_mask(0, 8'h44);
+      mac_settings(2, 50, 30);
+      wait_cycles(20);
+      queue = model.queue_of(2, 0);
+      for (int f = 0; f < 64; f++) begin
+        feed[f] = fresh_flow(0);
+      end
+      flow_f = fresh_flow(0);
+
+      // fed whenever link 2 holds fewer than 330, until the reached mark is more than 34,000 ticks old
+      // with at least ten departures to go before the next reach
+      next = 0;
+      start = cycle;
+      forever begin
+        @(posedge clk);
+        #0.1;
+        if (!presenting && send_queue.size() == 0 && model.occupancy[2] < 330) begin
+          void'(offer(feed[next % 64], 1500));
+          next++;
+        end
+        age = tick_now - model.reached_tick[queue];
+        to_mark = model.mark_seq[queue] - model.departure_seq[queue];
+        if (cycle - start >= least_cycles && age > 34000 && age < 40000 && to_mark >= 10 && !presenting &&
+            send_queue.size() == 0) begin
+          break;
+        end
+        if (cycle - start > 150000) begin
+          fail("scenario: the reached mark of queue (2, 0) never grew older than 34,000 ticks");
+          break;
+        end
+      end
+      ahead = model.occupancy[2];
+      send_now(p, flow_f);
+      expect_decision(p, KIND_ENQUEUE, 2);
+      $display("stale mark: P enqueued %0d cycles into the feed, behind %0d on link 2, the reached mark %0d ticks old",
+               cycle - start, ahead, age);
+      wait_cycles(20);
+      write_reg(ADDR_CAP + 6, 512);
+      wait_cycles(2);
+      send_now(n, flow_f);
+      expect_decision(n, KIND_ENQUEUE, 2);
+      mac_settings(2, 1, 10);
+      wait_drained();
+      if (output_cycle_of[n] < output_cycle_of[p]) begin
+        fail($sformatf("stale drain mark: flowlet F's packet N left on link %0d before its packet P", output_link_of[n]));
+      end
+      set_mask(0, 8'hFF);
+      write_reg(ADDR_GAP_THRESHOLD, 100);
+
+      // stale marks beside idle queues
+      // Each held flowlet sends a packet behind its held frame and then one more past the gap with every
+      // link open. Its mark is stale and the queue of module 3 on the same link is idle with a fresh
+      // mark, so the packet must stay. Link 0 is at its cap for its own packet, since it is otherwise
+      // the least-loaded link.
+      set_mask(1, 8'hFF);
+      for (int l = 0; l < 8; l++) begin
+        if (l == 2) continue;
+        send_now(behind[l], held_flow[l]);
+        expect_decision(behind[l], KIND_ENQUEUE, l);
+      end
+      wait_cycles(110);
+      write_reg(ADDR_CAP, 0);
+      send_now(next_packet[0], held_flow[0]);
+      expect_decision(next_packet[0], KIND_CAP, 0);
+      write_reg(ADDR_CAP, 512);
+      for (int l = 1; l < 8; l++) begin
+        if (l == 2) continue;
+        send_now(next_packet[l], held_flow[l]);
+        expect_decision(next_packet[l], KIND_ENQUEUE, l);
+        wait_output(next_packet[l]);
+        if (output_link_of[next_packet[l]] != l) begin
+          fail($sformatf("stale mark beside an idle queue: packet %0d of a held flowlet left on link %0d, not %0d",
+                         next_packet[l], output_link_of[next_packet[l]], l));
+        end
+      end
+      for (int l = 0; l < 8; l++) begin
+        mac_exit_enable[l] = 1;
+      end
+      wait_drained();
+    endtask
+
     // ORDER AT LINK EXIT
     static task run_order();
       int flow_ids [32];
@@ -926,6 +1203,204 @@
       write_reg(ADDR_CAP + 4, 512);
       write_reg(ADDR_HIGH_MARK + 4, 256);
       check_all_left();
+
+      window_wrap();
+    endtask
+
+    // Take back the offered descriptors that the block has not accepted. Called while in_ready is low,
+    // so the one on in_data is not taken at the next edge either.
+    static task withdraw_offers();
+      foreach (send_queue[i]) begin
+        handle_pending.delete(int'(send_queue[i].data[143:128]));
+      end
+      send_queue.delete();
+      if (presenting) begin
+        if (in_ready !== 1'b0) begin
+          fail("scenario: offers withdrawn while in_ready was high");
+        end
+        handle_pending.delete(int'(current.data[143:128]));
+        presenting = 0;
+      end
+    endtask
+
+    // After decisions that the model did not take exactly, its enqueue counts and drain marks can differ
+    // from the block's. Once everything has left and every deferred drain is counted, each queue of the
+    // block has E = D with its mark reached, so the model's queues are set so before exact decisions.
+    static function void settle_model_queues();
+      for (int q = 0; q < queues_per_link * 8; q++) begin
+        if (model.sent[q] != 0 || model.deferred[q] != 0) begin
+          fail($sformatf("scenario: queue %0d still has %0d sends and %0d deferred drains", q, model.sent[q],
+                         model.deferred[q]));
+        end
+        model.enqueue_seq[q] = model.departure_seq[q];
+        model.mark_seq[q] = model.departure_seq[q];
+      end
+    endfunction
+
+    // SEQUENCE WINDOW OF A QUEUE WITH DEFERRED DRAINS
+    // Link 2's MAC keeps the 64 frames of flowlet F. A full store of module 0 behind them drains as
+    // deferred drains, so queue (2, 0) closes. Had it taken the 2,001 descriptors that follow, with F's
+    // packet P among them, E - D would pass 4,096, P would read as departed and F's next packet N would
+    // move to link 6 ahead of P.
+    static task window_wrap();
+      int flow_f;
+      int others [32];
+      int flow_new [2];
+      int p;
+      int n;
+      int h;
+      int held;
+      int queue;
+      longint base;
+      longint low_since;
+      longint start;
+      longint t;
+      int counter_addr [4];
+      logic [31:0] counter_start [4];
+      longint model_start [4];
+      longint model_change [4];
+      logic [31:0] value;
+      all_macs(1, 30);
+      write_reg(ADDR_TICK_DIV, 1);
+      write_reg(ADDR_GAP_THRESHOLD, 20);
+      write_reg(ADDR_CAP + 2, 4095);
+      write_reg(ADDR_HIGH_MARK + 2, 4095);
+      set_mask(0, 8'h04);
+      wait_cycles(20);
+      settle_model_queues();
+
+      // the counters that this case moves, compared with the model by their change
+      counter_addr = '{ADDR_ENQ_COUNT + 2, ADDR_ENQ_COUNT + 6, ADDR_DISCARD_COUNT + 2, ADDR_UNREACH_COUNT};
+      model_start = '{model.enq_count[2], model.enq_count[6], model.discard_count[2], model.unreach_count};
+      foreach (counter_addr[i]) begin
+        read_reg(counter_addr[i], counter_start[i]);
+      end
+      queue = model.queue_of(2, 0);
+      flow_f = fresh_flow(0);
+      for (int f = 0; f < 32; f++) begin
+        others[f] = fresh_flow(0);
+      end
+      exact_mode = 1;
+
+      // F fills link 2's credit window, and its frames stay in the MAC
+      mac_exit_enable[2] = 0;
+      base = sent_since_reset[2];
+      for (int i = 0; i < 64; i++) begin
+        void'(offer(flow_f, random_length()));
+      end
+      wait_offered();
+      wait_sends(2, base + 64);
+
+      // the store fills behind it until in_ready stays low, with decisions left inexact as they drain later
+      exact_mode = 0;
+      for (int i = 0; i < 2200; i++) begin
+        void'(offer(others[i % 32], random_length()));
+      end
+      low_since = 0;
+      start = cycle;
+      while (low_since == 0 || cycle - low_since < 100) begin
+        @(posedge clk);
+        #(period_ns * 0.2);
+        if (in_ready === 1'b0) begin
+          if (low_since == 0) low_since = cycle;
+        end else begin
+          low_since = 0;
+        end
+        if (cycle - start > 10000) begin
+          fail("scenario: in_ready never stayed low while the store filled behind link 2");
+          break;
+        end
+      end
+      withdraw_offers();
+      held = live.size();
+      check_reg(ADDR_OCCUPANCY + 2, held, "OCCUPANCY[2] with the store full behind the held window");
+
+      // every held descriptor drains behind the 64 sends, so its drain is deferred
+      write_reg(ADDR_LINK_DOWN, 8'h04);
+      start = cycle;
+      while (live.size() != 0 && cycle - start < 20000) begin
+        @(posedge clk);
+      end
+      write_reg(ADDR_LINK_DOWN, 0);
+      $display("window wrap: %0d held behind link 2's window, %0d deferred drains of queue (2, 0)", held,
+               model.deferred[queue]);
+      if (held < 2040 || model.deferred[queue] != held || model.sent[queue] != 64) begin
+        fail($sformatf("scenario: %0d held, %0d deferred drains and %0d sends of queue (2, 0), planned 2,040 or more and 64",
+                       held, model.deferred[queue], model.sent[queue]));
+      end
+      exact_mode = 1;
+
+      // the closed queue is left out of the least-loaded choice of module 0 only
+      set_mask(0, 8'h44);
+      set_mask(1, 8'h44);
+      wait_cycles(16);
+      flow_new[0] = fresh_flow(0);
+      flow_new[1] = fresh_flow(1);
+      send_now(h, flow_new[0]);
+      expect_decision(h, KIND_ENQUEUE, 6);
+      wait_cycles(4);
+      send_now(h, flow_new[1]);
+      expect_decision(h, KIND_ENQUEUE, 2);
+      set_mask(0, 8'h04);
+      set_mask(1, 8'hFF);
+      wait_cycles(16);
+
+      // 1,000 descriptors, F's packet P, 1,000 more: a closed queue takes none of them
+      t = cycle + 5;
+      for (int i = 0; i < 1000; i++) begin
+        void'(offer(others[i % 32], random_length(), t + i));
+      end
+      p = offer(flow_f, random_length(), t + 1000);
+      for (int i = 0; i < 1000; i++) begin
+        void'(offer(others[i % 32], random_length(), t + 1001 + i));
+      end
+      wait_offered();
+      expect_decision(p, KIND_CAP, 2);
+
+      // N past the gap, with link 6 reaching module 0 again
+      set_mask(0, 8'h44);
+      wait_cycles(16);
+      send_now(n, flow_f);
+      expect_decision(n, KIND_CAP, 2);
+      wait_output(n);
+      if (!output_cycle_of.exists(p) || output_cycle_of[p] > output_cycle_of[n]) begin
+        fail($sformatf("window wrap: flowlet F's packet N left on link %0d at cycle %0d, before its packet P", output_link_of[n],
+                       output_cycle_of[n]));
+      end
+      set_mask(0, 8'h04);
+      wait_cycles(16);
+
+      // the queue opens once its deferred drains fall below 1,792, counted one a cycle after the returns
+      mac_exit_enable[2] = 1;
+      start = cycle;
+      while ((model.sent[queue] != 0 || model.deferred[queue] > 1792 + 12) && cycle - start < 20000) begin
+        @(posedge clk);
+        #0.1;
+      end
+      send_now(h, others[0]);
+      expect_decision(h, KIND_CAP, 2);
+      while (model.deferred[queue] > 1792 - 8 && cycle - start < 20000) begin
+        @(posedge clk);
+        #0.1;
+      end
+      send_now(h, others[1]);
+      expect_decision(h, KIND_ENQUEUE, 2);
+      wait_drained();
+      set_mask(0, 8'hFF);
+      write_reg(ADDR_CAP + 2, 512);
+      write_reg(ADDR_HIGH_MARK + 2, 256);
+      check_all_left();
+      model_change = '{model.enq_count[2] - model_start[0], model.enq_count[6] - model_start[1],
+                       model.discard_count[2] - model_start[2], model.unreach_count - model_start[3]};
+      foreach (counter_addr[i]) begin
+        read_reg(counter_addr[i], value);
+        if (value - counter_start[i] != model_change[i][31:0]) begin
+          fail($sformatf("register 0x%03h counted %0d in the window-wrap case, the model %0d", counter_addr[i],
+                         value - counter_start[i], model_change[i]));
+        end
+      end
+      check_credits(64);
+      exact_mode = 0;
     endtask
 
     // STALLED LINK, LINK_DOWN, DISCARDS
@@ -2353,6 +2828,186 @@
       wait_drained();
       check_all_left();
       check_counters_quiet();
+
+      access_sweep_across_reset();
+    endtask
+
+    // ACCESS ACROSS rst_n
+    // A read or write of GAP_THRESHOLD, raised 1 ns after a reg_clk edge, with rst_n falling at a given
+    // time after the request and held for 60 clk cycles, long enough for the acknowledge of an access
+    // performed before it to come during it. Returns the edge at which reg_ack rose and the word
+    // acknowledged. The bench's monitor checks that reg_rdata holds while reg_ack is 1.
+    static task access_across_reset(input bit write, input real offset_ns, output realtime ack_edge,
+                                    output realtime fell, output realtime released, output logic [31:0] word);
+      realtime raised;
+      int waited;
+      @(posedge reg_clk);
+      #1.0;
+      if (reg_ack !== 1'b0) begin
+        fail("scenario: reg_ack high before the access across rst_n");
+      end
+      reg_idle = 0;
+      reg_req = 1;
+      reg_write = write;
+      reg_addr = ADDR_GAP_THRESHOLD;
+      reg_wdata = 32'h1234;
+      raised = $realtime;
+      ack_edge = 0;
+      word = 32'h0;
+      fork
+        begin
+          #(offset_ns);
+          rst_n = 0;
+          in_core_reset = 1;
+          fell = $realtime;
+          clear_core_state();
+          repeat (60) @(posedge clk);
+          #(period_ns * 0.4);
+          rst_n = 1;
+          in_core_reset = 0;
+          released = $realtime;
+          @(posedge clk);
+          release_cycle = cycle;
+          for (int l = 0; l < 8; l++) begin
+            mac_startup_at[l] = cycle + 20;
+          end
+        end
+        begin
+          waited = 0;
+          do begin
+            @(posedge reg_clk);
+            #1.0;
+            waited++;
+          end while (reg_ack !== 1'b1 && waited < 400);
+          if (reg_ack !== 1'b1) begin
+            fail($sformatf("%s of GAP_THRESHOLD with rst_n %0.1f ns after its request: no reg_ack", write ? "write" : "read",
+                           offset_ns));
+          end else begin
+            ack_edge = $realtime - 1.0;
+            word = reg_rdata;
+          end
+          reg_req = 0;
+          while (reg_ack === 1'b1 && waited < 400) begin
+            @(posedge reg_clk);
+            #1.0;
+            waited++;
+          end
+          reg_write = 0;
+          reg_addr = 0;
+          reg_wdata = 0;
+          reg_idle = 1;
+        end
+      join
+    endtask
+
+    // Sweep of the fall of rst_n across a read of GAP_THRESHOLD = 0x1234, every nanosecond from the edge that
+    // samples the request to its undisturbed acknowledge, and across a write, every three. An acknowledge during rst_n, or
+    // sooner after its release than a read performed after the release can be acknowledged, belongs to
+    // an access performed before the reset or in its first two clk cycles. Such a read returns 0x1234, or
+    // the reset value when it can have been performed after the fall, and a write is not performed again.
+    // Any later acknowledge belongs to an access performed after the release, on the reset values.
+    static task access_sweep_across_reset();
+      realtime ack_edge;
+      realtime fell;
+      realtime released;
+      realtime undisturbed;
+      realtime earliest;                 // soonest acknowledge of a read performed after the release
+      logic [31:0] word;
+      logic [31:0] value;
+      logic [31:0] expected;
+      int acked_before;
+      int acked_during;
+      int acked_after;
+      int reset_word;
+      earliest = 10.0 + 2 * period_ns;
+
+      // the undisturbed read, from request to acknowledge
+      write_reg(ADDR_GAP_THRESHOLD, 32'h1234);
+      @(posedge reg_clk);
+      #1.0;
+      reg_idle = 0;
+      reg_req = 1;
+      reg_write = 0;
+      reg_addr = ADDR_GAP_THRESHOLD;
+      undisturbed = $realtime;
+      while (reg_ack !== 1'b1 && $realtime - undisturbed < 1000.0) begin
+        @(posedge reg_clk);
+        #1.0;
+      end
+      undisturbed = $realtime - 1.0 - undisturbed;
+      reg_req = 0;
+      while (reg_ack !== 1'b0) begin
+        @(posedge reg_clk);
+        #1.0;
+      end
+      reg_idle = 1;
+
+      acked_before = 0;
+      acked_during = 0;
+      acked_after = 0;
+      reset_word = 0;
+      for (real offset = 8.25; offset < undisturbed + 2.0; offset += 1.0) begin
+        write_reg(ADDR_GAP_THRESHOLD, 32'h1234);
+        access_across_reset(0, offset, ack_edge, fell, released, word);
+        if (ack_edge == 0) continue;
+        if (ack_edge < fell) begin
+          acked_before++;
+          if (word !== 32'h1234) begin
+            fail($sformatf("read of GAP_THRESHOLD acknowledged before rst_n fell returned %h, expected 00001234", word));
+          end
+        end else if (ack_edge < released + earliest) begin
+          // A read performed after the fall is acknowledged one reg_clk period later at the soonest, and
+          // one performed in the first cycles of the reset no later than an undisturbed read takes.
+          acked_during++;
+          if (word === registers.reset_value(ADDR_GAP_THRESHOLD) && ack_edge - fell >= 10.0 &&
+              ack_edge - fell <= 3 * period_ns + undisturbed) begin
+            reset_word++;
+          end else if (word !== 32'h1234) begin
+            fail($sformatf("read of GAP_THRESHOLD acknowledged %0.1f ns into rst_n returned %h, expected the word before the reset, 00001234",
+                           ack_edge - fell, word));
+          end
+        end else begin
+          acked_after++;
+          expected = registers.reset_value(ADDR_GAP_THRESHOLD);
+          if (word !== expected) begin
+            fail($sformatf("read of GAP_THRESHOLD acknowledged %0.1f ns after rst_n rose returned %h, expected the reset value %h",
+                           ack_edge - released, word, expected));
+          end
+        end
+      end
+      $display("read across rst_n: undisturbed acknowledge %0.1f ns after the request", undisturbed);
+      $display("read across rst_n: %0d acknowledged before it fell, %0d during it (%0d with the reset value), %0d after its release",
+               acked_before, acked_during, reset_word, acked_after);
+      if (acked_during == reset_word || acked_after == 0) begin
+        fail("scenario: the sweep of rst_n did not cover both reads performed before it and after it");
+      end
+
+      acked_before = 0;
+      acked_during = 0;
+      acked_after = 0;
+      for (real offset = 8.25; offset < undisturbed + 2.0; offset += 3.0) begin
+        access_across_reset(1, offset, ack_edge, fell, released, word);
+        if (ack_edge == 0) continue;
+        if (word !== 32'h0) begin
+          fail($sformatf("reg_rdata %h during the acknowledge of a write across rst_n", word));
+        end
+        read_reg(ADDR_GAP_THRESHOLD, value);
+        if (ack_edge < released + earliest) begin
+          if (ack_edge < fell) acked_before++;
+          else acked_during++;
+          expected = registers.reset_value(ADDR_GAP_THRESHOLD);
+        end else begin
+          acked_after++;
+          expected = 32'h1234;
+        end
+        if (value !== expected) begin
+          fail($sformatf("write of GAP_THRESHOLD acknowledged %0.1f ns after rst_n fell (%0.1f ns after it rose) left %h, expected %h",
+                         ack_edge - fell, ack_edge - released, value, expected));
+        end
+      end
+      $display("write across rst_n: %0d acknowledged before it fell, %0d during it, %0d after its release", acked_before, acked_during,
+               acked_after);
+      wait_init();
     endtask
 
     // RANDOM TRAFFIC AND SETTINGS
