// Descriptor credits of one link, from 0 to 64.
module credit_counter (
  input  logic       clk,
  input  logic       core_reset,
  input  logic       crd_return,
  input  logic       send_pick,
  output logic       crd_pulse,
  output logic [6:0] credit,
  output logic       has_credit
);

  localparam logic [6:0] ALLOWANCE = 7'd64;

  logic [6:0] credit_returned;

  // RETURN PULSE REGISTER
  always_ff @(posedge clk) begin
    if (core_reset) begin
      crd_pulse <= 1'b0;
    end else begin
      crd_pulse <= crd_return;
    end
  end

  // COUNTER
  // A return beyond the allowance adds nothing
  always_comb begin
    credit_returned = credit;
    if (crd_pulse && credit != ALLOWANCE) begin
      credit_returned = credit + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      credit <= 7'd0;
    end else if (send_pick) begin
      credit <= credit_returned - 7'd1;
    end else begin
      credit <= credit_returned;
    end
  end

  assign has_credit = credit != 7'd0;

endmodule
