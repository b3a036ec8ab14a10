// Enqueue buffer, bank choice, descriptor write and link request.
module enq_engine (
  input  logic            clk,
  input  logic            core_reset,

  // ENQUEUE IN
  input  logic            enq_valid,
  input  logic            enq_discard,
  input  logic [5:0]      enq_queue,
  input  logic [33:0]     enq_desc,
  output logic            enq_stall,

  // FREE SLOTS
  input  logic [7:0]      available,
  input  logic [7:0]      recycled,
  input  logic [7:0][7:0] free_index,
  input  logic            free_busy,
  output logic [7:0]      allocate,

  // BANK WRITE
  input  logic [7:0]      read_bank,
  output logic [33:0]     write_desc,

  // QUEUE STATE
  output logic            enqueue_valid,
  output logic [5:0]      enqueue_queue,
  output logic [10:0]     enqueue_slot,
  input  logic [10:0]     enqueue_tail,
  input  logic            enqueue_link,

  // LINK REQUEST
  output logic            link_valid,
  output logic [10:0]     link_slot,
  output logic [10:0]     link_next
);

  localparam int DEPTH = 8;
  localparam int STALL_ROOM = 6;

  logic [5:0]  buffer_queue [DEPTH];
  logic [33:0] buffer_desc [DEPTH];
  logic [2:0]  read_pointer;
  logic [2:0]  write_pointer;
  logic [3:0]  count;
  logic [3:0]  count_next;
  logic        push;
  logic [7:0]  candidates;
  logic [7:0]  preferred;
  logic [7:0]  beyond_last;
  logic [7:0]  ordered;
  logic [2:0]  chosen_bank;
  logic [2:0]  last_bank;

  // INPUT BUFFER
  assign push = enq_valid & !enq_discard;
  assign count_next = count + 4'(push) - 4'(enqueue_valid);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
      count <= 4'd0;
      enq_stall <= 1'b0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        buffer_queue[entry] <= 6'd0;
        buffer_desc[entry] <= 34'd0;
      end
    end else begin
      if (push) begin
        buffer_queue[write_pointer] <= enq_queue;
        buffer_desc[write_pointer] <= enq_desc;
        write_pointer <= write_pointer + 3'd1;
      end
      if (enqueue_valid) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count_next;
      enq_stall <= count_next > 4'(DEPTH - STALL_ROOM);
    end
  end

  // BANK CHOICE
  // Banks holding released slots come first, so that slots recycle without a trip through the
  // RAM list. Among them the choice rotates after the last bank used, which spreads heads over
  // the banks; a fixed order piles heads, refresh reads and releases onto one bank.
  assign candidates = available & ~read_bank;
  assign preferred = (candidates & recycled) != 8'd0 ? candidates & recycled : candidates;
  assign beyond_last = preferred & ~8'((9'd2 << last_bank) - 9'd1);
  assign ordered = beyond_last != 8'd0 ? beyond_last : preferred;

  always_comb begin
    chosen_bank = 3'd0;
    for (int bank = 7; bank >= 0; bank--) begin
      if (ordered[bank]) begin
        chosen_bank = 3'(bank);
      end
    end
  end

  assign enqueue_valid = count != 4'd0 && candidates != 8'd0 && !free_busy;
  assign allocate = enqueue_valid ? 8'd1 << chosen_bank : 8'd0;
  assign enqueue_queue = buffer_queue[read_pointer];
  assign enqueue_slot = {chosen_bank, free_index[chosen_bank]};
  assign write_desc = buffer_desc[read_pointer];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      last_bank <= 3'd7;
    end else if (enqueue_valid) begin
      last_bank <= chosen_bank;
    end
  end

  // LINK REQUEST
  always_ff @(posedge clk) begin
    if (core_reset) begin
      link_valid <= 1'b0;
      link_slot <= 11'd0;
      link_next <= 11'd0;
    end else begin
      link_valid <= enqueue_valid & enqueue_link;
      link_slot <= enqueue_tail;
      link_next <= enqueue_slot;
    end
  end

endmodule
