// RELEASE BUFFER PROOF
// Bound into free_list with every input free after a first core reset. The written flags follow
// each bank's release buffer as release_buffer_check does in the bench. The second assertion is the
// invariant that makes the property inductive: until every entry has been written, the count entries
// from the read pointer on have been written and the write pointer follows them.
module release_buffer_proof (
  input logic            clk,
  input logic            core_reset,
  input logic [7:0]      release_here,
  input logic [7:0]      leave,
  input logic [7:0][2:0] read_pointer,
  input logic [7:0][2:0] write_pointer,
  input logic [7:0][3:0] count
);

  logic [7:0] written [8];
  logic       first = 1'b1;

  // written since reset
  always @(posedge clk) begin
    first <= 1'b0;
    if (core_reset) begin
      for (int bank = 0; bank < 8; bank++) begin
        written[bank] <= 8'd0;
      end
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        if (release_here[bank]) begin
          written[bank][write_pointer[bank]] <= 1'b1;
        end
      end
    end
  end

  always @(*) begin
    if (first) begin
      assume (core_reset);
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [7:0] held;                  // entries from the read pointer on, count of them

    always @(*) begin
      held = 8'd0;
      for (int step = 0; step < 8; step++) begin
        if (step < count[bank]) begin
          held[3'(read_pointer[bank] + step)] = 1'b1;
        end
      end
    end

    always @(posedge clk) begin
      if (!first && !core_reset) begin
        if (leave[bank]) begin
          written_on_leave: assert (written[bank][read_pointer[bank]]);
        end
        held_written: assert (written[bank] == 8'hFF ||
                              (count[bank] < 4'd8 && write_pointer[bank] == 3'(read_pointer[bank] + count[bank]) &&
                               (held & ~written[bank]) == 8'd0));
      end
    end
  end

endmodule

bind free_list release_buffer_proof u_release_buffer_proof (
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
                   g_bank[3].defer_write, g_bank[2].defer_write, g_bank[1].defer_write, g_bank[0].defer_write}),
  .count         ({g_bank[7].defer_count, g_bank[6].defer_count, g_bank[5].defer_count, g_bank[4].defer_count,
                   g_bank[3].defer_count, g_bank[2].defer_count, g_bank[1].defer_count, g_bank[0].defer_count})
);
