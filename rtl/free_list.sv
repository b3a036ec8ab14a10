// Free slots of the eight banks, threaded through the next-pointer RAMs.
module free_list (
  input  logic            clk,
  input  logic            core_reset,
  output logic            ready,

  // ALLOCATION
  output logic [7:0]      available,
  output logic [7:0]      recycled,
  output logic [7:0][7:0] free_index,
  input  logic [7:0]      allocate,
  output logic            busy,

  // RELEASE
  input  logic            release_valid,
  input  logic [10:0]     release_slot,

  // RAM USERS
  input  logic            chase_valid,
  input  logic [10:2]     chase_slot,
  input  logic            link_valid,
  input  logic [10:0]     link_slot,
  input  logic [10:0]     link_next,

  // RAM PORTS
  output logic [7:0]       ram_read_enable,
  output logic [7:0][5:0]  ram_read_address,
  input  logic [7:0][63:0] ram_read_data,
  output logic [7:0]       ram_write_enable,
  output logic [7:0][5:0]  ram_write_address,
  output logic [7:0][63:0] ram_write_data,
  output logic [7:0][63:0] ram_write_mask
);

  localparam int PREFETCH_DEPTH = 4;
  localparam int DEFER_DEPTH = 8;
  localparam int BUSY_LEVEL = 6;

  logic       building;
  logic [5:0] build_word;
  logic [7:0] defer_high;            // release buffer at the busy level after this edge

  // LIST BUILD
  // Word w of every RAM gets the next pointers 4w+1 to 4w+4, so that each bank starts as one
  // list from index 0
  always_ff @(posedge clk) begin
    if (core_reset) begin
      building <= 1'b1;
      build_word <= 6'd0;
      ready <= 1'b0;
    end else if (building) begin
      build_word <= build_word + 6'd1;
      if (build_word == 6'd63) begin
        building <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

  // BANKS
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [7:0] prefetch [PREFETCH_DEPTH];
    logic [1:0] prefetch_read;
    logic [1:0] prefetch_write;
    logic [2:0] prefetch_count;
    logic [7:0] defer [DEFER_DEPTH];
    logic [2:0] defer_read;
    logic [2:0] defer_write;
    logic [3:0] defer_count;
    logic [3:0] defer_count_next;
    logic [7:0] list_head;
    logic [8:0] list_count;
    logic       pop_pending;
    logic [1:0] pop_field;

    logic       prefetch_room;
    logic       defer_nonempty;
    logic [7:0] defer_head;
    logic       link_here;
    logic       chase_here;
    logic       release_here;
    logic       move;
    logic       spill;
    logic       pop;
    logic       prefetch_push;
    logic [7:0]  prefetch_push_index;
    logic [7:0]  popped_index;
    logic [10:0] written_slot;
    logic [1:0]  written_field;

    assign prefetch_room = prefetch_count != 3'(PREFETCH_DEPTH);
    assign defer_nonempty = defer_count != 4'd0;
    assign defer_head = defer[defer_read];
    assign link_here = link_valid && link_slot[10:8] == 3'(bank);
    assign chase_here = chase_valid && chase_slot[10:8] == 3'(bank);
    assign release_here = release_valid && release_slot[10:8] == 3'(bank);

    // FREE SLOT MOVES
    // A released slot goes straight to the prefetch when it has room, else into the RAM list
    // when the write port is not taken by a link. A list pop waits for the read port.
    assign move = defer_nonempty & (prefetch_room | allocate[bank]);
    assign spill = defer_nonempty & !prefetch_room & !allocate[bank] & !link_here & !pop_pending;
    assign pop = !defer_nonempty & prefetch_room & list_count != 9'd0 & !chase_here & !pop_pending & ready;
    assign prefetch_push = move | pop;
    assign prefetch_push_index = move ? defer_head : list_head;

    // PREFETCH
    always_ff @(posedge clk) begin
      if (core_reset) begin
        prefetch_read <= 2'd0;
        prefetch_write <= 2'd0;
        prefetch_count <= 3'd0;
        for (int entry = 0; entry < PREFETCH_DEPTH; entry++) begin
          prefetch[entry] <= 8'd0;
        end
      end else begin
        if (prefetch_push) begin
          prefetch[prefetch_write] <= prefetch_push_index;
          prefetch_write <= prefetch_write + 2'd1;
        end
        if (allocate[bank]) begin
          prefetch_read <= prefetch_read + 2'd1;
        end
        prefetch_count <= prefetch_count + 3'(prefetch_push) - 3'(allocate[bank]);
      end
    end

    assign available[bank] = prefetch_count != 3'd0;
    assign recycled[bank] = defer_nonempty;
    assign free_index[bank] = prefetch[prefetch_read];

    // DEFERRED RELEASES
    assign defer_count_next = defer_count + 4'(release_here) - 4'(move | spill);
    assign defer_high[bank] = defer_count_next >= 4'(BUSY_LEVEL);

    always_ff @(posedge clk) begin
      if (core_reset) begin
        defer_read <= 3'd0;
        defer_write <= 3'd0;
        defer_count <= 4'd0;
        for (int entry = 0; entry < DEFER_DEPTH; entry++) begin
          defer[entry] <= 8'd0;
        end
      end else begin
        if (release_here) begin
          defer[defer_write] <= release_slot[7:0];
          defer_write <= defer_write + 3'd1;
        end
        if (move | spill) begin
          defer_read <= defer_read + 3'd1;
        end
        defer_count <= defer_count_next;
      end
    end

    // RAM LIST
    assign popped_index = ram_read_data[bank][16*pop_field +: 8];

    always_ff @(posedge clk) begin
      if (core_reset) begin
        list_head <= 8'd0;
        list_count <= 9'd256;
        pop_pending <= 1'b0;
        pop_field <= 2'd0;
      end else begin
        if (spill) begin
          list_head <= defer_head;
        end else if (pop_pending) begin
          list_head <= popped_index;
        end
        list_count <= list_count + 9'(spill) - 9'(pop);
        pop_pending <= pop;
        if (pop) begin
          pop_field <= list_head[1:0];
        end
      end
    end

    // READ PORT
    assign ram_read_enable[bank] = chase_here | pop;
    assign ram_read_address[bank] = chase_here ? chase_slot[7:2] : list_head[7:2];

    // WRITE PORT
    // Links first, then spills of released slots, which push onto the list head
    assign written_slot = link_here ? link_next : {3'(bank), list_head};
    assign written_field = link_here ? link_slot[1:0] : defer_head[1:0];

    always_comb begin
      ram_write_enable[bank] = building | link_here | spill;
      ram_write_address[bank] = link_here ? link_slot[7:2] : defer_head[7:2];
      ram_write_data[bank] = {4{5'd0, written_slot}};
      ram_write_mask[bank] = 64'hFFFF << (16 * written_field);
      if (building) begin
        ram_write_address[bank] = build_word;
        for (int field = 0; field < 4; field++) begin
          ram_write_data[bank][16*field +: 16] = {5'd0, 3'(bank), build_word, 2'(field)} + 16'd1;
        end
        ram_write_mask[bank] = {64{1'b1}};
      end
    end
  end

  // BUSY
  // Enqueues pause while a release buffer fills, so that its spills reach the write port. The
  // buffer can still take the release of this cycle and of the next, so it never holds more than 7.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      busy <= 1'b0;
    end else begin
      busy <= defer_high != 8'd0;
    end
  end

endmodule
