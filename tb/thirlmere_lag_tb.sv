module thirlmere_lag_tb;
  import thirlmere_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // CLOCKS AND RESETS
  real period_ns;
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;

  // DUT PORTS
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic in_valid;
  logic [161:0] in_data;
  logic in_ready;
  logic deq_valid;
  logic [36:0] deq_data;
  logic [7:0] crd_return;
  logic reg_req;
  logic reg_write;
  logic [9:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;

  thirlmere_lag dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_ready   (in_ready),
    .deq_valid  (deq_valid),
    .deq_data   (deq_data),
    .crd_return (crd_return),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  // RUN SETTINGS
  string test_name;
  int seed;
  int queues_per_link;
  int max_errors;
  int error_count;
  longint watchdog_limit;
  bit finished;

  // MODELS
  thirlmere_model model;
  register_model registers;
  random_source random;

  // BENCH TIME
  longint cycle;
  longint release_cycle;
  longint init_cycle;
  int reset_edges;
  bit in_core_reset;
  bit init_seen;
  logic [15:0] tick_now;
  int tick_prescaler;
  int tick_divider_shadow;

  // FLOWS
  typedef struct {
    logic [127:0] key;
    logic [2:0] module_id;
    int next_seq;
  } flow_t;
  flow_t flows [$];

  // DESCRIPTORS OFFERED AND HELD
  typedef struct {
    logic [161:0] data;
    longint earliest;
    int flow;
    int flow_seq;
  } pending_t;
  pending_t send_queue [$];
  pending_t current;
  bit presenting;

  typedef struct {
    logic [127:0] key;
    logic [13:0] length;
    logic [2:0] module_id;
    logic copy;
    int flow;
    int flow_seq;
    longint accept_cycle;
    longint order;
    int epoch;
    logic [7:0] allowed;
    bit exact;
    decision_t expected;
  } record_t;
  record_t live [int];
  bit handle_pending [int];
  decision_t decision_of [int];
  longint accept_cycle_of [int];
  longint output_cycle_of [int];
  logic [2:0] output_link_of [int];
  int next_handle;
  longint accept_total;
  longint accept_order;
  bit exact_mode;

  // BENCH COUNTS
  longint sends [8];
  longint drains [8];
  longint sent_since_reset [8];
  int low_fill_cycles;
  longint nonzero_discards [8];
  longint zero_discards;
  longint accepted_zero;
  longint accepted_nonzero;
  longint last_out_order [64];
  int latency_worst;
  int latency_last;
  longint out_total;
  longint idle_output_cycle;            // last cycle with deq_valid low
  longint settled_by_model;             // words of length 0 taken as drain or discard by the model's decision
  bit measure_latency;

  // Least cycles from acceptance to a word on deq_data as the bench sees it, one edge after the output
  // register. A discard of the decision is loaded at e5 (C3 hands it to the discard FIFO) and a pick at
  // e7 (the queue is loaded at e5 and seen by its scheduler in C5).
  localparam int DISCARD_LATENCY = 6;
  localparam int PICK_LATENCY = 8;

  // Cycles after a LINK_DOWN acknowledge by which the picks and decisions surely follow the new value
  localparam int LINK_DOWN_SLACK = 16;

  // A cycle that no run reaches: the start-up of a link not yet ended
  localparam longint NEVER = 64'd1 << 40;

  // CONFIGURATION SHADOW
  logic [7:0] reach_now [8];
  logic [7:0] reach_before [8];
  logic [7:0] link_down_shadow;
  logic [7:0] link_up_pending;          // LINK_DOWN bits being cleared by a write not yet acknowledged
  logic [7:0] link_down_pending;        // LINK_DOWN bits being set by a write not yet acknowledged
  logic [7:0] module_mask_shadow [8];
  bit config_transition;
  longint transition_end;
  int epoch_of_module [8];
  longint link_down_since [8];
  longint link_up_since [8];

  // MAC MODEL
  typedef struct {
    int handle;
    int flow;
    int flow_seq;
    int epoch;
    longint ready;
  } frame_t;
  frame_t mac_frames [8][$];
  longint mac_next_exit [8];
  longint mac_return_due [8][$];
  int mac_owed [8];
  int mac_startup_left [8];
  longint mac_startup_next [8];
  longint mac_startup_at [8];
  int mac_startup_gap [8];
  int mac_startup_sent [8];             // start-up returns driven since rst_n
  longint startup_done_cycle [8];       // cycle in which the model counted the link's last start-up return
  int mac_extra [8];
  bit mac_exit_enable [8];
  bit mac_return_enable [8];
  int mac_serial [8];
  int mac_wire [8];
  longint returns_driven [8];
  longint returns_history [8][8];
  longint exits [8];
  int exit_seq_by_flow_epoch [longint];
  int reorder_count;

  // REGISTER PORT STATE
  bit reg_idle;
  int reg_reset_edges;



  // One thread performs every access, so the handshake code exists once
  typedef struct {
    bit write;
    int addr;
    logic [31:0] data;
  } reg_request_t;
  reg_request_t reg_requests [$];
  logic [31:0] reg_results [int];
  int reg_issued;
  int reg_completed;

  // BENCH PROCEDURES
  class bench;

    // REPORTING
    static function void fail(string message);
      error_count++;
      $display("BENCH FAIL %0t ns cycle %0d test %s: %s", $time, cycle, test_name, message);
      if (error_count >= max_errors) begin
        finish_run();
      end
    endfunction

    static function void finish_run();
      if (finished) begin
        return;
      end
      finished = 1;
      $display("FIGURE cycles %0d", cycle);
      if (settled_by_model != 0) begin
        $display("note: %0d words of length 0 taken as drain or discard by the model's decision alone", settled_by_model);
      end
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL (%0d errors)", error_count);
        $error("bench failed");
      end
      $finish;
    endfunction

    // HELPERS
    static function logic [7:0] reach_mask(int module_id);
      return module_mask_shadow[module_id] & ~link_down_shadow;
    endfunction

    static function int add_flow(logic [127:0] key, int module_id);
      flow_t flow;
      flow.key = key;
      flow.module_id = module_id[2:0];
      flow.next_seq = 0;
      flows.push_back(flow);
      return flows.size() - 1;
    endfunction

    static function int allocate_handle();
      int handle;
      for (int tries = 0; tries < 65536; tries++) begin
        handle = next_handle;
        next_handle = (next_handle + 1) % 65536;
        if (!live.exists(handle) && !handle_pending.exists(handle)) begin
          return handle;
        end
      end
      return -1;
    endfunction

    // Queue one descriptor of a flow; returns its handle
    static function int offer(int flow, int length, longint earliest = 0, logic copy = 0);
      pending_t item;
      int handle;
      handle = allocate_handle();
      item.data = pack_input(flows[flow].key, handle[15:0], length[13:0], flows[flow].module_id, copy);
      item.earliest = earliest;
      item.flow = flow;
      item.flow_seq = flows[flow].next_seq;
      flows[flow].next_seq++;
      handle_pending[handle] = 1;
      send_queue.push_back(item);
      return handle;
    endfunction

    static function int random_length();
      return random.range(64, 1500);
    endfunction

    static task wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    // Wait until every offered descriptor is accepted
    static task wait_offered(longint timeout = 200000);
      longint start;
      start = cycle;
      while (send_queue.size() != 0 || presenting) begin
        @(posedge clk);
        if (cycle - start > timeout) begin
          fail("offered descriptors not accepted in time");
          return;
        end
      end
    endtask

    static task wait_accepted(int handle);
      longint start;
      start = cycle;
      while (!accept_cycle_of.exists(handle)) begin
        @(posedge clk);
        if (cycle - start > 100000) begin
          fail($sformatf("handle %0d not accepted in time", handle));
          return;
        end
      end
    endtask

    // Wait until everything accepted has left and the MACs are idle
    static task wait_drained(longint timeout = 40000);
      longint start;
      bit busy;
      start = cycle;
      wait_offered(timeout);
      do begin
        @(posedge clk);
        busy = (live.size() != 0);
        for (int l = 0; l < 8; l++) begin
          if (mac_exit_enable[l] && mac_frames[l].size() != 0) busy = 1;
          if (mac_return_enable[l] && (mac_return_due[l].size() != 0 || mac_owed[l] != 0)) busy = 1;
        end
        if (cycle - start > timeout) begin
          fail($sformatf("not drained in time: %0d descriptors still held", live.size()));
          check_all_left();
          return;
        end
      end while (busy);
      wait_cycles(12);
    endtask

    static task wait_output(int handle, longint timeout = 100000);
      longint start;
      start = cycle;
      while (!output_cycle_of.exists(handle)) begin
        @(posedge clk);
        if (cycle - start > timeout) begin
          fail($sformatf("handle %0d never left deq_data", handle));
          return;
        end
      end
    endtask

    // A word of length 0 for a descriptor of nonzero length is a drain when its link was down at the pick
    // and the block had enqueued it there. A cap discard with the same link field, or an unreachable one on
    // link 0, looks the same on deq_data. The model's decision is not exact in every run, so it settles only
    // the cases that the link's history and the discard FIFO leave open.
    static function bit drained(record_t record, int link);
      if (!link_down_shadow[link] && !link_down_pending[link] && cycle > link_up_since[link] + LINK_DOWN_SLACK) begin
        return 0;
      end

      // too early for a pick
      if (cycle < record.accept_cycle + PICK_LATENCY) begin
        return 0;
      end

      // decided while the link was down, so never enqueued there
      if (link_down_shadow[link] && record.accept_cycle > link_down_since[link] + LINK_DOWN_SLACK) begin
        return 0;
      end

      // the output was idle after the descriptor could have left as a discard, so the discard FIFO never held it
      if (idle_output_cycle >= record.accept_cycle + DISCARD_LATENCY) begin
        return 1;
      end
      settled_by_model++;
      return record.expected.kind == KIND_ENQUEUE && record.expected.link == link;
    endfunction

    // ACCEPTANCE
    static function void accept(pending_t item);
      record_t record;
      int handle;
      logic [2:0] module_id;
      handle = item.data[143:128];
      module_id = item.data[160:158];
      record.key = item.data[127:0];
      record.length = item.data[157:144];
      record.module_id = module_id;
      record.copy = item.data[161];
      record.flow = item.flow;
      record.flow_seq = item.flow_seq;
      record.accept_cycle = cycle;
      record.order = accept_order;
      accept_order++;
      if (config_transition) begin
        epoch_of_module[module_id]++;
        record.allowed = reach_now[module_id] | reach_before[module_id];
      end else begin
        record.allowed = reach_now[module_id];
      end
      record.epoch = epoch_of_module[module_id];
      if (config_transition) begin
        epoch_of_module[module_id]++;
      end
      record.expected = model.decide(record.key, record.length, module_id, tick_now);
      record.exact = exact_mode && !config_transition;
      decision_of[handle] = record.expected;
      accept_cycle_of[handle] = cycle;
      handle_pending.delete(handle);
      if (live.exists(handle)) begin
        fail($sformatf("bench reused live handle %0d", handle));
      end
      live[handle] = record;
      accept_total++;
      if (record.length == 0) begin
        accepted_zero++;
      end else begin
        accepted_nonzero++;
      end
    endfunction

    // OUTPUT MONITOR
    static function void observe_output(logic [36:0] data);
      int handle;
      record_t record;
      int link;
      int module_id;
      int length;
      int queue;
      frame_t frame;
      longint returned;
      handle = output_handle(data);
      link = output_link(data);
      module_id = output_module(data);
      length = output_length(data);
      out_total++;
      if (!live.exists(handle)) begin
        fail($sformatf("deq_data %h: handle %0d was not accepted or has already left", data, handle));
        return;
      end
      record = live[handle];
      live.delete(handle);
      output_cycle_of[handle] = cycle;
      output_link_of[handle] = link[2:0];
      if (module_id != record.module_id) begin
        fail($sformatf("handle %0d: module %0d on deq_data, accepted with %0d", handle, module_id, record.module_id));
      end
      if (output_copy(data) != record.copy) begin
        fail($sformatf("handle %0d: copy flag %0d on deq_data, accepted with %0d", handle, output_copy(data), record.copy));
      end
      if (length != 0 && length != record.length) begin
        fail($sformatf("handle %0d: length %0d on deq_data, accepted with %0d", handle, length, record.length));
      end

      // zero-length descriptor
      if (record.length == 0) begin
        zero_discards++;
        if (length != 0) begin
          fail($sformatf("handle %0d: zero-length descriptor left with length %0d", handle, length));
        end
        return;
      end

      // discard or drain
      if (length == 0) begin
        nonzero_discards[link]++;
        if (record.exact) begin
          case (record.expected.kind)
            KIND_ENQUEUE: begin
              if (link != record.expected.link || !link_down_shadow[link]) begin
                fail($sformatf("handle %0d: discarded on link %0d, expected enqueue on link %0d (down %b)", handle, link,
                               record.expected.link, link_down_shadow));
              end
            end
            KIND_CAP: begin
              if (link != record.expected.link) begin
                fail($sformatf("handle %0d: cap discard with link field %0d, expected %0d", handle, link, record.expected.link));
              end
            end
            KIND_UNREACHABLE: begin
              if (link != 0) begin
                fail($sformatf("handle %0d: unreachable discard with link field %0d, expected 0", handle, link));
              end
            end
            default: begin
              fail($sformatf("handle %0d: unexpected discard", handle));
            end
          endcase
        end
        if (record.expected.kind == KIND_ENQUEUE) begin
          model.leave(record.expected.link);
        end
        if (drained(record, link)) begin
          drains[link]++;
          model.pick_drain(link, module_id);
        end
        return;
      end

      // send
      sends[link]++;
      if (!record.allowed[link]) begin
        fail($sformatf("handle %0d (module %0d) sent on link %0d, which did not reach the module (allowed %b)", handle,
                       module_id, link, record.allowed));
      end
      if (link_down_shadow[link] && !link_up_pending[link] && cycle > link_down_since[link] + LINK_DOWN_SLACK) begin
        fail($sformatf("handle %0d sent on link %0d, which is down", handle, link));
      end
      if (record.exact) begin
        if (record.expected.kind != KIND_ENQUEUE || record.expected.link != link) begin
          fail($sformatf("handle %0d (flow %0d #%0d): sent on link %0d, model expected kind %s link %0d", handle,
                         record.flow, record.flow_seq, link, record.expected.kind.name(), record.expected.link));
        end
      end
      sent_since_reset[link]++;
      returned = returns_history[link][(cycle - 2) % 8];
      if (sent_since_reset[link] > returned) begin
        fail($sformatf("link %0d: send number %0d with only %0d credits returned by three edges before", link,
                       sent_since_reset[link], returned));
      end
      queue = link * 8 + module_id;
      if (record.order < last_out_order[queue]) begin
        fail($sformatf("queue (%0d,%0d): handle %0d left out of acceptance order", link, module_id, handle));
      end
      last_out_order[queue] = record.order;
      model.pick_send(link, module_id);
      if (record.expected.kind == KIND_ENQUEUE) begin
        model.leave(record.expected.link);
      end

      // latency
      latency_last = int'((cycle - 1) - record.accept_cycle);
      if (measure_latency && latency_last > latency_worst) begin
        latency_worst = latency_last;
      end

      // into the MAC
      frame.handle = handle;
      frame.flow = record.flow;
      frame.flow_seq = record.flow_seq;
      frame.epoch = record.epoch;
      frame.ready = cycle + 1;
      mac_frames[link].push_back(frame);
    endfunction

    // MAC MODEL STEP
    static function void mac_step(output logic [7:0] pulses);
      frame_t frame;
      longint key;
      pulses = 8'h00;
      for (int l = 0; l < 8; l++) begin
        // frame leaves the link
        if (mac_exit_enable[l] && mac_frames[l].size() != 0 && mac_frames[l][0].ready <= cycle &&
            mac_next_exit[l] <= cycle) begin
          frame = mac_frames[l].pop_front();
          exits[l]++;
          key = longint'(frame.flow) * 1048576 + frame.epoch;
          if (exit_seq_by_flow_epoch.exists(key) && frame.flow_seq <= exit_seq_by_flow_epoch[key]) begin
            reorder_count++;
            fail($sformatf("flow %0d: packet %0d left link %0d after packet %0d of the same flow", frame.flow,
                           frame.flow_seq, l, exit_seq_by_flow_epoch[key]));
          end else begin
            exit_seq_by_flow_epoch[key] = frame.flow_seq;
          end
          mac_return_due[l].push_back(cycle + mac_wire[l]);
          mac_next_exit[l] = cycle + mac_serial[l];
        end

        // credit returns due
        while (mac_return_due[l].size() != 0 && mac_return_due[l][0] <= cycle) begin
          void'(mac_return_due[l].pop_front());
          mac_owed[l]++;
        end

        // one pulse per cycle
        if (mac_return_enable[l] && !in_core_reset) begin
          if (mac_startup_left[l] > 0 && cycle >= mac_startup_at[l] && cycle >= mac_startup_next[l]) begin
            mac_startup_left[l]--;
            mac_startup_sent[l]++;
            mac_startup_next[l] = cycle + mac_startup_gap[l];
            pulses[l] = 1;
          end else if (mac_owed[l] > 0 && mac_startup_left[l] == 0) begin
            mac_owed[l]--;
            pulses[l] = 1;
          end else if (mac_extra[l] > 0 && mac_startup_left[l] == 0) begin
            mac_extra[l]--;
            pulses[l] = 1;
          end
        end
        if (pulses[l]) begin
          returns_driven[l]++;
          model.credit_return(l);
        end
      end
    endfunction

    // REGISTER ACCESS
    static task reg_transfer(input bit write, input int addr, input logic [31:0] wdata, output logic [31:0] rdata,
                              input int timeout = 400);
      int waited;
      logic [31:0] first;
      rdata = 0;
      // drive and sample 1 ns after the reg_clk edge, clear of the block's own flops
      @(posedge reg_clk);
      #1.0;
      while (reg_ack !== 1'b0) begin
        @(posedge reg_clk);
        #1.0;
      end
      reg_idle = 0;
      reg_req = 1;
      reg_write = write;
      reg_addr = addr[9:0];
      reg_wdata = wdata;
      waited = 0;
      do begin
        @(posedge reg_clk);
        #1.0;
        waited++;
        if (waited > timeout) begin
          fail($sformatf("register %s of 0x%03h: no reg_ack after %0d reg_clk cycles", write ? "write" : "read", addr,
                         waited));
          reg_req = 0;
          reg_idle = 1;
          return;
        end
      end while (reg_ack !== 1'b1);
      first = reg_rdata;
      rdata = reg_rdata;
      reg_req = 0;
      if (write && rdata !== 32'h0) begin
        fail($sformatf("reg_rdata %h during the acknowledge of a write to 0x%03h", rdata, addr));
      end
      waited = 0;
      do begin
        @(posedge reg_clk);
        #1.0;
        waited++;
        if (reg_ack === 1'b1 && reg_rdata !== first) begin
          fail($sformatf("reg_rdata changed while reg_ack was high (0x%03h)", addr));
        end
        if (waited > timeout) begin
          fail($sformatf("reg_ack of 0x%03h did not fall after reg_req fell", addr));
          reg_idle = 1;
          return;
        end
      end while (reg_ack !== 1'b0);
      reg_idle = 1;
    endtask

    static task reg_access(input bit write, input int addr, input logic [31:0] wdata, output logic [31:0] rdata);
      int ticket;
      reg_request_t request;
      request.write = write;
      request.addr = addr;
      request.data = wdata;
      ticket = reg_issued;
      reg_issued++;
      reg_requests.push_back(request);
      wait (reg_completed > ticket);
      rdata = reg_results[ticket];
      reg_results.delete(ticket);
    endtask

    static task read_reg(input int addr, output logic [31:0] value);
      reg_access(0, addr, 0, value);
    endtask

    static task check_reg(input int addr, input logic [31:0] expected, input string what = "");
      logic [31:0] value;
      reg_access(0, addr, 0, value);
      if (value !== expected) begin
        fail($sformatf("register 0x%03h %s: read %h, expected %h", addr, what, value, expected));
      end
    endtask

    // Write a register and follow it in the shadows and the model
    static task write_reg(input int addr, input logic [31:0] value);
      logic [31:0] unused;
      logic [31:0] masked;
      bit forcing;
      masked = value & registers.write_mask(addr);
      forcing = 0;
      if (addr == ADDR_LINK_DOWN) begin
        forcing = (masked[7:0] & ~link_down_shadow) != 0;
      end else if (addr >= ADDR_MODULE_MASK && addr < ADDR_MODULE_MASK + 8) begin
        forcing = (module_mask_shadow[addr - ADDR_MODULE_MASK] & ~masked[7:0]) != 0;
      end
      for (int m = 0; m < 8; m++) begin
        reach_before[m] = reach_mask(m);
        // the write can act at any cycle before its acknowledge
        if (addr == ADDR_LINK_DOWN) begin
          reach_before[m] |= module_mask_shadow[m] & ~masked[7:0];
        end else if (addr == ADDR_MODULE_MASK + m) begin
          reach_before[m] |= masked[7:0] & ~link_down_shadow;
        end
      end
      if (forcing || addr == ADDR_LINK_DOWN || (addr >= ADDR_MODULE_MASK && addr < ADDR_MODULE_MASK + 8)) begin
        config_transition = 1;
        transition_end = 0;
        for (int m = 0; m < 8; m++) begin
          epoch_of_module[m]++;
        end
      end
      // a link coming up may send from any cycle before the acknowledge
      if (addr == ADDR_LINK_DOWN) begin
        link_up_pending = link_down_shadow & ~masked[7:0];
        link_down_pending = masked[7:0] & ~link_down_shadow;
      end
      reg_access(1, addr, value, unused);
      link_up_pending = 8'h00;
      link_down_pending = 8'h00;
      if ($test$plusargs("trace_registers")) begin
        $display("cycle %0d: write 0x%03h = %h acknowledged", cycle, addr, value);
      end
      apply_config(addr, masked);
      if (config_transition && transition_end == 0) begin
        transition_end = cycle + 12;
      end
    endtask

    static function void apply_config(int addr, logic [31:0] masked);
      if (addr == ADDR_TICK_DIV) begin
        model.tick_divider = masked;
        tick_divider_shadow = (masked <= 1) ? 1 : masked;
      end else if (addr == ADDR_GAP_THRESHOLD) begin
        model.gap_threshold = masked[15:0];
      end else if (addr == ADDR_LINK_DOWN) begin
        for (int l = 0; l < 8; l++) begin
          model.link_down[l] = masked[l];
          if (masked[l] && !link_down_shadow[l]) begin
            link_down_since[l] = cycle;
          end
          if (!masked[l] && link_down_shadow[l]) begin
            link_up_since[l] = cycle;
          end
        end
        link_down_shadow = masked[7:0];
      end else if (addr >= ADDR_MODULE_MASK && addr < ADDR_MODULE_MASK + 8) begin
        model.module_mask[addr - ADDR_MODULE_MASK] = masked[7:0];
        module_mask_shadow[addr - ADDR_MODULE_MASK] = masked[7:0];
      end else if (addr >= ADDR_HIGH_MARK && addr < ADDR_HIGH_MARK + 8) begin
        model.high_mark[addr - ADDR_HIGH_MARK] = masked;
      end else if (addr >= ADDR_CAP && addr < ADDR_CAP + 8) begin
        model.cap[addr - ADDR_CAP] = masked;
      end
      for (int m = 0; m < 8; m++) begin
        reach_now[m] = reach_mask(m);
      end
    endfunction

    // Bench state after rst_n
    static function void clear_core_state();
      live.delete();
      handle_pending.delete();
      send_queue.delete();
      presenting = 0;
      model.reset();
      exact_mode = 0;
      for (int l = 0; l < 8; l++) begin
        mac_frames[l].delete();
        mac_return_due[l].delete();
        mac_owed[l] = 0;
        mac_startup_left[l] = ALLOWANCE;
        mac_startup_next[l] = 0;
        mac_startup_sent[l] = 0;
        startup_done_cycle[l] = NEVER;
        mac_extra[l] = 0;
        mac_next_exit[l] = 0;
        returns_driven[l] = 0;
        sends[l] = 0;
        drains[l] = 0;
        sent_since_reset[l] = 0;
        nonzero_discards[l] = 0;
        for (int k = 0; k < 8; k++) begin
          returns_history[l][k] = 0;
        end
        link_down_since[l] = 0;
        link_up_since[l] = -LINK_DOWN_SLACK - 1;
      end
      for (int q = 0; q < 64; q++) begin
        last_out_order[q] = -1;
      end
      for (int m = 0; m < 8; m++) begin
        module_mask_shadow[m] = 8'hFF;
        epoch_of_module[m] += 2;
      end
      link_down_shadow = 0;
      link_up_pending = 8'h00;
      link_down_pending = 8'h00;
      for (int m = 0; m < 8; m++) begin
        reach_now[m] = reach_mask(m);
        reach_before[m] = reach_now[m];
      end
      config_transition = 0;
      transition_end = 0;
      tick_divider_shadow = 900;
      tick_prescaler = 0;
      tick_now = 0;
      zero_discards = 0;
      accepted_zero = 0;
      accepted_nonzero = 0;
      init_seen = 0;
      low_fill_cycles = 0;
      for (int l = 0; l < 8; l++) begin
        exits[l] = 0;
      end
    endfunction

    // Assert rst_n between clock edges, hold it, release it between edges
    static task pulse_core_reset(int low_cycles, longint startup_delay = 20);
      @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 0;
      in_core_reset = 1;
      #(period_ns * 0.05);
      if (in_ready !== 1'b0) begin
        fail("in_ready not low at once after rst_n fell");
      end
      clear_core_state();
      repeat (low_cycles) @(posedge clk);
      #(period_ns * 0.4);
      rst_n = 1;
      in_core_reset = 0;
      @(posedge clk);
      release_cycle = cycle;
      for (int l = 0; l < 8; l++) begin
        mac_startup_at[l] = cycle + startup_delay;
      end
    endtask

    // MAC SETTINGS
    static function void mac_settings(int link, int serial, int wire_delay, int startup_gap = 1);
      mac_serial[link] = serial;
      mac_wire[link] = wire_delay;
      mac_startup_gap[link] = startup_gap;
    endfunction

    static function void all_macs(int serial, int wire_delay, bit exit_enable = 1, bit return_enable = 1);
      for (int l = 0; l < 8; l++) begin
        mac_settings(l, serial, wire_delay);
        mac_exit_enable[l] = exit_enable;
        mac_return_enable[l] = return_enable;
      end
    endfunction

    // COUNTER CHECKS
    // Once everything has left, ENQ_COUNT equals the sends and drains since the counters were last cleared
    static task check_counters_quiet(bit exact_model = 0);
      logic [31:0] value;
      longint enq_sum;
      longint discard_sum;
      logic [31:0] unreach;
      logic [31:0] zero;
      enq_sum = 0;
      discard_sum = 0;
      read_reg(ADDR_UNREACH_COUNT, unreach);
      read_reg(ADDR_ZERO_LENGTH_COUNT, zero);
      if (zero != accepted_zero) begin
        fail($sformatf("ZERO_LENGTH_COUNT %0d, bench accepted %0d zero-length descriptors", zero, accepted_zero));
      end
      for (int l = 0; l < 8; l++) begin
        check_reg(ADDR_DEQ_COUNT + l, sends[l][31:0], $sformatf("DEQ_COUNT[%0d]", l));
        check_reg(ADDR_OCCUPANCY + l, 0, $sformatf("OCCUPANCY[%0d] when drained", l));
        read_reg(ADDR_ENQ_COUNT + l, value);
        enq_sum += value;
        if (value != sends[l] + drains[l]) begin
          fail($sformatf("ENQ_COUNT[%0d] %0d, bench saw %0d sends and %0d drains", l, value, sends[l], drains[l]));
        end
        read_reg(ADDR_DISCARD_COUNT + l, value);
        discard_sum += value;
        if (value + ((l == 0) ? unreach : 0) != nonzero_discards[l]) begin
          fail($sformatf("DISCARD_COUNT[%0d] %0d (+ UNREACH %0d on link 0), bench saw %0d discards on link %0d", l,
                         value, unreach, nonzero_discards[l], l));
        end
        if (exact_model) begin
          check_reg(ADDR_ENQ_COUNT + l, model.enq_count[l][31:0], $sformatf("ENQ_COUNT[%0d] against the model", l));
          check_reg(ADDR_DISCARD_COUNT + l, model.discard_count[l][31:0], $sformatf("DISCARD_COUNT[%0d] against the model", l));
          check_reg(ADDR_MOVE_COUNT + l, model.move_count[l][31:0], $sformatf("MOVE_COUNT[%0d] against the model", l));
        end
      end
      if (exact_model) begin
        check_reg(ADDR_UNREACH_COUNT, model.unreach_count[31:0], "UNREACH_COUNT against the model");
        check_reg(ADDR_FORCED_MOVE_COUNT, model.forced_move_count[31:0], "FORCED_MOVE_COUNT against the model");
        check_reg(ADDR_CREDIT_ERROR_COUNT, model.credit_error_count[31:0], "CREDIT_ERROR_COUNT against the model");
      end
      // every accepted descriptor is counted once
      if (discard_sum + sends[0] + sends[1] + sends[2] + sends[3] + sends[4] + sends[5] + sends[6] + sends[7] + unreach +
          zero != accepted_nonzero + accepted_zero) begin
        fail($sformatf("counters: DISCARD %0d, sends, UNREACH %0d, ZERO %0d do not add up to %0d accepted", discard_sum,
                       unreach, zero, accepted_nonzero + accepted_zero));
      end
    endtask

    static task clear_counters();
      for (int a = ADDR_ENQ_COUNT; a < ADDR_MOVE_COUNT + 8; a++) begin
        write_reg(a, 0);
      end
      for (int a = ADDR_UNREACH_COUNT; a <= ADDR_ZERO_LENGTH_COUNT; a++) begin
        write_reg(a, 0);
      end
      for (int l = 0; l < 8; l++) begin
        sends[l] = 0;
        drains[l] = 0;
        nonzero_discards[l] = 0;
        model.enq_count[l] = 0;
        model.deq_count[l] = 0;
        model.discard_count[l] = 0;
        model.move_count[l] = 0;
      end
      model.unreach_count = 0;
      model.forced_move_count = 0;
      model.credit_error_count = 0;
      model.zero_length_count = 0;
      accepted_zero = 0;
      accepted_nonzero = 0;
      zero_discards = 0;
    endtask

    static task check_credits(int expected);
      for (int l = 0; l < 8; l++) begin
        check_reg(ADDR_CREDIT + l, expected, $sformatf("CREDIT[%0d]", l));
      end
    endtask

    static task check_all_left();
      if (live.size() != 0) begin
        foreach (live[h]) begin
          fail($sformatf("handle %0d (flow %0d, module %0d, accepted at cycle %0d) never left deq_data", h,
                         live[h].flow, live[h].module_id, live[h].accept_cycle));
          break;
        end
      end
    endtask

    // Expectation on the model's decision for a handle, a check of the scenario itself
    static task expect_decision(int handle, decision_kind_t kind, int link, bit moved = 0, bit forced = 0);
      decision_t decision;
      wait_accepted(handle);
      decision = decision_of[handle];
      if (decision.kind != kind || (kind != KIND_ZERO_LENGTH && decision.link != link) || decision.moved != moved ||
          decision.forced != forced) begin
        fail($sformatf("scenario: handle %0d decided %s link %0d moved %0d forced %0d, planned %s link %0d moved %0d forced %0d",
                       handle, decision.kind.name(), decision.link, decision.moved, decision.forced, kind.name(), link,
                       moved, forced));
      end
    endtask

    // Output link of a handle, once it has left
    static task expect_link(int handle, int link, bit discard = 0);
      wait_output(handle);
      if (output_cycle_of.exists(handle) && output_link_of[handle] != link) begin
        fail($sformatf("handle %0d left on link %0d, expected link %0d", handle, output_link_of[handle], link));
      end
    endtask

    `include "thirlmere_lag_tests.svh"
  endclass

  // CLOCK GENERATION
  initial begin
    period_ns = 1.111;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    clk = 0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    reg_clk = 0;
    #3.3;
    forever begin
      #5.0;
      reg_clk = ~reg_clk;
    end
  end














  // CORE CYCLE
  always @(posedge clk) begin
    logic [7:0] pulses;
    bit accepted;
    cycle++;

    // reset bookkeeping
    if (!rst_n) begin
      reset_edges++;
      if (in_ready !== 1'b0) begin
        bench::fail("in_ready high while rst_n is low");
      end
      if (reset_edges >= 2 && deq_valid !== 1'b0) begin
        bench::fail("deq_valid high during reset");
      end
    end

    // acceptance
    accepted = presenting && in_valid && in_ready === 1'b1;
    if (accepted) begin
      if (!rst_n) begin
        bench::fail("descriptor accepted during reset");
      end
      bench::accept(current);
      presenting = 0;
    end

    // in_ready after reset
    if (rst_n && !finished) begin
      if (!init_seen) begin
        if (in_ready === 1'b1) begin
          init_seen = 1;
          init_cycle = cycle;
          if (cycle - release_cycle < 128) begin
            bench::fail($sformatf("in_ready rose %0d cycles after rst_n rose, before the 128-cycle table clear",
                           cycle - release_cycle));
          end
        end else if (cycle - release_cycle > 300) begin
          bench::fail("in_ready still low 300 cycles after rst_n rose");
          init_seen = 1;
        end
      end else if (in_ready !== 1'b1 && low_fill_cycles >= 8 && cycle - release_cycle > 300) begin
        bench::fail($sformatf("in_ready low with only %0d descriptors held", live.size()));
      end
      low_fill_cycles = (live.size() < 1700) ? low_fill_cycles + 1 : 0;
    end

    // outputs
    if (deq_valid !== 1'b1) begin
      idle_output_cycle = cycle;
    end
    if (rst_n && reset_edges == 0 && deq_valid === 1'b1) begin
      bench::observe_output(deq_data);
    end else if (rst_n && deq_valid !== 1'b0 && deq_valid !== 1'b1) begin
      bench::fail("deq_valid unknown");
    end
    if (rst_n && reset_edges != 0) begin
      if (deq_valid !== 1'b0 && reset_edges >= 2) begin
        bench::fail("deq_valid high right after reset");
      end
      reset_edges = 0;
    end

    // credit history for the credit check
    for (int l = 0; l < 8; l++) begin
      returns_history[l][cycle % 8] = returns_driven[l];
    end

    // MAC
    bench::mac_step(pulses);
    crd_return <= pulses;

    // time base shadow
    if (rst_n) begin
      tick_prescaler++;
      if (tick_prescaler >= tick_divider_shadow) begin
        tick_prescaler = 0;
        tick_now = tick_now + 1;
      end
      model.mark_cycle(tick_now);
      // the end of each link's start-up as the model counts it: decisions up to this cycle saw the
      // link still owed start-up returns
      for (int l = 0; l < 8; l++) begin
        if (startup_done_cycle[l] == NEVER && model.startup_left[l] == 0) begin
          startup_done_cycle[l] = cycle;
        end
      end
    end

    // configuration windows
    if (config_transition && transition_end != 0 && cycle >= transition_end) begin
      config_transition = 0;
      transition_end = 0;
    end

    // next input
    if (!presenting && send_queue.size() != 0 && send_queue[0].earliest <= cycle + 1) begin
      current = send_queue.pop_front();
      presenting = 1;
    end
    in_valid <= presenting;
    in_data <= presenting ? current.data : '0;

    if (cycle > watchdog_limit) begin
      bench::fail($sformatf("watchdog: run still going after %0d cycles", watchdog_limit));
      bench::finish_run();
    end
  end

  // REGISTER PORT MONITOR
  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_reset_edges++;
      if (reg_reset_edges >= 2 && reg_ack !== 1'b0) begin
        bench::fail("reg_ack high during reg_rst_n");
      end
    end else begin
      reg_reset_edges = 0;
      if (reg_idle && reg_ack !== 1'b0) begin
        bench::fail("reg_ack high without a request");
      end
    end
  end



  // REGISTER SERVER
  initial begin
    reg_request_t request;
    logic [31:0] result;
    reg_issued = 0;
    reg_completed = 0;
    forever begin
      wait (reg_requests.size() != 0);
      request = reg_requests.pop_front();
      bench::reg_transfer(request.write, request.addr, request.data, result);
      reg_results[reg_completed] = result;
      reg_completed++;
    end
  end

















  // MAIN
  initial begin
    int seed_value;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed_value)) begin
      seed_value = 1;
    end
    seed = seed_value;
    if (!$value$plusargs("queues_per_link=%d", queues_per_link)) begin
      queues_per_link = 0;
    end
    if (!$value$plusargs("max_errors=%d", max_errors)) begin
      max_errors = 10;
    end
    model = new((queues_per_link == 0) ? 8 : queues_per_link);
    registers = new((queues_per_link == 0) ? 8 : queues_per_link);
    random = new(seed);
    watchdog_limit = 400000;
    error_count = 0;
    finished = 0;
    cycle = 0;
    next_handle = 1;
    accept_total = 0;
    accept_order = 0;
    out_total = 0;
    latency_worst = 0;
    measure_latency = 0;
    reorder_count = 0;
    reg_idle = 1;
    reg_reset_edges = 0;
    for (int m = 0; m < 8; m++) begin
      epoch_of_module[m] = 0;
    end

    // idle inputs
    scan_en = 0;
    scan_in = 0;
    in_valid = 0;
    in_data = 0;
    crd_return = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
    presenting = 0;
    rst_n = 0;
    reg_rst_n = 0;
    in_core_reset = 1;
    reset_edges = 0;
    bench::all_macs(1, 30);
    bench::clear_core_state();

    // power-on reset of both domains
    #(period_ns * 10.3);
    reg_rst_n = 1;
    #(period_ns * 3.1);
    rst_n = 1;
    in_core_reset = 0;
    @(posedge clk);
    release_cycle = cycle;
    for (int l = 0; l < 8; l++) begin
      mac_startup_at[l] = 64'd1 << 40;
    end

    // queues per link from the QUANTUM words that hold their reset value
    if (queues_per_link == 0) begin
      logic [31:0] value;
      queues_per_link = 4;
      for (int j = 7; j >= 4; j--) begin
        bench::read_reg(ADDR_QUANTUM + j, value);
        if (value == 2048) begin
          queues_per_link = j + 1;
          break;
        end
      end
      model = new(queues_per_link);
      registers = new(queues_per_link);
    end
    // start-up credits only once the model that counts them exists
    for (int l = 0; l < 8; l++) begin
      mac_startup_at[l] = (test_name == "flowlet") ? 64'd1 << 40 : cycle + 20;
    end
    $display("test %s seed %0d period %0.4f ns, %0d queues per link", test_name, seed, period_ns, queues_per_link);
    case (test_name)
      "workload": bench::run_workload();
      "latency": bench::run_latency();
      "flowlet": bench::run_flowlet();
      "order": bench::run_order();
      "stall": bench::run_stall();
      "startup": bench::run_startup();
      "lastpick": bench::run_lastpick();
      "registers": bench::run_registers();
      "resets": bench::run_resets();
      "random": bench::run_random();
      default: bench::fail($sformatf("unknown test %s", test_name));
    endcase
    bench::finish_run();
  end

endmodule
