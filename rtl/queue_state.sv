// Per-queue occupancy, head and tail slots, head descriptor and deficit.
module queue_state #(
  parameter int QUEUES_PER_LINK = 8
) (
  input  logic                               clk,
  input  logic                               core_reset,
  input  logic                               scan_en,

  // ENQUEUE
  input  logic                               enqueue_valid,
  input  logic [5:0]                         enqueue_queue,
  input  logic [10:0]                        enqueue_slot,
  input  logic [33:0]                        enqueue_desc,
  output logic [10:0]                        enqueue_tail,
  output logic                               enqueue_link,

  // PICK
  input  logic [7:0]                         pick_select,
  input  logic [7:0][2:0]                    current,
  output logic                               pick_chase,
  output logic [10:0]                        pick_slot,

  // REFRESH
  input  logic                               refresh_valid,
  input  logic [5:0]                         refresh_queue,
  input  logic [10:0]                        refresh_slot,
  input  logic [33:0]                        refresh_desc,

  // DEFICIT
  input  logic [7:0]                         deficit_write,
  input  logic [7:0][2:0]                    deficit_queue,
  input  logic [7:0][14:0]                   deficit_value,

  // STATE
  output logic [8*QUEUES_PER_LINK-1:0]       nonempty,
  output logic [8*QUEUES_PER_LINK-1:0]       loaded,
  output logic [8*QUEUES_PER_LINK-1:0][33:0] head_desc,
  output logic [8*QUEUES_PER_LINK-1:0][14:0] deficit
);

  localparam int QUEUE_COUNT = 8 * QUEUES_PER_LINK;

  logic [QUEUE_COUNT-1:0]  enqueue_here;
  logic [QUEUE_COUNT-1:0]  pick_here;
  logic [QUEUE_COUNT-1:0]  keeps_descriptor;
  logic [QUEUE_COUNT-1:0]  several;
  logic [10:0]             head [QUEUE_COUNT];
  logic [10:0]             tail [QUEUE_COUNT];

  // QUEUES
  for (genvar queue = 0; queue < QUEUE_COUNT; queue++) begin : g_queue
    localparam int LINK = queue / QUEUES_PER_LINK;
    localparam int INDEX = queue % QUEUES_PER_LINK;

    logic        refresh_here;
    logic        deficit_here;
    logic        direct_load;
    logic        empties;
    logic        gate_enable;
    logic        gated_clk;
    logic [11:0] occupancy;
    logic [10:0] head_slot;
    logic [10:0] tail_slot;
    logic [33:0] descriptor;
    logic        head_loaded;
    logic [14:0] deficit_count;

    assign enqueue_here[queue] = enqueue_valid && enqueue_queue == 6'(queue);
    assign pick_here[queue] = pick_select[LINK] && current[LINK] == 3'(INDEX);
    assign refresh_here = refresh_valid && refresh_queue == 6'(queue);
    assign deficit_here = deficit_write[LINK] && deficit_queue[LINK] == 3'(INDEX);

    // An enqueue in the cycle that picks the last descriptor loads the head directly
    assign keeps_descriptor[queue] = occupancy > 12'd1 || (occupancy == 12'd1 && !pick_here[queue]);
    assign several[queue] = occupancy > 12'd1;
    assign direct_load = enqueue_here[queue] & !keeps_descriptor[queue];
    assign empties = pick_here[queue] && occupancy == 12'd1 && !enqueue_here[queue];

    assign gate_enable = enqueue_here[queue] | pick_here[queue] | refresh_here | deficit_here | core_reset;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (core_reset) begin
        occupancy <= 12'd0;
        head_slot <= 11'd0;
        tail_slot <= 11'd0;
        descriptor <= 34'd0;
        head_loaded <= 1'b0;
        deficit_count <= 15'd0;
      end else begin
        occupancy <= occupancy + 12'(enqueue_here[queue]) - 12'(pick_here[queue]);
        if (enqueue_here[queue]) begin
          tail_slot <= enqueue_slot;
        end
        if (direct_load) begin
          head_slot <= enqueue_slot;
          descriptor <= enqueue_desc;
          head_loaded <= 1'b1;
        end else if (refresh_here) begin
          head_slot <= refresh_slot;
          descriptor <= refresh_desc;
          head_loaded <= 1'b1;
        end else if (pick_here[queue]) begin
          head_loaded <= 1'b0;
        end
        if (empties) begin
          deficit_count <= 15'd0;
        end else if (deficit_here) begin
          deficit_count <= deficit_value[LINK];
        end
      end
    end

    assign nonempty[queue] = occupancy != 12'd0;
    assign loaded[queue] = head_loaded;
    assign head_desc[queue] = descriptor;
    assign deficit[queue] = deficit_count;
    assign head[queue] = head_slot;
    assign tail[queue] = tail_slot;
  end

  // TAIL OF THE ENQUEUED QUEUE
  always_comb begin
    enqueue_tail = 11'd0;
    for (int queue = 0; queue < QUEUE_COUNT; queue++) begin
      enqueue_tail = enqueue_tail | (tail[queue] & {11{enqueue_here[queue]}});
    end
  end

  assign enqueue_link = (enqueue_here & keeps_descriptor) != '0;

  // HEAD OF THE PICKED QUEUE
  always_comb begin
    pick_slot = 11'd0;
    for (int queue = 0; queue < QUEUE_COUNT; queue++) begin
      pick_slot = pick_slot | (head[queue] & {11{pick_here[queue]}});
    end
  end

  // A pick of the last descriptor starts no chase, so none is left to cancel
  assign pick_chase = (pick_here & several) != '0;

endmodule
