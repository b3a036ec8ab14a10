// Flowlet table of 2,048 entries in eight register files, two entries a word.
module flowlet_table (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        read_valid,
  input  logic [10:0] read_index,
  output logic [31:0] read_entry,
  input  logic        write_valid,
  input  logic [10:0] write_index,
  input  logic [31:0] write_entry,
  output logic        clear_done
);

  logic [6:0]       clear_address;
  logic [7:0]       read_enable;
  logic [7:0]       write_enable;
  logic [6:0]       write_address;
  logic [63:0]      write_data;
  logic [63:0]      write_mask;
  logic [7:0][63:0] read_data;
  logic [7:0][1:0]  read_select;   // one-hot by memory and half

  // CLEAR SWEEP
  always_ff @(posedge clk) begin
    if (core_reset) begin
      clear_address <= 7'd0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      clear_address <= clear_address + 7'd1;
      clear_done <= clear_address == 7'd127;
    end
  end

  // WRITE PORT
  assign write_address = clear_done ? write_index[7:1] : clear_address;
  assign write_data = {2{write_entry}} & {64{clear_done}};
  assign write_mask = clear_done ? {{32{write_index[0]}}, {32{~write_index[0]}}} : {64{1'b1}};

  // MEMORIES
  for (genvar ram = 0; ram < 8; ram++) begin : g_ram
    assign read_enable[ram] = read_valid & (read_index[10:8] == 3'(ram));
    assign write_enable[ram] = ~clear_done | (write_valid & (write_index[10:8] == 3'(ram)));

    flowlet_ram u_ram (
      .clk           (clk),
      .read_enable   (read_enable[ram]),
      .read_address  (read_index[7:1]),
      .read_data     (read_data[ram]),
      .write_enable  (write_enable[ram]),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );
  end

  // READ SELECT
  // decoded ahead of the data, which arrives late in the cycle
  always_ff @(posedge clk) begin
    for (int ram = 0; ram < 8; ram++) begin
      read_select[ram][0] <= (read_index[10:8] == 3'(ram)) & ~read_index[0];
      read_select[ram][1] <= (read_index[10:8] == 3'(ram)) & read_index[0];
    end
  end

  always_comb begin
    read_entry = 32'd0;
    for (int ram = 0; ram < 8; ram++) begin
      read_entry = read_entry | (read_data[ram][31:0] & {32{read_select[ram][0]}});
      read_entry = read_entry | (read_data[ram][63:32] & {32{read_select[ram][1]}});
    end
  end

endmodule
