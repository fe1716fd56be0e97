// ------------------------------------------------------------------
// scan_shift_tb.sv
// Scan shift through every chain of a netlist
// ------------------------------------------------------------------

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Netlist ports, clock gates and scan flop count
  `include "ports.svh"
  `include "gates.svh"

  localparam int CHAINS     = $bits(scan_in);
  localparam int CHAIN_MAX  = 250;
  localparam int CYCLES     = 3 * CHAIN_MAX;
  localparam int MATCH_MIN  = CHAIN_MAX;

  // Shift clock, 100 MHz
  logic clock = 1'b0;
  always #5 clock = ~clock;
  assign clk     = clock;
  assign scan_en = 1'b1;

  logic [CHAINS-1:0] pattern  [CYCLES];
  logic [CHAINS-1:0] observed [CYCLES];
  logic [CHAINS-1:0] scan_in_bits;
  assign scan_in = scan_in_bits;

  `DUT dut (.*);

  // Shift
  // scan_out is sampled at each falling edge before the next bit goes in,
  // so a bit driven at falling edge n shows at falling edge n + length.
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int t = 0; t < CYCLES; t++) begin
      for (int c = 0; c < CHAINS; c++) pattern[t][c] = $urandom_range(1);
    end
    scan_in_bits = 'x;
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clock);
      observed[t] = scan_out;
      scan_in_bits = pattern[t];
    end
    report();
    $finish;
  end

  // Chain lengths and polarity
  // The length is the smallest delay at which every later bit of scan_out
  // equals the pattern, all inverted or all not.
  task automatic report();
    int lengths [CHAINS];
    int failures;
    int shortest;
    int longest;
    int total;
    int closed;
    failures = 0;
    shortest = CYCLES;
    longest  = 0;
    total    = 0;
    for (int c = 0; c < CHAINS; c++) begin
      lengths[c] = -1;
      for (int delay = 1; delay <= CYCLES - MATCH_MIN && lengths[c] < 0; delay++) begin
        logic inverted;
        logic match;
        inverted = observed[delay][c] ^ pattern[0][c];
        match = !$isunknown(inverted);
        for (int t = delay; t < CYCLES && match; t++) begin
          match = observed[t][c] === (pattern[t - delay][c] ^ inverted);
        end
        if (match) begin
          lengths[c] = delay;
          $display("chain %0d: %0d flops, scan_out %s", c, delay, inverted ? "inverted" : "true");
        end
      end
      if (lengths[c] < 0) begin
        int unknown;
        unknown = 0;
        for (int t = 0; t < CYCLES; t++) unknown += $isunknown(observed[t][c]);
        $display("FAIL: chain %0d: no delay up to %0d cycles reproduces the pattern (%0d of %0d samples unknown)",
                 c, CYCLES - MATCH_MIN, unknown, CYCLES);
        failures++;
      end else begin
        if (lengths[c] > CHAIN_MAX) begin
          $display("FAIL: chain %0d has %0d flops, more than %0d", c, lengths[c], CHAIN_MAX);
          failures++;
        end
        shortest = lengths[c] < shortest ? lengths[c] : shortest;
        longest  = lengths[c] > longest ? lengths[c] : longest;
        total   += lengths[c];
      end
    end

    // Balance within each level's chains
    for (int g = 0; g < GROUPS; g++) begin
      int low;
      int high;
      low  = CYCLES;
      high = 0;
      for (int c = 0; c < CHAINS; c++) begin
        if (chain_group[c] != g || lengths[c] < 0) continue;
        low  = lengths[c] < low ? lengths[c] : low;
        high = lengths[c] > high ? lengths[c] : high;
      end
      if (high > 0 && high - low > 1) begin
        $display("FAIL: chains of %s range from %0d to %0d flops", group_name[g], low, high);
        failures++;
      end
    end
    if (total != SCAN_FLOPS) begin
      $display("FAIL: the chains hold %0d flops, the netlist has %0d scan flops", total, SCAN_FLOPS);
      failures++;
    end

    // Clock gates, their functional enables forced low
    closed = 0;
    for (int g = 0; g < GATES; g++) begin
      if (gate_edges[g] < CYCLES - 2) begin
        if (closed < 10) $display("FAIL: clock gate %s passed %0d of %0d clock edges", gate_name[g], gate_edges[g], CYCLES);
        closed++;
      end
    end
    if (closed) failures++;

    $display("FIGURE chains %0d", CHAINS);
    $display("FIGURE chain_min %0d", shortest);
    $display("FIGURE chain_max %0d", longest);
    $display("FIGURE scan_flops %0d", SCAN_FLOPS);
    $display("FIGURE gates_transparent %0d of %0d", GATES - closed, GATES);
    if (failures) $display("SCAN SHIFT FAIL: %0d failures", failures);
    else $display("SCAN SHIFT PASS");
  endtask

endmodule
