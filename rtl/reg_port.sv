// Four-phase register handshake on reg_clk.
module reg_port (
  input  logic        reg_clk,
  input  logic        reg_reset,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request_level,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_write_data,
  input  logic        done_sync,
  input  logic [31:0] core_read_data
);

  logic       request_sample;
  logic [1:0] settle;
  logic       start;
  logic       finish;

  // The done synchronizer restarts from 0 after reg_reset, so a new request waits two
  // edges until it shows the core's real done level.
  assign start = request_sample & ~reg_ack & ~request_level & ~done_sync & settle[1];
  assign finish = request_level & done_sync;

  // HANDSHAKE
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      request_sample <= 1'b0;
      settle <= 2'b00;
      request_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      request_sample <= reg_req;
      settle <= {settle[0], 1'b1};
      if (start) begin
        request_level <= 1'b1;
      end
      if (finish) begin
        request_level <= 1'b0;
        reg_ack <= 1'b1;
        reg_rdata <= core_read_data;
      end
      if (reg_ack & ~request_sample) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // REQUEST FIELDS
  // held by the master until reg_ack, so the core samples them while the request is up
  always_ff @(posedge reg_clk) begin
    request_write <= reg_write;
    request_address <= reg_addr;
    request_write_data <= reg_wdata;
  end

endmodule
