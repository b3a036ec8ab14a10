// Head select, next-pointer chase, head refresh, discard buffer and output register.
module deq_engine #(
  parameter int QUEUES_PER_LINK = 8
) (
  input  logic                               clk,
  input  logic                               core_reset,

  // DISCARDS IN
  input  logic                               enq_valid,
  input  logic                               enq_discard,
  input  logic [2:0]                         enq_link,
  input  logic [19:0]                        discard_desc,

  // CANDIDATES
  input  logic [7:0]                         drain,
  input  logic [7:0][2:0]                    current,
  input  logic [8*QUEUES_PER_LINK-1:0][33:0] head_desc,
  output logic                               pick_enable,
  input  logic [7:0]                         pick_select,
  input  logic                               pick_chase,
  input  logic [10:0]                        pick_slot,

  // PICK EVENTS
  output logic                               pick_valid,
  output logic                               pick_drain,
  output logic [2:0]                         pick_link,
  output logic [5:0]                         pick_queue,
  output logic [10:0]                        picked_slot,

  // CHASE
  output logic                               chase_valid,
  input  logic [7:0][63:0]                   ram_read_data,

  // REFRESH
  output logic [7:0]                         read_bank,
  output logic [7:0]                         read_index,
  input  logic [7:0][33:0]                   bank_read_data,
  output logic                               refresh_valid,
  output logic [5:0]                         refresh_queue,
  output logic [10:0]                        refresh_slot,
  output logic [33:0]                        refresh_desc,

  // OUTPUT
  output logic                               deq_valid,
  output logic [36:0]                        deq_data
);

  localparam int DISCARD_DEPTH = 16;
  localparam int PRIORITY_LEVEL = 12;

  logic [7:0][33:0] candidate_desc;
  logic             picked;
  logic [2:0]       picked_link;
  logic [33:0]      picked_desc;
  logic             picked_drain;
  logic [5:0]       picked_queue;

  logic [22:0] discard_entry [DISCARD_DEPTH];
  logic [3:0]  discard_read;
  logic [3:0]  discard_write;
  logic [4:0]  discard_count;
  logic [4:0]  discard_count_next;
  logic        discard_push;
  logic        discard_take;
  logic        discard_priority;
  logic [22:0] discard_head;

  logic        chase_read;
  logic [5:0]  chase_queue;
  logic [2:0]  chase_bank;
  logic [1:0]  chase_field;
  logic [63:0] chase_word;
  logic [10:0] next_slot;
  logic        refresh_read;
  logic [5:0]  read_queue;
  logic [10:0] read_slot;

  // HEAD SELECT
  // Each link's candidate descriptor is registered with its ready flag in the scheduler
  always_ff @(posedge clk) begin
    if (core_reset) begin
      candidate_desc <= '0;
    end else begin
      for (int link = 0; link < 8; link++) begin
        candidate_desc[link] <= head_desc[link * QUEUES_PER_LINK + int'(current[link])];
      end
    end
  end

  always_comb begin
    picked_link = 3'd0;
    picked_desc = 34'd0;
    for (int link = 0; link < 8; link++) begin
      if (pick_select[link]) begin
        picked_link = 3'(link);
      end
      picked_desc = picked_desc | (candidate_desc[link] & {34{pick_select[link]}});
    end
  end

  assign picked = pick_select != 8'd0;
  assign picked_drain = (pick_select & drain) != 8'd0;
  assign picked_queue = 6'(int'(picked_link) * QUEUES_PER_LINK + int'(current[picked_link]));

  // DISCARD BUFFER
  assign discard_push = enq_valid & enq_discard;
  assign discard_take = discard_count != 5'd0 && !picked;
  assign discard_count_next = discard_count + 5'(discard_push) - 5'(discard_take);
  assign discard_head = discard_entry[discard_read];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      discard_read <= 4'd0;
      discard_write <= 4'd0;
      discard_count <= 5'd0;
      discard_priority <= 1'b0;
      for (int entry = 0; entry < DISCARD_DEPTH; entry++) begin
        discard_entry[entry] <= 23'd0;
      end
    end else begin
      if (discard_push) begin
        discard_entry[discard_write] <= {enq_link, discard_desc};
        discard_write <= discard_write + 4'd1;
      end
      if (discard_take) begin
        discard_read <= discard_read + 4'd1;
      end
      discard_count <= discard_count_next;
      discard_priority <= discard_count_next >= 5'(PRIORITY_LEVEL);
    end
  end

  // Picks wait while the discard buffer is nearly full
  assign pick_enable = !discard_priority;

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (core_reset) begin
      deq_valid <= 1'b0;
      deq_data <= 37'd0;
    end else begin
      deq_valid <= picked | discard_take;
      if (discard_take) begin
        deq_data <= {discard_head[22:16], 14'd0, discard_head[15:0]};
      end else if (picked_drain) begin
        deq_data <= {picked_link, picked_desc[33:30], 14'd0, picked_desc[15:0]};
      end else begin
        deq_data <= {picked_link, picked_desc};
      end
    end
  end

  // PICK REGISTER
  always_ff @(posedge clk) begin
    if (core_reset) begin
      pick_valid <= 1'b0;
      pick_drain <= 1'b0;
      pick_link <= 3'd0;
      pick_queue <= 6'd0;
      picked_slot <= 11'd0;
      chase_valid <= 1'b0;
    end else begin
      pick_valid <= picked;
      pick_drain <= picked_drain;
      pick_link <= picked_link;
      pick_queue <= picked_queue;
      picked_slot <= pick_slot;
      chase_valid <= picked & pick_chase;
    end
  end

  // NEXT-POINTER READ
  always_ff @(posedge clk) begin
    if (core_reset) begin
      chase_read <= 1'b0;
      chase_queue <= 6'd0;
      chase_bank <= 3'd0;
      chase_field <= 2'd0;
    end else begin
      chase_read <= chase_valid;
      chase_queue <= pick_queue;
      chase_bank <= picked_slot[10:8];
      chase_field <= picked_slot[1:0];
    end
  end

  assign chase_word = ram_read_data[chase_bank];
  assign next_slot = chase_word[16*chase_field +: 11];

  // HEAD REFRESH READ
  // The bank is registered one-hot so that the enqueue's bank choice starts from flops
  always_ff @(posedge clk) begin
    if (core_reset) begin
      refresh_read <= 1'b0;
      read_bank <= 8'd0;
      read_queue <= 6'd0;
      read_slot <= 11'd0;
    end else begin
      refresh_read <= chase_read;
      read_bank <= chase_read ? 8'd1 << next_slot[10:8] : 8'd0;
      read_queue <= chase_queue;
      read_slot <= next_slot;
    end
  end

  assign read_index = read_slot[7:0];

  // HEAD LOAD
  always_ff @(posedge clk) begin
    if (core_reset) begin
      refresh_valid <= 1'b0;
      refresh_queue <= 6'd0;
      refresh_slot <= 11'd0;
    end else begin
      refresh_valid <= refresh_read;
      refresh_queue <= read_queue;
      refresh_slot <= read_slot;
    end
  end

  assign refresh_desc = bank_read_data[refresh_slot[10:8]];

endmodule
