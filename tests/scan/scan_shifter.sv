`timescale 1ns / 1ps

module scan_shifter (
  output logic                         clk,
  output logic                         reg_clk,
  output logic                         scan_en,
  output logic                         scan_mode,
  output logic [scan_plan::CHAINS-1:0] scan_in,
  input  wire  [scan_plan::CHAINS-1:0] scan_out
);

  import scan_plan::*;

  localparam realtime HALF_PERIOD = 5ns;  // clk at 100 MHz in shift
  localparam int      SHOWN = 4;          // mismatches printed per chain

  // LENGTH OF THE RUN
  // reg_clk pulses on every other clk cycle, so that a register on the wrong
  // clock in any chain shifts at the wrong rate and shows as a wrong length.
  function automatic int divider(int chain);
    return ON_REG_CLK[chain] ? 2 : 1;
  endfunction

  function automatic int slowest(int flushes);
    int cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (flushes * LENGTH[chain] * divider(chain) > cycles) begin
        cycles = flushes * LENGTH[chain] * divider(chain);
      end
    end
    return cycles;
  endfunction

  localparam int CYCLES = slowest(4);

  // STIMULUS
  // A chain takes a walking one across the chains, then 0110 turned by the
  // chain index, then random bits, each block as long as the chain.
  bit random_bits [CHAINS][];

  function automatic bit pattern(int chain, int step);
    bit [3:0] pattern_0110 = 4'b0110;
    if (step < LENGTH[chain]) begin
      return step % CHAINS == chain;
    end
    if (step < 2 * LENGTH[chain]) begin
      return pattern_0110[(step + chain) % 4];
    end
    return random_bits[chain][step];
  endfunction

  // CHECKS
  int  steps [CHAINS];
  int  first_known [CHAINS];
  int  mismatches [CHAINS];
  int  checked [CHAINS];

  task automatic check(int chain, int step);
    logic observed;
    logic expected;
    observed = scan_out[chain];
    if (first_known[chain] < 0 && !$isunknown(observed)) begin
      first_known[chain] = step;
    end
    if (step < LENGTH[chain]) begin
      return;
    end

    expected = pattern(chain, step - LENGTH[chain]) ^ INVERTS[chain];
    checked[chain]++;
    if (observed !== expected) begin
      mismatches[chain]++;
      if (mismatches[chain] <= SHOWN) begin
        $display("scan_out[%0d] (%s) after %0d shifts: got %b, expected %b (bit %0d shifted in)",
                 chain, NAME[chain], step, observed, expected, step - LENGTH[chain]);
      end
    end
  endtask

  function automatic string diagnosis(int chain);
    if (first_known[chain] < 0) begin
      return $sformatf("scan_out stayed unknown for all %0d shifts, so the chain is cut", steps[chain]);
    end
    if (first_known[chain] < LENGTH[chain]) begin
      return $sformatf("first known bit after %0d shifts, %0d registers too short",
                       first_known[chain], LENGTH[chain] - first_known[chain]);
    end
    if (first_known[chain] > LENGTH[chain]) begin
      return $sformatf("first known bit after %0d shifts, %0d registers too long",
                       first_known[chain], first_known[chain] - LENGTH[chain]);
    end
    if (mismatches[chain] == checked[chain]) begin
      return "every bit inverted, so the chain inverts once more or less than its length says";
    end
    return "length right, data wrong, so the chain is crossed with another";
  endfunction

  // CAPTURE
  // One capture with scan_en low must leave no register unknown, because
  // scan_mode holds the resets and replaces SRAM read data.
  int  unknown_captures [CHAINS];
  int  nearest_unknown [CHAINS];

  task automatic pulse(bit reg_pulse);
    #(HALF_PERIOD);
    clk = 1'b1;
    reg_clk = reg_pulse;
    #(HALF_PERIOD);
    clk = 1'b0;
    reg_clk = 1'b0;
  endtask

  // SHIFT
  initial begin
    int unload [CHAINS];
    int failed;

    clk = 1'b0;
    reg_clk = 1'b0;
    scan_en = 1'b1;
    scan_mode = 1'b1;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      random_bits[chain] = new[CYCLES];
      for (int step = 0; step < CYCLES; step++) begin
        random_bits[chain][step] = $urandom_range(1);
      end
      first_known[chain] = -1;
      nearest_unknown[chain] = -1;
    end
    $display("scan shift: %0d chains, %0d shift cycles, one capture", CHAINS, CYCLES);

    // Shift and check
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      bit reg_pulse;
      reg_pulse = cycle % 2 == 1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!ON_REG_CLK[chain] || reg_pulse) begin
          check(chain, steps[chain]);
          scan_in[chain] = pattern(chain, steps[chain]);
          steps[chain]++;
        end
      end
      pulse(reg_pulse);
    end

    // Capture and unload
    scan_en = 1'b0;
    pulse(1'b1);
    scan_en = 1'b1;
    scan_in = '0;
    for (int cycle = 0; cycle < slowest(1); cycle++) begin
      bit reg_pulse;
      reg_pulse = cycle % 2 == 1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ((!ON_REG_CLK[chain] || reg_pulse) && unload[chain] < LENGTH[chain]) begin
          if ($isunknown(scan_out[chain])) begin
            unknown_captures[chain]++;
            if (nearest_unknown[chain] < 0) begin
              nearest_unknown[chain] = LENGTH[chain] - 1 - unload[chain];
            end
          end
          unload[chain]++;
        end
      end
      pulse(reg_pulse);
    end

    // RESULTS
    failed = 0;
    $display("chain  length  inverts  shifts  checked  wrong  capture X  result  name");
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit shift_fail;
      bit capture_fail;
      shift_fail = mismatches[chain] || !checked[chain] || first_known[chain] != LENGTH[chain];
      capture_fail = unknown_captures[chain] > 0;
      $display("%5d  %6d  %7d  %6d  %7d  %5d  %9d  %s    %s", chain, LENGTH[chain], INVERTS[chain],
               steps[chain], checked[chain], mismatches[chain], unknown_captures[chain],
               shift_fail || capture_fail ? "FAIL" : "pass", NAME[chain]);
      if (shift_fail) begin
        $error("scan chain %0d (%s, %0d registers): %0d of %0d bits wrong, %s",
               chain, NAME[chain], LENGTH[chain], mismatches[chain], checked[chain], diagnosis(chain));
      end
      if (capture_fail) begin
        $error("scan chain %0d (%s): unknown after capture in %0d registers, the one nearest scan_out at position %0d",
               chain, NAME[chain], unknown_captures[chain], nearest_unknown[chain]);
      end
      failed += shift_fail || capture_fail;
    end
    if (failed) begin
      $error("scan shift FAIL: %0d of %0d chains wrong", failed, CHAINS);
    end else begin
      $display("scan shift PASS: %0d chains, every bit at its scan output after exactly its length, %s",
               CHAINS, "no register unknown after capture");
    end
    $finish;
  end

endmodule
