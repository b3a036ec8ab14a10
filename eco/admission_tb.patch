--- a/tb/queue_manager_checks.sv
+++ b/tb/queue_manager_checks.sv
@@ -1,13 +1,17 @@
+`default_nettype none
+
 // BANK CHOICE
 // The enqueue's bank against the rule, computed from the enq_engine's own inputs and the bank it used last
 module bank_choice_check (
-  input logic       clk,
-  input logic       core_reset,
-  input logic [7:0] available,
-  input logic [7:0] recycled,
-  input logic [7:0] read_bank,
-  input logic       enqueue_valid,
-  input logic [7:0] allocate
+  input wire logic       clk,
+  input wire logic       core_reset,
+  input wire logic [7:0] available,
+  input wire logic [7:0] recycled,
+  input wire logic [7:0] read_bank,
+  input wire logic       enqueue_valid,
+  input wire logic       lane,
+  input wire logic [7:0] written,       // banks whose descriptors are written
+  input wire logic [7:0] allocate
 );
 
   logic [2:0] last_used;
@@ -18,6 +22,9 @@
   // reference
   always_comb begin
     eligible = available & ~read_bank;
+    if (lane === 1'b1 && eligible == 8'd0) begin
+      eligible = available;
+    end
     preferred = (eligible & recycled) != 8'd0 ? eligible & recycled : eligible;
     expected = 8'd0;
     for (int step = 1; step <= 8; step++) begin
@@ -55,18 +62,40 @@
     end
   end
 
+  // lane flag against the bank writes
+  // A lane enqueue writes no bank and an enqueue of the input buffer writes its own
+  always @(posedge clk) begin
+    if (!core_reset) begin
+      assert ($isunknown(lane) == $isunknown(written))
+      else $error("bank choice: lane flag %b with bank writes %b, one of them undriven", lane, written);
+      if (!$isunknown(written)) begin
+        if (enqueue_valid && written == 8'd0) begin
+          assert (lane === 1'b1)
+          else $error("bank choice: enqueue to banks %b wrote no bank, lane flag %b", allocate, lane);
+        end
+        if (lane === 1'b1) begin
+          assert (enqueue_valid && written == 8'd0)
+          else $error("bank choice: lane enqueue to banks %b wrote banks %b", allocate, written);
+        end else if (enqueue_valid) begin
+          assert (written == allocate)
+          else $error("bank choice: enqueue of the input buffer to banks %b wrote banks %b", allocate, written);
+        end
+      end
+    end
+  end
+
 endmodule
 
 // RELEASE BUFFERS
 // Every release-buffer entry that leaves (move or spill) was written since the last core reset, so the entries'
 // reset value never reaches a prefetch or the RAM list.
 module release_buffer_check (
-  input logic            clk,
-  input logic            core_reset,
-  input logic [7:0]      release_here,
-  input logic [7:0]      leave,
-  input logic [7:0][2:0] read_pointer,
-  input logic [7:0][2:0] write_pointer
+  input wire logic            clk,
+  input wire logic            core_reset,
+  input wire logic [7:0]      release_here,
+  input wire logic [7:0]      leave,
+  input wire logic [7:0][2:0] read_pointer,
+  input wire logic [7:0][2:0] write_pointer
 );
 
   logic [7:0] written [8];
@@ -92,9 +121,93 @@
 
 endmodule
 
+// SLOT CLAIMS
+// Every accepted descriptor holds a prefetched free slot from its accepting edge until its enqueue or its
+// discard at C3: C0 to C3 from the pipeline valids, and the descriptors handed to the queue manager and
+// not yet enqueued (input buffer and lane) counted from the handover and the enqueues.
+module slot_claim_check (
+  input wire logic            clk,
+  input wire logic            core_reset,
+  input wire logic            port_valid,
+  input wire logic            stage_valid,
+  input wire logic            c2_valid,
+  input wire logic            enq_valid,
+  input wire logic            enq_discard,
+  input wire logic            enqueue_valid,
+  input wire logic [7:0][2:0] prefetch_count
+);
+
+  int waiting;
+  int claims;
+  int prefetched;
+  bit short;                            // reported, and the claims have not been covered since
+
+  // A shortage is reported once until the slots cover the claims again, to keep the log readable
+  always @(posedge clk) begin
+    if (core_reset) begin
+      waiting = 0;
+      short = 0;
+    end else begin
+      prefetched = 0;
+      for (int bank = 0; bank < 8; bank++) begin
+        prefetched += int'(prefetch_count[bank]);
+      end
+      claims = int'(port_valid) + int'(stage_valid) + int'(c2_valid) + int'(enq_valid) + waiting;
+      if (prefetched < claims) begin
+        if (!short) begin
+          $error("slot claims: %0d claims against %0d prefetched slots (C0 to C3 %b%b%b%b, %0d waiting to enqueue)",
+                 claims, prefetched, port_valid, stage_valid, c2_valid, enq_valid, waiting);
+        end
+        short = 1;
+      end else begin
+        short = 0;
+      end
+      waiting += int'(enq_valid && !enq_discard) - int'(enqueue_valid);
+    end
+  end
+
+endmodule
+
+// REFRESH SOURCE
+// A head refresh reads a slot that the last enqueue to take it wrote. A lane enqueue writes no bank, so
+// its slot must never be read.
+module refresh_source_check (
+  input wire logic        clk,
+  input wire logic        core_reset,
+  input wire logic        enqueue_valid,
+  input wire logic [10:0] enqueue_slot,
+  input wire logic [7:0]  written,
+  input wire logic        refresh_read,
+  input wire logic [10:0] read_slot
+);
+
+  bit stored [2048];
+
+  always @(posedge clk) begin
+    if (core_reset) begin
+      foreach (stored[slot]) begin
+        stored[slot] = 1'b0;
+      end
+    end else begin
+      if (refresh_read) begin
+        assert (stored[read_slot])
+        else $error("refresh source: head refresh reads slot %0d, which its enqueue did not write", read_slot);
+      end
+      if (enqueue_valid) begin
+        stored[enqueue_slot] = written[enqueue_slot[10:8]];
+      end
+    end
+  end
+
+endmodule
+
 // BINDS
 // The sign-off bench may not reach inside the design, so this file stays out of its file list and is compiled with
 // the bench separately.
+// The RTL before the lane has neither lane_valid nor bank_write, and this bind must build on it as well.
+// It is therefore made under the implicit-net default, and the check fails when only one of the two is
+// undriven, as after a misspelled name.
+`default_nettype wire
 bind enq_engine bank_choice_check u_bank_choice_check (
   .clk           (clk),
   .core_reset    (core_reset),
@@ -102,8 +215,11 @@
   .recycled      (recycled),
   .read_bank     (read_bank),
   .enqueue_valid (enqueue_valid),
+  .lane          (lane_valid),
+  .written       (bank_write),
   .allocate      (allocate)
 );
+`default_nettype none
 
 bind free_list release_buffer_check u_release_buffer_check (
   .clk           (clk),
@@ -119,3 +235,38 @@
   .write_pointer ({g_bank[7].defer_write, g_bank[6].defer_write, g_bank[5].defer_write, g_bank[4].defer_write,
                    g_bank[3].defer_write, g_bank[2].defer_write, g_bank[1].defer_write, g_bank[0].defer_write})
 );
+
+
+bind thirlmere_lag slot_claim_check u_slot_claim_check (
+  .clk            (clk),
+  .core_reset     (core_reset),
+  .port_valid     (port_valid),
+  .stage_valid    (u_flow_hash.stage_valid),
+  .c2_valid       (u_flowlet_decide.c2_valid),
+  .enq_valid      (enq_valid),
+  .enq_discard    (enq_discard),
+  .enqueue_valid  (u_queue_manager.enqueue_valid),
+  .prefetch_count ({u_queue_manager.u_free_list.g_bank[7].prefetch_count,
+                    u_queue_manager.u_free_list.g_bank[6].prefetch_count,
+                    u_queue_manager.u_free_list.g_bank[5].prefetch_count,
+                    u_queue_manager.u_free_list.g_bank[4].prefetch_count,
+                    u_queue_manager.u_free_list.g_bank[3].prefetch_count,
+                    u_queue_manager.u_free_list.g_bank[2].prefetch_count,
+                    u_queue_manager.u_free_list.g_bank[1].prefetch_count,
+                    u_queue_manager.u_free_list.g_bank[0].prefetch_count})
+);
+
+bind queue_manager refresh_source_check u_refresh_source_check (
+  .clk           (clk),
+  .core_reset    (core_reset),
+  .enqueue_valid (enqueue_valid),
+  .enqueue_slot  (enqueue_slot),
+  .written       ({g_memory[7].u_desc_bank.write_enable, g_memory[6].u_desc_bank.write_enable,
+                   g_memory[5].u_desc_bank.write_enable, g_memory[4].u_desc_bank.write_enable,
+                   g_memory[3].u_desc_bank.write_enable, g_memory[2].u_desc_bank.write_enable,
+                   g_memory[1].u_desc_bank.write_enable, g_memory[0].u_desc_bank.write_enable}),
+  .refresh_read  (u_deq_engine.refresh_read),
+  .read_slot     (u_deq_engine.read_slot)
+);
+
+`default_nettype wire
--- a/tb/thirlmere_lag_tb.sv
+++ b/tb/thirlmere_lag_tb.sv
@@ -106,6 +106,7 @@
     int epoch;
     logic [7:0] allowed;
     bit exact;
+    bit slot;                           // surely takes a store slot
     decision_t expected;
   } record_t;
   record_t live [int];
@@ -136,6 +137,14 @@
   longint settled_by_model;             // words of length 0 taken as drain or discard by the model's decision
   bit measure_latency;
 
+  // STORE ROOM
+  int occupancy_bound [8];              // descriptors held of nonzero length that the link may have enqueued
+  longint drain_bound [8];              // words of length 0 on the link for descriptors of nonzero length
+  logic [7:0] cap_pending;              // CAP words being written, not yet acknowledged
+  bit slot_check_due;                   // the previous edge accepted a descriptor that takes a slot
+  int slot_check_handle;
+  bit store_overrun;                    // reported, and the store has not had room since
+
   // Least cycles from acceptance to a word on deq_data as the bench sees it, one edge after the output
   // register. A discard of the decision is loaded at e5 (C3 hands it to the discard FIFO) and a pick at
   // e7 (the queue is loaded at e5 and seen by its scheduler in C5).
@@ -268,6 +277,12 @@
       pending_t item;
       int handle;
       handle = allocate_handle();
+
+      // A handle comes round again after 65,536 offers, so the times of its last use are dropped
+      accept_cycle_of.delete(handle);
+      output_cycle_of.delete(handle);
+      output_link_of.delete(handle);
+
       item.data = pack_input(flows[flow].key, handle[15:0], length[13:0], flows[flow].module_id, copy);
       item.earliest = earliest;
       item.flow = flow;
@@ -372,6 +387,29 @@
       return record.expected.kind == KIND_ENQUEUE && record.expected.link == link;
     endfunction
 
+    // Whether an accepted descriptor surely takes a store slot. An exact decision of the model settles it.
+    // Otherwise the model's cap, reach and closed queues can differ from the block's, so the descriptor
+    // counts only when its module reaches a link and none of those links can be at its cap or have
+    // 1,792 drains deferred. The bench's count of the store is then never above the block's.
+    static function bit takes_slot(record_t record);
+      if (record.length == 0) begin
+        return 0;
+      end
+      if (record.exact) begin
+        return record.expected.kind == KIND_ENQUEUE;
+      end
+      if (config_transition || record.allowed == 8'h00) begin
+        return 0;
+      end
+      for (int l = 0; l < 8; l++) begin
+        if (record.allowed[l] && (cap_pending[l] || occupancy_bound[l] >= model.cap[l] ||
+                                  drain_bound[l] >= CLOSED_DEFERRED)) begin
+          return 0;
+        end
+      end
+      return 1;
+    endfunction
+
     // ACCEPTANCE
     static function void accept(pending_t item);
       record_t record;
@@ -400,6 +438,15 @@
       end
       record.expected = model.decide(record.key, record.length, module_id, tick_now);
       record.exact = exact_mode && !config_transition;
+      record.slot = takes_slot(record);
+      if (record.slot) begin
+        model.take_slot();
+      end
+      if (record.length != 0) begin
+        for (int l = 0; l < 8; l++) begin
+          if (record.allowed[l]) occupancy_bound[l]++;
+        end
+      end
       decision_of[handle] = record.expected;
       accept_cycle_of[handle] = cycle;
       handle_pending.delete(handle);
@@ -436,6 +483,14 @@
       end
       record = live[handle];
       live.delete(handle);
+      if (record.slot) begin
+        model.free_slot();
+      end
+      if (record.length != 0) begin
+        for (int l = 0; l < 8; l++) begin
+          if (record.allowed[l]) occupancy_bound[l]--;
+        end
+      end
       output_cycle_of[handle] = cycle;
       output_link_of[handle] = link[2:0];
       if (module_id != record.module_id) begin
@@ -460,6 +515,7 @@
       // discard or drain
       if (length == 0) begin
         nonzero_discards[link]++;
+        drain_bound[link]++;
         if (record.exact) begin
           case (record.expected.kind)
             KIND_ENQUEUE: begin
@@ -703,7 +759,13 @@
         link_up_pending = link_down_shadow & ~masked[7:0];
         link_down_pending = masked[7:0] & ~link_down_shadow;
       end
+      if (addr >= ADDR_CAP && addr < ADDR_CAP + 8) begin
+        cap_pending[addr - ADDR_CAP] = 1;
+      end
       reg_access(1, addr, value, unused);
+      if (addr >= ADDR_CAP && addr < ADDR_CAP + 8) begin
+        cap_pending[addr - ADDR_CAP] = 0;
+      end
       if (addr == ADDR_STATUS) begin
         model.write_status(value);
       end
@@ -776,7 +838,11 @@
         end
         link_down_since[l] = 0;
         link_up_since[l] = -LINK_DOWN_SLACK - 1;
+        occupancy_bound[l] = 0;
+        drain_bound[l] = 0;
       end
+      slot_check_due = 0;
+      store_overrun = 0;
       for (int q = 0; q < 64; q++) begin
         last_out_order[q] = -1;
       end
@@ -996,6 +1062,7 @@
   always @(posedge clk) begin
     logic [7:0] pulses;
     bit accepted;
+    bit slot_taken;
     cycle++;
 
     // reset bookkeeping
@@ -1018,6 +1085,11 @@
       bench::accept(current);
       presenting = 0;
     end
+    // Read only after an acceptance: a read of a missing key adds it in some simulators
+    slot_taken = 0;
+    if (accepted) begin
+      slot_taken = live[int'(current.data[143:128])].slot;
+    end
 
     // in_ready after reset
     if (rst_n && !finished) begin
@@ -1055,6 +1127,24 @@
       reset_edges = 0;
     end
 
+    // store room
+    // A pick frees its slot at the edge that loads deq_data, and the bench sees the word an edge later.
+    // Each acceptance is therefore judged at the next edge, leaving out what that edge accepts. An overrun
+    // is reported once until the store has room again, so that it does not use up the error limit.
+    if (slot_check_due && model.store_held - slot_taken > SLOTS) begin
+      if (!store_overrun) begin
+        bench::fail($sformatf("store full: handle %0d accepted at cycle %0d with %0d descriptors stored or on their way",
+                              slot_check_handle, cycle - 1, model.store_held - slot_taken - 1));
+      end
+      store_overrun = 1;
+    end else if (!model.store_full()) begin
+      store_overrun = 0;
+    end
+    slot_check_due = slot_taken;
+    if (slot_taken) begin
+      slot_check_handle = int'(current.data[143:128]);
+    end
+
     // credit history for the credit check
     for (int l = 0; l < 8; l++) begin
       returns_history[l][cycle % 8] = returns_driven[l];
@@ -1195,6 +1285,7 @@
     reorder_count = 0;
     reg_idle = 1;
     reg_reset_edges = 0;
+    cap_pending = 8'h00;
     for (int m = 0; m < 8; m++) begin
       epoch_of_module[m] = 0;
     end
--- a/tb/thirlmere_lag_tests.svh
+++ b/tb/thirlmere_lag_tests.svh
@@ -324,6 +324,10 @@
 
       credit_wait_latency();
       discard_burst_latency();
+      full_store_latency();
+      fast_input_latency();
+      refresh_bank_latency();
+      lane_pressure_latency();
       set_all_masks(8'hFF);
       $display("FIGURE idle_latency_cycles %0d", latency_worst);
       if (latency_worst > 10) begin
@@ -490,6 +494,363 @@
       end
     endtask
 
+    // IDLE LINK BEHIND A FULL STORE
+    // The MACs of links 0 to 6 keep 64 frames each, and 2,049 descriptors of modules 0 to 6 behind them fill
+    // the store. One descriptor of module 7 follows, and the MACs are let go 2,000 cycles after the store
+    // filled. Both must wait at the port for the slots of picks.
+    static task full_store_latency();
+      int flows [8];
+      int h;
+      int latency;
+      longint base [7];
+      longint start;
+      longint full_cycle;
+      longint full_accepts;
+      for (int m = 0; m < 8; m++) begin
+        set_mask(m, 8'h01 << m);
+        flows[m] = fresh_flow(m);
+      end
+      for (int l = 0; l < 8; l++) begin
+        if (mac_startup_left[l] != 0) begin
+          fail($sformatf("scenario: MAC %0d still owes %0d start-up credits", l, mac_startup_left[l]));
+        end
+      end
+
+      // links 0 to 6 without credit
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
+
+      // one more than the store, then link 7
+      for (int i = 0; i < SLOTS + 1; i++) begin
+        void'(offer(flows[i % 7], random_length()));
+      end
+      h = offer(flows[7], random_length());
+      start = cycle;
+      while (!model.store_full() && cycle < start + 4 * SLOTS) begin
+        @(posedge clk);
+        #0.1;
+      end
+      if (!model.store_full()) begin
+        fail($sformatf("scenario: the store never filled, %0d descriptors held", model.store_held));
+      end
+      full_cycle = cycle;
+      full_accepts = accept_total;
+      wait_cycles(2000);
+      #0.1;
+      if (accept_total != full_accepts) begin
+        fail($sformatf("store full, links 0 to 6 holding their credits: %0d descriptors accepted after cycle %0d",
+                       accept_total - full_accepts, full_cycle));
+      end
+
+      for (int l = 0; l < 7; l++) begin
+        mac_exit_enable[l] = 1;
+      end
+      wait_output(h);
+      latency = int'(output_cycle_of[h] - 1 - accept_cycle_of[h]);
+      $display("link 7 idle, store full, links 0 to 6 holding their credits: latency %0d cycles, accepted %0d after release",
+               latency, accept_cycle_of[h] - full_cycle - 2000);
+      if (latency > latency_worst) latency_worst = latency;
+      if (latency > 10) begin
+        fail($sformatf("store full, links 0 to 6 holding their credits: link 7 latency %0d cycles, above 10", latency));
+      end
+      wait_drained();
+    endtask
+
+    // IDLE LINK WITH THE INPUT FASTER THAN THE LINKS
+    // Links 0 to 6 send one minimum frame in 12 cycles each while descriptors of modules 0 to 6 are offered
+    // in every cycle, so the store fills and in_ready falls at times. Link 7 takes one descriptor about every
+    // 150 cycles, once the one before it has left. A probe counts as taken with the store full when in_ready
+    // was low in the 20 cycles before its acceptance.
+    static task fast_input_latency();
+      int flows [8];
+      int probes [$];
+      int probe;
+      int next_module;
+      int latency;
+      int worst;
+      int full_probes;
+      bit counted;
+      longint low_cycle;
+      longint next_probe;
+      for (int m = 0; m < 8; m++) begin
+        set_mask(m, 8'h01 << m);
+        flows[m] = fresh_flow(m);
+      end
+      for (int l = 0; l < 7; l++) begin
+        mac_settings(l, 12, 30);
+      end
+      probe = -1;
+      counted = 1;
+      next_module = 0;
+      full_probes = 0;
+      low_cycle = -NEVER;
+      next_probe = cycle + 150;
+      for (int t = 0; t < 13000; t++) begin
+        @(posedge clk);
+        #0.1;
+        if (!counted && accept_cycle_of.exists(probe)) begin
+          counted = 1;
+          if (accept_cycle_of[probe] - low_cycle <= 20) full_probes++;
+        end
+        if (in_ready !== 1'b1) low_cycle = cycle;
+        if (cycle >= next_probe && counted && (probe < 0 || output_cycle_of.exists(probe))) begin
+          probe = offer(flows[7], random_length());
+          probes.push_back(probe);
+          counted = 0;
+          next_probe = cycle + 150;
+        end else if (send_queue.size() < 2) begin
+          void'(offer(flows[next_module], random_length()));
+          next_module = (next_module + 1) % 7;
+        end
+      end
+
+      // drain at full link speed
+      for (int l = 0; l < 7; l++) begin
+        mac_settings(l, 1, 30);
+      end
+      wait_drained(60000);
+      worst = 0;
+      foreach (probes[p]) begin
+        if (!output_cycle_of.exists(probes[p])) begin
+          fail($sformatf("probe handle %0d never left", probes[p]));
+          continue;
+        end
+        latency = int'(output_cycle_of[probes[p]] - 1 - accept_cycle_of[probes[p]]);
+        if (latency > 10) begin
+          $display("input faster than the links: probe %0d accepted at cycle %0d, latency %0d cycles", p,
+                   accept_cycle_of[probes[p]], latency);
+        end
+        if (latency > worst) worst = latency;
+      end
+      $display("input faster than the links: %0d link 7 probes, %0d with the store full, worst latency %0d cycles",
+               probes.size(), full_probes, worst);
+      if (full_probes < 20) begin
+        fail($sformatf("scenario: input faster than the links: only %0d link 7 probes taken with the store full",
+                       full_probes));
+      end
+      if (worst > latency_worst) latency_worst = worst;
+      if (worst > 10) begin
+        fail($sformatf("input faster than the links: link 7 latency %0d cycles, above 10", worst));
+      end
+    endtask
+
+    // Hold the credits of the links in the mask: each MAC takes 64 frames and keeps them
+    static task hold_credits(logic [7:0] links, int flows [8], output longint base [8]);
+      for (int l = 0; l < 8; l++) begin
+        base[l] = sent_since_reset[l];
+        if (links[l]) mac_exit_enable[l] = 0;
+      end
+      for (int i = 0; i < 64 * 8; i++) begin
+        if (links[i % 8]) void'(offer(flows[i % 8], random_length()));
+      end
+      wait_offered();
+      for (int l = 0; l < 8; l++) begin
+        if (links[l]) wait_sends(l, base[l] + 64);
+        base[l] = sent_since_reset[l];
+      end
+      wait_cycles(20);
+      if (live.size() != 0) begin
+        fail($sformatf("scenario: %0d descriptors still held before the store fill", live.size()));
+      end
+    endtask
+
+    // IDLE LINK WHILE EVERY FREE SLOT IS IN THE BANK BEING READ
+    // The store is filled from empty with no pick, so the enqueues take the banks in turn and every eighth
+    // descriptor lands in one bank. The first 8 descriptors of each of links 0 to 5 are such, and the rest of
+    // the store lies behind them and on link 6. Links 0 to 5 then get their credits together, so that each
+    // pick frees a slot of that bank and the refresh of its new head reads the same bank, while link 7 takes
+    // one descriptor.
+    static task refresh_bank_latency();
+      localparam int HEADS = 8;
+      localparam int REFRESH_WORD_DELAY = 2;   // accepting cycle to the word of the pick that refreshes at C4
+      int flows [8];
+      int heads [$];                           // links 0 to 5 in turn
+      int picked_at [longint];
+      int h;
+      int latency;
+      int shared_picks;
+      longint base [8];
+      longint outputs;
+      longint first_pick;
+      longint anchor;
+      for (int m = 0; m < 8; m++) begin
+        set_mask(m, 8'h01 << m);
+        flows[m] = fresh_flow(m);
+      end
+      hold_credits(8'h7F, flows, base);
+
+      // fill, no pick
+      outputs = out_total;
+      for (int i = 0; i < SLOTS; i++) begin
+        if (i < 8 * 6 * HEADS) begin
+          if (i % 8 == 0) begin
+            heads.push_back(offer(flows[(i / 8) % 6], 64));
+          end else begin
+            void'(offer(flows[6], 64));
+          end
+        end else begin
+          void'(offer(flows[i % 6], 64));
+        end
+      end
+      wait_offered();
+      wait_cycles(20);
+      if (live.size() != SLOTS || out_total != outputs) begin
+        fail($sformatf("scenario: free slots in the refresh bank: store fill gave %0d held and %0d words out",
+                       live.size(), out_total - outputs));
+      end
+
+      // link 7, and the credits of links 0 to 5
+      h = offer(flows[7], random_length());
+      for (int l = 0; l < 6; l++) begin
+        mac_exit_enable[l] = 1;
+      end
+      wait_output(h);
+      latency = int'(output_cycle_of[h] - 1 - accept_cycle_of[h]);
+      $display("link 7 idle, free slots only in the bank that back-to-back refreshes read: latency %0d cycles", latency);
+      if (latency > latency_worst) latency_worst = latency;
+      if (latency > 10) begin
+        fail($sformatf("free slots in the refresh bank: link 7 latency %0d cycles, above 10", latency));
+      end
+      mac_exit_enable[6] = 1;
+      wait_drained();
+
+      // Picks of a first descriptor but the last of each link, so that the new head lies in the same bank,
+      // over the cycles that the descriptor of link 7 spent in the queue manager. Head n is head n / 6 of its
+      // link. The heads are kept in one queue because an array of six queues, filled in the loop above, gave
+      // each link the heads of every link in the sign-off simulator.
+      first_pick = NEVER;
+      foreach (heads[n]) begin
+        if (!output_cycle_of.exists(heads[n])) continue;
+        if (output_cycle_of[heads[n]] < first_pick) first_pick = output_cycle_of[heads[n]];
+        if (n / 6 < HEADS - 1) picked_at[output_cycle_of[heads[n]]] = 1;
+      end
+      anchor = (accept_cycle_of[h] > first_pick) ? accept_cycle_of[h] : first_pick;
+      shared_picks = 0;
+      for (longint c = anchor; c < anchor + 8; c++) begin
+        if (picked_at.exists(c)) shared_picks++;
+      end
+      $display("free slots in the refresh bank: picks from the shared bank in %0d of the 8 cycles from cycle %0d", shared_picks,
+               anchor);
+
+      // A pick refreshes its new head 3 cycles later, and its word is seen a cycle after the pick. The word
+      // seen 2 cycles after link 7's accepting cycle therefore comes from the pick whose refresh meets the
+      // first cycle in which that descriptor can be enqueued. That pick is required, because it sets the
+      // descriptor's first enqueue chance against a read of the only bank with free slots. The rest of the
+      // window needs most of its picks.
+      if (!picked_at.exists(accept_cycle_of[h] + REFRESH_WORD_DELAY)) begin
+        fail($sformatf("scenario: free slots in the refresh bank: no pick from the shared bank seen in cycle %0d, as link 7 can first be enqueued (link 7 accepted at %0d)",
+                       accept_cycle_of[h] + REFRESH_WORD_DELAY, accept_cycle_of[h]));
+      end
+      if (shared_picks < 6) begin
+        fail($sformatf("scenario: free slots in the refresh bank: picks from the shared bank in only %0d of the 8 cycles from cycle %0d (first %0d, link 7 accepted at %0d)",
+                       shared_picks, anchor, first_pick, accept_cycle_of[h]));
+      end
+    endtask
+
+    // IDLE LINK BEHIND FIRST DESCRIPTORS WHILE THE FREE SLOTS COME FROM ONE RAM LIST
+    // The store is filled from empty with no pick. Every eighth descriptor of the first 320 goes to link 7
+    // and so to one bank, and the rest to links 0 to 6, which hold their credits. Once link 7 has sent its
+    // 40, the free slots are those of that one bank, 4 in its prefetch and the rest in its RAM list, which
+    // gives one every two cycles. Then 8 descriptors of link 6, the first descriptors of three empty queues
+    // of link 6 and one descriptor of link 7 are offered back to back. The slots come too slowly for them,
+    // so in_ready must fall before link 7's descriptor leaves.
+    static task lane_pressure_latency();
+      localparam int FREED = 40;
+      int flows [8];
+      int lane_flows [3];
+      int ahead [$];
+      int h;
+      int latency;
+      bit throttled;
+      longint base [8];
+      longint outputs;
+      longint start;
+      for (int m = 0; m < 8; m++) begin
+        set_mask(m, 8'h01 << m);
+        flows[m] = fresh_flow(m);
+      end
+      hold_credits(8'hFF, flows, base);
+
+      // fill, no pick
+      outputs = out_total;
+      for (int i = 0; i < SLOTS; i++) begin
+        if (i % 8 == 0 && i < 8 * FREED) begin
+          void'(offer(flows[7], 64));
+        end else begin
+          void'(offer(flows[i % 7], 64));
+        end
+      end
+      wait_offered();
+      wait_cycles(20);
+      if (live.size() != SLOTS || out_total != outputs) begin
+        fail($sformatf("scenario: first descriptors ahead in the lane: store fill gave %0d held and %0d words out",
+                       live.size(), out_total - outputs));
+      end
+
+      // link 7 frees its slots
+      mac_exit_enable[7] = 1;
+      wait_sends(7, base[7] + FREED);
+      wait_cycles(20);
+      set_mask(0, 8'h40);
+      set_mask(1, 8'h40);
+      set_mask(3, 8'h40);
+      wait_cycles(40);
+      lane_flows[0] = fresh_flow(0);
+      lane_flows[1] = fresh_flow(1);
+      lane_flows[2] = fresh_flow(3);
+
+      // back to back: queue 6 of link 6 busy, three empty queues of link 6, then link 7
+      start = cycle + 10;
+      for (int i = 0; i < 8; i++) begin
+        ahead.push_back(offer(flows[6], 64, start + i));
+      end
+      for (int i = 0; i < 3; i++) begin
+        ahead.push_back(offer(lane_flows[i], 64, start + 8 + i));
+      end
+      h = offer(flows[7], random_length(), start + 11);
+      throttled = 0;
+      while (!output_cycle_of.exists(h) && cycle < start + 1000) begin
+        @(posedge clk);
+        #0.1;
+        if (in_ready !== 1'b1 && accept_cycle_of.exists(ahead[0])) throttled = 1;
+      end
+      wait_output(h);
+      latency = int'(output_cycle_of[h] - 1 - accept_cycle_of[h]);
+      $display("link 7 idle behind first descriptors of three empty queues, free slots in one RAM list: latency %0d cycles",
+               latency);
+      if (latency > latency_worst) latency_worst = latency;
+      if (latency > 10) begin
+        fail($sformatf("first descriptors ahead in the lane: link 7 latency %0d cycles, above 10", latency));
+      end
+      if (!throttled || live.size() != SLOTS - FREED + ahead.size()) begin
+        fail($sformatf("scenario: first descriptors ahead in the lane: in_ready low %0d, %0d held after link 7 left",
+                       throttled, live.size()));
+      end
+      for (int l = 0; l < 7; l++) begin
+        if (sent_since_reset[l] != base[l]) begin
+          fail($sformatf("scenario: first descriptors ahead in the lane: link %0d sent before link 7's descriptor", l));
+        end
+      end
+
+      set_mask(0, 8'h01);
+      set_mask(1, 8'h02);
+      set_mask(3, 8'h08);
+      for (int l = 0; l < 8; l++) begin
+        mac_exit_enable[l] = 1;
+      end
+      wait_drained();
+    endtask
+
     // FLOWLET RULES, EXACT AGAINST THE MODEL
     static task run_flowlet();
       int h;
