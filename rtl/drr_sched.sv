// Deficit round robin over the queues of one link.
module drr_sched #(
  parameter int QUEUES_PER_LINK = 8
) (
  input  logic                             clk,
  input  logic                             core_reset,
  input  logic [QUEUES_PER_LINK-1:0]       nonempty,
  input  logic [QUEUES_PER_LINK-1:0]       loaded,
  input  logic [QUEUES_PER_LINK-1:0][13:0] head_length,
  input  logic [QUEUES_PER_LINK-1:0][14:0] deficit,
  input  logic [QUEUES_PER_LINK-1:0][13:0] quantum,
  input  logic                             has_credit,
  input  logic                             link_down,
  input  logic                             picked,
  output logic                             ready,
  output logic                             drain,
  output logic [2:0]                       current,
  output logic                             deficit_write,
  output logic [2:0]                       deficit_queue,
  output logic [14:0]                      deficit_value
);

  localparam int INDEX_BITS = $clog2(QUEUES_PER_LINK);

  logic [INDEX_BITS-1:0] turn;
  logic [INDEX_BITS-1:0] next_queue;
  logic [INDEX_BITS-1:0] candidate;
  logic        current_nonempty;
  logic        current_loaded;
  logic [13:0] current_length;
  logic [14:0] current_deficit;
  logic        covered;
  logic        sendable;
  logic        pass_turn;
  logic        found;
  logic        advance;
  logic        single;
  logic [14:0] single_deficit;
  logic [13:0] single_quantum;
  logic [13:0] single_length;
  logic [14:0] single_sum;
  logic [14:0] topped;

  // CURRENT QUEUE
  assign current_nonempty = nonempty[turn];
  assign current_loaded = loaded[turn];
  assign current_length = head_length[turn];
  assign current_deficit = deficit[turn];
  assign covered = current_deficit >= {1'b0, current_length};
  assign sendable = current_nonempty & current_loaded & covered;

  // A queue still waiting for its head descriptor keeps its turn
  assign pass_turn = !current_nonempty | (current_loaded & !covered);

  // NEXT BACKLOGGED QUEUE
  // The search wraps round to the current queue itself last
  always_comb begin
    found = 1'b0;
    next_queue = turn;
    candidate = turn;
    for (int offset = 1; offset <= QUEUES_PER_LINK; offset++) begin
      if (int'(turn) + offset >= QUEUES_PER_LINK) begin
        candidate = INDEX_BITS'(int'(turn) + offset - QUEUES_PER_LINK);
      end else begin
        candidate = INDEX_BITS'(int'(turn) + offset);
      end
      if (!found && nonempty[candidate]) begin
        found = 1'b1;
        next_queue = candidate;
      end
    end
  end

  assign advance = pass_turn & found & !picked;

  // LONE QUEUE
  // The only backlogged queue of a link is topped up to its head length when its turn comes, so
  // that a long first descriptor on an idle link does not wait several rounds for quanta.
  assign single = nonempty != '0 && (nonempty & (nonempty - QUEUES_PER_LINK'(1))) == '0;

  always_comb begin
    single_deficit = 15'd0;
    single_quantum = 14'd0;
    single_length = 14'd0;
    for (int index = 0; index < QUEUES_PER_LINK; index++) begin
      single_deficit = single_deficit | (deficit[index] & {15{nonempty[index]}});
      single_quantum = single_quantum | (quantum[index] & {14{nonempty[index]}});
      single_length = single_length | (head_length[index] & {14{nonempty[index]}});
    end
  end

  assign single_sum = single_deficit + {1'b0, single_quantum};
  assign topped = single_sum < {1'b0, single_length} ? {1'b0, single_length} : single_sum;

  // DEFICIT UPDATE
  assign deficit_write = picked | advance;
  assign deficit_queue = picked ? current : 3'(next_queue);

  always_comb begin
    if (picked) begin
      deficit_value = current_deficit - {1'b0, current_length};
    end else if (single) begin
      deficit_value = topped;
    end else begin
      deficit_value = deficit[next_queue] + {1'b0, quantum[next_queue]};
    end
  end

  assign current = 3'(turn);

  // TURN AND CANDIDATE
  // The candidate is cleared in the cycle of its pick, because its state has not caught up yet
  always_ff @(posedge clk) begin
    if (core_reset) begin
      turn <= '0;
      ready <= 1'b0;
      drain <= 1'b0;
    end else begin
      if (advance) begin
        turn <= next_queue;
      end
      ready <= sendable & (has_credit | link_down) & !picked;
      drain <= link_down;
    end
  end

endmodule
