// Enqueue and departure counts, drain marks and the credit order of every link.
module queue_seq #(
  parameter  int QUEUES_PER_LINK = 4,
  localparam int INDEX_WIDTH = $clog2(QUEUES_PER_LINK)
) (
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   scan_en,
  input  logic [15:0]            now,

  // decision lookup and enqueue
  input  logic [INDEX_WIDTH-1:0] stage_lookup_index,  // queue of the descriptor now in C1
  input  logic [7:0]             increment_links,     // one-hot link of this cycle's enqueue decision
  output logic [7:0][11:0]       enqueue_count,
  output logic [7:0][11:0]       departure_count,
  output logic [7:0][15:0]       reached_tick,

  // picks and credit returns
  input  logic                   pick_valid,
  input  logic                   pick_drain,
  input  logic [2:0]             pick_link,
  input  logic [5:0]             pick_queue,
  input  logic [7:0]             crd_pulse,
  output logic [7:0]             credit_error
);

  localparam int QUEUES = 8 * QUEUES_PER_LINK;

  logic [11:0]                enqueue_total [QUEUES];
  logic [11:0]                departure_total [QUEUES];
  logic [15:0]                reached [QUEUES];
  logic [INDEX_WIDTH-1:0]     pick_index;
  logic [7:0][11:0]           enqueue_next;
  logic [7:0]                 pop;
  logic [INDEX_WIDTH-1:0]     pop_index [8];
  logic [QUEUES_PER_LINK-1:0] lookup_select [8];   // one copy per link

  assign pick_index = INDEX_WIDTH'(pick_queue % QUEUES_PER_LINK);

  // LOOKUP
  // The queue select is decoded in C1 and registered once per link, so that the wide selects
  // of C2 start from flops close to their loads.
  always_ff @(posedge clk) begin
    for (int link = 0; link < 8; link++) begin
      for (int index = 0; index < QUEUES_PER_LINK; index++) begin
        lookup_select[link][index] <= stage_lookup_index == INDEX_WIDTH'(index);
      end
    end
  end

  for (genvar link = 0; link < 8; link++) begin : g_lookup
    always_comb begin
      enqueue_count[link] = 12'd0;
      departure_count[link] = 12'd0;
      reached_tick[link] = 16'd0;
      for (int index = 0; index < QUEUES_PER_LINK; index++) begin
        enqueue_count[link] = enqueue_count[link] | (enqueue_total[link * QUEUES_PER_LINK + index] & {12{lookup_select[link][index]}});
        departure_count[link] = departure_count[link] | (departure_total[link * QUEUES_PER_LINK + index] & {12{lookup_select[link][index]}});
        reached_tick[link] = reached_tick[link] | (reached[link * QUEUES_PER_LINK + index] & {16{lookup_select[link][index]}});
      end
    end

    assign enqueue_next[link] = (enqueue_count[link] + 12'd1) & {12{~core_reset}};
  end

  // CREDIT ORDER
  // Each link shifts its pick order through a row of flops behind one clock gate, so no
  // entry needs a write decode. The oldest pick sits at position count - 1, and a copy of it
  // is kept in a register so that a return starts its departure count from flops.
  for (genvar link = 0; link < 8; link++) begin : g_order
    logic [INDEX_WIDTH-1:0] slot [64];
    logic [INDEX_WIDTH-1:0] head;
    logic [INDEX_WIDTH-1:0] following;
    logic [6:0]             count;
    logic [5:0]             head_position;     // count - 1
    logic [6:0]             allowance;
    logic                   push;
    logic                   returned;
    logic                   starting;
    logic                   shift_clock;

    assign push = pick_valid & ~pick_drain & (pick_link == 3'(link));
    assign returned = crd_pulse[link];
    assign starting = ~allowance[6];
    assign pop[link] = returned & ~starting & (count != 7'd0);
    assign credit_error[link] = returned & ~starting & (count == 7'd0);
    assign following = slot[head_position - 6'd1];
    assign pop_index[link] = head;

    // oldest pick
    always_ff @(posedge clk) begin
      if (push & ((count == 7'd0) | ((count == 7'd1) & pop[link]))) begin
        head <= pick_index;
      end else if (pop[link]) begin
        head <= following;
      end
    end

    clock_gate u_shift_gate (
      .clk         (clk),
      .enable      (push | core_reset),
      .test_enable (scan_en),
      .gated_clk   (shift_clock)
    );

    always_ff @(posedge shift_clock) begin
      slot[0] <= pick_index;
      for (int position = 1; position < 64; position++) begin
        slot[position] <= slot[position - 1];
      end
    end

    // a send needs a credit, so the order never holds more than the allowance
    assert property (@(posedge clk) disable iff (core_reset) !(push & ~pop[link] & (count == 7'd64)));

    // fill and start-up allowance
    always_ff @(posedge clk) begin
      if (core_reset) begin
        count <= 7'd0;
        head_position <= 6'd63;
        allowance <= 7'd0;
      end else begin
        count <= count + 7'(push) - 7'(pop[link]);
        head_position <= head_position + 6'(push) - 6'(pop[link]);
        allowance <= allowance + 7'(returned & starting);
      end
    end
  end

  // PER-QUEUE COUNTS AND MARKS
  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_queue
    localparam int LINK = queue / QUEUES_PER_LINK;
    localparam int INDEX = queue % QUEUES_PER_LINK;

    logic        pick_hit;
    logic        send_hit;
    logic        drain_hit;
    logic        pop_hit;
    logic        none_sent;
    logic        none_deferred;
    logic        drain_counted;
    logic        drain_deferred;
    logic        deferred_counted;
    logic        counted;
    logic        count_clock;
    logic        increment;
    logic        mark_clock;
    logic        enqueue_clock;
    logic [6:0]  sent;                // sends still waiting for their credit
    logic [11:0] deferred;            // drains not yet counted
    logic [11:0] departures;
    logic [11:0] enqueues;
    logic [11:0] mark_enqueues;
    logic [15:0] mark_set_tick;
    logic [15:0] mark_reached_tick;

    assign pick_hit = pick_valid & (pick_queue == 6'(queue));
    assign send_hit = pick_hit & ~pick_drain;
    assign drain_hit = pick_hit & pick_drain;
    assign pop_hit = pop[LINK] & (pop_index[LINK] == INDEX_WIDTH'(INDEX));
    assign increment = increment_links[LINK] & lookup_select[LINK][INDEX];

    // departures
    // A drain counts at once only while none of its queue's sends waits in the MAC. Otherwise it is
    // deferred, and deferred drains count one a cycle once every send has returned its credit. A return
    // needs a send, so at most one of the three counts in a cycle, and D never steps over the drain mark.
    assign none_sent = sent == 7'd0;
    assign none_deferred = deferred == 12'd0;
    assign drain_counted = drain_hit & none_sent & none_deferred;
    assign drain_deferred = drain_hit & ~drain_counted;
    assign deferred_counted = none_sent & ~none_deferred;
    assign counted = pop_hit | drain_counted | deferred_counted;

    clock_gate u_count_gate (
      .clk         (clk),
      .enable      (pick_hit | pop_hit | deferred_counted | core_reset),
      .test_enable (scan_en),
      .gated_clk   (count_clock)
    );

    always_ff @(posedge count_clock) begin
      if (core_reset) begin
        sent <= 7'd0;
        deferred <= 12'd0;
        departures <= 12'd0;
      end else begin
        sent <= sent + 7'(send_hit) - 7'(pop_hit);
        deferred <= deferred + 12'(drain_deferred) - 12'(deferred_counted);
        departures <= departures + 12'(counted);
      end
    end

    // a return pops only a queue with a send waiting
    assert property (@(posedge clk) disable iff (core_reset) !(pop_hit & none_sent));

    // enqueue count
    clock_gate u_enqueue_gate (
      .clk         (clk),
      .enable      (increment | core_reset),
      .test_enable (scan_en),
      .gated_clk   (enqueue_clock)
    );

    // reset arrives through the shared next value, which is 0 during reset
    always_ff @(posedge enqueue_clock) begin
      enqueues <= enqueue_next[LINK];
    end

    // drain mark
    clock_gate u_mark_gate (
      .clk         (clk),
      .enable      ((departures == mark_enqueues) | core_reset),
      .test_enable (scan_en),
      .gated_clk   (mark_clock)
    );

    // The mark takes no reset of its own. Its gate is open through reset, which lasts at least two
    // edges, so it loads the cleared count and the cleared time; the reached tick is 0 from the first
    // edge after reset, long before init_done admits a descriptor.
    always_ff @(posedge mark_clock) begin
      mark_enqueues <= enqueues;
      mark_reached_tick <= mark_set_tick;
      mark_set_tick <= now;
    end

    assign enqueue_total[queue] = enqueues;
    assign departure_total[queue] = departures;
    assign reached[queue] = mark_reached_tick;
  end

endmodule
