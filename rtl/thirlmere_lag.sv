// Stack-trunk egress load balancer and queue manager.
module thirlmere_lag #(
  parameter int QUEUES_PER_LINK = `ifdef THIRLMERE_QUEUES_PER_LINK `THIRLMERE_QUEUES_PER_LINK `else 4 `endif
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         in_valid,
  input  logic [161:0] in_data,
  output logic         in_ready,
  output logic         deq_valid,
  output logic [36:0]  deq_data,
  input  logic [7:0]   crd_return,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  localparam int INDEX_WIDTH = $clog2(QUEUES_PER_LINK);

  // resets
  logic                             core_reset;
  logic                             reg_reset;
  logic                             init_done;
  logic                             clear_done;

  // enqueue pipeline
  logic                             port_valid;
  logic [161:0]                     port_data;
  logic                             stage_valid;
  logic [10:0]                      stage_index;
  logic                             stage_zero_length;
  logic [33:0]                      stage_descriptor;
  logic [31:0]                      read_entry;
  logic                             write_valid;
  logic [10:0]                      write_index;
  logic [31:0]                      write_entry;
  logic [INDEX_WIDTH-1:0]           stage_lookup_index;
  logic [7:0]                       decide_links;
  logic                             enq_valid;
  logic                             enq_discard;
  logic [2:0]                       enq_link;
  logic [5:0]                       enq_queue;
  logic [33:0]                      enq_desc;
  logic                             enq_stall;
  logic                             qm_ready;
  logic                             event_move;
  logic                             event_forced;
  logic                             event_unreach;
  logic                             event_cap_discard;
  logic                             event_zero_length;

  // link and queue state
  logic [7:0][11:0]                 occupancy;
  logic [7:0]                       at_cap;
  logic [7:0]                       high;
  logic [7:0][7:0]                  reach;
  logic [7:0][2:0]                  best_link;
  logic [7:0]                       best_valid;
  logic [7:0][11:0]                 enqueue_count;
  logic [7:0][11:0]                 departure_count;
  logic [7:0][15:0]                 reached_tick;
  logic [15:0]                      now;
  logic [15:0]                      window_start;
  logic                             window_wrapped;

  // queue manager events
  logic [7:0]                       crd_pulse;
  logic                             pick_valid;
  logic                             pick_drain;
  logic [2:0]                       pick_link;
  logic [5:0]                       pick_queue;
  logic [7:0][6:0]                  credit;
  logic [7:0]                       credit_error;

  // registers
  logic [15:0]                      tick_divider;
  logic [15:0]                      gap_threshold;
  logic [7:0]                       link_down;
  logic [7:0][7:0]                  module_mask;
  logic [QUEUES_PER_LINK-1:0][13:0] quantum;
  logic [7:0][11:0]                 high_mark;
  logic [7:0][11:0]                 cap;
  logic                             request_level;
  logic                             request_write;
  logic [9:0]                       request_address;
  logic [31:0]                      request_write_data;
  logic                             done_sync;
  logic                             access_valid;
  logic                             access_write;
  logic [9:0]                       access_address;
  logic [31:0]                      access_write_data;
  logic [31:0]                      read_data;

  // chains are stitched in the layout
  assign scan_out = 8'd0;

  assign init_done = clear_done & qm_ready;

  // RESETS
  reset_sync u_core_reset (
    .clk        (clk),
    .reset_in_n (rst_n),
    .reset_out  (core_reset)
  );

  reset_sync u_reg_reset (
    .clk        (reg_clk),
    .reset_in_n (reg_rst_n),
    .reset_out  (reg_reset)
  );

  // ENQUEUE PIPELINE
  in_stage u_in_stage (
    .clk           (clk),
    .core_reset    (core_reset),
    .accept_enable (init_done & ~enq_stall),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_ready      (in_ready),
    .port_valid    (port_valid),
    .port_data     (port_data)
  );

  flow_hash u_flow_hash (
    .clk               (clk),
    .core_reset        (core_reset),
    .port_valid        (port_valid),
    .port_data         (port_data),
    .stage_valid       (stage_valid),
    .stage_index       (stage_index),
    .stage_zero_length (stage_zero_length),
    .stage_descriptor  (stage_descriptor)
  );

  flowlet_table u_flowlet_table (
    .clk         (clk),
    .core_reset  (core_reset),
    .read_valid  (stage_valid),
    .read_index  (stage_index),
    .read_entry  (read_entry),
    .write_valid (write_valid),
    .write_index (write_index),
    .write_entry (write_entry),
    .clear_done  (clear_done)
  );

  flowlet_decide #(
    .QUEUES_PER_LINK (QUEUES_PER_LINK)
  ) u_flowlet_decide (
    .clk               (clk),
    .core_reset        (core_reset),
    .stage_valid       (stage_valid),
    .stage_index       (stage_index),
    .stage_zero_length (stage_zero_length),
    .stage_descriptor  (stage_descriptor),
    .read_entry        (read_entry),
    .best_link         (best_link),
    .best_valid        (best_valid),
    .reach             (reach),
    .at_cap            (at_cap),
    .high              (high),
    .enqueue_count     (enqueue_count),
    .departure_count   (departure_count),
    .reached_tick      (reached_tick),
    .now               (now),
    .window_start      (window_start),
    .window_wrapped    (window_wrapped),
    .stage_lookup_index (stage_lookup_index),
    .decide_links      (decide_links),
    .write_valid       (write_valid),
    .write_index       (write_index),
    .write_entry       (write_entry),
    .enq_valid         (enq_valid),
    .enq_discard       (enq_discard),
    .enq_link          (enq_link),
    .enq_queue         (enq_queue),
    .enq_desc          (enq_desc),
    .event_move        (event_move),
    .event_forced      (event_forced),
    .event_unreach     (event_unreach),
    .event_cap_discard (event_cap_discard),
    .event_zero_length (event_zero_length)
  );

  // LINK AND QUEUE STATE
  link_load u_link_load (
    .clk             (clk),
    .core_reset      (core_reset),
    .module_mask     (module_mask),
    .link_down       (link_down),
    .cap             (cap),
    .high_mark       (high_mark),
    .increment       (decide_links),
    .pick_valid      (pick_valid),
    .pick_link       (pick_link),
    .occupancy       (occupancy),
    .at_cap          (at_cap),
    .high            (high),
    .reach           (reach),
    .best_link       (best_link),
    .best_valid      (best_valid)
  );

  queue_seq #(
    .QUEUES_PER_LINK (QUEUES_PER_LINK)
  ) u_queue_seq (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .now             (now),
    .stage_lookup_index (stage_lookup_index),
    .increment_links (decide_links),
    .enqueue_count   (enqueue_count),
    .departure_count (departure_count),
    .reached_tick    (reached_tick),
    .pick_valid      (pick_valid),
    .pick_drain      (pick_drain),
    .pick_link       (pick_link),
    .pick_queue      (pick_queue),
    .crd_pulse       (crd_pulse),
    .credit_error    (credit_error)
  );

  time_base u_time_base (
    .clk            (clk),
    .core_reset     (core_reset),
    .tick_divider   (tick_divider),
    .gap_threshold  (gap_threshold),
    .now            (now),
    .window_start   (window_start),
    .window_wrapped (window_wrapped)
  );

  // QUEUE MANAGER
  queue_manager #(
    .QUEUES_PER_LINK (QUEUES_PER_LINK)
  ) u_queue_manager (
    .clk         (clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .enq_valid   (enq_valid),
    .enq_discard (enq_discard),
    .enq_link    (enq_link),
    .enq_queue   (enq_queue),
    .enq_desc    (enq_desc),
    .enq_stall   (enq_stall),
    .qm_ready    (qm_ready),
    .link_down   (link_down),
    .quantum     (quantum),
    .crd_return  (crd_return),
    .crd_pulse   (crd_pulse),
    .pick_valid  (pick_valid),
    .pick_drain  (pick_drain),
    .pick_link   (pick_link),
    .pick_queue  (pick_queue),
    .credit      (credit),
    .deq_valid   (deq_valid),
    .deq_data    (deq_data)
  );

  // REGISTER PORT
  reg_port u_reg_port (
    .reg_clk            (reg_clk),
    .reg_reset          (reg_reset),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .request_level      (request_level),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .done_sync          (done_sync),
    .core_read_data     (read_data)
  );

  reg_bridge u_reg_bridge (
    .clk                (clk),
    .core_reset         (core_reset),
    .reg_clk            (reg_clk),
    .reg_reset          (reg_reset),
    .scan_en            (scan_en),
    .request_level      (request_level),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .done_sync          (done_sync),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data)
  );

  reg_file #(
    .QUEUES_PER_LINK (QUEUES_PER_LINK)
  ) u_reg_file (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .read_data         (read_data),
    .tick_divider      (tick_divider),
    .gap_threshold     (gap_threshold),
    .link_down         (link_down),
    .module_mask       (module_mask),
    .quantum           (quantum),
    .high_mark         (high_mark),
    .cap               (cap),
    .init_done         (init_done),
    .occupancy         (occupancy),
    .credit            (credit),
    .enq_valid         (enq_valid),
    .enq_discard       (enq_discard),
    .enq_link          (enq_link),
    .event_move        (event_move),
    .event_forced      (event_forced),
    .event_unreach     (event_unreach),
    .event_cap_discard (event_cap_discard),
    .event_zero_length (event_zero_length),
    .pick_valid        (pick_valid),
    .pick_drain        (pick_drain),
    .pick_link         (pick_link),
    .credit_error      (credit_error)
  );

endmodule
