// Link occupancy, cap and high-mark flags, and the least-loaded reachable link of each module.
module link_load (
  input  logic             clk,
  input  logic             core_reset,
  input  logic [7:0][7:0]  module_mask,
  input  logic [7:0]       link_down,
  input  logic [7:0][11:0] cap,
  input  logic [7:0][11:0] high_mark,
  input  logic [7:0]       increment,          // one-hot link of this cycle's enqueue decision
  input  logic             pick_valid,
  input  logic [2:0]       pick_link,
  output logic [7:0][11:0] occupancy,
  output logic [7:0]       at_cap,
  output logic [7:0]       high,
  output logic [7:0][7:0]  reach,
  output logic [7:0][2:0]  best_link,
  output logic [7:0]       best_valid
);

  logic [7:0]      precedes [8];   // precedes[a][b]: a is chosen before b
  logic [7:0][7:0] eligible;

  // OCCUPANCY
  // Both neighbours are formed ahead of the late enqueue decision, which then only selects.
  for (genvar link = 0; link < 8; link++) begin : g_occupancy
    logic        decrement;
    logic [11:0] occupancy_up;
    logic [11:0] occupancy_down;
    logic [11:0] occupancy_held;

    assign decrement = pick_valid & (pick_link == 3'(link));
    assign occupancy_up = occupancy[link] + 12'd1;
    assign occupancy_down = occupancy[link] - 12'd1;
    assign occupancy_held = decrement ? occupancy_down : occupancy[link];

    always_ff @(posedge clk) begin
      if (core_reset) begin
        occupancy[link] <= 12'd0;
      end else if (increment[link]) begin
        occupancy[link] <= decrement ? occupancy[link] : occupancy_up;
      end else begin
        occupancy[link] <= occupancy_held;
      end
    end

    assign at_cap[link] = occupancy[link] >= cap[link];
    assign high[link] = occupancy[link] > high_mark[link];
  end

  // REACH
  for (genvar module_number = 0; module_number < 8; module_number++) begin : g_reach
    assign reach[module_number] = module_mask[module_number] & ~link_down;
    assign eligible[module_number] = reach[module_number] & ~at_cap;
  end

  // LOAD ORDER
  // Lower occupancy first, the lower link number on a tie.
  always_comb begin
    for (int first = 0; first < 8; first++) begin
      for (int second = 0; second < 8; second++) begin
        if (first < second) begin
          precedes[first][second] = occupancy[first] <= occupancy[second];
        end else if (first > second) begin
          precedes[first][second] = ~precedes[second][first];
        end else begin
          precedes[first][second] = 1'b1;
        end
      end
    end
  end

  // BEST LINK PER MODULE
  for (genvar module_number = 0; module_number < 8; module_number++) begin : g_best
    logic [7:0] winner;
    logic [2:0] winner_link;

    always_comb begin
      for (int link = 0; link < 8; link++) begin
        winner[link] = eligible[module_number][link];
        for (int other = 0; other < 8; other++) begin
          winner[link] = winner[link] & (~eligible[module_number][other] | precedes[link][other]);
        end
      end
    end

    always_comb begin
      winner_link = 3'd0;
      for (int link = 0; link < 8; link++) begin
        winner_link = winner_link | (3'(link) & {3{winner[link]}});
      end
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        best_link[module_number] <= 3'd0;
        best_valid[module_number] <= 1'b0;
      end else begin
        best_link[module_number] <= winner_link;
        best_valid[module_number] <= |eligible[module_number];
      end
    end
  end

endmodule
