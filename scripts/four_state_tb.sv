module four_state_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // CLOCKS
  // The register clock starts 3.7 ns late, so its edges drift against the core clock's
  localparam realtime CORE_PERIOD = 1.111ns;
  localparam realtime REGISTER_PERIOD = 10ns;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  always #(CORE_PERIOD / 2) clk = ~clk;
  initial begin
    #3.7ns;
    forever #(REGISTER_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // DUT
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [161:0] in_data = '0;
  logic [7:0]   crd_return = '0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [9:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          in_ready;
  wire          deq_valid;
  wire  [36:0]  deq_data;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [7:0]   scan_out;

  thirlmere_lag dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_ready   (in_ready),
    .deq_valid  (deq_valid),
    .deq_data   (deq_data),
    .crd_return (crd_return),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  // UNKNOWN OUTPUTS
  // Checked on both edges of both clocks once each reset has been low for four of its own edges,
  // which lets the synchronous resets land. Data outputs count only while their valid is high.
  bit core_watch;
  bit register_watch;
  int core_samples;
  int register_samples;
  int unknown_count;

  initial $timeformat(-9, 3, " ns", 0);

  task automatic report_unknown(string name, logic [36:0] value);
    if (unknown_count < 10) begin
      $display("unknown: %s = %0b at %0t", name, value, $time);
    end
    unknown_count++;
  endtask

  always @(clk) begin
    if (core_watch) begin
      core_samples++;
      if ($isunknown(in_ready)) begin
        report_unknown("in_ready", in_ready);
      end
      if ($isunknown(deq_valid)) begin
        report_unknown("deq_valid", deq_valid);
      end
      if (deq_valid === 1'b1 && $isunknown(deq_data)) begin
        report_unknown("deq_data", deq_data);
      end
    end
  end

  always @(reg_clk) begin
    if (register_watch) begin
      register_samples++;
      if ($isunknown(reg_ack)) begin
        report_unknown("reg_ack", reg_ack);
      end
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
        report_unknown("reg_rdata", reg_rdata);
      end
    end
  end

  // OUTPUT COUNT
  int dequeued;
  always @(posedge clk) begin
    if (deq_valid === 1'b1) begin
      dequeued++;
    end
  end

  // REGISTER ACCESS
  // Four-phase: request until acknowledge, then release until the acknowledge falls
  int register_errors;

  task automatic register_access(bit write, logic [9:0] address, logic [31:0] data, output logic [31:0] read_data);
    int waited;
    @(posedge reg_clk);
    #1ns;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 200) begin
      @(posedge reg_clk);
      #1ns;
      waited++;
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && waited < 400) begin
      @(posedge reg_clk);
      #1ns;
      waited++;
    end
    if (waited >= 200) begin
      $display("register access to 0x%03h timed out", address);
      register_errors++;
    end
  endtask

  task automatic expect_register(logic [9:0] address, logic [31:0] mask, logic [31:0] expected);
    logic [31:0] value;
    register_access(1'b0, address, '0, value);
    if ((value & mask) !== expected) begin
      $display("register 0x%03h reads %h, expected %h under mask %h", address, value, expected, mask);
      register_errors++;
    end
  endtask

  // RUN
  localparam int DESCRIPTORS = 16;
  int init_cycles;
  int accepted;

  initial begin
    logic [31:0] ignored;
    logic ready;
    fork
      begin
        repeat (4) @(posedge clk);
        core_watch = 1'b1;
      end
      begin
        repeat (4) @(posedge reg_clk);
        register_watch = 1'b1;
      end
    join

    // Reset release, register side first
    repeat (2) @(posedge reg_clk);
    #1ns reg_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    #0.1ns rst_n = 1'b1;

    // Initialization
    init_cycles = 0;
    while (in_ready !== 1'b1 && init_cycles < 2000) begin
      @(posedge clk);
      init_cycles++;
    end
    #0.1ns;

    // Start-up credits on every link
    repeat (32) begin
      crd_return = 8'hff;
      @(posedge clk);
      #0.1ns;
    end
    crd_return = 8'h00;

    // Descriptors to every module
    accepted = 0;
    for (int index = 0; index < DESCRIPTORS; index++) begin
      in_valid = 1'b1;
      in_data = '0;
      in_data[127:0] = {4{32'h9e3779b9 * (index + 1)}};
      in_data[143:128] = 16'h0100 + index;
      in_data[157:144] = 14'd64 + 14'(index);
      in_data[160:158] = 3'(index % 8);
      in_data[161] = index[4];
      do begin
        @(negedge clk);
        ready = in_ready;
        @(posedge clk);
      end while (ready !== 1'b1);
      accepted++;
      #0.1ns;
    end
    in_valid = 1'b0;
    in_data = '0;

    // Register write, read back and read-only words
    register_access(1'b1, 10'h003, 32'd250, ignored);
    expect_register(10'h003, 32'h0000_ffff, 32'd250);
    expect_register(10'h000, 32'hffff_ffff, 32'h544c_4147);
    expect_register(10'h001, 32'h0000_0001, 32'h0000_0001);

    repeat (300) @(posedge clk);

    $display("four-state: %0d init cycles, %0d of %0d descriptors out, %0d core samples, %0d register samples, %0d unknown, %0d register errors",
      init_cycles, dequeued, accepted, core_samples, register_samples, unknown_count, register_errors);
    if (unknown_count == 0 && register_errors == 0 && init_cycles < 2000 && dequeued == DESCRIPTORS) begin
      $display("four-state check: PASS");
    end else begin
      $display("four-state check: FAIL");
      $error("four-state check failed");
    end
    $finish;
  end

endmodule
