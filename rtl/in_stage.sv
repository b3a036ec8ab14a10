// Descriptor port registers and the input ready flag.
module in_stage (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         accept_enable,        // init done and no enqueue stall
  input  logic         in_valid,
  input  logic [161:0] in_data,
  output logic         in_ready,
  output logic         port_valid,
  output logic [161:0] port_data
);

  logic ready_registered;
  logic valid_sample;
  logic ready_sample;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready_registered <= 1'b0;
      valid_sample <= 1'b0;
      ready_sample <= 1'b0;
    end else begin
      ready_registered <= accept_enable;
      valid_sample <= in_valid;
      ready_sample <= ready_registered;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= in_data;
  end

  // READY
  // The reset term drops ready as soon as rst_n falls, before any clock edge.
  assign in_ready = ready_registered & ~core_reset;

  // ready_sample holds the ready seen at the accepting edge
  assign port_valid = valid_sample & ready_sample;

endmodule
