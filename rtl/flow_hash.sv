// Flowlet index from the destination module and the folded flow key.
module flow_hash (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         port_valid,
  input  logic [161:0] port_data,
  output logic         stage_valid,
  output logic [10:0]  stage_index,
  output logic         stage_zero_length,
  output logic [33:0]  stage_descriptor
);

  logic [7:0] folded_key;

  // KEY FOLD
  always_comb begin
    folded_key = 8'd0;
    for (int position = 0; position < 16; position++) begin
      folded_key = folded_key ^ rotate_left(port_data[8*position +: 8], position % 8);
    end
  end

  function automatic logic [7:0] rotate_left(input logic [7:0] value, input int amount);
    logic [15:0] doubled;
    doubled = {value, value};
    return doubled[15 - amount -: 8];
  endfunction

  // C1 REGISTERS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_index <= {port_data[160:158], folded_key};
    stage_zero_length <= port_data[157:144] == 14'd0;
    stage_descriptor <= {port_data[161], port_data[160:158], port_data[157:144], port_data[143:128]};
  end

endmodule
