// BANK CHOICE
// The enqueue's bank against the rule, computed from the enq_engine's own inputs and the bank it used last
module bank_choice_check (
  input logic       clk,
  input logic       core_reset,
  input logic [7:0] available,
  input logic [7:0] recycled,
  input logic [7:0] read_bank,
  input logic       enqueue_valid,
  input logic [7:0] allocate
);

  logic [2:0] last_used;
  logic [7:0] eligible;
  logic [7:0] preferred;
  logic [7:0] expected;

  // reference
  always_comb begin
    eligible = available & ~read_bank;
    preferred = (eligible & recycled) != 8'd0 ? eligible & recycled : eligible;
    expected = 8'd0;
    for (int step = 1; step <= 8; step++) begin
      int bank;
      bank = (int'(last_used) + step) % 8;
      if (expected == 8'd0 && preferred[bank]) begin
        expected[bank] = 1'b1;
      end
    end
  end

  // last bank used, 7 after reset
  always @(posedge clk) begin
    if (core_reset) begin
      last_used <= 3'd7;
    end else if (enqueue_valid) begin
      for (int bank = 0; bank < 8; bank++) begin
        if (allocate[bank]) begin
          last_used <= 3'(bank);
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!core_reset) begin
      if (enqueue_valid) begin
        assert (allocate == expected)
        else $error("bank choice: enqueue took banks %b, the rule gives %b (available %b, recycled %b, read %b, last bank %0d)",
                    allocate, expected, available, recycled, read_bank, last_used);
      end else begin
        assert (allocate == 8'd0)
        else $error("bank choice: banks %b allocated without an enqueue", allocate);
      end
    end
  end

endmodule

// RELEASE BUFFERS
// Every release-buffer entry that leaves (move or spill) was written since the last core reset, so the entries'
// reset value never reaches a prefetch or the RAM list.
module release_buffer_check (
  input logic            clk,
  input logic            core_reset,
  input logic [7:0]      release_here,
  input logic [7:0]      leave,
  input logic [7:0][2:0] read_pointer,
  input logic [7:0][2:0] write_pointer
);

  logic [7:0] written [8];

  always @(posedge clk) begin
    if (core_reset) begin
      for (int bank = 0; bank < 8; bank++) begin
        written[bank] <= 8'd0;
      end
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        if (leave[bank]) begin
          assert (written[bank][read_pointer[bank]])
          else $error("release buffer of bank %0d: entry %0d leaves before any write since reset", bank,
                      read_pointer[bank]);
        end
        if (release_here[bank]) begin
          written[bank][write_pointer[bank]] <= 1'b1;
        end
      end
    end
  end

endmodule

// BINDS
// The sign-off bench may not reach inside the design, so this file stays out of its file list and is compiled with
// the bench separately.
bind enq_engine bank_choice_check u_bank_choice_check (
  .clk           (clk),
  .core_reset    (core_reset),
  .available     (available),
  .recycled      (recycled),
  .read_bank     (read_bank),
  .enqueue_valid (enqueue_valid),
  .allocate      (allocate)
);

bind free_list release_buffer_check u_release_buffer_check (
  .clk           (clk),
  .core_reset    (core_reset),
  .release_here  ({g_bank[7].release_here, g_bank[6].release_here, g_bank[5].release_here, g_bank[4].release_here,
                   g_bank[3].release_here, g_bank[2].release_here, g_bank[1].release_here, g_bank[0].release_here}),
  .leave         ({g_bank[7].move | g_bank[7].spill, g_bank[6].move | g_bank[6].spill,
                   g_bank[5].move | g_bank[5].spill, g_bank[4].move | g_bank[4].spill,
                   g_bank[3].move | g_bank[3].spill, g_bank[2].move | g_bank[2].spill,
                   g_bank[1].move | g_bank[1].spill, g_bank[0].move | g_bank[0].spill}),
  .read_pointer  ({g_bank[7].defer_read, g_bank[6].defer_read, g_bank[5].defer_read, g_bank[4].defer_read,
                   g_bank[3].defer_read, g_bank[2].defer_read, g_bank[1].defer_read, g_bank[0].defer_read}),
  .write_pointer ({g_bank[7].defer_write, g_bank[6].defer_write, g_bank[5].defer_write, g_bank[4].defer_write,
                   g_bank[3].defer_write, g_bank[2].defer_write, g_bank[1].defer_write, g_bank[0].defer_write})
);
