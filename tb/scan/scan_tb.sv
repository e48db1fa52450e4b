// Scan shift testbench

`timescale 1ns/1ps

module scan_tb;

  `include "scan_chains.svh"

  // The pattern follows a flush of the chain's own length: a walking one
  // that marks the length, a walking zero, then pseudo-random bits seeded
  // per chain, so that crossed chains differ.
  localparam int PATTERN = 256;
  localparam int MARKER = 16;
  localparam real PERIOD = 10.0;

  // Give each chain room for a flush, the pattern and its own length again
  function automatic int longest_shift();
    int cycles;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (2 * LENGTH[chain] + PATTERN > cycles)
        cycles = 2 * LENGTH[chain] + PATTERN;
    return cycles;
  endfunction

  localparam int LONGEST = longest_shift();

  logic [CLOCKS-1:0] clocks;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  bit random_bits [CHAINS][PATTERN];
  bit observed [CHAINS][LONGEST];
  int failures;

  scan_dut u_dut (
    .clocks(clocks),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bit shifted into a chain in a cycle
  function automatic bit stream(int chain, int cycle);
    int offset;
    offset = cycle - LENGTH[chain];
    if (offset < 0)
      return cycle[0];
    if (offset < 32)
      return offset == MARKER;
    if (offset < 64)
      return offset != MARKER + 32;
    if (offset < PATTERN)
      return random_bits[chain][offset];
    return 1'b0;
  endfunction

  // Fill the pseudo-random part from a 16-bit LFSR
  task automatic seed_patterns();
    logic [15:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hace1 ^ 16'(chain * 16'h1f35);
      for (int offset = 0; offset < PATTERN; offset++) begin
        random_bits[chain][offset] = lfsr[0];
        lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hb400 : 16'h0000);
      end
    end
  endtask

  // Shift every chain of one clock, then judge each
  task automatic shift_domain(int domain);
    int cycles;
    int members;

    cycles = 0;
    members = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (DOMAIN[chain] == domain) begin
        members++;
        if (2 * LENGTH[chain] + PATTERN > cycles)
          cycles = 2 * LENGTH[chain] + PATTERN;
      end
    end
    $display("Shifting %0d chains on %s for %0d cycles", members, CLOCK_NAMES[domain], cycles);

    // Drive each bit while the clock is low and sample just before the edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        if (DOMAIN[chain] == domain)
          scan_in[chain] = stream(chain, cycle);
      #(PERIOD / 2 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++)
        observed[chain][cycle] = scan_out[chain];
      #1.0;
      clocks[domain] = 1'b1;
      #(PERIOD / 2);
      clocks[domain] = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      if (DOMAIN[chain] == domain)
        judge(chain, cycles);
  endtask

  // Compare a chain's output with its input delayed by its length, and find
  // the cycle in which the marker arrived
  task automatic judge(int chain, int cycles);
    int length;
    int wrong;
    int first_wrong;
    int arrival;
    bit expected;
    bit clean;
    string sense;

    length = LENGTH[chain];
    wrong = 0;
    first_wrong = -1;
    for (int cycle = length; cycle < 2 * length + PATTERN; cycle++) begin
      expected = stream(chain, cycle - length) ^ INVERT[chain];
      if (observed[chain][cycle] !== expected) begin
        wrong++;
        if (first_wrong < 0)
          first_wrong = cycle;
      end
    end

    arrival = -1;
    for (int cycle = 16; cycle + 16 < cycles && arrival < 0; cycle++) begin
      clean = (observed[chain][cycle] ^ INVERT[chain]) == 1'b1;
      for (int step = 1; step <= 15 && clean; step++)
        clean = (observed[chain][cycle - step] ^ INVERT[chain]) == 1'b0
          && (observed[chain][cycle + step] ^ INVERT[chain]) == 1'b0;
      clean = clean && (observed[chain][cycle - 16] ^ INVERT[chain]) == 1'b0;
      if (clean)
        arrival = cycle - (length + MARKER);
    end

    sense = INVERT[chain] ? "inverting" : "not inverting";
    if (wrong == 0 && arrival == length) begin
      $display("Chain %0d on %s: %0d flip-flops, %s, marker after %0d cycles, %0d bits right: PASS",
        chain, CLOCK_NAMES[DOMAIN[chain]], length, sense, arrival, length + PATTERN);
    end else begin
      failures++;
      if (arrival < 0)
        $display("Chain %0d on %s: %0d flip-flops expected, marker not seen in %0d cycles, %0d of %0d bits wrong from cycle %0d: FAIL",
          chain, CLOCK_NAMES[DOMAIN[chain]], length, cycles, wrong, length + PATTERN, first_wrong);
      else
        $display("Chain %0d on %s: %0d flip-flops expected, marker after %0d cycles, %0d of %0d bits wrong from cycle %0d: FAIL",
          chain, CLOCK_NAMES[DOMAIN[chain]], length, arrival, wrong, length + PATTERN, first_wrong);
    end
  endtask

  // Shift each clock's chains in turn with the other clocks stopped
  initial begin
    clocks = '0;
    scan_in = '0;
    failures = 0;
    seed_patterns();
    #(PERIOD);
    for (int domain = 0; domain < CLOCKS; domain++)
      shift_domain(domain);
    if (failures == 0)
      $display("SHIFT PASS: %0d chains", CHAINS);
    else
      $display("SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
