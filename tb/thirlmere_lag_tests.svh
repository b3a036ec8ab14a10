    // COMMON STEPS
    static task wait_init();
      longint start;
      start = cycle;
      while (!(init_seen && in_ready === 1'b1)) begin
        @(posedge clk);
        if (cycle - start > 2000) begin
          fail("in_ready never rose after reset");
          return;
        end
      end
    endtask

    static task set_mask(int module_id, logic [7:0] mask);
      write_reg(ADDR_MODULE_MASK + module_id, {24'h0, mask});
    endtask

    static task set_all_masks(logic [7:0] mask);
      for (int m = 0; m < 8; m++) begin
        set_mask(m, mask);
      end
    endtask

    static function bit fold_used(int module_id, logic [7:0] fold);
      foreach (flows[f]) begin
        if (flows[f].module_id == module_id && fold8(flows[f].key) == fold) return 1;
      end
      return 0;
    endfunction

    // A key whose index in the module has not been used by the given flows
    static function logic [127:0] fresh_key(int module_id);
      logic [127:0] key;
      do begin
        key = random.key();
      end while (fold_used(module_id, fold8(key)));
      return key;
    endfunction

    static function int fresh_flow(int module_id);
      return add_flow(fresh_key(module_id), module_id);
    endfunction

    // One descriptor at an exact cycle, with the block otherwise idle at its input
    static task send_at(output int handle, input int flow, input longint at_cycle, input int length = 0);
      if (length == 0) begin
        length = random_length();
      end
      if (at_cycle <= cycle + 1) begin
        fail($sformatf("scenario: cycle %0d is already past", at_cycle));
      end
      handle = offer(flow, length, at_cycle);
      wait_accepted(handle);
      if (accept_cycle_of[handle] != at_cycle) begin
        fail($sformatf("scenario: handle %0d accepted at cycle %0d, planned %0d", handle, accept_cycle_of[handle], at_cycle));
      end
    endtask

    static task wait_sends(int link, longint count);
      longint start;
      start = cycle;
      while (sent_since_reset[link] < count) begin
        @(posedge clk);
        if (cycle - start > 20000) begin
          fail($sformatf("link %0d: %0d sends, waited for %0d", link, sent_since_reset[link], count));
          return;
        end
      end
    endtask

    static task send_now(output int handle, input int flow);
      send_at(handle, flow, cycle + 3);
    endtask

    static task send_zero_at(output int handle, input int flow, input longint at_cycle);
      handle = offer(flow, 0, at_cycle);
      wait_accepted(handle);
      if (accept_cycle_of[handle] != at_cycle) begin
        fail($sformatf("scenario: handle %0d accepted at cycle %0d, planned %0d", handle, accept_cycle_of[handle], at_cycle));
      end
    endtask


    // Fill the store with every MAC holding its frames; returns the number held when in_ready stays low
    static task fill_store(output int held);
      int flow_ids [64];
      longint stall_start;
      longint base_sends;
      for (int l = 0; l < 8; l++) begin
        write_reg(ADDR_CAP + l, 2047);
        write_reg(ADDR_HIGH_MARK + l, 4095);
        mac_exit_enable[l] = 0;
      end
      wait_cycles(20);
      for (int f = 0; f < 64; f++) begin
        flow_ids[f] = fresh_flow(f % 8);
      end
      for (int i = 0; i < 512 + 2048 + 64; i++) begin
        void'(offer(flow_ids[i % 64], random_length()));
      end
      stall_start = 0;
      held = 0;
      for (int t = 0; t < 20000; t++) begin
        @(posedge clk);
        if (in_ready === 1'b0) begin
          if (stall_start == 0) stall_start = cycle;
          if (cycle - stall_start >= 200) break;
        end else begin
          stall_start = 0;
        end
      end
      base_sends = 0;
      for (int l = 0; l < 8; l++) begin
        base_sends += mac_frames[l].size();
      end
      held = live.size();
      $display("store fill: %0d held in the store, %0d in the MACs, %0d still offered", held, base_sends, send_queue.size());
      if (in_ready !== 1'b0) begin
        fail($sformatf("in_ready did not fall with %0d descriptors held and the MACs full", held));
      end
      if (held < 2040) begin
        fail($sformatf("in_ready fell with only %0d descriptors in the store (2,048 slots)", held));
      end
      // occupancy registers sum to what is held
      begin
        logic [31:0] value;
        longint total;
        total = 0;
        for (int l = 0; l < 8; l++) begin
          read_reg(ADDR_OCCUPANCY + l, value);
          total += value;
          check_reg(ADDR_CREDIT + l, 64 - mac_frames[l].size(), $sformatf("CREDIT[%0d] with the MAC holding its frames", l));
        end
        if (total != held) begin
          fail($sformatf("OCCUPANCY registers sum to %0d, %0d descriptors held", total, held));
        end
      end
      for (int l = 0; l < 8; l++) begin
        mac_exit_enable[l] = 1;
      end
      wait_drained(100000);
      check_all_left();
      for (int l = 0; l < 8; l++) begin
        write_reg(ADDR_CAP + l, 512);
        write_reg(ADDR_HIGH_MARK + l, 256);
      end
    endtask

    // Packets a lone queue of equal lengths still sends at its turn after a given number of sends
    static function int lone_queue_burst(int length, int quantum, int sends);
      int deficit;
      int sent;
      deficit = (quantum > length) ? quantum : length;
      sent = 0;
      forever begin
        if (deficit >= length) begin
          if (sent == sends) break;
          deficit -= length;
          sent++;
        end else begin
          deficit = (deficit + quantum > length) ? deficit + quantum : length;
        end
      end
      return deficit / length;
    endfunction

    // WORKLOAD
    static task run_workload();
      int flow_ids [64];
      longint window;
      longint accept_start;
      longint send_start;
      longint accept_count;
      longint send_count;
      longint window_start;
      int enq_rate;
      int deq_rate;
      watchdog_limit = 60000;
      all_macs(1, 40);
      for (int l = 0; l < 8; l++) begin
        mac_startup_at[l] = 64'd1 << 40;
      end
      wait_init();
      // module m reaches links m and m+1, so every queue is fed at most 1/8 per cycle, below one pick every six
      for (int m = 0; m < 8; m++) begin
        set_mask(m, (8'h01 << m) | (8'h01 << ((m + 1) % 8)));
      end
      for (int l = 0; l < 8; l++) begin
        mac_startup_at[l] = cycle + 500;
      end
      for (int f = 0; f < 64; f++) begin
        flow_ids[f] = fresh_flow(f % 8);
      end
      for (int i = 0; i < 16000; i++) begin
        int length;
        int copy;
        length = random_length();
        copy = random.range(0, 1);
        void'(offer(flow_ids[i % 64], length, 0, copy));
      end
      window = 12000;
      wait_cycles(2500);
      window_start = cycle;
      accept_start = accept_total;
      send_start = 0;
      for (int l = 0; l < 8; l++) send_start += sends[l];
      for (int k = 0; k < window / 1000; k++) begin
        longint before_accept;
        longint before_send;
        before_accept = accept_total;
        before_send = 0;
        for (int l = 0; l < 8; l++) before_send += sends[l];
        wait_cycles(1000);
        if ($test$plusargs("trace_rate")) begin
          longint held [8];
          for (int l = 0; l < 8; l++) held[l] = 0;
          foreach (live[h]) held[decision_of[h].link]++;
          $display("cycle %0d: %0d accepted, %0d sent in 1,000 cycles, %0d held, model links %p", cycle,
                   accept_total - before_accept, sends[0] + sends[1] + sends[2] + sends[3] + sends[4] + sends[5] +
                   sends[6] + sends[7] - before_send, live.size(), held);
        end
      end
      accept_count = accept_total - accept_start;
      send_count = -send_start;
      for (int l = 0; l < 8; l++) send_count += sends[l];
      enq_rate = int'(accept_count * 1000 / window);
      deq_rate = int'(send_count * 1000 / window);
      $display("FIGURE enq_per_kcycle %0d", enq_rate);
      $display("FIGURE deq_per_kcycle %0d", deq_rate);
      $display("FIGURE steady_start_ns %0d", longint'(real'(window_start) * period_ns));
      $display("FIGURE steady_end_ns %0d", longint'(real'(window_start + window) * period_ns));
      if (accept_count < window) begin
        fail($sformatf("sustained enqueue %0d per 1,000 cycles, below one per cycle", enq_rate));
      end
      if (send_count < window) begin
        fail($sformatf("sustained dequeue %0d per 1,000 cycles, below one per cycle", deq_rate));
      end
      wait_drained();
      check_all_left();
      check_counters_quiet();
      check_credits(64);
    endtask

    // LATENCY
    static task run_latency();
      int flow_ids [8];
      int busy [56];
      int handle;
      int idle_flow;
      int probes [$];
      watchdog_limit = 200000;
      all_macs(1, 30);
      wait_init();

      // each link alone
      for (int m = 0; m < 8; m++) begin
        set_mask(m, 8'h01 << m);
        flow_ids[m] = fresh_flow(m);
      end
      wait_cycles(100);
      measure_latency = 1;
      for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
        for (int m = 0; m < 8; m++) begin
          send_now(handle, flow_ids[m]);
          wait_output(handle);
          $display("idle latency link %0d: %0d cycles", m, latency_last);
          if (output_link_of[handle] != m) begin
            fail($sformatf("module %0d pinned to link %0d left on link %0d", m, m, output_link_of[handle]));
          end
          wait_cycles(20 + repeat_index);
        end
      end
      wait_drained();
      measure_latency = 0;

      // one link idle while the seven others carry a backlog, for every link
      for (int idle_link = 0; idle_link < 8; idle_link++) begin
        int link_worst;
        link_worst = 0;
        probes.delete();
        for (int m = 0; m < 8; m++) begin
          set_mask(m, (m == idle_link) ? (8'h01 << idle_link) : ~(8'h01 << idle_link));
        end
        for (int f = 0; f < 56; f++) begin
          busy[f] = fresh_flow((idle_link + 1 + f % 7) % 8);
        end
        idle_flow = fresh_flow(idle_link);
        for (int l = 0; l < 8; l++) begin
          mac_exit_enable[l] = (l == idle_link);
        end
        for (int i = 0; i < 7000; i++) begin
          if (i >= 1200 && i % 131 == 17) begin
            probes.push_back(offer(idle_flow, random_length()));
          end else begin
            void'(offer(busy[i % 56], random_length()));
          end
        end
        wait_cycles(900);
        for (int l = 0; l < 8; l++) begin
          mac_exit_enable[l] = 1;
        end
        wait_drained();
        foreach (probes[p]) begin
          int latency;
          if (!output_cycle_of.exists(probes[p])) begin
            fail($sformatf("probe handle %0d never left", probes[p]));
            continue;
          end
          latency = int'(output_cycle_of[probes[p]] - 1 - accept_cycle_of[probes[p]]);
          if (latency > 10) begin
            $display("busy-link probe %0d on link %0d: accepted at cycle %0d, latency %0d cycles", p, idle_link,
                     accept_cycle_of[probes[p]], latency);
          end
          if (latency > link_worst) link_worst = latency;
          if (output_link_of[probes[p]] != idle_link) begin
            fail($sformatf("probe handle %0d left on link %0d, not the idle link %0d", probes[p],
                           output_link_of[probes[p]], idle_link));
          end
        end
        $display("link %0d idle, the others backlogged: %0d probes, worst latency %0d cycles", idle_link, probes.size(),
                 link_worst);
        if (link_worst > latency_worst) latency_worst = link_worst;
      end
      set_all_masks(8'hFF);
      $display("FIGURE idle_latency_cycles %0d", latency_worst);
      if (latency_worst > 10) begin
        fail($sformatf("idle-link latency %0d cycles, above 10", latency_worst));
      end
      check_all_left();
      check_counters_quiet();
    endtask

    // FLOWLET RULES, EXACT AGAINST THE MODEL
    static task run_flowlet();
      int h;
      int a;
      int b;
      int c;
      int flow_f;
      int flow_g [4];
      int flow_shed;
      longint t;
      int base_flows [24];
      int plan_flow [$];
      bit seen_index [int];
      int other_flow;
      int module_id;
      watchdog_limit = 200000;
      all_macs(1, 10);
      // no start-up credits yet: every decision below is made with nothing leaving
      for (int l = 0; l < 8; l++) begin
        mac_return_enable[l] = 0;
      end
      exact_mode = 1;
      wait_init();

      // hash, index and placement with every link holding its descriptors
      for (int i = 0; i < 24; i++) begin
        module_id = random.range(0, 7);
        base_flows[i] = fresh_flow(module_id);
      end
      for (int i = 0; i < 24; i++) begin
        logic [127:0] twin;
        logic [127:0] key;
        int byte_index;
        int other_module;
        key = random.key();
        byte_index = random.range(0, 15);
        twin = key_with_fold(key, fold8(flows[base_flows[i]].key), byte_index);
        void'(add_flow(twin, flows[base_flows[i]].module_id));
        other_module = (flows[base_flows[i]].module_id + 1 + random.range(0, 6)) % 8;
        key = random.key();
        byte_index = random.range(0, 15);
        twin = key_with_fold(key, fold8(flows[base_flows[i]].key), byte_index);
        void'(add_flow(twin, other_module));
      end
      for (int i = 0; i < 160; i++) begin
        plan_flow.push_back(base_flows[0] + random.range(0, 71));
      end
      t = cycle + 10;
      foreach (plan_flow[i]) begin
        int index;
        int bursts;
        index = flow_index(flows[plan_flow[i]].key, flows[plan_flow[i]].module_id);
        // a decision that consults the least-loaded choice waits two cycles after the previous one
        t += seen_index.exists(index) ? 1 : 2;
        seen_index[index] = 1;
        bursts = 0;
        if (random.range(0, 3) == 0) begin
          bursts = random.range(1, 3);
        end
        void'(offer(plan_flow[i], random_length(), t));
        for (int k = 0; k < bursts; k++) begin
          t += 1;
          void'(offer(plan_flow[i], random_length(), t));
        end
      end
      wait_offered();
      wait_cycles(40);
      for (int l = 0; l < 8; l++) begin
        mac_return_enable[l] = 1;
        mac_startup_at[l] = cycle;
      end
      wait_drained();
      check_all_left();
      check_counters_quiet(1);
      check_credits(64);

      // gaps at the reset TICK_DIV of 900 with a threshold of one tick
      write_reg(ADDR_GAP_THRESHOLD, 1);
      flow_f = fresh_flow(0);
      set_mask(0, 8'h20);
      send_now(a, flow_f);
      expect_decision(a, KIND_ENQUEUE, 5);
      set_mask(0, 8'hFF);
      send_at(b, flow_f, accept_cycle_of[a] + 900);
      expect_decision(b, KIND_ENQUEUE, 5);
      send_at(c, flow_f, accept_cycle_of[b] + 1800);
      expect_decision(c, KIND_ENQUEUE, 0, 1);
      wait_drained();

      // gaps of threshold-1, threshold, threshold+1 ticks at TICK_DIV 4
      write_reg(ADDR_TICK_DIV, 4);
      write_reg(ADDR_GAP_THRESHOLD, 60);
      flow_f = fresh_flow(1);
      set_mask(1, 8'h40);
      send_now(a, flow_f);
      expect_decision(a, KIND_ENQUEUE, 6);
      set_mask(1, 8'hFF);
      send_at(b, flow_f, accept_cycle_of[a] + 4 * 59);
      expect_decision(b, KIND_ENQUEUE, 6);
      send_at(c, flow_f, accept_cycle_of[b] + 4 * 60);
      expect_decision(c, KIND_ENQUEUE, 6);
      send_at(h, flow_f, accept_cycle_of[c] + 4 * 61);
      expect_decision(h, KIND_ENQUEUE, 0, 1);
      wait_drained();

      // the same at one tick per cycle, TICK_DIV 0
      write_reg(ADDR_TICK_DIV, 0);
      write_reg(ADDR_GAP_THRESHOLD, 300);
      flow_f = fresh_flow(2);
      set_mask(2, 8'h08);
      send_now(a, flow_f);
      expect_decision(a, KIND_ENQUEUE, 3);
      set_mask(2, 8'hFF);
      send_at(b, flow_f, accept_cycle_of[a] + 299);
      expect_decision(b, KIND_ENQUEUE, 3);
      send_at(c, flow_f, accept_cycle_of[b] + 300);
      expect_decision(c, KIND_ENQUEUE, 3);
      send_at(h, flow_f, accept_cycle_of[c] + 301);
      expect_decision(h, KIND_ENQUEUE, 0, 1);
      wait_drained();

      // no move while the last packet waits in a MAC, even far past the threshold
      write_reg(ADDR_TICK_DIV, 1);
      flow_f = fresh_flow(3);
      set_mask(3, 8'h10);
      mac_exit_enable[4] = 0;
      send_now(a, flow_f);
      expect_decision(a, KIND_ENQUEUE, 4);
      set_mask(3, 8'hFF);
      send_at(b, flow_f, accept_cycle_of[a] + 1000);
      expect_decision(b, KIND_ENQUEUE, 4);
      mac_exit_enable[4] = 1;
      wait_drained();

      // bypass of the two previous decisions after a move
      flow_f = fresh_flow(4);
      set_mask(4, 8'h20);
      send_now(a, flow_f);
      set_mask(4, 8'hFF);
      wait_drained();
      t = cycle + 400;
      a = offer(flow_f, random_length(), t);
      b = offer(flow_f, random_length(), t + 1);
      c = offer(flow_f, random_length(), t + 2);
      h = offer(flow_f, random_length(), t + 3);
      wait_accepted(h);
      if (accept_cycle_of[h] != t + 3 || accept_cycle_of[a] != t) begin
        fail("scenario: bypass packets not taken back to back");
      end
      expect_decision(a, KIND_ENQUEUE, 0, 1);
      expect_decision(b, KIND_ENQUEUE, 0);
      expect_decision(c, KIND_ENQUEUE, 0);
      expect_decision(h, KIND_ENQUEUE, 0);
      wait_drained();

      // a zero-length descriptor between two packets of a flowlet neither bypasses nor updates the entry
      flow_f = fresh_flow(5);
      set_mask(5, 8'h10);
      send_now(a, flow_f);
      set_mask(5, 8'hFF);
      wait_drained();
      t = cycle + 400;
      a = offer(flow_f, random_length(), t);
      b = offer(flow_f, 0, t + 1);
      c = offer(flow_f, random_length(), t + 2);
      wait_accepted(c);
      if (accept_cycle_of[c] != t + 2 || accept_cycle_of[a] != t) begin
        fail("scenario: zero-length packets not taken back to back");
      end
      expect_decision(a, KIND_ENQUEUE, 0, 1);
      expect_decision(b, KIND_ZERO_LENGTH, 0);
      expect_decision(c, KIND_ENQUEUE, 0);
      wait_drained();
      set_mask(5, 8'h10);
      send_now(a, flow_f);
      expect_decision(a, KIND_ENQUEUE, 4, 0, 1);
      set_mask(5, 8'hFF);
      b = offer(flow_f, 0, accept_cycle_of[a] + 200);
      c = offer(flow_f, random_length(), accept_cycle_of[a] + 400);
      wait_accepted(c);
      if (accept_cycle_of[c] != accept_cycle_of[a] + 400) begin
        fail("scenario: packet after the zero-length one taken late");
      end
      expect_decision(c, KIND_ENQUEUE, 0, 1);
      wait_drained();

      // shedding above the high mark, strict
      write_reg(ADDR_GAP_THRESHOLD, 60000);
      flow_f = fresh_flow(2);
      flow_shed = fresh_flow(7);
      for (int m = 2; m <= 7; m++) begin
        set_mask(m, 8'h02);
      end
      for (int g = 0; g < 4; g++) begin
        flow_g[g] = fresh_flow(3 + g);
      end
      send_now(a, flow_f);
      send_now(b, flow_shed);
      expect_decision(a, KIND_ENQUEUE, 1);
      expect_decision(b, KIND_ENQUEUE, 1);
      wait_drained();
      set_mask(2, 8'hFF);
      set_mask(7, 8'hFF);
      write_reg(ADDR_HIGH_MARK + 1, 5);
      mac_exit_enable[1] = 0;
      begin
        longint base;
        base = sent_since_reset[1];
        for (int i = 0; i < 69; i++) begin
          void'(offer(flow_g[i % 4], random_length()));
        end
        wait_offered();
        while (sent_since_reset[1] < base + 64) @(posedge clk);
        wait_cycles(30);
      end
      check_reg(ADDR_OCCUPANCY + 1, 5, "OCCUPANCY[1] with five held");
      check_reg(ADDR_CREDIT + 1, 0, "CREDIT[1] with the window full");
      send_now(a, flow_f);
      expect_decision(a, KIND_ENQUEUE, 1);
      send_now(b, flow_shed);
      expect_decision(b, KIND_ENQUEUE, 0, 1);
      send_now(c, flow_f);
      expect_decision(c, KIND_ENQUEUE, 1);

      // cap: the flowlet's own link at its cap discards, a new flowlet of a module with no other link is unreachable
      write_reg(ADDR_CAP + 1, 7);
      send_now(a, flow_f);
      expect_decision(a, KIND_CAP, 1);
      other_flow = fresh_flow(3);
      send_now(b, other_flow);
      expect_decision(b, KIND_UNREACHABLE, 0);
      send_now(c, flow_g[1]);
      expect_decision(c, KIND_CAP, 1);
      other_flow = fresh_flow(2);
      send_now(h, other_flow);
      expect_decision(h, KIND_ENQUEUE, 0);
      write_reg(ADDR_CAP + 1, 512);
      mac_exit_enable[1] = 1;
      wait_drained();
      for (int m = 2; m <= 7; m++) begin
        set_mask(m, 8'hFF);
      end
      write_reg(ADDR_HIGH_MARK + 1, 256);

      // unreachable module, discards leave the table untouched, forced moves by mask and by LINK_DOWN
      flow_f = fresh_flow(6);
      set_mask(6, 8'h04);
      send_now(a, flow_f);
      expect_decision(a, KIND_ENQUEUE, 2);
      wait_drained();
      set_mask(6, 8'h00);
      send_now(a, flow_f);
      expect_decision(a, KIND_UNREACHABLE, 0);
      other_flow = fresh_flow(6);
      send_now(b, other_flow);
      expect_decision(b, KIND_UNREACHABLE, 0);
      set_mask(6, 8'h0C);
      send_now(a, flow_f);
      expect_decision(a, KIND_ENQUEUE, 2);
      wait_drained();
      set_mask(6, 8'h08);
      send_now(a, flow_f);
      expect_decision(a, KIND_ENQUEUE, 3, 0, 1);
      wait_drained();
      write_reg(ADDR_LINK_DOWN, 8'h08);
      send_now(a, flow_f);
      expect_decision(a, KIND_UNREACHABLE, 0);
      set_mask(6, 8'hFF);
      send_now(a, flow_f);
      expect_decision(a, KIND_ENQUEUE, 0, 0, 1);
      write_reg(ADDR_LINK_DOWN, 0);
      wait_drained();

      // every flowlet RAM and both halves of its words
      // The held packet gets an odd sequence and its predecessor has departed, so an entry read back with
      // a wrong sequence, link or valid bit sends the next packet elsewhere, mostly to link 0.
      write_reg(ADDR_TICK_DIV, 1);
      write_reg(ADDR_GAP_THRESHOLD, 600);
      for (int m = 0; m < 8; m++) begin
        for (int half = 0; half < 2; half++) begin
          logic [127:0] key;
          int link;
          int queue;
          link = 1 + (m + half) % 7;
          do begin
            key = fresh_key(m);
          end while (int'(fold8(key) % 2) != half);
          flow_f = add_flow(key, m);
          set_mask(m, 8'h01 << link);
          send_now(a, flow_f);
          expect_decision(a, KIND_ENQUEUE, link);
          set_mask(m, 8'hFF);
          queue = model.queue_of(link, m);
          if (model.enqueue_seq[queue][0] == 1'b0) begin
            send_now(b, flow_f);
            expect_decision(b, KIND_ENQUEUE, link);
          end
          wait_drained();
          mac_exit_enable[link] = 0;
          send_now(b, flow_f);
          expect_decision(b, KIND_ENQUEUE, link);
          if (decision_of[b].seq[0] != 1'b1) begin
            fail("scenario: the held packet has an even sequence");
          end
          send_at(c, flow_f, accept_cycle_of[b] + 640);
          expect_decision(c, KIND_ENQUEUE, link);
          mac_exit_enable[link] = 1;
          expect_link(c, link);
          wait_drained();
        end
      end

      // a write to one half of a word leaves the other half alone, in every flowlet RAM
      // Flowlet A holds a packet in its stopped MAC, so its next packet must stay on its link. Flowlet B, in
      // the other half of the same word, is written in between with a link that differs in all three bits.
      for (int m = 0; m < 8; m++) begin
        for (int half = 0; half < 2; half++) begin
          logic [127:0] key;
          int flow_a;
          int flow_b;
          int link_a;
          int link_b;
          link_a = 1 + (m + 3 * half) % 6;
          link_b = 7 - link_a;
          do begin
            key = fresh_key(m);
          end while (int'(fold8(key) % 2) != half || fold_used(m, fold8(key) ^ 8'h01));
          flow_a = add_flow(key, m);
          key = random.key();
          flow_b = add_flow(key_with_fold(key, fold8(flows[flow_a].key) ^ 8'h01, 0), m);
          mac_exit_enable[link_a] = 0;
          set_mask(m, 8'h01 << link_a);
          send_now(a, flow_a);
          expect_decision(a, KIND_ENQUEUE, link_a);
          set_mask(m, 8'h01 << link_b);
          send_now(b, flow_b);
          expect_decision(b, KIND_ENQUEUE, link_b);
          set_mask(m, 8'hFF);
          send_now(c, flow_a);
          expect_decision(c, KIND_ENQUEUE, link_a);
          expect_link(c, link_a);
          mac_exit_enable[link_a] = 1;
          wait_drained();
        end
      end

      check_all_left();
      check_counters_quiet(1);
      check_credits(64);

      // drains behind an earlier send of their queue
      // A0 waits in the MAC while B0 and B1 of its queue drain. A1, past the threshold, must still see A0
      // outstanding and stay on link 0. Drains counted at once would make A0 read as departed.
      write_reg(ADDR_GAP_THRESHOLD, 200);
      begin
        int flow_a;
        int flow_b;
        int flow_c;
        int flow_d;
        int a0;
        int a1;
        int b0;
        int b1;
        int d0;
        longint base;
        longint t;
        flow_a = fresh_flow(1);
        flow_b = fresh_flow(1);
        flow_c = fresh_flow(2);
        flow_d = fresh_flow(3);
        for (int m = 1; m <= 3; m++) begin
          set_mask(m, 8'h01);
        end
        mac_exit_enable[0] = 0;
        base = sent_since_reset[0];
        send_now(a0, flow_a);
        for (int i = 0; i < 63; i++) begin
          void'(offer(flow_c, random_length()));
        end
        wait_offered();
        wait_sends(0, base + 64);
        exact_mode = 0;
        send_now(b0, flow_b);
        send_now(b1, flow_b);
        exact_mode = 1;
        wait_cycles(30);
        check_reg(ADDR_OCCUPANCY + 0, 2, "OCCUPANCY[0] with B0 and B1 queued");
        write_reg(ADDR_LINK_DOWN, 8'h01);
        wait_output(b0);
        wait_output(b1);
        if (sent_since_reset[0] != base + 64) begin
          fail("B0 and B1 were sent on link 0 while it was down");
        end
        write_reg(ADDR_LINK_DOWN, 0);
        // link 0 the most loaded, so a move would leave it
        send_now(d0, flow_d);
        set_mask(1, 8'hFF);
        t = accept_cycle_of[a0] + 210;
        if (t < cycle + 20) begin
          t = cycle + 20;
        end
        send_at(a1, flow_a, t);
        expect_decision(a1, KIND_ENQUEUE, 0);
        mac_exit_enable[0] = 1;
        expect_link(a1, 0);
        wait_drained();
        if (output_cycle_of[a1] < output_cycle_of[a0]) begin
          fail("A1 left before A0");
        end
        set_mask(2, 8'hFF);
        set_mask(3, 8'hFF);
      end

      // a credit return and a deferred drain of one queue in the same cycles
      // The return of B0 is swept across the drain picks of B1 to B4, and D must still move by one a cycle
      // at most. Had it stepped over the drain mark, the mark would stop, and 32,768 ticks later a fresh
      // entry of the queue would read as departed while its packet waits in the MAC.
      write_reg(ADDR_GAP_THRESHOLD, 100);
      begin
        int flow_b;
        int flow_c;
        int flow_f;
        int b0;
        int f0;
        int f1;
        int drains [$];
        longint base;
        flow_b = fresh_flow(5);
        flow_c = fresh_flow(6);
        flow_f = fresh_flow(5);
        set_mask(5, 8'h02);
        set_mask(6, 8'h02);
        mac_settings(1, 1, 1);
        for (int offset = 0; offset < 10; offset++) begin
          mac_exit_enable[1] = 0;
          base = sent_since_reset[1];
          send_now(b0, flow_b);
          for (int i = 0; i < 63; i++) begin
            void'(offer(flow_c, random_length()));
          end
          wait_offered();
          wait_sends(1, base + 64);
          drains.delete();
          exact_mode = 0;
          for (int i = 0; i < 4; i++) begin
            drains.push_back(offer(flow_b, random_length()));
          end
          wait_offered();
          exact_mode = 1;
          wait_cycles(20);
          write_reg(ADDR_LINK_DOWN, 8'h02);
          wait_output(drains[0]);
          wait_cycles(offset);
          mac_exit_enable[1] = 1;
          wait_output(drains[3]);
          write_reg(ADDR_LINK_DOWN, 0);
          wait_drained();
        end
        mac_settings(1, 1, 10);
        wait_cycles(32800);
        mac_exit_enable[1] = 0;
        send_now(f0, flow_f);
        expect_decision(f0, KIND_ENQUEUE, 1);
        set_mask(5, 8'hFF);
        send_at(f1, flow_f, accept_cycle_of[f0] + 200);
        expect_decision(f1, KIND_ENQUEUE, 1);
        mac_exit_enable[1] = 1;
        expect_link(f1, 1);
        wait_drained();
        set_mask(6, 8'hFF);
      end
      check_all_left();
      check_counters_quiet(1);
      check_credits(64);

      departures_every_queue();
    endtask

    // ORDER AT LINK EXIT
    static task run_order();
      int flow_ids [32];
      int next_time [32];
      int h;
      int f_alias;
      int g [4];
      int flow_full;
      int full_handles [$];
      watchdog_limit = 250000;
      all_macs(12, 20);
      wait_init();

      // MACs keep their windows full, flowlets move at gaps and under shedding
      write_reg(ADDR_TICK_DIV, 1);
      write_reg(ADDR_GAP_THRESHOLD, 200);
      for (int l = 0; l < 8; l++) begin
        write_reg(ADDR_HIGH_MARK + l, 24);
      end
      for (int f = 0; f < 32; f++) begin
        int module_id;
        module_id = random.range(0, 7);
        flow_ids[f] = fresh_flow(module_id);
        next_time[f] = random.range(0, 200);
      end
      // per flow: bursts of a few packets, then a gap around the threshold
      begin
        longint base;
        int events [longint];
        longint when;
        base = cycle + 10;
        for (int f = 0; f < 32; f++) begin
          when = next_time[f];
          while (when < 20000) begin
            int burst;
            burst = random.range(1, 6);
            for (int k = 0; k < burst; k++) begin
              while (events.exists(when)) when++;
              events[when] = f;
              when += random.range(1, 20);
            end
            when += random.range(150, 260);
          end
        end
        foreach (events[e]) begin
          void'(offer(flow_ids[events[e]], random_length(), base + e));
        end
      end
      wait_drained(100000);
      check_all_left();
      $display("order: %0d flowlet moves counted by the model's rule", model.move_count[0] + model.move_count[1] +
               model.move_count[2] + model.move_count[3] + model.move_count[4] + model.move_count[5] +
               model.move_count[6] + model.move_count[7]);
      check_counters_quiet();
      for (int l = 0; l < 8; l++) begin
        write_reg(ADDR_HIGH_MARK + l, 256);
      end

      // sequence aliasing: one flowlet waits while its queue carries 4,096 descriptors at line rate
      all_macs(1, 30);
      write_reg(ADDR_TICK_DIV, 2);
      write_reg(ADDR_GAP_THRESHOLD, 2000);
      clear_counters();
      set_mask(6, 8'h04);
      f_alias = fresh_flow(6);
      for (int i = 0; i < 4; i++) begin
        g[i] = fresh_flow(6);
      end
      send_now(h, f_alias);
      wait_drained();
      begin
        longint t;
        int last;
        t = cycle + 5;
        for (int i = 0; i < 4096; i++) begin
          last = offer(g[i % 4], random_length(), t);
          t += 7;
          if (i == 100) begin
            wait_accepted(last);
            set_mask(6, 8'h06);
          end
        end
        wait_accepted(last);
        h = offer(f_alias, random_length(), cycle + 2);
        wait_accepted(h);
        expect_link(h, 1);
        wait_drained();
        check_reg(ADDR_MOVE_COUNT + 1, 1, "MOVE_COUNT[1] after the aliased flowlet moved");
      end
      set_mask(6, 8'hFF);

      // full store of a single flow under shedding: it never moves while its packets are outstanding
      write_reg(ADDR_CAP + 4, 2047);
      write_reg(ADDR_HIGH_MARK + 4, 16);
      set_mask(5, 8'h10);
      flow_full = fresh_flow(5);
      send_now(h, flow_full);
      wait_drained();
      set_mask(5, 8'hFF);
      mac_exit_enable[4] = 0;
      for (int i = 0; i < 64 + 2030; i++) begin
        full_handles.push_back(offer(flow_full, random_length()));
      end
      wait_offered(50000);
      wait_cycles(100);
      check_reg(ADDR_OCCUPANCY + 4, 2030, "OCCUPANCY[4] with one flow filling the store");
      mac_exit_enable[4] = 1;
      wait_drained();
      foreach (full_handles[i]) begin
        if (output_link_of[full_handles[i]] != 4) begin
          fail($sformatf("full-store flow: packet %0d left on link %0d while its predecessors were outstanding", i,
                         output_link_of[full_handles[i]]));
          break;
        end
      end
      write_reg(ADDR_CAP + 4, 512);
      write_reg(ADDR_HIGH_MARK + 4, 256);
      check_all_left();
    endtask

    // STALLED LINK, LINK_DOWN, DISCARDS
    static task run_stall();
      int flow_ids [64];
      longint rate_before [8];
      longint rate_during [8];
      longint snapshot [8];
      int h;
      int f;
      int late [$];
      watchdog_limit = 300000;
      all_macs(4, 30);
      wait_init();
      write_reg(ADDR_TICK_DIV, 1);
      write_reg(ADDR_GAP_THRESHOLD, 3000);
      for (int i = 0; i < 64; i++) begin
        flow_ids[i] = fresh_flow(i % 8);
      end

      // balanced traffic, about one descriptor every two cycles
      begin
        longint t;
        t = cycle + 5;
        for (int i = 0; i < 6000; i++) begin
          t += 2;
          void'(offer(flow_ids[i % 64], random_length(), t));
        end
        wait_cycles(4000);
        for (int l = 0; l < 8; l++) snapshot[l] = sent_since_reset[l];
        wait_cycles(6000);
        for (int l = 0; l < 8; l++) rate_before[l] = sent_since_reset[l] - snapshot[l];

        // credits of link 3 stop
        mac_return_enable[3] = 0;
        t = cycle;
        for (int i = 0; i < 15000; i++) begin
          t += 2;
          void'(offer(flow_ids[i % 64], random_length(), t));
        end
        wait_cycles(18000);
        for (int l = 0; l < 8; l++) snapshot[l] = sent_since_reset[l];
        wait_cycles(10000);
        for (int l = 0; l < 8; l++) begin
          rate_during[l] = sent_since_reset[l] - snapshot[l];
          $display("link %0d: %0d sends per 6,000 cycles before the stall, %0d per 10,000 during it", l, rate_before[l],
                   rate_during[l]);
          if (l != 3 && rate_during[l] * 6 < rate_before[l] * 10 * 9 / 10) begin
            fail($sformatf("link %0d lost its rate while link 3 was stalled", l));
          end
        end
        if (rate_during[3] != 0) begin
          fail("link 3 sent without credit");
        end
        if (nonzero_discards[3] == 0) begin
          fail("no cap discards on the stalled link 3");
        end
        check_reg(ADDR_OCCUPANCY + 3, 512, "OCCUPANCY[3] at its cap");

        // link 3 down: its queues drain as discards and its flowlets move
        write_reg(ADDR_LINK_DOWN, 8'h08);
        t = cycle;
        for (int i = 0; i < 3000; i++) begin
          t += 2;
          void'(offer(flow_ids[i % 64], random_length(), t));
        end
        wait_offered();
        wait_cycles(200);
        check_reg(ADDR_OCCUPANCY + 3, 0, "OCCUPANCY[3] after LINK_DOWN");
        begin
          logic [31:0] forced;
          read_reg(ADDR_FORCED_MOVE_COUNT, forced);
          if (forced == 0) begin
            fail("no forced move counted after link 3 went down");
          end
        end

        // recovery, with one module pinned to link 3
        mac_return_enable[3] = 1;
        write_reg(ADDR_LINK_DOWN, 0);
        set_mask(7, 8'h08);
        for (int l = 0; l < 8; l++) snapshot[l] = sent_since_reset[l];
        t = cycle;
        for (int i = 0; i < 4000; i++) begin
          t += 2;
          if (i % 50 == 0) begin
            int flow;
            int length;
            flow = fresh_flow(i % 8);
            length = random_length();
            void'(offer(flow, length, t));
          end else begin
            void'(offer(flow_ids[i % 64], random_length(), t));
          end
        end
        wait_drained();
        if (sent_since_reset[3] == snapshot[3]) begin
          fail("link 3 carried nothing after recovery");
        end
        set_mask(7, 8'hFF);
        check_all_left();
        check_counters_quiet();
      end

      // a module masked off under traffic, then unreachable traffic with the output saturated
      clear_counters();
      all_macs(1, 30);
      begin
        longint t;
        t = cycle + 5;
        for (int i = 0; i < 6000; i++) begin
          t += 1;
          if (i == 1000) begin
            void'(offer(flow_ids[i % 64], random_length(), t));
          end else begin
            int length;
            length = 0;
            if (random.range(0, 19) != 0) begin
              length = random_length();
            end
            void'(offer(flow_ids[i % 64], length, t));
          end
        end
        wait_cycles(1500);
        set_mask(5, 8'h00);
        wait_cycles(3000);
        set_mask(5, 8'hFF);
        wait_drained();
        check_all_left();
        check_counters_quiet();
      end

      // discard FIFO at its priority level
      // Every link drains one queue, so a pick is ready in every cycle, while zero-length descriptors arrive
      // one a cycle. The discards can only leave once the FIFO holds 12 and the picks wait. The bench counts
      // a discard from the cycle it could first be on deq_data, which leaves out the one that entered the
      // FIFO last, so a FIFO of 12 shows here as 11 waiting.
      begin
        int held_flows [8];
        longint base [8];
        int zero_flow;
        int waiting;
        int most_waiting;
        longint t;
        for (int l = 0; l < 8; l++) begin
          set_mask(l, 8'h01 << l);
          held_flows[l] = fresh_flow(l);
          mac_exit_enable[l] = 0;
          base[l] = sent_since_reset[l];
        end
        for (int i = 0; i < 8 * (64 + 30); i++) begin
          void'(offer(held_flows[i % 8], random_length()));
        end
        wait_offered();
        for (int l = 0; l < 8; l++) begin
          wait_sends(l, base[l] + 64);
        end
        wait_cycles(40);
        zero_flow = fresh_flow(0);
        write_reg(ADDR_LINK_DOWN, 8'hFF);
        t = cycle + 2;
        for (int i = 0; i < 60; i++) begin
          void'(offer(zero_flow, 0, t + i));
        end
        most_waiting = 0;
        while (send_queue.size() != 0 || presenting || cycle < t + 80) begin
          @(posedge clk);
          waiting = 0;
          foreach (live[h]) begin
            if (live[h].length == 0 && cycle >= live[h].accept_cycle + DISCARD_LATENCY) waiting++;
          end
          if (waiting > most_waiting) most_waiting = waiting;
        end
        $display("discard FIFO: at most %0d zero-length descriptors waited past their first cycle on deq_data", most_waiting);
        if (most_waiting < 11) begin
          fail($sformatf("scenario: only %0d discards waited behind the picks, the FIFO never reached 12", most_waiting));
        end
        if (most_waiting > 11) begin
          fail($sformatf("%0d discards waited behind the picks, so the FIFO passed 12 before they went first", most_waiting));
        end
        write_reg(ADDR_LINK_DOWN, 0);
        for (int l = 0; l < 8; l++) begin
          mac_exit_enable[l] = 1;
          set_mask(l, 8'hFF);
        end
        wait_drained();
        check_all_left();
        check_counters_quiet();
      end

      // drains advance departures, also in cycles where a credit return advances the same queue
      write_reg(ADDR_GAP_THRESHOLD, 300);
      set_mask(6, 8'h04);
      f = fresh_flow(6);
      mac_exit_enable[2] = 0;
      snapshot[2] = sent_since_reset[2];
      for (int i = 0; i < 64 + 24; i++) begin
        late.push_back(offer(f, random_length()));
      end
      wait_offered();
      while (sent_since_reset[2] < snapshot[2] + 64) @(posedge clk);
      wait_cycles(40);
      check_reg(ADDR_OCCUPANCY + 2, 24, "OCCUPANCY[2] with 24 held behind a full window");
      write_reg(ADDR_LINK_DOWN, 8'h04);
      mac_exit_enable[2] = 1;
      wait_drained();
      write_reg(ADDR_LINK_DOWN, 0);
      set_mask(6, 8'hFF);
      wait_cycles(400);
      h = offer(f, random_length(), cycle + 2);
      expect_link(h, 0);
      wait_drained();

      // drains of every link leave as discards and take no credit
      for (int l = 0; l < 8; l++) begin
        longint base;
        longint discards;
        int last;
        set_mask(l, 8'h01 << l);
        f = fresh_flow(l);
        mac_exit_enable[l] = 0;
        base = sent_since_reset[l];
        for (int i = 0; i < 64 + 6; i++) begin
          last = offer(f, random_length());
        end
        wait_offered();
        wait_sends(l, base + 64);
        wait_cycles(40);
        check_reg(ADDR_OCCUPANCY + l, 6, $sformatf("OCCUPANCY[%0d] with six held behind a full window", l));
        discards = nonzero_discards[l];
        write_reg(ADDR_LINK_DOWN, 8'h01 << l);
        wait_output(last);
        if (sent_since_reset[l] != base + 64 || nonzero_discards[l] != discards + 6) begin
          fail($sformatf("link %0d down: %0d sends and %0d discards, expected none and six", l,
                         sent_since_reset[l] - base - 64, nonzero_discards[l] - discards));
        end
        check_reg(ADDR_CREDIT + l, 0, $sformatf("CREDIT[%0d] after drains", l));
        write_reg(ADDR_LINK_DOWN, 0);
        mac_exit_enable[l] = 1;
        set_mask(l, 8'hFF);
        wait_drained();
      end

      check_all_left();
      check_counters_quiet();
    endtask

    // START-UP CREDITS, CREDIT ERRORS, FULL STORE
    // The window of the flowlet check is link 3's start-up as the model counted it, not an assumed
    // start: how soon the first start-up return leaves depends on how long the run's set-up took
    // (one QUANTUM read at 8 queues per link, four at 4).
    static task run_startup();
      int f;
      int h;
      int moved;
      int held;
      int during_startup [$];
      watchdog_limit = 150000;
      all_macs(12, 20);
      for (int l = 0; l < 8; l++) begin
        mac_startup_gap[l] = 40;
      end
      exact_mode = 1;
      wait_init();
      for (int l = 0; l < 8; l++) begin
        mac_startup_at[l] = cycle + 300;
      end

      // one flowlet with gaps past the threshold while the start-up credits trickle in
      write_reg(ADDR_TICK_DIV, 1);
      write_reg(ADDR_GAP_THRESHOLD, 150);
      set_mask(1, 8'h08);
      f = fresh_flow(1);
      h = offer(f, random_length(), cycle + 2);
      wait_accepted(h);
      set_mask(1, 8'hFF);
      moved = 0;
      for (int i = 0; i < 24; i++) begin
        h = offer(f, random_length(), accept_cycle_of[h] + 200);
        wait_accepted(h);
        // decided while link 3 was still owed a start-up return: it must stay on link 3, in the
        // model's decision and at the output
        if (accept_cycle_of[h] <= startup_done_cycle[3]) begin
          during_startup.push_back(h);
          if (decision_of[h].link != 3) begin
            fail($sformatf("scenario: the flowlet left link 3 during start-up (handle %0d to link %0d at cycle %0d)",
                           h, decision_of[h].link, accept_cycle_of[h]));
          end
        end else if (decision_of[h].moved) begin
          moved++;
        end
      end
      if (during_startup.size() == 0) begin
        fail("scenario: no flowlet decision fell inside link 3's start-up");
      end
      if (moved == 0) begin
        fail("scenario: the flowlet never moved once start-up had ended");
      end
      foreach (during_startup[k]) begin
        wait_output(during_startup[k]);
        if (output_cycle_of.exists(during_startup[k]) && output_link_of[during_startup[k]] != 3) begin
          fail($sformatf("the flowlet left link 3 during start-up: handle %0d, accepted at cycle %0d, left on link %0d",
                         during_startup[k], accept_cycle_of[during_startup[k]], output_link_of[during_startup[k]]));
        end
      end
      wait_drained();
      check_credits(64);
      // each link's allowance came whole and only once
      for (int l = 0; l < 8; l++) begin
        if (mac_startup_sent[l] != ALLOWANCE || startup_done_cycle[l] == NEVER) begin
          fail($sformatf("link %0d got %0d start-up returns, not %0d", l, mac_startup_sent[l], ALLOWANCE));
        end
      end
      $display("note: link 3's start-up ended at cycle %0d; %0d flowlet decisions inside it, %0d moves after",
               startup_done_cycle[3], during_startup.size(), moved);

      // a return with nothing outstanding
      mac_extra[5] = 1;
      wait_cycles(20);
      check_reg(ADDR_CREDIT_ERROR_COUNT, 1, "CREDIT_ERROR_COUNT after one spare return");
      check_reg(ADDR_CREDIT + 5, 64, "CREDIT[5] saturates at 64");
      exact_mode = 0;
      check_counters_quiet(1);

      // nearly full store, twice
      all_macs(1, 30);
      fill_store(held);
      fill_store(held);
      check_counters_quiet();
    endtask

    // EVERY QUEUE'S DEPARTURE COUNT, the last part of the flowlet run
    // On each link, one flowlet of each module sends a packet that departs, once by its credit return
    // and once as a drain while nothing of its queue waits in the MAC. The flowlet's next packet, past
    // the gap, must read it as departed and move. The link's cap is 0 for that decision, so a block
    // whose D still counted the packet outstanding would discard it at the cap instead.
    static task departed_moves(int link, int flow_of [8], bit tested [8]);
      int h;
      write_reg(ADDR_CAP + link, 0);
      for (int m = 0; m < 8; m++) begin
        if (tested[m]) begin
          set_mask(m, 8'hFF);
        end
      end
      for (int m = 0; m < 8; m++) begin
        if (tested[m]) begin
          send_now(h, flow_of[m]);
          if (decision_of[h].kind != KIND_ENQUEUE || !decision_of[h].moved || decision_of[h].link == link) begin
            fail($sformatf("scenario: module %0d's flowlet on link %0d decided %s link %0d moved %0d, planned a move",
                           m, link, decision_of[h].kind.name(), decision_of[h].link, decision_of[h].moved));
          end
          wait_drained();
        end
      end
      write_reg(ADDR_CAP + link, 512);
    endtask

    static task departures_every_queue();
      int flow_of [8];
      bit tested [8];
      int h;
      int filler;
      int filler_module;
      int drained_handles [$];
      longint base;
      all_macs(1, 10);
      exact_mode = 1;
      write_reg(ADDR_TICK_DIV, 1);
      write_reg(ADDR_GAP_THRESHOLD, 40);
      for (int l = 0; l < 8; l++) begin
        // departure by the credit return
        for (int m = 0; m < 8; m++) begin
          flow_of[m] = fresh_flow(m);
          tested[m] = 1;
          set_mask(m, 8'h01 << l);
          send_now(h, flow_of[m]);
          expect_decision(h, KIND_ENQUEUE, l);
        end
        wait_drained();
        wait_cycles(60);
        departed_moves(l, flow_of, tested);

        // departure as a drain: a filler flowlet of another module holds the link's whole credit window
        // in its stopped MAC, the tested packets wait in their queues, and the link is marked down
        for (int round = 0; round < 2; round++) begin
          filler_module = (round == 0) ? 7 : 0;
          for (int m = 0; m < 8; m++) begin
            tested[m] = (round == 0) ? (m != 7) : (m == 7);
          end
          mac_exit_enable[l] = 0;
          base = sent_since_reset[l];
          set_mask(filler_module, 8'h01 << l);
          filler = fresh_flow(filler_module);
          for (int i = 0; i < 64; i++) begin
            void'(offer(filler, random_length()));
          end
          wait_offered();
          wait_sends(l, base + 64);
          drained_handles.delete();
          exact_mode = 0;
          for (int m = 0; m < 8; m++) begin
            if (tested[m]) begin
              flow_of[m] = fresh_flow(m);
              set_mask(m, 8'h01 << l);
              send_now(h, flow_of[m]);
              drained_handles.push_back(h);
            end
          end
          exact_mode = 1;
          wait_cycles(20);
          write_reg(ADDR_LINK_DOWN, 8'h01 << l);
          foreach (drained_handles[k]) begin
            wait_output(drained_handles[k]);
          end
          if (sent_since_reset[l] != base + 64) begin
            fail($sformatf("scenario: a tested packet was sent on link %0d, not drained", l));
          end
          write_reg(ADDR_LINK_DOWN, 0);
          mac_exit_enable[l] = 1;
          wait_drained();
          set_mask(filler_module, 8'hFF);
          wait_cycles(60);
          departed_moves(l, flow_of, tested);
        end
      end
      check_all_left();
      check_counters_quiet(1);
      check_credits(64);
    endtask

    // ENQUEUE AROUND A LAST-DESCRIPTOR PICK
    static task run_lastpick();
      int x;
      int filler;
      int a;
      int b;
      int c;
      int base_latency;
      int held;
      watchdog_limit = 150000;
      all_macs(1, 20);
      wait_init();
      set_mask(3, 8'h40);
      set_mask(4, 8'h80);
      x = fresh_flow(3);
      filler = fresh_flow(4);
      send_now(a, x);
      wait_output(a);
      base_latency = int'(output_cycle_of[a] - 1 - accept_cycle_of[a]);
      wait_drained();
      for (int round = 0; round < 4; round++) begin
        for (int delta = 1; delta <= base_latency + 8; delta++) begin
          longint t;
          for (int k = 0; k < round; k++) begin
            void'(offer(filler, random_length()));
          end
          wait_offered();
          t = cycle + 4;
          a = offer(x, random_length(), t);
          b = offer(x, random_length(), t + delta);
          c = offer(x, random_length(), t + delta + ((round % 2 == 0) ? 1 : 7));
          wait_drained();
          if (!(output_cycle_of.exists(a) && output_cycle_of.exists(b) && output_cycle_of.exists(c))) begin
            fail($sformatf("last-pick offset %0d: a descriptor was lost", delta));
          end else if (!(output_cycle_of[a] < output_cycle_of[b] && output_cycle_of[b] < output_cycle_of[c])) begin
            fail($sformatf("last-pick offset %0d: order lost", delta));
          end
        end
      end
      check_all_left();
      check_counters_quiet();
      set_mask(3, 8'hFF);
      set_mask(4, 8'hFF);
      fill_store(held);
      fill_store(held);
      check_counters_quiet();
    endtask

    // REQUEST LOWERED BEFORE ITS ACKNOWLEDGE
    // Raised 1 ns after a reg_clk edge and lowered after high_edges rising edges. The fields stay until the
    // acknowledge, which must last exactly one reg_clk cycle.
    static task early_request(input bit write, input int addr, input logic [31:0] wdata, input int high_edges,
                              output logic [31:0] rdata);
      int waited;
      rdata = 32'h0;
      reg_idle = 0;
      reg_req = 1;
      reg_write = write;
      reg_addr = addr[9:0];
      reg_wdata = wdata;
      repeat (high_edges) begin
        @(posedge reg_clk);
        #1.0;
        if (reg_ack !== 1'b0) begin
          fail($sformatf("scenario: reg_ack rose within %0d edges of the request to 0x%03h", high_edges, addr));
        end
      end
      reg_req = 0;
      waited = 0;
      do begin
        @(posedge reg_clk);
        #1.0;
        waited++;
        if (waited > 400) begin
          fail($sformatf("register %s of 0x%03h lowered after %0d edges: no reg_ack pulse in %0d reg_clk cycles",
                         write ? "write" : "read", addr, high_edges, waited));
          reg_idle = 1;
          return;
        end
      end while (reg_ack !== 1'b1);
      rdata = reg_rdata;
      if (write && rdata !== 32'h0) begin
        fail($sformatf("reg_rdata %h during the acknowledge of a write to 0x%03h lowered early", rdata, addr));
      end
      reg_write = 0;
      reg_addr = 0;
      reg_wdata = 0;
      @(posedge reg_clk);
      #1.0;
      if (reg_ack !== 1'b0) begin
        fail($sformatf("reg_ack of a request to 0x%03h lowered early lasted more than one reg_clk cycle", addr));
      end
      if (reg_rdata !== rdata) begin
        fail($sformatf("reg_rdata changed from %h to %h after the acknowledge pulse", rdata, reg_rdata));
      end
      reg_idle = 1;
    endtask

    // Count the reg_clk cycles with reg_ack at 1 over a number of samples
    static task count_ack(input int samples, output int high);
      high = 0;
      repeat (samples) begin
        @(posedge reg_clk);
        #1.0;
        if (reg_ack === 1'b1) high++;
      end
    endtask

    // REGISTERS
    static task run_registers();
      logic [31:0] value;
      logic [31:0] mask;
      int probe_addresses [$];
      int h;
      int f;
      int other_flow;
      longint bytes [2];
      watchdog_limit = 300000;
      all_macs(1, 20);
      wait_init();
      wait_cycles(200);

      // reset values
      for (int addr = 0; addr < 'h80; addr++) begin
        if (addr == ADDR_STATUS) begin
          check_reg(addr, 1, "STATUS after initialisation");
        end else if (addr >= ADDR_CREDIT && addr < ADDR_CREDIT + 8) begin
          check_reg(addr, 64, "CREDIT after start-up");
        end else begin
          check_reg(addr, registers.reset_value(addr), "reset value");
        end
      end
      probe_addresses = '{'h005, 'h007, 'h027 + 1, 'h03F, 'h064, 'h067, 'h078, 'h080, 'h1FF, 'h200, 'h3FF, 'h2AA};
      foreach (probe_addresses[i]) begin
        check_reg(probe_addresses[i], 0, "unmapped address");
      end

      // every writable bit, then reset values back
      for (int addr = 0; addr < 'h80; addr++) begin
        if (!registers.is_mapped(addr)) continue;
        mask = registers.write_mask(addr);
        if (mask == 0) begin
          read_reg(addr, value);
          reg_access(1, addr, 32'hFFFF_FFFF, value);
          if (addr == ADDR_ID) check_reg(addr, ID_VALUE, "ID after a write");
          if (addr >= ADDR_CREDIT && addr < ADDR_CREDIT + 8) check_reg(addr, 64, "CREDIT after a write");
          if (addr >= ADDR_OCCUPANCY && addr < ADDR_OCCUPANCY + 8) check_reg(addr, 0, "OCCUPANCY after a write");
          if (addr == ADDR_STATUS) check_reg(addr, 1, "STATUS after a write");
          continue;
        end
        reg_access(1, addr, 32'hFFFF_FFFF, value);
        check_reg(addr, mask, "all ones written");
        reg_access(1, addr, 32'hA5C3_5A3C, value);
        check_reg(addr, 32'hA5C3_5A3C & mask, "pattern written");
        reg_access(1, addr, 32'h5A3C_A5C3, value);
        check_reg(addr, 32'h5A3C_A5C3 & mask, "inverse pattern written");
        reg_access(1, addr, registers.reset_value(addr), value);
      end
      foreach (probe_addresses[i]) begin
        reg_access(1, probe_addresses[i], 32'hFFFF_FFFF, value);
        check_reg(probe_addresses[i], 0, "unmapped address after a write");
      end
      for (int addr = 0; addr < 'h80; addr++) begin
        if (addr == ADDR_STATUS) continue;
        if (addr >= ADDR_CREDIT && addr < ADDR_CREDIT + 8) continue;
        check_reg(addr, registers.reset_value(addr), "value restored");
      end

      // requests lowered before the acknowledge
      begin
        logic [31:0] result;
        int high;
        int waited;
        @(posedge reg_clk);
        #1.0;
        early_request(1, ADDR_GAP_THRESHOLD, 32'h0000_2D4B, 1, result);
        check_reg(ADDR_GAP_THRESHOLD, 32'h2D4B, "after a write lowered one edge after it rose");
        for (int edges = 1; edges <= 3; edges++) begin
          @(posedge reg_clk);
          #1.0;
          early_request(0, ADDR_GAP_THRESHOLD, 0, edges, result);
          if (result !== 32'h2D4B) begin
            fail($sformatf("read lowered after %0d edges returned %h, expected 00002d4b", edges, result));
          end
        end

        // next requests raised in the first cycle reg_ack is seen low again, one edge each
        early_request(1, ADDR_GAP_THRESHOLD, 32'h0000_1E3C, 1, result);
        early_request(0, ADDR_GAP_THRESHOLD, 0, 1, result);
        if (result !== 32'h1E3C) begin
          fail($sformatf("read right after an early acknowledge returned %h, expected 00001e3c", result));
        end
        early_request(0, ADDR_ID, 0, 1, result);
        if (result !== ID_VALUE) begin
          fail($sformatf("ID read lowered early returned %h", result));
        end

        // a request held past its acknowledge keeps reg_ack high, which falls one cycle after reg_req is seen low
        reg_idle = 0;
        reg_req = 1;
        reg_write = 0;
        reg_addr = ADDR_GAP_THRESHOLD;
        waited = 0;
        while (reg_ack !== 1'b1 && waited < 400) begin
          @(posedge reg_clk);
          #1.0;
          waited++;
        end
        count_ack(4, high);
        reg_req = 0;
        if (high != 4 || reg_rdata !== 32'h1E3C) begin
          fail($sformatf("held request: reg_ack high %0d of 4 cycles, reg_rdata %h", high, reg_rdata));
        end
        count_ack(1, high);
        if (high != 1) fail("reg_ack fell in the cycle reg_req fell");
        count_ack(1, high);
        if (high != 0) fail("reg_ack still high one cycle after reg_req was sampled low");
        reg_idle = 1;

        // reg_req raised again before the acknowledge of a request lowered early: one access, one acknowledge
        @(posedge reg_clk);
        #1.0;
        reg_idle = 0;
        reg_req = 1;
        reg_write = 0;
        reg_addr = ADDR_GAP_THRESHOLD;
        @(posedge reg_clk);
        #1.0;
        reg_req = 0;
        @(posedge reg_clk);
        #1.0;
        reg_req = 1;
        waited = 0;
        while (reg_ack !== 1'b1 && waited < 400) begin
          @(posedge reg_clk);
          #1.0;
          waited++;
        end
        if (reg_rdata !== 32'h1E3C) begin
          fail($sformatf("request raised again before its acknowledge: reg_rdata %h, expected 00001e3c", reg_rdata));
        end
        count_ack(2, high);
        reg_req = 0;
        if (high != 2) fail("request raised again: reg_ack fell while reg_req was high");
        count_ack(60, high);
        if (high != 1) begin
          fail($sformatf("request raised again: reg_ack high %0d cycles after reg_req fell, expected 1", high));
        end
        reg_idle = 1;

        // one-edge writes after reg_rst_n: not taken at the third edge after the release, taken at the fourth
        for (int edge_number = 3; edge_number <= 4; edge_number++) begin
          @(posedge reg_clk);
          #1.0;
          reg_rst_n = 0;
          repeat (3) @(posedge reg_clk);
          #1.0;
          reg_rst_n = 1;
          repeat (edge_number - 1) @(posedge reg_clk);
          #1.0;
          reg_idle = 0;
          reg_req = 1;
          reg_write = 1;
          reg_addr = ADDR_GAP_THRESHOLD;
          reg_wdata = 32'h0600 + edge_number;
          @(posedge reg_clk);
          #1.0;
          reg_req = 0;
          count_ack(60, high);
          reg_write = 0;
          reg_addr = 0;
          reg_wdata = 0;
          reg_idle = 1;
          if (edge_number == 3 && high != 0) begin
            fail($sformatf("request high only at the third edge after reg_rst_n: reg_ack high %0d cycles", high));
          end
          if (edge_number == 4 && high != 1) begin
            fail($sformatf("request high only at the fourth edge after reg_rst_n: reg_ack high %0d cycles", high));
          end
          check_reg(ADDR_GAP_THRESHOLD, (edge_number == 3) ? 32'h1E3C : 32'h0604,
                    $sformatf("after a one-edge write at edge %0d after reg_rst_n", edge_number));
        end
        write_reg(ADDR_GAP_THRESHOLD, registers.reset_value(ADDR_GAP_THRESHOLD));
      end

      // counters against the bench's own counts, with every kind of event
      exact_mode = 1;
      clear_counters();
      write_reg(ADDR_TICK_DIV, 1);
      write_reg(ADDR_GAP_THRESHOLD, 200);
      for (int m = 0; m < 8; m++) begin
        set_mask(m, 8'h01 << m);
      end
      for (int m = 0; m < 8; m++) begin
        f = fresh_flow(m);
        for (int i = 0; i <= m; i++) begin
          send_now(h, f);
        end
      end
      wait_drained();
      // cap discards on every link, then unreachable ones
      for (int l = 0; l < 8; l++) begin
        longint base;
        mac_exit_enable[l] = 0;
        f = fresh_flow(l);
        base = sent_since_reset[l];
        for (int i = 0; i < 64; i++) begin
          void'(offer(f, random_length()));
        end
        wait_offered();
        wait_sends(l, base + 64);
        wait_cycles(20);
        write_reg(ADDR_CAP + l, 3);
        for (int i = 0; i < 6; i++) begin
          send_now(h, f);
        end
        expect_decision(h, KIND_CAP, l);
        wait_cycles(20);
        check_reg(ADDR_CREDIT + l, 0, $sformatf("CREDIT[%0d] with the window full", l));
        check_reg(ADDR_OCCUPANCY + l, 3, $sformatf("OCCUPANCY[%0d] at its cap", l));
        mac_exit_enable[l] = 1;
        write_reg(ADDR_CAP + l, 512);
      end
      set_mask(7, 8'h00);
      other_flow = fresh_flow(7);
      send_now(h, other_flow);
      expect_decision(h, KIND_UNREACHABLE, 0);
      send_zero_at(h, f, cycle + 3);
      // moves and forced moves
      set_mask(7, 8'h80);
      f = fresh_flow(7);
      send_now(h, f);
      set_mask(7, 8'hC0);
      wait_drained();
      send_at(h, f, cycle + 450);
      expect_decision(h, KIND_ENQUEUE, 6, 1);
      set_mask(7, 8'h80);
      send_now(h, f);
      expect_decision(h, KIND_ENQUEUE, 7, 0, 1);
      mac_extra[0] = 2;
      wait_drained();
      check_counters_quiet(1);
      exact_mode = 0;

      // counter wrap and long carries, every link
      for (int l = 0; l < 8; l++) begin
        write_reg(ADDR_DEQ_COUNT + l, (l % 2 == 1) ? 32'hFFFF_FFFE : 32'h03FF_FFFE);
        write_reg(ADDR_ENQ_COUNT + l, (l % 2 == 1) ? 32'hFFFF_FFFF : 32'h01FF_FFFF);
      end
      write_reg(ADDR_ZERO_LENGTH_COUNT, 32'h7FFF_FFFF);
      for (int l = 0; l < 8; l++) begin
        f = fresh_flow(l);
        for (int i = 0; i < 3; i++) begin
          send_now(h, f);
        end
      end
      send_zero_at(h, f, cycle + 3);
      wait_drained();
      for (int l = 0; l < 8; l++) begin
        check_reg(ADDR_DEQ_COUNT + l, (l % 2 == 1) ? 32'h0000_0001 : 32'h0400_0001, $sformatf("DEQ_COUNT[%0d] carried", l));
        check_reg(ADDR_ENQ_COUNT + l, (l % 2 == 1) ? 32'h0000_0002 : 32'h0200_0002, $sformatf("ENQ_COUNT[%0d] carried", l));
      end
      check_reg(ADDR_ZERO_LENGTH_COUNT, 32'h8000_0000, "ZERO_LENGTH_COUNT carried");

      // QUANTUM sets the byte share of two queues on one slow link
      for (int round = 0; round < 2; round++) begin
        int flow_a;
        int flow_b;
        int count;
        set_mask(0, 8'h01);
        set_mask(1, 8'h01);
        write_reg(ADDR_QUANTUM + 0, (round == 0) ? 3000 : 1000);
        write_reg(ADDR_QUANTUM + 1, 1000);
        mac_settings(0, 20, 10);
        flow_a = fresh_flow(0);
        flow_b = fresh_flow(1);
        bytes[0] = 0;
        bytes[1] = 0;
        for (int i = 0; i < 300; i++) begin
          void'(offer(flow_a, 500));
          void'(offer(flow_b, 500));
        end
        wait_offered();
        count = 0;
        while (count < 240) begin
          @(posedge clk);
          if (deq_valid === 1'b1 && output_length(deq_data) != 0 && output_link(deq_data) == 0) begin
            if (output_module(deq_data) == 0) bytes[0] += 500;
            if (output_module(deq_data) == 1) bytes[1] += 500;
            count++;
          end
        end
        $display("QUANTUM round %0d: bytes %0d and %0d", round, bytes[0], bytes[1]);
        if (round == 0 && !(bytes[0] * 10 >= bytes[1] * 24 && bytes[0] * 10 <= bytes[1] * 36)) begin
          fail($sformatf("QUANTUM 3000 against 1000 gave bytes %0d and %0d", bytes[0], bytes[1]));
        end
        if (round == 1 && !(bytes[0] * 10 >= bytes[1] * 8 && bytes[0] * 10 <= bytes[1] * 12)) begin
          fail($sformatf("equal QUANTUM gave bytes %0d and %0d", bytes[0], bytes[1]));
        end
        mac_settings(0, 1, 20);
        wait_drained();
      end

      // deficit of a lone queue carried into a shared round, every queue of every link
      // Queue j sends its window of 64 alone, so every turn tops it up from its own remainder. The next
      // queue then joins while no credit is left, and queue j must send exactly what that deficit covers
      // before it.
      for (int j = 0; j < queues_per_link; j++) begin
        write_reg(ADDR_QUANTUM + j, 3000);
      end
      for (int l = 0; l < 8; l++) begin
        for (int m = 0; m < queues_per_link; m++) begin
          set_mask(m, 8'h01 << l);
        end
        for (int j = 0; j < queues_per_link; j++) begin
          int flow_a;
          int flow_b;
          int later [$];
          int first_b;
          int expected;
          int count;
          longint base;
          flow_a = fresh_flow(j);
          flow_b = fresh_flow((j + 1) % queues_per_link);
          wait_drained();
          mac_exit_enable[l] = 0;
          base = sent_since_reset[l];
          for (int i = 0; i < 64 + 10; i++) begin
            h = offer(flow_a, 650);
            if (i >= 64) later.push_back(h);
          end
          wait_offered();
          wait_sends(l, base + 64);
          wait_cycles(30);
          for (int i = 0; i < 4; i++) begin
            h = offer(flow_b, 650);
            if (i == 0) first_b = h;
          end
          wait_offered();
          wait_cycles(30);
          mac_exit_enable[l] = 1;
          wait_drained();
          expected = lone_queue_burst(650, 3000, 64);
          count = 0;
          foreach (later[i]) begin
            if (output_cycle_of[later[i]] < output_cycle_of[first_b]) count++;
          end
          if (count != expected) begin
            fail($sformatf("link %0d: queue %0d sent %0d after 64 alone before queue %0d, its deficit covers %0d", l, j,
                           count, (j + 1) % queues_per_link, expected));
          end
        end
      end
      for (int j = 0; j < queues_per_link; j++) begin
        write_reg(ADDR_QUANTUM + j, 2048);
      end
      set_all_masks(8'hFF);
      check_all_left();
    endtask

    // RESETS
    static task run_resets();
      int flow_ids [32];
      int k;
      int x1;
      int x2;
      logic [31:0] value;
      longint sends_before;
      watchdog_limit = 150000;
      all_macs(1, 30);
      wait_init();

      // traffic and changed settings, link 7 idle at full credit
      write_reg(ADDR_TICK_DIV, 7);
      write_reg(ADDR_GAP_THRESHOLD, 33);
      write_reg(ADDR_CAP + 1, 100);
      write_reg(ADDR_QUANTUM + 2, 77);
      for (int m = 0; m < 8; m++) begin
        set_mask(m, 8'h7F);
      end
      for (int f = 0; f < 32; f++) begin
        flow_ids[f] = fresh_flow(f % 8);
      end
      for (int i = 0; i < 4000; i++) begin
        void'(offer(flow_ids[i % 32], random_length()));
      end
      wait_cycles(2000);

      // rst_n alone between edges, with in_valid high, and a register read waiting through it
      begin
        logic [31:0] during;
        k = fresh_flow(2);
        fork
          begin
            pulse_core_reset(40, 400);
          end
          begin
            wait (rst_n === 1'b0);
            #(period_ns * 2);
            read_reg(ADDR_TICK_DIV, during);
          end
        join
        if (during !== 900) begin
          fail($sformatf("TICK_DIV read across rst_n returned %h, expected the reset value 900", during));
        end
      end
      // a two-packet flowlet offered at once, taken in the first cycles in_ready is high
      x1 = offer(k, random_length());
      x2 = offer(k, random_length());
      wait_accepted(x1);
      wait_accepted(x2);
      if (accept_cycle_of[x2] != accept_cycle_of[x1] + 1) begin
        fail("the two-packet flowlet was not taken back to back after reset");
      end
      if (accept_cycle_of[x1] - release_cycle > 300) begin
        fail("first descriptor after reset taken late");
      end
      check_reg(ADDR_CREDIT + 7, 0, "CREDIT[7] before the MAC re-advertises");
      wait_output(x1);
      wait_output(x2);
      if (output_link_of[x1] != output_link_of[x2]) begin
        fail("the two-packet flowlet after reset was split over two links");
      end
      wait_drained();
      for (int addr = 0; addr < 'h80; addr++) begin
        if (addr == ADDR_STATUS || (addr >= ADDR_CREDIT && addr < ADDR_CREDIT + 8)) continue;
        if (registers.is_counter(addr)) continue;
        check_reg(addr, registers.reset_value(addr), "after rst_n");
      end
      check_credits(64);
      check_reg(ADDR_STATUS, 1, "STATUS after rst_n");
      check_counters_quiet();

      // traffic on every link after the core reset, link 7 included
      for (int m = 0; m < 8; m++) begin
        set_mask(m, 8'h01 << m);
      end
      for (int f = 0; f < 32; f++) begin
        flow_ids[f] = fresh_flow(f % 8);
      end
      for (int i = 0; i < 3000; i++) begin
        void'(offer(flow_ids[i % 32], random_length()));
      end
      wait_drained();
      for (int l = 0; l < 8; l++) begin
        if (sends[l] == 0) fail($sformatf("link %0d carried nothing after rst_n", l));
      end
      set_all_masks(8'hFF);
      check_counters_quiet();

      // reg_rst_n alone in the middle of a write, with traffic running
      write_reg(ADDR_HIGH_MARK + 2, 77);
      for (int i = 0; i < 20000; i++) begin
        void'(offer(flow_ids[i % 32], random_length()));
      end
      sends_before = sent_since_reset[0];
      for (int variant = 0; variant < 3; variant++) begin
        logic [31:0] old_value;
        logic [31:0] new_value;
        int waited;
        old_value = (variant == 0) ? 100 : 32'h0BCD;
        new_value = 32'h1234 + variant;
        read_reg(ADDR_GAP_THRESHOLD, value);
        @(posedge reg_clk);
        #1.0;
        reg_idle = 0;
        reg_req = 1;
        reg_write = 1;
        reg_addr = ADDR_GAP_THRESHOLD;
        reg_wdata = new_value;
        if (variant == 0) begin
          // after the acknowledge, before the request falls
          waited = 0;
          do begin
            @(posedge reg_clk);
            #1.0;
            waited++;
          end while (reg_ack !== 1'b1 && waited < 400);
        end else begin
          repeat (variant) @(posedge reg_clk);
        end
        #2.1;
        reg_rst_n = 0;
        reg_req = 0;
        reg_write = 0;
        repeat (3) @(posedge reg_clk);
        #4.0;
        reg_rst_n = 1;
        reg_idle = 1;
        // an access in the first cycle after reg_rst_n
        read_reg(ADDR_GAP_THRESHOLD, value);
        if (variant == 0 && value !== new_value) begin
          fail($sformatf("write acknowledged before reg_rst_n was lost: read %h, expected %h", value, new_value));
        end
        if (variant != 0 && value !== new_value && value !== old_value) begin
          fail($sformatf("write cut by reg_rst_n left %h, neither the old %h nor the new %h", value, old_value, new_value));
        end
        write_reg(ADDR_GAP_THRESHOLD, 32'h0BCD);
        check_reg(ADDR_GAP_THRESHOLD, 32'h0BCD, "written after reg_rst_n");
        repeat (60) @(posedge reg_clk);
        check_reg(ADDR_GAP_THRESHOLD, 32'h0BCD, "no replay after reg_rst_n");
      end

      // reg_req held through reg_rst_n, pulsed after the acknowledge and while the write is in flight. The
      // request is taken again after the release and must be acknowledged exactly once, leaving its value.
      for (int variant = 0; variant < 2; variant++) begin
        string when;
        logic [31:0] held_value;
        int waited;
        int acks;
        bit last_ack;
        when = (variant == 0) ? "after its acknowledge" : "in flight";
        held_value = 32'h0777 + variant;
        @(posedge reg_clk);
        #1.0;
        reg_idle = 0;
        reg_req = 1;
        reg_write = 1;
        reg_addr = ADDR_GAP_THRESHOLD;
        reg_wdata = held_value;
        if (variant == 0) begin
          waited = 0;
          do begin
            @(posedge reg_clk);
            #1.0;
            waited++;
          end while (reg_ack !== 1'b1 && waited < 400);
          if (reg_ack !== 1'b1) begin
            fail("scenario: no reg_ack before the reg_rst_n pulse of the held request");
          end
        end else begin
          repeat (3) @(posedge reg_clk);
          #1.0;
          if (reg_ack !== 1'b0) begin
            fail("scenario: reg_ack rose before the reg_rst_n pulse that should cut the held request");
          end
        end
        #1.1;
        reg_rst_n = 0;
        repeat (3) @(posedge reg_clk);
        #4.0;
        reg_rst_n = 1;

        // one acknowledge with reg_req still high, then none for 60 cycles after it falls
        acks = 0;
        last_ack = 0;
        waited = 0;
        do begin
          @(posedge reg_clk);
          #1.0;
          waited++;
          if (reg_ack === 1'b1 && !last_ack) begin
            acks++;
            if (reg_rdata !== 32'h0) begin
              fail($sformatf("reg_rdata %h during the acknowledge of the write held through reg_rst_n", reg_rdata));
            end
          end
          last_ack = (reg_ack === 1'b1);
        end while (acks == 0 && waited < 400);
        reg_req = 0;
        reg_write = 0;
        reg_addr = 0;
        reg_wdata = 0;
        repeat (60) begin
          @(posedge reg_clk);
          #1.0;
          if (reg_ack === 1'b1 && !last_ack) begin
            acks++;
          end
          last_ack = (reg_ack === 1'b1);
        end
        if (acks != 1) begin
          fail($sformatf("write held through reg_rst_n %s: %0d acknowledges after the release, expected 1", when, acks));
        end
        if (reg_ack !== 1'b0) begin
          fail($sformatf("reg_ack of the write held through reg_rst_n %s still high after reg_req fell", when));
        end
        reg_idle = 1;
        check_reg(ADDR_GAP_THRESHOLD, held_value, $sformatf("written by the request held through reg_rst_n %s", when));
        write_reg(ADDR_GAP_THRESHOLD, 32'h0BCD);
        check_reg(ADDR_GAP_THRESHOLD, 32'h0BCD, "written after the held request");
      end
      check_reg(ADDR_HIGH_MARK + 2, 77, "core register kept through reg_rst_n");
      if (sent_since_reset[0] == sends_before) begin
        fail("traffic stopped during reg_rst_n");
      end
      wait_drained();
      check_all_left();
      check_counters_quiet();

      // reg_rst_n with an access right after it, while idle
      @(posedge reg_clk);
      #1.0;
      reg_rst_n = 0;
      repeat (2) @(posedge reg_clk);
      #1.0;
      reg_rst_n = 1;
      check_reg(ADDR_ID, ID_VALUE, "ID in the first cycle after reg_rst_n");

      // a second core reset with traffic, request raised in the first cycle after release
      for (int i = 0; i < 2000; i++) begin
        void'(offer(flow_ids[i % 32], random_length()));
      end
      wait_cycles(800);
      pulse_core_reset(3, 40);
      read_reg(ADDR_ENQ_COUNT, value);
      if (value !== 0) begin
        fail($sformatf("ENQ_COUNT[0] %h in the first access after rst_n", value));
      end
      // STATUS follows initialisation, checked away from the edge where in_ready rises
      for (int i = 0; i < 6; i++) begin
        longint asked;
        asked = cycle;
        read_reg(ADDR_STATUS, value);
        if (!init_seen && value !== 0) begin
          fail($sformatf("STATUS %h before initialisation had finished", value));
        end
        if (init_seen && asked > init_cycle + 10 && value !== 1) begin
          fail($sformatf("STATUS %h after initialisation had finished", value));
        end
      end
      for (int f = 0; f < 32; f++) begin
        flow_ids[f] = fresh_flow(f % 8);
      end
      for (int i = 0; i < 1000; i++) begin
        void'(offer(flow_ids[i % 32], random_length()));
      end
      wait_drained();
      check_all_left();
      check_counters_quiet();
    endtask

    // RANDOM TRAFFIC AND SETTINGS
    // Every draw is a statement of its own, because the simulators evaluate the arguments of one call in
    // opposite orders and a seed would otherwise give a different run in each
    static task run_random();
      int flow_ids [$];
      int serial;
      int wire_delay;
      int value;
      watchdog_limit = 150000;
      serial = random.range(1, 6);
      wire_delay = random.range(5, 60);
      all_macs(serial, wire_delay);
      wait_init();
      for (int f = 0; f < 48; f++) begin
        value = random.range(0, 7);
        flow_ids.push_back(fresh_flow(value));
      end
      value = random.range(0, 8);
      write_reg(ADDR_TICK_DIV, value);
      value = random.range(20, 400);
      write_reg(ADDR_GAP_THRESHOLD, value);
      for (int phase = 0; phase < 10; phase++) begin
        longint t;
        int load;
        int choice;
        int target;
        load = random.range(1, 10);
        t = cycle + 2;
        for (int i = 0; i < 1000; i++) begin
          int flow;
          int length;
          int copy;
          if (random.range(0, 9) < load) begin
            t += 1;
          end else begin
            t += random.range(2, 12);
          end
          flow = random.range(0, flow_ids.size() - 1);
          length = 0;
          if (random.range(0, 24) != 0) begin
            length = random_length();
          end
          copy = random.range(0, 1);
          void'(offer(flow_ids[flow], length, t, copy));
        end
        for (int l = 0; l < 8; l++) begin
          serial = random.range(1, 16);
          wire_delay = random.range(5, 60);
          mac_settings(l, serial, wire_delay);
          mac_return_enable[l] = (random.range(0, 9) != 0);
        end
        choice = random.range(0, 7);
        target = random.range(0, 7);
        case (choice)
          0: begin
            value = random.range(0, 255);
            set_mask(target, value);
          end
          1: write_reg(ADDR_LINK_DOWN, 8'h01 << target);
          2: begin
            value = random.range(20, 300);
            write_reg(ADDR_CAP + target, value);
          end
          3: begin
            value = random.range(4, 100);
            write_reg(ADDR_HIGH_MARK + target, value);
          end
          4: begin
            value = random.range(10, 300);
            write_reg(ADDR_GAP_THRESHOLD, value);
          end
          5: begin
            value = random.range(0, 5);
            write_reg(ADDR_TICK_DIV, value);
          end
          6: begin
            target = random.range(0, queues_per_link - 1);
            value = random.range(64, 4000);
            write_reg(ADDR_QUANTUM + target, value);
          end
          default: flow_ids.push_back(fresh_flow(target));
        endcase
        wait_offered();
        write_reg(ADDR_LINK_DOWN, 0);
        for (int l = 0; l < 8; l++) begin
          mac_return_enable[l] = 1;
        end
      end
      set_all_masks(8'hFF);
      for (int l = 0; l < 8; l++) begin
        write_reg(ADDR_CAP + l, 512);
      end
      wait_drained();
      check_all_left();
      check_counters_quiet();
      check_credits(64);
    endtask
