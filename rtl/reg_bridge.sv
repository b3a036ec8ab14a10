// Crossing of register requests into the core clock and of their completion back.
module reg_bridge (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        reg_clk,
  input  logic        reg_reset,
  input  logic        scan_en,
  input  logic        request_level,
  input  logic        request_write,
  input  logic [9:0]  request_address,
  input  logic [31:0] request_write_data,
  output logic        done_sync,
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_write_data
);

  logic request_sync;
  logic started;
  logic done_level;
  logic capture;
  logic sample_clock;

  // SYNCHRONIZERS
  sync_cell u_request_sync (
    .clk      (clk),
    .reset    (core_reset),
    .data_in  (request_level),
    .data_out (request_sync)
  );

  sync_cell u_done_sync (
    .clk      (reg_clk),
    .reset    (reg_reset),
    .data_in  (done_level),
    .data_out (done_sync)
  );

  // REQUEST SAMPLE
  assign capture = request_sync & ~started;

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (capture | core_reset),
    .test_enable (scan_en),
    .gated_clk   (sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    access_write <= request_write;
    access_address <= request_address;
    access_write_data <= request_write_data;
  end

  // CORE HANDSHAKE
  // One access per request level; done stays up until the request is seen low.
  assign access_valid = started & ~done_level;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      started <= 1'b0;
      done_level <= 1'b0;
    end else begin
      if (capture) begin
        started <= 1'b1;
      end
      if (access_valid) begin
        done_level <= 1'b1;
      end
      if (done_level & ~request_sync) begin
        started <= 1'b0;
        done_level <= 1'b0;
      end
    end
  end

endmodule
