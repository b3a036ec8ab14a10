package thirlmere_model_pkg;

  // SIZES
  localparam int LINKS = 8;
  localparam int MODULES = 8;
  localparam int ENTRIES = 2048;
  localparam int MAX_QUEUES = 64;
  localparam int ALLOWANCE = 64;
  localparam int SLOTS = 2048;

  // REGISTER ADDRESSES
  localparam int ADDR_ID = 'h000;
  localparam int ADDR_STATUS = 'h001;
  localparam int ADDR_TICK_DIV = 'h002;
  localparam int ADDR_GAP_THRESHOLD = 'h003;
  localparam int ADDR_LINK_DOWN = 'h004;
  localparam int ADDR_MODULE_MASK = 'h008;
  localparam int ADDR_QUANTUM = 'h010;
  localparam int ADDR_HIGH_MARK = 'h018;
  localparam int ADDR_CAP = 'h020;
  localparam int ADDR_ENQ_COUNT = 'h040;
  localparam int ADDR_DEQ_COUNT = 'h048;
  localparam int ADDR_DISCARD_COUNT = 'h050;
  localparam int ADDR_MOVE_COUNT = 'h058;
  localparam int ADDR_UNREACH_COUNT = 'h060;
  localparam int ADDR_FORCED_MOVE_COUNT = 'h061;
  localparam int ADDR_CREDIT_ERROR_COUNT = 'h062;
  localparam int ADDR_ZERO_LENGTH_COUNT = 'h063;
  localparam int ADDR_OCCUPANCY = 'h068;
  localparam int ADDR_CREDIT = 'h070;
  localparam logic [31:0] ID_VALUE = 32'h544C4147;

  // DECISION KINDS
  typedef enum int {
    KIND_ENQUEUE,
    KIND_ZERO_LENGTH,
    KIND_UNREACHABLE,
    KIND_CAP
  } decision_kind_t;

  typedef struct {
    decision_kind_t kind;
    int link;
    int queue;
    logic [11:0] seq;
    bit new_flowlet;
    bit moved;
    bit forced;
  } decision_t;

  typedef struct {
    logic [2:0] link;
    logic valid;
    logic [15:0] last_seen;
    logic [11:0] seq;
  } entry_t;

  // DESCRIPTOR FIELDS
  function automatic logic [161:0] pack_input(logic [127:0] key, logic [15:0] handle, logic [13:0] length,
                                              logic [2:0] module_id, logic copy);
    return {copy, module_id, length, handle, key};
  endfunction

  function automatic logic [2:0] output_link(logic [36:0] data);
    return data[36:34];
  endfunction

  function automatic logic output_copy(logic [36:0] data);
    return data[33];
  endfunction

  function automatic logic [2:0] output_module(logic [36:0] data);
    return data[32:30];
  endfunction

  function automatic logic [13:0] output_length(logic [36:0] data);
    return data[29:16];
  endfunction

  function automatic logic [15:0] output_handle(logic [36:0] data);
    return data[15:0];
  endfunction

  // HASH AND INDEX
  function automatic logic [7:0] rotate_left8(logic [7:0] value, int amount);
    if (amount == 0) begin
      return value;
    end
    return (value << amount) | (value >> (8 - amount));
  endfunction

  function automatic logic [7:0] fold8(logic [127:0] key);
    logic [7:0] result;
    result = 8'h00;
    for (int b = 0; b < 16; b++) begin
      result ^= rotate_left8(key[8*b +: 8], b % 8);
    end
    return result;
  endfunction

  function automatic logic [10:0] flow_index(logic [127:0] key, logic [2:0] module_id);
    return {module_id, fold8(key)};
  endfunction

  // Byte b of the key changed so that fold8 becomes target
  function automatic logic [127:0] key_with_fold(logic [127:0] key, logic [7:0] target, int b);
    logic [7:0] difference;
    logic [127:0] result;
    difference = fold8(key) ^ target;
    result = key;
    result[8*b +: 8] = key[8*b +: 8] ^ rotate_left8(difference, (8 - (b % 8)) % 8);
    return result;
  endfunction

  // RANDOM NUMBERS
  class random_source;
    logic [63:0] state;

    function new(longint unsigned seed);
      state = 64'h9E3779B97F4A7C15 ^ seed;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function logic [63:0] next64();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int unsigned next32();
      logic [63:0] value;
      value = next64();
      return value[63:32];
    endfunction

    // Uniform in [low, high]
    function int range(int low, int high);
      if (high <= low) begin
        return low;
      end
      return low + int'(next32() % (high - low + 1));
    endfunction

    function logic [127:0] key();
      return {next64(), next64()};
    endfunction
  endclass

  // REGISTER MAP
  class register_model;
    int queues_per_link;

    function new(int queues);
      queues_per_link = queues;
    endfunction

    function bit is_mapped(int addr);
      if (addr <= ADDR_LINK_DOWN) return 1;
      if (addr >= ADDR_MODULE_MASK && addr < ADDR_MODULE_MASK + 8) return 1;
      if (addr >= ADDR_QUANTUM && addr < ADDR_QUANTUM + queues_per_link) return 1;
      if (addr >= ADDR_HIGH_MARK && addr < ADDR_HIGH_MARK + 8) return 1;
      if (addr >= ADDR_CAP && addr < ADDR_CAP + 8) return 1;
      if (addr >= ADDR_ENQ_COUNT && addr < ADDR_MOVE_COUNT + 8) return 1;
      if (addr >= ADDR_UNREACH_COUNT && addr <= ADDR_ZERO_LENGTH_COUNT) return 1;
      if (addr >= ADDR_OCCUPANCY && addr < ADDR_OCCUPANCY + 8) return 1;
      if (addr >= ADDR_CREDIT && addr < ADDR_CREDIT + 8) return 1;
      return 0;
    endfunction

    function bit is_counter(int addr);
      if (addr >= ADDR_ENQ_COUNT && addr < ADDR_MOVE_COUNT + 8) return 1;
      if (addr >= ADDR_UNREACH_COUNT && addr <= ADDR_ZERO_LENGTH_COUNT) return 1;
      return 0;
    endfunction

    // Bits that a write changes; 0 for read-only and unmapped words
    function logic [31:0] write_mask(int addr);
      if (addr == ADDR_TICK_DIV || addr == ADDR_GAP_THRESHOLD) return 32'h0000_FFFF;
      if (addr == ADDR_LINK_DOWN) return 32'h0000_00FF;
      if (addr >= ADDR_MODULE_MASK && addr < ADDR_MODULE_MASK + 8) return 32'h0000_00FF;
      if (addr >= ADDR_QUANTUM && addr < ADDR_QUANTUM + queues_per_link) return 32'h0000_3FFF;
      if (addr >= ADDR_HIGH_MARK && addr < ADDR_HIGH_MARK + 8) return 32'h0000_0FFF;
      if (addr >= ADDR_CAP && addr < ADDR_CAP + 8) return 32'h0000_0FFF;
      if (is_counter(addr)) return 32'hFFFF_FFFF;
      return 32'h0;
    endfunction

    // Bits that can read 1
    function logic [31:0] read_mask(int addr);
      if (addr == ADDR_ID) return 32'hFFFF_FFFF;
      if (addr == ADDR_STATUS) return 32'h0000_0001;
      if (addr >= ADDR_OCCUPANCY && addr < ADDR_OCCUPANCY + 8) return 32'h0000_0FFF;
      if (addr >= ADDR_CREDIT && addr < ADDR_CREDIT + 8) return 32'h0000_007F;
      return write_mask(addr);
    endfunction

    // Value after rst_n; STATUS, OCCUPANCY and CREDIT follow the core state
    function logic [31:0] reset_value(int addr);
      if (addr == ADDR_ID) return ID_VALUE;
      if (addr == ADDR_TICK_DIV) return 900;
      if (addr == ADDR_GAP_THRESHOLD) return 100;
      if (addr >= ADDR_MODULE_MASK && addr < ADDR_MODULE_MASK + 8) return 32'hFF;
      if (addr >= ADDR_QUANTUM && addr < ADDR_QUANTUM + queues_per_link) return 2048;
      if (addr >= ADDR_HIGH_MARK && addr < ADDR_HIGH_MARK + 8) return 256;
      if (addr >= ADDR_CAP && addr < ADDR_CAP + 8) return 512;
      return 0;
    endfunction

    function bit is_state(int addr);
      if (addr == ADDR_STATUS) return 1;
      if (addr >= ADDR_OCCUPANCY && addr < ADDR_OCCUPANCY + 8) return 1;
      if (addr >= ADDR_CREDIT && addr < ADDR_CREDIT + 8) return 1;
      return 0;
    endfunction
  endclass

  // FLOWLET TABLE, DECISION, QUEUE COUNTS AND CREDIT ORDER
  class thirlmere_model;
    int queues_per_link;

    // configuration
    int tick_divider;
    logic [15:0] gap_threshold;
    bit link_down [LINKS];
    logic [7:0] module_mask [MODULES];
    int high_mark [LINKS];
    int cap [LINKS];

    // state
    entry_t table_entry [ENTRIES];
    logic [11:0] enqueue_seq [MAX_QUEUES];
    logic [11:0] departure_seq [MAX_QUEUES];
    logic [11:0] mark_seq [MAX_QUEUES];
    logic [15:0] mark_tick [MAX_QUEUES];
    logic [15:0] reached_tick [MAX_QUEUES];
    int sent [MAX_QUEUES];                // sends waiting for their credit
    int deferred [MAX_QUEUES];            // drains not yet counted in D
    int sent_before [MAX_QUEUES];         // both as registered at the cycle start
    int deferred_before [MAX_QUEUES];
    int departure_step [MAX_QUEUES];      // D increment of this cycle
    bit return_driven [LINKS];            // crd_return of this cycle
    bit return_registered [LINKS];        // crd_return of the previous cycle, popped in the next
    int occupancy [LINKS];
    int credit [LINKS];
    int startup_left [LINKS];
    int credit_order [LINKS][$];

    // counters
    longint enq_count [LINKS];
    longint deq_count [LINKS];
    longint discard_count [LINKS];
    longint move_count [LINKS];
    longint unreach_count;
    longint forced_move_count;
    longint credit_error_count;
    longint zero_length_count;

    function new(int queues);
      queues_per_link = queues;
      reset();
    endfunction

    function void reset();
      tick_divider = 900;
      gap_threshold = 100;
      for (int l = 0; l < LINKS; l++) begin
        link_down[l] = 0;
        high_mark[l] = 256;
        cap[l] = 512;
        occupancy[l] = 0;
        credit[l] = 0;
        startup_left[l] = ALLOWANCE;
        credit_order[l].delete();
        return_driven[l] = 0;
        return_registered[l] = 0;
        enq_count[l] = 0;
        deq_count[l] = 0;
        discard_count[l] = 0;
        move_count[l] = 0;
      end
      for (int m = 0; m < MODULES; m++) begin
        module_mask[m] = 8'hFF;
      end
      for (int i = 0; i < ENTRIES; i++) begin
        table_entry[i] = '{link: 0, valid: 0, last_seen: 0, seq: 0};
      end
      for (int q = 0; q < MAX_QUEUES; q++) begin
        enqueue_seq[q] = 0;
        departure_seq[q] = 0;
        mark_seq[q] = 0;
        mark_tick[q] = 0;
        reached_tick[q] = 0;
        sent[q] = 0;
        deferred[q] = 0;
        sent_before[q] = 0;
        deferred_before[q] = 0;
        departure_step[q] = 0;
      end
      unreach_count = 0;
      forced_move_count = 0;
      credit_error_count = 0;
      zero_length_count = 0;
    endfunction

    function int queue_of(int link, int module_id);
      return link * queues_per_link + (module_id % queues_per_link);
    endfunction

    function bit reaches(int module_id, int link);
      return module_mask[module_id][link] && !link_down[link];
    endfunction

    function bit at_cap(int link);
      return occupancy[link] >= cap[link];
    endfunction

    function bit above_high(int link);
      return occupancy[link] > high_mark[link];
    endfunction

    // Least-loaded reachable link below its cap, ties to the lowest; -1 when none
    function int best_link(int module_id);
      int best;
      best = -1;
      for (int l = 0; l < LINKS; l++) begin
        if (reaches(module_id, l) && !at_cap(l)) begin
          if (best < 0 || occupancy[l] < occupancy[best]) begin
            best = l;
          end
        end
      end
      return best;
    endfunction

    function bit outstanding(logic [11:0] seq, int queue);
      logic [11:0] distance;
      logic [11:0] window;
      distance = seq - departure_seq[queue];
      window = enqueue_seq[queue] - departure_seq[queue];
      return distance < window;
    endfunction

    function bit before_mark(logic [15:0] last_seen, int queue);
      logic [15:0] distance;
      distance = reached_tick[queue] - last_seen;
      return distance >= 1 && distance <= 32767;
    endfunction

    function bit departed(entry_t entry, int queue);
      return !outstanding(entry.seq, queue) || before_mark(entry.last_seen, queue);
    endfunction

    // Drain marks and departures, once per clk cycle
    // The mark compares the registered D, and D takes this cycle's step afterwards. A deferred drain
    // is counted only while no send of its queue waits for credit, one a cycle, so D moves by at
    // most one and never steps over the mark.
    function void mark_cycle(logic [15:0] now);
      for (int q = 0; q < queues_per_link * LINKS; q++) begin
        if (departure_seq[q] == mark_seq[q]) begin
          reached_tick[q] = mark_tick[q];
          mark_seq[q] = enqueue_seq[q];
          mark_tick[q] = now;
        end
        if (sent_before[q] == 0 && deferred_before[q] > 0) begin
          departure_step[q]++;
          deferred[q]--;
        end
        if (departure_step[q] > 1) begin
          $error("model: D of queue %0d moved by %0d in one cycle", q, departure_step[q]);
        end
        departure_seq[q] = departure_seq[q] + 12'(departure_step[q]);
        departure_step[q] = 0;
        sent_before[q] = sent[q];
        deferred_before[q] = deferred[q];
      end

      // A return pops two cycles after its pulse, because the block registers the pulse at the port
      // and pops in the next cycle. A pop therefore finds only sends of earlier cycles.
      for (int l = 0; l < LINKS; l++) begin
        if (return_registered[l]) begin
          pop_return(l);
        end
        return_registered[l] = return_driven[l];
        return_driven[l] = 0;
      end
    endfunction

    // Decision for one accepted descriptor
    function decision_t decide(logic [127:0] key, logic [13:0] length, logic [2:0] module_id, logic [15:0] now);
      decision_t result;
      entry_t entry;
      logic [10:0] index;
      logic [15:0] age;
      int target;
      int best;
      int queue;

      result.kind = KIND_ENQUEUE;
      result.link = 0;
      result.queue = 0;
      result.seq = 0;
      result.new_flowlet = 0;
      result.moved = 0;
      result.forced = 0;

      // zero length
      if (length == 0) begin
        result.kind = KIND_ZERO_LENGTH;
        zero_length_count++;
        return result;
      end

      index = flow_index(key, module_id);
      entry = table_entry[index];
      best = best_link(module_id);

      // link choice
      if (!entry.valid) begin
        target = best;
        result.new_flowlet = 1;
      end else if (!reaches(module_id, entry.link)) begin
        target = best;
        result.forced = 1;
      end else begin
        queue = queue_of(entry.link, module_id);
        age = now - entry.last_seen;
        target = entry.link;
        if (departed(entry, queue) && (age > gap_threshold || above_high(entry.link))) begin
          if (best >= 0) begin
            target = best;
          end
          result.moved = (target != entry.link);
        end
      end

      // unreachable
      if (target < 0) begin
        result.kind = KIND_UNREACHABLE;
        result.link = 0;
        result.forced = 0;
        unreach_count++;
        return result;
      end

      // cap
      if (at_cap(target)) begin
        result.kind = KIND_CAP;
        result.link = target;
        result.forced = 0;
        result.moved = 0;
        discard_count[target]++;
        return result;
      end

      // enqueue
      queue = queue_of(target, module_id);
      result.link = target;
      result.queue = queue;
      result.seq = enqueue_seq[queue];
      enqueue_seq[queue] = enqueue_seq[queue] + 1;
      occupancy[target]++;
      enq_count[target]++;
      if (result.moved) begin
        move_count[target]++;
      end
      if (result.forced) begin
        forced_move_count++;
      end
      table_entry[index] = '{link: target[2:0], valid: 1'b1, last_seen: now, seq: result.seq};
      return result;
    endfunction

    // Picks are counted for the queue that the block picked, as seen on deq_data, and the occupancy for
    // the model's own decision. The two differ only where the bench takes the model's decisions as
    // inexact, so D still follows the block there.

    // A pick that sends on its link
    function void pick_send(int link, int module_id);
      sent[queue_of(link, module_id)]++;
      credit[link]--;
      deq_count[link]++;
      credit_order[link].push_back(module_id % queues_per_link);
    endfunction

    // A pick of a down link, leaving as a discard
    function void pick_drain(int link, int module_id);
      int queue;
      queue = queue_of(link, module_id);
      discard_count[link]++;
      if (sent_before[queue] == 0 && deferred_before[queue] == 0) begin
        departure_step[queue]++;
      end else begin
        deferred[queue]++;
      end
    endfunction

    // A descriptor that the model enqueued to the link has left deq_data
    function void leave(int link);
      occupancy[link]--;
    endfunction

    // One crd_return pulse
    function void credit_return(int link);
      return_driven[link] = 1;
    endfunction

    // Pop of a registered return
    function void pop_return(int link);
      int position;
      if (startup_left[link] > 0) begin
        startup_left[link]--;
      end else if (credit_order[link].size() == 0) begin
        credit_error_count++;
      end else begin
        position = credit_order[link].pop_front();
        departure_step[link * queues_per_link + position]++;
        sent[link * queues_per_link + position]--;
      end
      if (credit[link] < ALLOWANCE) begin
        credit[link]++;
      end
    endfunction

    function entry_t lookup(logic [127:0] key, logic [2:0] module_id);
      return table_entry[flow_index(key, module_id)];
    endfunction
  endclass

endpackage
