// Scan shift through every chain of the stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD = 5.0;
  localparam int MARGIN = 16;
  localparam int MAX_LENGTH = 4096;
  localparam real BALANCE = 0.02;

  // Both clock ports take the tester clock, in phase.
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic tf_ready;
  logic [55:0] dac_data;
  logic reg_ack;
  logic [31:0] reg_rdata;

  sfb dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .tf_valid   (1'b0),
    .tf_ready   (tf_ready),
    .tf_last    (1'b0),
    .tf_data    (128'b0),
    .dac_data   (dac_data),
    .reg_clk    (reg_clk),
    .reg_rst_n  (1'b1),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (12'b0),
    .reg_wdata  (32'b0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // chain table from the netlist: parity << 16 | length
  logic [16:0] table_rows [CHAINS];
  int length [CHAINS];
  bit parity [CHAINS];
  int longest;
  int shortest;
  int segment;
  int steps;

  // Pattern 0011 repeated, a walking one, then 0011 again. Each chain has its own phase
  // and its own place for the one, so that swapped chains are seen.
  function automatic logic stream(input int chain, input int step);
    if (step < 0) begin
      return 1'bx;
    end
    if (step >= segment && step < 2 * segment) begin
      return step - segment == 3 * chain + 1;
    end
    return (step + chain) % 4 >= 2;
  endfunction

  logic seen [CHAINS][];
  int misses [CHAINS];
  int unknown [CHAINS];
  int first_miss [CHAINS];

  // Matches the output against the stream delayed by the given length, with the given
  // polarity, from the first step whose bit has reached the output.
  function automatic int mismatches(input int chain, input int delay, input bit inverted);
    int count;
    count = 0;
    for (int step = delay; step < steps; step++) begin
      if (seen[chain][step] !== (stream(chain, step - delay) ^ inverted)) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    string table_file;
    int failed;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("scan_shift FAIL: no chain table given (+chains=FILE)");
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      table_rows[chain] = 'x;
    end
    $readmemh(table_file, table_rows);
    longest = 0;
    shortest = MAX_LENGTH;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(table_rows[chain]) || table_rows[chain][15:0] == 0 || table_rows[chain][15:0] > MAX_LENGTH) begin
        $display("scan_shift FAIL: chain %0d has no length in %s", chain, table_file);
        $fatal(1);
      end
      length[chain] = int'(table_rows[chain][15:0]);
      parity[chain] = table_rows[chain][16];
      longest = (length[chain] > longest) ? length[chain] : longest;
      shortest = (length[chain] < shortest) ? length[chain] : shortest;
    end
    segment = longest + MARGIN;
    steps = 3 * segment + longest;
    for (int chain = 0; chain < CHAINS; chain++) begin
      seen[chain] = new[steps];
    end

    failed = 0;

    // shift
    // The output is strobed and the input changed a quarter period before each rising edge.
    for (int step = 0; step < steps; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream(chain, step);
      end
      #(PERIOD / 4);
      core_clk = 1'b1;
      reg_clk = 1'b1;
      #(PERIOD / 2);
      core_clk = 1'b0;
      reg_clk = 1'b0;
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][step] = scan_out[chain];
      end
    end

    // After step s the output holds the bit shifted in at step s - length + 1.
    for (int chain = 0; chain < CHAINS; chain++) begin
      misses[chain] = mismatches(chain, length[chain] - 1, parity[chain]);
      unknown[chain] = 0;
      first_miss[chain] = -1;
      for (int step = length[chain] - 1; step < steps; step++) begin
        if ($isunknown(seen[chain][step])) begin
          unknown[chain]++;
        end
        if (first_miss[chain] < 0 && seen[chain][step] !== (stream(chain, step - length[chain] + 1) ^ parity[chain])) begin
          first_miss[chain] = step;
        end
      end
      if (misses[chain] == 0) begin
        $display("chain %2d  %4d flops  %s  PASS", chain, length[chain], parity[chain] ? "inverting" : "non-inverting");
      end else begin
        int found;
        bit found_inverted;
        found = -1;
        failed++;
        for (int delay = 0; delay < segment && found < 0; delay++) begin
          for (int inverted = 0; inverted < 2; inverted++) begin
            if (found < 0 && mismatches(chain, delay, 1'(inverted)) == 0) begin
              found = delay + 1;
              found_inverted = 1'(inverted);
            end
          end
        end
        if (found > 0) begin
          $display("chain %2d  %4d flops  %s  FAIL: shifts as %0d flops, %s", chain, length[chain],
                   parity[chain] ? "inverting" : "non-inverting", found, found_inverted ? "inverting" : "non-inverting");
        end else begin
          $display("chain %2d  %4d flops  %s  FAIL: %0d of %0d bits wrong (%0d unknown), first at step %0d",
                   chain, length[chain], parity[chain] ? "inverting" : "non-inverting", misses[chain],
                   steps - length[chain] + 1, unknown[chain], first_miss[chain]);
        end
      end
    end

    if (longest > shortest * (1.0 + BALANCE)) begin
      $display("scan_shift FAIL: chains of %0d to %0d flops are not within %0.0f%%", shortest, longest, 100 * BALANCE);
      failed++;
    end
    if (failed > 0) begin
      $display("scan_shift FAIL: %0d of %0d chains do not shift the pattern (chains of %0d to %0d flops)",
               failed, CHAINS, shortest, longest);
      $fatal(1);
    end
    $display("scan_shift PASS: %0d chains of %0d to %0d flops (within %0.0f%%) shift 0011 and a walking one, %0d steps at %0.1f ns",
             CHAINS, shortest, longest, 100 * BALANCE, steps, PERIOD);
    $finish;
  end

endmodule
