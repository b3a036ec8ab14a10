// One-cycle flowlet decision with a bypass of the two previous decisions.
module flowlet_decide #(
  parameter  int QUEUES_PER_LINK = 4,
  localparam int INDEX_WIDTH = $clog2(QUEUES_PER_LINK)
) (
  input  logic                   clk,
  input  logic                   core_reset,

  // C1 descriptor
  input  logic                   stage_valid,
  input  logic [10:0]            stage_index,
  input  logic                   stage_zero_length,
  input  logic [33:0]            stage_descriptor,

  // C2 state
  input  logic [31:0]            read_entry,
  input  logic [7:0][2:0]        best_link,
  input  logic [7:0]             best_valid,
  input  logic [7:0][7:0]        reach,
  input  logic [7:0]             at_cap,
  input  logic [7:0]             high,
  input  logic [7:0][11:0]       enqueue_count,
  input  logic [7:0][11:0]       departure_count,
  input  logic [7:0][15:0]       reached_tick,
  input  logic [15:0]            now,
  input  logic [15:0]            window_start,
  input  logic                   window_wrapped,
  output logic [INDEX_WIDTH-1:0] stage_lookup_index,
  output logic [7:0]             decide_links,        // one-hot link of this cycle's enqueue, or none

  // C3 table write-back
  output logic                   write_valid,
  output logic [10:0]            write_index,
  output logic [31:0]            write_entry,

  // C3 enqueue
  output logic                   enq_valid,
  output logic                   enq_discard,
  output logic [2:0]             enq_link,
  output logic [5:0]             enq_queue,
  output logic [33:0]            enq_desc,

  // C3 events
  output logic                   event_move,
  output logic                   event_forced,
  output logic                   event_unreach,
  output logic                   event_cap_discard,
  output logic                   event_zero_length
);

  // C2 registers
  logic                   c2_valid;
  logic [10:0]            c2_index;
  logic                   c2_zero_length;
  logic [33:0]            c2_descriptor;
  logic                   c2_match_previous;   // same index as the decision now in C3
  logic                   c2_match_older;      // same index as the decision now in C4

  // C3 and C4 registers
  logic                   c3_enqueued;
  logic [INDEX_WIDTH-1:0] c3_queue_index;
  logic [2:0]             c3_link;
  logic                   c4_enqueued;
  logic [31:0]            c4_entry;

  // decision
  logic [2:0]             module_number;
  logic [INDEX_WIDTH-1:0] lookup_index;
  logic [7:0]             module_reach;
  logic [2:0]             module_best;
  logic                   module_best_valid;
  logic                   best_at_cap;
  logic                   use_previous;
  logic                   use_older;
  logic [31:0]            entry;
  logic [2:0]             entry_link;
  logic                   entry_valid;
  logic [15:0]            entry_last_seen;
  logic [11:0]            entry_seq;
  logic [7:0]             outstanding;
  logic [7:0]             before_mark;
  logic                   after_window_start;
  logic                   not_after_now;
  logic                   within_gap;
  logic [7:0]             departed_by_link;    // departed, were the entry on that link
  logic [7:0]             stay_by_link;
  logic                   stay;
  logic                   link_reachable;
  logic                   new_or_forced;
  logic                   take_best;
  logic [2:0]             target;
  logic                   target_at_cap;
  logic                   no_target;
  logic                   live;
  logic                   enqueue;
  logic                   unreach;
  logic                   cap_discard;
  logic [11:0]            sequence_value;
  logic [7:0]             entry_link_select;
  logic [7:0]             best_select;

  // C1 BYPASS MATCH
  always_ff @(posedge clk) begin
    if (core_reset) begin
      c2_valid <= 1'b0;
    end else begin
      c2_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    c2_index <= stage_index;
    c2_zero_length <= stage_zero_length;
    c2_descriptor <= stage_descriptor;
    c2_match_previous <= stage_index == c2_index;
    c2_match_older <= stage_index == write_index;
  end

  // MODULE STATE
  assign module_number = c2_index[10:8];
  assign stage_lookup_index = INDEX_WIDTH'(stage_index[10:8] % QUEUES_PER_LINK);
  assign lookup_index = INDEX_WIDTH'(module_number % QUEUES_PER_LINK);
  assign module_reach = reach[module_number];
  assign module_best = best_link[module_number];
  assign module_best_valid = best_valid[module_number];
  assign best_at_cap = at_cap[module_best];

  // ENTRY SELECT
  assign use_previous = c2_match_previous & c3_enqueued;
  assign use_older = c2_match_older & c4_enqueued;
  assign entry = use_previous ? write_entry : (use_older ? c4_entry : read_entry);
  assign entry_link = entry[2:0];
  assign entry_valid = entry[3];
  assign entry_last_seen = entry[19:4];
  assign entry_seq = entry[31:20];

  // DEPARTURE TEST PER LINK
  // The sequence is tested against the window [D, E) of every link in parallel, so that
  // only a one-bit select by the entry's link follows the late table data.
  for (genvar link = 0; link < 8; link++) begin : g_link
    logic        queue_empty;
    logic        queue_wrapped;
    logic        from_departed;
    logic        before_enqueued;
    logic [15:0] mark_distance;

    assign queue_empty = enqueue_count[link] == departure_count[link];
    assign queue_wrapped = departure_count[link] > enqueue_count[link];
    assign from_departed = entry_seq >= departure_count[link];
    assign before_enqueued = entry_seq < enqueue_count[link];
    assign outstanding[link] = ~queue_empty & (queue_wrapped ? (from_departed | before_enqueued) : (from_departed & before_enqueued));

    assign mark_distance = reached_tick[link] - entry_last_seen;
    assign before_mark[link] = ~mark_distance[15] & (mark_distance != 16'd0);
  end

  // GAP TEST
  // The age is compared as a window of ticks ending at now, to avoid a subtractor after the table data.
  assign after_window_start = entry_last_seen >= window_start;
  assign not_after_now = entry_last_seen <= now;
  assign within_gap = window_wrapped ? (after_window_start | not_after_now) : (after_window_start & not_after_now);

  // LINK CHOICE
  // Each link's stay condition is formed in parallel; the entry's link then selects one bit.
  assign departed_by_link = ~outstanding | before_mark;
  assign stay_by_link = module_reach & ~(departed_by_link & ({8{~within_gap}} | high));
  assign stay = entry_valid & stay_by_link[entry_link];
  assign link_reachable = module_reach[entry_link];
  assign new_or_forced = ~entry_valid | ~link_reachable;
  assign take_best = ~stay & module_best_valid;
  assign target = take_best ? module_best : entry_link;
  assign target_at_cap = take_best ? best_at_cap : at_cap[entry_link];
  assign no_target = new_or_forced & ~module_best_valid;

  // OUTCOME
  assign live = c2_valid & ~c2_zero_length;
  assign enqueue = live & ~no_target & ~target_at_cap;
  assign unreach = live & no_target;
  assign cap_discard = live & ~no_target & target_at_cap;
  assign sequence_value = take_best ? enqueue_count[module_best] : enqueue_count[entry_link];

  // one-hot copy of the enqueue's link, formed without a decode after the late choice
  assign entry_link_select = 8'd1 << entry_link;
  assign best_select = 8'd1 << module_best;
  assign decide_links = (take_best ? best_select : entry_link_select) & {8{enqueue}};

  // C3 AND C4 REGISTERS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      enq_valid <= 1'b0;
      enq_discard <= 1'b0;
      c3_enqueued <= 1'b0;
      c4_enqueued <= 1'b0;
      event_move <= 1'b0;
      event_forced <= 1'b0;
      event_unreach <= 1'b0;
      event_cap_discard <= 1'b0;
      event_zero_length <= 1'b0;
    end else begin
      enq_valid <= c2_valid;
      enq_discard <= c2_valid & ~enqueue;
      c3_enqueued <= enqueue;
      c4_enqueued <= c3_enqueued;
      event_move <= enqueue & entry_valid & link_reachable & take_best & (module_best != entry_link);
      event_forced <= enqueue & entry_valid & ~link_reachable;
      event_unreach <= unreach;
      event_cap_discard <= cap_discard;
      event_zero_length <= c2_valid & c2_zero_length;
    end
  end

  always_ff @(posedge clk) begin
    c3_link <= target & {3{enqueue | cap_discard}};
    c3_queue_index <= lookup_index & {INDEX_WIDTH{enqueue}};
    write_index <= c2_index;
    write_entry <= {sequence_value, now, 1'b1, target};
    enq_desc <= c2_descriptor;
    c4_entry <= write_entry;
  end

  assign write_valid = c3_enqueued;
  assign enq_link = c3_link;
  assign enq_queue = 6'(c3_link * QUEUES_PER_LINK) + 6'(c3_queue_index);

endmodule
