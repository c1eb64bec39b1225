// ----------------------------------------------------------------
// scan_shift_tb.sv  Shift test of every scan chain
// ----------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS       = 8;
  localparam int REPORT_LIMIT = 8;

  // Both clocks come from the tester at the shift rate and in phase
  logic       shift_clock = 1'b0;
  logic       reset_n     = 1'b0;
  logic       scan_enable = 1'b0;
  logic       test_enable = 1'b0;
  logic [7:0] scan_in     = '0;
  logic [7:0] scan_out;

  always #20 shift_clock = ~shift_clock;

  ddmc u_dut (
    .clk_core    (shift_clock),
    .rst_core_n  (reset_n),
    .clk_dl      (shift_clock),
    .rst_dl_n    (reset_n),
    .cor_valid   ('0),
    .cor_data    ('0),
    .win_valid   (),
    .win_delay   (),
    .win_doppler (),
    .dl_valid    (),
    .dl_ready    (1'b0),
    .dl_data     (),
    .dl_first    (),
    .dl_last     (),
    .scan_en     (scan_enable),
    .test_mode   (test_enable),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int chain_length [CHAINS];
  bit chain_invert [CHAINS];
  int walk_seen    [CHAINS];
  int errors       [CHAINS];
  int max_length;
  int pattern_end;
  int walk_start;
  int cycle_count;

  // Stimulus: 0011 repeated in its own phase on each chain, then zeros
  // with a single one, three cycles later on each chain than on the one
  // before, so that crossed chains show.
  function automatic bit stimulus(int chain, int cycle);
    if (cycle < 0) begin
      return 1'b0;
    end
    if (cycle < pattern_end) begin
      return 1'(((cycle + chain) >> 1) & 1);
    end
    return cycle == walk_start + 3 * chain;
  endfunction

  initial begin
    int total_flops;
    int total_errors;
    bit expected;
    bit seen;

    // Chain lengths from the netlist trace
    max_length  = 0;
    total_flops = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int value;
      if (!$value$plusargs($sformatf("scan_length_%0d=%%d", c), chain_length[c]) || chain_length[c] <= 0) begin
        $fatal(1, "SCAN SHIFT FAIL: no length for chain %0d", c);
      end
      if (!$value$plusargs($sformatf("scan_invert_%0d=%%d", c), value)) begin
        $fatal(1, "SCAN SHIFT FAIL: no polarity for chain %0d", c);
      end
      chain_invert[c] = value != 0;
      walk_seen[c]    = -1;
      errors[c]       = 0;
      total_flops    += chain_length[c];
      if (chain_length[c] > max_length) begin
        max_length = chain_length[c];
      end
    end
    pattern_end = 2 * max_length + 16;
    walk_start  = pattern_end + max_length;
    cycle_count = walk_start + 3 * CHAINS + max_length + 16;

    // Shift mode, then a reset pulse released between clock edges
    @(negedge shift_clock);
    scan_enable = 1'b1;
    test_enable = 1'b1;
    repeat (2) @(negedge shift_clock);
    reset_n = 1'b1;

    // Shift, sampling each output before the next bit is driven
    for (int cycle = 0; cycle < cycle_count; cycle++) begin
      @(negedge shift_clock);
      for (int c = 0; c < CHAINS; c++) begin
        seen = scan_out[c] ^ chain_invert[c];
        if (cycle >= chain_length[c]) begin
          expected = stimulus(c, cycle - chain_length[c]);
          if (seen !== expected) begin
            if (errors[c] < REPORT_LIMIT) begin
              $display("SCAN SHIFT chain %0d: cycle %0d scan_out %b, expected %b", c, cycle, scan_out[c],
                       expected ^ chain_invert[c]);
            end
            errors[c]++;
          end
        end
        if (seen && cycle >= walk_start && walk_seen[c] < 0) begin
          walk_seen[c] = cycle;
        end
        scan_in[c] = stimulus(c, cycle);
      end
    end

    // Results
    total_errors = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int delay;
      delay = walk_seen[c] < 0 ? -1 : walk_seen[c] - (walk_start + 3 * c);
      if (delay != chain_length[c]) begin
        errors[c]++;
      end
      $display("SCAN SHIFT chain %0d: length %0d, one seen after %0d shifts, %0d errors",
               c, chain_length[c], delay, errors[c]);
      total_errors += errors[c];
    end
    if (total_errors != 0) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d errors in %0d shift cycles", total_errors, cycle_count);
    end
    $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d shift cycles", CHAINS, total_flops, cycle_count);
    $finish;
  end

endmodule
