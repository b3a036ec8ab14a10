// Queue manager: linked-list queues per link and module, scheduled under credit.
module queue_manager #(
  parameter int QUEUES_PER_LINK = 8
) (
  input  logic                             clk,
  input  logic                             core_reset,
  input  logic                             scan_en,

  // ENQUEUE
  input  logic                             enq_valid,
  input  logic                             enq_discard,
  input  logic [2:0]                       enq_link,
  input  logic [5:0]                       enq_queue,
  input  logic [33:0]                      enq_desc,
  output logic                             enq_stall,
  output logic                             qm_ready,

  // CONFIGURATION
  input  logic [7:0]                       link_down,
  input  logic [QUEUES_PER_LINK-1:0][13:0] quantum,

  // CREDITS
  input  logic [7:0]                       crd_return,
  output logic [7:0]                       crd_pulse,
  output logic [7:0][6:0]                  credit,

  // PICK EVENTS
  output logic                             pick_valid,
  output logic                             pick_drain,
  output logic [2:0]                       pick_link,
  output logic [5:0]                       pick_queue,

  // DEQUEUE
  output logic                             deq_valid,
  output logic [36:0]                      deq_data
);

  localparam int QUEUE_COUNT = 8 * QUEUES_PER_LINK;

  // Free lists
  logic [7:0]       available;
  logic [7:0]       recycled;
  logic [7:0][7:0]  free_index;
  logic [7:0]       allocate;
  logic             free_busy;

  // Enqueue
  logic [33:0]      write_desc;
  logic             enqueue_valid;
  logic [5:0]       enqueue_queue;
  logic [10:0]      enqueue_slot;
  logic [10:0]      enqueue_tail;
  logic             enqueue_link;
  logic             link_valid;
  logic [10:0]      link_slot;
  logic [10:0]      link_next;

  // Queue state
  logic [QUEUE_COUNT-1:0]       nonempty;
  logic [QUEUE_COUNT-1:0]       loaded;
  logic [QUEUE_COUNT-1:0][33:0] head_desc;
  logic [QUEUE_COUNT-1:0][14:0] deficit;
  logic                         pick_chase;
  logic [10:0]                  pick_slot;

  // Scheduling
  logic [7:0]        ready;
  logic [7:0]        drain;
  logic [7:0][2:0]   current;
  logic [7:0]        deficit_write;
  logic [7:0][2:0]   deficit_queue;
  logic [7:0][14:0]  deficit_value;
  logic [7:0]        has_credit;
  logic [7:0]        link_nonempty;
  logic              pick_enable;
  logic [7:0]        pick_select;

  // Dequeue
  logic              chase_valid;
  logic [10:0]       picked_slot;
  logic [7:0]        read_bank;
  logic [7:0]        read_index;
  logic              refresh_valid;
  logic [5:0]        refresh_queue;
  logic [10:0]       refresh_slot;
  logic [33:0]       refresh_desc;

  // Memories
  logic [7:0][33:0]  bank_read_data;
  logic [7:0]        ram_read_enable;
  logic [7:0][5:0]   ram_read_address;
  logic [7:0][63:0]  ram_read_data;
  logic [7:0]        ram_write_enable;
  logic [7:0][5:0]   ram_write_address;
  logic [7:0][63:0]  ram_write_data;
  logic [7:0][63:0]  ram_write_mask;

  // ENQUEUE
  enq_engine u_enq_engine (
    .clk           (clk),
    .core_reset    (core_reset),
    .enq_valid     (enq_valid),
    .enq_discard   (enq_discard),
    .enq_queue     (enq_queue),
    .enq_desc      (enq_desc),
    .enq_stall     (enq_stall),
    .available     (available),
    .recycled      (recycled),
    .free_index    (free_index),
    .free_busy     (free_busy),
    .allocate      (allocate),
    .read_bank     (read_bank),
    .write_desc    (write_desc),
    .enqueue_valid (enqueue_valid),
    .enqueue_queue (enqueue_queue),
    .enqueue_slot  (enqueue_slot),
    .enqueue_tail  (enqueue_tail),
    .enqueue_link  (enqueue_link),
    .link_valid    (link_valid),
    .link_slot     (link_slot),
    .link_next     (link_next)
  );

  // FREE LISTS
  free_list u_free_list (
    .clk               (clk),
    .core_reset        (core_reset),
    .ready             (qm_ready),
    .available         (available),
    .recycled          (recycled),
    .free_index        (free_index),
    .allocate          (allocate),
    .busy              (free_busy),
    .release_valid     (pick_valid),
    .release_slot      (picked_slot),
    .chase_valid       (chase_valid),
    .chase_slot        (picked_slot[10:2]),
    .link_valid        (link_valid),
    .link_slot         (link_slot),
    .link_next         (link_next),
    .ram_read_enable   (ram_read_enable),
    .ram_read_address  (ram_read_address),
    .ram_read_data     (ram_read_data),
    .ram_write_enable  (ram_write_enable),
    .ram_write_address (ram_write_address),
    .ram_write_data    (ram_write_data),
    .ram_write_mask    (ram_write_mask)
  );

  // QUEUE STATE
  queue_state #(
    .QUEUES_PER_LINK (QUEUES_PER_LINK)
  ) u_queue_state (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .enqueue_valid (enqueue_valid),
    .enqueue_queue (enqueue_queue),
    .enqueue_slot  (enqueue_slot),
    .enqueue_desc  (write_desc),
    .enqueue_tail  (enqueue_tail),
    .enqueue_link  (enqueue_link),
    .pick_select   (pick_select),
    .current       (current),
    .pick_chase    (pick_chase),
    .pick_slot     (pick_slot),
    .refresh_valid (refresh_valid),
    .refresh_queue (refresh_queue),
    .refresh_slot  (refresh_slot),
    .refresh_desc  (refresh_desc),
    .deficit_write (deficit_write),
    .deficit_queue (deficit_queue),
    .deficit_value (deficit_value),
    .nonempty      (nonempty),
    .loaded        (loaded),
    .head_desc     (head_desc),
    .deficit       (deficit)
  );

  // SCHEDULERS AND CREDITS
  for (genvar link = 0; link < 8; link++) begin : g_link
    logic [QUEUES_PER_LINK-1:0][13:0] head_length;

    for (genvar index = 0; index < QUEUES_PER_LINK; index++) begin : g_length
      assign head_length[index] = head_desc[link * QUEUES_PER_LINK + index][29:16];
    end

    assign link_nonempty[link] = nonempty[link * QUEUES_PER_LINK +: QUEUES_PER_LINK] != '0;

    drr_sched #(
      .QUEUES_PER_LINK (QUEUES_PER_LINK)
    ) u_drr_sched (
      .clk           (clk),
      .core_reset    (core_reset),
      .nonempty      (nonempty[link * QUEUES_PER_LINK +: QUEUES_PER_LINK]),
      .loaded        (loaded[link * QUEUES_PER_LINK +: QUEUES_PER_LINK]),
      .head_length   (head_length),
      .deficit       (deficit[link * QUEUES_PER_LINK +: QUEUES_PER_LINK]),
      .quantum       (quantum),
      .has_credit    (has_credit[link]),
      .link_down     (link_down[link]),
      .picked        (pick_select[link]),
      .ready         (ready[link]),
      .drain         (drain[link]),
      .current       (current[link]),
      .deficit_write (deficit_write[link]),
      .deficit_queue (deficit_queue[link]),
      .deficit_value (deficit_value[link])
    );

    credit_counter u_credit_counter (
      .clk        (clk),
      .core_reset (core_reset),
      .crd_return (crd_return[link]),
      .send_pick  (pick_select[link] & !drain[link]),
      .crd_pulse  (crd_pulse[link]),
      .credit     (credit[link]),
      .has_credit (has_credit[link])
    );
  end

  link_arbiter u_link_arbiter (
    .clk           (clk),
    .core_reset    (core_reset),
    .ready         (ready),
    .link_nonempty (link_nonempty),
    .pick_enable   (pick_enable),
    .pick_select   (pick_select)
  );

  // DEQUEUE
  deq_engine #(
    .QUEUES_PER_LINK (QUEUES_PER_LINK)
  ) u_deq_engine (
    .clk            (clk),
    .core_reset     (core_reset),
    .enq_valid      (enq_valid),
    .enq_discard    (enq_discard),
    .enq_link       (enq_link),
    .discard_desc   ({enq_desc[33:30], enq_desc[15:0]}),
    .drain          (drain),
    .current        (current),
    .head_desc      (head_desc),
    .pick_enable    (pick_enable),
    .pick_select    (pick_select),
    .pick_chase     (pick_chase),
    .pick_slot      (pick_slot),
    .pick_valid     (pick_valid),
    .pick_drain     (pick_drain),
    .pick_link      (pick_link),
    .pick_queue     (pick_queue),
    .picked_slot    (picked_slot),
    .chase_valid    (chase_valid),
    .ram_read_data  (ram_read_data),
    .read_bank      (read_bank),
    .read_index     (read_index),
    .bank_read_data (bank_read_data),
    .refresh_valid  (refresh_valid),
    .refresh_queue  (refresh_queue),
    .refresh_slot   (refresh_slot),
    .refresh_desc   (refresh_desc),
    .deq_valid      (deq_valid),
    .deq_data       (deq_data)
  );

  // MEMORIES
  // A bank is read for a head refresh or written by the enqueue, never both in one cycle
  for (genvar bank = 0; bank < 8; bank++) begin : g_memory
    desc_bank u_desc_bank (
      .clk          (clk),
      .chip_enable  (allocate[bank] | read_bank[bank]),
      .write_enable (allocate[bank]),
      .address      (read_bank[bank] ? read_index : free_index[bank]),
      .write_data   (write_desc),
      .read_data    (bank_read_data[bank])
    );

    link_ram u_link_ram (
      .clk           (clk),
      .read_enable   (ram_read_enable[bank]),
      .read_address  (ram_read_address[bank]),
      .read_data     (ram_read_data[bank]),
      .write_enable  (ram_write_enable[bank]),
      .write_address (ram_write_address[bank]),
      .write_data    (ram_write_data[bank]),
      .write_mask    (ram_write_mask[bank])
    );
  end

endmodule
