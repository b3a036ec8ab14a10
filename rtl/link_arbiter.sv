// One link pick a cycle: newly active links oldest first, then round robin.
module link_arbiter (
  input  logic       clk,
  input  logic       core_reset,
  input  logic [7:0] ready,
  input  logic [7:0] link_nonempty,
  input  logic       pick_enable,
  output logic [7:0] pick_select
);

  logic [7:0]      nonempty_before;
  logic [7:0]      newly_active;
  logic [27:0]     pair_older;      // one bit per pair i < j: link i became active before link j
  logic [7:0][7:0] older;
  logic [2:0]      last_pick;
  logic [7:0]      rising;
  logic [7:0]      newly_ready;
  logic [7:0]      oldest;
  logic [7:0]      round_robin;
  logic [2:0]      candidate;
  logic            found;
  logic [2:0]      pick_number;

  function automatic int pair_index(int first, int second);
    return first * (15 - first) / 2 + second - first - 1;
  endfunction

  // NEWLY ACTIVE, OLDEST FIRST
  assign rising = link_nonempty & ~nonempty_before;
  assign newly_ready = ready & newly_active;

  always_comb begin
    older = '0;
    for (int first = 0; first < 8; first++) begin
      for (int second = first + 1; second < 8; second++) begin
        older[first][second] = pair_older[pair_index(first, second)];
        older[second][first] = !pair_older[pair_index(first, second)];
      end
    end
  end

  always_comb begin
    for (int link = 0; link < 8; link++) begin
      oldest[link] = newly_ready[link];
      for (int other = 0; other < 8; other++) begin
        if (newly_ready[other] && older[other][link]) begin
          oldest[link] = 1'b0;
        end
      end
    end
  end

  // ROUND ROBIN AFTER THE LAST PICK
  always_comb begin
    round_robin = 8'd0;
    found = 1'b0;
    candidate = last_pick;
    for (int offset = 1; offset <= 8; offset++) begin
      candidate = last_pick + 3'(offset);
      if (!found && ready[candidate]) begin
        found = 1'b1;
        round_robin[candidate] = 1'b1;
      end
    end
  end

  always_comb begin
    if (!pick_enable) begin
      pick_select = 8'd0;
    end else if (newly_ready != 8'd0) begin
      pick_select = oldest;
    end else begin
      pick_select = round_robin;
    end
  end

  always_comb begin
    pick_number = 3'd0;
    for (int link = 0; link < 8; link++) begin
      if (pick_select[link]) begin
        pick_number = 3'(link);
      end
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (core_reset) begin
      nonempty_before <= 8'd0;
      newly_active <= 8'd0;
      last_pick <= 3'd7;
    end else begin
      nonempty_before <= link_nonempty;
      newly_active <= (newly_active & ~pick_select & link_nonempty) | rising;
      if (pick_select != 8'd0) begin
        last_pick <= pick_number;
      end
    end
  end

  // AGE ORDER
  // Links that rise together are ordered by number
  always_ff @(posedge clk) begin
    if (core_reset) begin
      pair_older <= 28'd0;
    end else begin
      for (int first = 0; first < 8; first++) begin
        for (int second = first + 1; second < 8; second++) begin
          if (rising[first] && rising[second]) begin
            pair_older[pair_index(first, second)] <= 1'b1;
          end else if (rising[second]) begin
            pair_older[pair_index(first, second)] <= newly_active[first];
          end else if (rising[first]) begin
            pair_older[pair_index(first, second)] <= !newly_active[second];
          end
        end
      end
    end
  end

endmodule
