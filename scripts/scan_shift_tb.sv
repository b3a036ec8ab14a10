module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import scan_chain_pkg::*;

  // CLOCKS
  // Both clocks shift at 10 ns. The register clock runs a quarter period behind, so the two
  // domains never share an edge.
  localparam realtime SHIFT_PERIOD = 10ns;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  always #(SHIFT_PERIOD / 2) clk = ~clk;
  initial begin
    #(SHIFT_PERIOD / 4);
    forever #(SHIFT_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // DUT
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  thirlmere_lag dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .reg_clk    (reg_clk),
    .reg_rst_n  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .in_valid   (1'b0),
    .in_data    ('0),
    .in_ready   (),
    .deq_valid  (),
    .deq_data   (),
    .crd_return (8'd0),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (10'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (),
    .reg_rdata  ()
  );

  // FLOP STATES
  logic chain_state [CHAIN_COUNT][MAX_LENGTH];
  scan_chain_probe probe ();

  // PATTERNS
  // Per chain of length L: L zeros, a walking one, L zeros, L ones, a walking zero, L ones,
  // 2L pseudo-random bits and L zeros to flush them out
  logic pattern [CHAIN_COUNT][$];
  int walking_one [CHAIN_COUNT];
  int walking_zero [CHAIN_COUNT];
  int random_start [CHAIN_COUNT];

  function automatic void build_pattern(int chain);
    int length;
    logic [30:0] lfsr;
    length = CHAIN_LENGTH[chain];
    lfsr = 31'h2545f491 ^ (chain * 31'h0001_3579);
    repeat (length) pattern[chain].push_back(1'b0);
    walking_one[chain] = pattern[chain].size();
    pattern[chain].push_back(1'b1);
    repeat (length) pattern[chain].push_back(1'b0);
    repeat (length) pattern[chain].push_back(1'b1);
    walking_zero[chain] = pattern[chain].size();
    pattern[chain].push_back(1'b0);
    repeat (length) pattern[chain].push_back(1'b1);
    random_start[chain] = pattern[chain].size();
    repeat (2 * length) begin
      lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
      pattern[chain].push_back(lfsr[0]);
    end
    repeat (length) pattern[chain].push_back(1'b0);
  endfunction

  // Scan output after shift n, for a chain that inverts at every stage
  function automatic logic expected_output(int chain, int shift);
    int length;
    length = CHAIN_LENGTH[chain];
    return pattern[chain][shift - length + 1] ^ length[0];
  endfunction

  // Shift at which a lone bit first shows at the scan output, as a length
  function automatic int measured_length(int chain, int inserted, logic observed [$]);
    for (int shift = inserted + 1; shift < observed.size(); shift++) begin
      if (observed[shift] !== observed[shift - 1]) begin
        return shift - inserted + 1;
      end
    end
    return -1;
  endfunction

  // SHIFTING
  logic observed [CHAIN_COUNT][$];
  int output_errors [CHAIN_COUNT];
  int flop_errors [CHAIN_COUNT];
  int snapshots [CHAIN_COUNT];

  task automatic check_flops(int chain, int shift);
    int length;
    logic expected;
    length = CHAIN_LENGTH[chain];
    probe.sample();
    snapshots[chain]++;
    for (int position = 0; position < length; position++) begin
      expected = pattern[chain][shift - position] ^ ~position[0];
      if (chain_state[chain][position] !== expected) begin
        if (flop_errors[chain] < 5) begin
          $display("flop mismatch: chain %0d position %0d after shift %0d holds %b, expected %b",
            chain, position, shift, chain_state[chain][position], expected);
        end
        flop_errors[chain]++;
      end
    end
  endtask

  task automatic shift_chain(int chain);
    int length;
    int spacing;
    length = CHAIN_LENGTH[chain];
    spacing = (length >= 16) ? length / 16 : 1;
    for (int shift = 0; shift < pattern[chain].size(); shift++) begin
      if (chain == 0) begin
        @(negedge reg_clk);
      end else begin
        @(negedge clk);
      end
      if (shift > 0) begin
        observed[chain].push_back(scan_out[chain]);
      end
      if (shift >= length) begin
        if (scan_out[chain] !== expected_output(chain, shift - 1)) begin
          if (output_errors[chain] < 5) begin
            $display("output mismatch: chain %0d after shift %0d reads %b, expected %b",
              chain, shift - 1, scan_out[chain], expected_output(chain, shift - 1));
          end
          output_errors[chain]++;
        end
      end

      // Flop states while the chain holds only random bits
      if (shift - 1 >= random_start[chain] + length && shift - 1 < random_start[chain] + 2 * length
          && (shift - 1 - random_start[chain]) % spacing == 0) begin
        check_flops(chain, shift - 1);
      end
      scan_in[chain] = pattern[chain][shift];
    end
  endtask

  // RUN
  initial begin
    int failures;
    int one_length;
    int zero_length;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      build_pattern(chain);
    end
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      automatic int index = chain;
      fork
        shift_chain(index);
      join_none
    end
    wait fork;

    failures = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      one_length = measured_length(chain, walking_one[chain], observed[chain]);
      zero_length = measured_length(chain, walking_zero[chain], observed[chain]);
      $display("chain %0d: length %0d, measured %0d and %0d, %0d shifts, %0d output mismatches, %0d snapshots, %0d flop mismatches",
        chain, CHAIN_LENGTH[chain], one_length, zero_length, pattern[chain].size(), output_errors[chain],
        snapshots[chain], flop_errors[chain]);
      if (one_length != CHAIN_LENGTH[chain] || zero_length != CHAIN_LENGTH[chain] || output_errors[chain] != 0
          || flop_errors[chain] != 0 || snapshots[chain] < 16) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("scan shift: PASS");
    end else begin
      $display("scan shift: FAIL on %0d chains", failures);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
