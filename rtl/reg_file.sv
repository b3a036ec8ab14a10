// Configuration registers, event counters and the register read path.
module reg_file #(
  parameter int QUEUES_PER_LINK = 4
) (
  input  logic                              clk,
  input  logic                              core_reset,
  input  logic                              scan_en,

  // access
  input  logic                              access_valid,
  input  logic                              access_write,
  input  logic [9:0]                        access_address,
  input  logic [31:0]                       access_write_data,
  output logic [31:0]                       read_data,

  // configuration
  output logic [15:0]                       tick_divider,
  output logic [15:0]                       gap_threshold,
  output logic [7:0]                        link_down,
  output logic [7:0][7:0]                   module_mask,
  output logic [QUEUES_PER_LINK-1:0][13:0]  quantum,
  output logic [7:0][11:0]                  high_mark,
  output logic [7:0][11:0]                  cap,

  // status
  input  logic                              init_done,
  input  logic [7:0][11:0]                  occupancy,
  input  logic [7:0][6:0]                   credit,

  // events
  input  logic                              enq_valid,
  input  logic                              enq_discard,
  input  logic [2:0]                        enq_link,
  input  logic                              event_move,
  input  logic                              event_forced,
  input  logic                              event_unreach,
  input  logic                              event_cap_discard,
  input  logic                              event_zero_length,
  input  logic                              pick_valid,
  input  logic                              pick_drain,
  input  logic [2:0]                        pick_link,
  input  logic [7:0]                        credit_error
);

  localparam logic [31:0] IDENTITY = 32'h544C_4147;
  localparam int          COUNTERS = 36;

  logic                write_access;
  logic [31:0]         counter [COUNTERS];   // ENQ, DEQ, DISCARD and MOVE by link, then UNREACH, FORCED, CREDIT_ERROR, ZERO_LENGTH
  logic [3:0]          counter_increment [COUNTERS];
  logic [3:0]          credit_error_total;
  logic [13:0]         quantum_selected;
  logic [31:0]         read_value;
  logic                read_clock;

  assign write_access = access_valid & access_write;

  // SINGLE REGISTERS
  logic tick_divider_clock;
  logic gap_threshold_clock;
  logic link_down_clock;

  clock_gate u_tick_divider_gate (
    .clk         (clk),
    .enable      ((write_access & (access_address == 10'h002)) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (tick_divider_clock)
  );

  always_ff @(posedge tick_divider_clock) begin
    if (core_reset) begin
      tick_divider <= 16'd900;
    end else begin
      tick_divider <= access_write_data[15:0];
    end
  end

  clock_gate u_gap_threshold_gate (
    .clk         (clk),
    .enable      ((write_access & (access_address == 10'h003)) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (gap_threshold_clock)
  );

  always_ff @(posedge gap_threshold_clock) begin
    if (core_reset) begin
      gap_threshold <= 16'd100;
    end else begin
      gap_threshold <= access_write_data[15:0];
    end
  end

  clock_gate u_link_down_gate (
    .clk         (clk),
    .enable      ((write_access & (access_address == 10'h004)) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (link_down_clock)
  );

  always_ff @(posedge link_down_clock) begin
    if (core_reset) begin
      link_down <= 8'd0;
    end else begin
      link_down <= access_write_data[7:0];
    end
  end

  // PER-LINK AND PER-MODULE REGISTERS
  for (genvar number = 0; number < 8; number++) begin : g_link
    logic        module_mask_clock;
    logic        high_mark_clock;
    logic        cap_clock;
    logic [7:0]  mask_value;
    logic [11:0] high_mark_value;
    logic [11:0] cap_value;

    clock_gate u_module_mask_gate (
      .clk         (clk),
      .enable      ((write_access & (access_address == 10'(8'h08 + number))) | core_reset),
      .test_enable (scan_en),
      .gated_clk   (module_mask_clock)
    );

    always_ff @(posedge module_mask_clock) begin
      if (core_reset) begin
        mask_value <= 8'hFF;
      end else begin
        mask_value <= access_write_data[7:0];
      end
    end

    assign module_mask[number] = mask_value;

    clock_gate u_high_mark_gate (
      .clk         (clk),
      .enable      ((write_access & (access_address == 10'(8'h18 + number))) | core_reset),
      .test_enable (scan_en),
      .gated_clk   (high_mark_clock)
    );

    always_ff @(posedge high_mark_clock) begin
      if (core_reset) begin
        high_mark_value <= 12'd256;
      end else begin
        high_mark_value <= access_write_data[11:0];
      end
    end

    assign high_mark[number] = high_mark_value;

    clock_gate u_cap_gate (
      .clk         (clk),
      .enable      ((write_access & (access_address == 10'(8'h20 + number))) | core_reset),
      .test_enable (scan_en),
      .gated_clk   (cap_clock)
    );

    always_ff @(posedge cap_clock) begin
      if (core_reset) begin
        cap_value <= 12'd512;
      end else begin
        cap_value <= access_write_data[11:0];
      end
    end

    assign cap[number] = cap_value;
  end

  for (genvar queue_index = 0; queue_index < QUEUES_PER_LINK; queue_index++) begin : g_quantum
    logic        quantum_clock;
    logic [13:0] quantum_value;

    clock_gate u_quantum_gate (
      .clk         (clk),
      .enable      ((write_access & (access_address == 10'(8'h10 + queue_index))) | core_reset),
      .test_enable (scan_en),
      .gated_clk   (quantum_clock)
    );

    always_ff @(posedge quantum_clock) begin
      if (core_reset) begin
        quantum_value <= 14'd2048;
      end else begin
        quantum_value <= access_write_data[13:0];
      end
    end

    assign quantum[queue_index] = quantum_value;
  end

  // COUNTER EVENTS
  always_comb begin
    credit_error_total = 4'd0;
    for (int link = 0; link < 8; link++) begin
      credit_error_total = credit_error_total + 4'(credit_error[link]);
    end
  end

  for (genvar link = 0; link < 8; link++) begin : g_event
    logic enqueue_here;
    logic send_here;
    logic drain_here;
    logic cap_here;
    logic move_here;

    assign enqueue_here = enq_valid & ~enq_discard & (enq_link == 3'(link));
    assign send_here = pick_valid & ~pick_drain & (pick_link == 3'(link));
    assign drain_here = pick_valid & pick_drain & (pick_link == 3'(link));
    assign cap_here = event_cap_discard & (enq_link == 3'(link));
    assign move_here = event_move & (enq_link == 3'(link));

    assign counter_increment[link] = 4'(enqueue_here);
    assign counter_increment[8 + link] = 4'(send_here);
    assign counter_increment[16 + link] = 4'(cap_here) + 4'(drain_here);
    assign counter_increment[24 + link] = 4'(move_here);
  end

  assign counter_increment[32] = 4'(event_unreach);
  assign counter_increment[33] = 4'(event_forced);
  assign counter_increment[34] = credit_error_total;
  assign counter_increment[35] = 4'(event_zero_length);

  // COUNTERS
  // Counter c sits at address 0x40 + c; a write wins over that cycle's event.
  for (genvar number = 0; number < COUNTERS; number++) begin : g_counter
    logic        counter_write;
    logic        counter_clock;
    logic [31:0] count;

    assign counter_write = write_access & (access_address == 10'(8'h40 + number));

    clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (counter_write | (counter_increment[number] != 4'd0) | core_reset),
      .test_enable (scan_en),
      .gated_clk   (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (core_reset) begin
        count <= 32'd0;
      end else if (counter_write) begin
        count <= access_write_data;
      end else begin
        count <= count + 32'(counter_increment[number]);
      end
    end

    assign counter[number] = count;
  end

  // READ PATH
  // Only the quanta that exist are decoded, so an address beyond them reads 0.
  always_comb begin
    quantum_selected = 14'd0;
    for (int queue_index = 0; queue_index < QUEUES_PER_LINK; queue_index++) begin
      if (access_address[2:0] == 3'(queue_index)) begin
        quantum_selected = quantum[queue_index];
      end
    end
  end

  always_comb begin
    read_value = 32'd0;
    if (access_address[9:7] == 3'd0) begin
      case (access_address[6:3])
        4'h0: begin
          case (access_address[2:0])
            3'd0: read_value = IDENTITY;
            3'd1: read_value = {31'd0, init_done};
            3'd2: read_value = {16'd0, tick_divider};
            3'd3: read_value = {16'd0, gap_threshold};
            3'd4: read_value = {24'd0, link_down};
            default: read_value = 32'd0;
          endcase
        end
        4'h1: read_value = {24'd0, module_mask[access_address[2:0]]};
        4'h2: read_value = {18'd0, quantum_selected};
        4'h3: read_value = {20'd0, high_mark[access_address[2:0]]};
        4'h4: read_value = {20'd0, cap[access_address[2:0]]};
        4'h8, 4'h9, 4'hA, 4'hB: read_value = counter[int'(access_address[4:0])];
        4'hC: read_value = access_address[2] ? 32'd0 : counter[32 + int'(access_address[1:0])];
        4'hD: read_value = {20'd0, occupancy[access_address[2:0]]};
        4'hE: read_value = {25'd0, credit[access_address[2:0]]};
        default: read_value = 32'd0;
      endcase
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access_valid | core_reset),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  // writes return 0
  always_ff @(posedge read_clock) begin
    read_data <= read_value & {32{~access_write}};
  end

endmodule
