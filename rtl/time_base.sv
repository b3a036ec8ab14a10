// Prescaler, 16-bit time in ticks, and the start of the gap window.
module time_base (
  input  logic        clk,
  input  logic        core_reset,
  input  logic [15:0] tick_divider,
  input  logic [15:0] gap_threshold,
  output logic [15:0] now,
  output logic [15:0] window_start,     // now - gap_threshold
  output logic        window_wrapped    // window_start above now
);

  logic [15:0] prescale;
  logic [16:0] prescale_next;
  logic        tick;
  logic [15:0] now_next;
  logic [15:0] window_start_next;

  // A divider of 0 or 1 ticks every cycle; a divider lowered below the count ticks at once.
  assign prescale_next = {1'b0, prescale} + 17'd1;
  assign tick = prescale_next >= {1'b0, tick_divider};

  always_ff @(posedge clk) begin
    if (core_reset | tick) begin
      prescale <= 16'd0;
    end else begin
      prescale <= prescale_next[15:0];
    end
  end

  // TIME
  assign now_next = now + 16'(tick);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      now <= 16'd0;
    end else begin
      now <= now_next;
    end
  end

  // GAP WINDOW
  // Registered beside now, so that the gap test in the decision starts from flops. It takes no
  // reset: it follows now from the second edge of reset on, while the prescaler is cleared.
  assign window_start_next = now_next - gap_threshold;

  always_ff @(posedge clk) begin
    window_start <= window_start_next;
    window_wrapped <= window_start_next > now_next;
  end

endmodule
