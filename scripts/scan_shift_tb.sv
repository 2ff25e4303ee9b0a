// Shift test of every scan chain of a netlist, through the wrapper that scripts/scan_chains.tcl writes
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int MAX_CHAINS = 32;
  localparam time PERIOD = 40ns;
  localparam int MARKER_BITS = 8;
  localparam logic [MARKER_BITS-1:0] MARKER = 8'b1110_1000;
  localparam int TAIL = 24;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [MAX_CHAINS-1:0] scan_in = '0;
  wire  [MAX_CHAINS-1:0] scan_out;

  scan_dut dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  int chains;
  int flops;
  int length [MAX_CHAINS];
  bit inverted [MAX_CHAINS];

  // Stream into a chain of length L: 0011 repeated for L bits, which fill the chain, then the
  // marker, then 0011 again. Bit k must leave the chain exactly L cycles after it entered.
  function automatic logic stream(int chain, int k);
    int fill = length[chain];
    if (k >= fill && k < fill + MARKER_BITS)
      return MARKER[MARKER_BITS - 1 - (k - fill)];
    return (k % 4) >= 2;
  endfunction

  int errors [MAX_CHAINS];
  int unknowns [MAX_CHAINS];
  int marker_at [MAX_CHAINS];
  logic [MARKER_BITS-1:0] recent [MAX_CHAINS];

  initial begin
    int value;
    int cycles;
    int failed;

    // Chains from the arguments
    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > MAX_CHAINS)
      $fatal(1, "SCAN SHIFT FAIL: no valid +chains argument");
    if (!$value$plusargs("flops=%d", flops))
      $fatal(1, "SCAN SHIFT FAIL: no +flops argument");
    cycles = 0;
    for (int i = 0; i < chains; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i]) || length[i] < 1)
        $fatal(1, "SCAN SHIFT FAIL: no valid +length%0d argument", i);
      if (!$value$plusargs($sformatf("inverted%0d=%%d", i), value))
        $fatal(1, "SCAN SHIFT FAIL: no +inverted%0d argument", i);
      inverted[i] = value != 0;
      if (2 * length[i] + MARKER_BITS + TAIL > cycles)
        cycles = 2 * length[i] + MARKER_BITS + TAIL;
      errors[i] = 0;
      unknowns[i] = 0;
      marker_at[i] = -1;
      recent[i] = '0;
    end

    // Reset through the test-mode bypass, clocks running
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Shift
    // Each falling edge first samples what the last rising edge shifted out, then drives the
    // next bit in.
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      for (int i = 0; i < chains; i++) begin
        logic seen;
        int back;
        seen = scan_out[i] ^ inverted[i];
        back = k - length[i];
        if (back >= 0) begin
          if ($isunknown(scan_out[i])) begin
            unknowns[i]++;
            if (unknowns[i] <= 3)
              $display("chain %0d: scan_out is %b in shift cycle %0d", i, scan_out[i], k);
          end else if (seen !== stream(i, back)) begin
            errors[i]++;
            if (errors[i] <= 3)
              $display("chain %0d: bit %0d left as %b in shift cycle %0d, expected %b", i, back, seen, k,
                       stream(i, back));
          end
        end
        // The chain's first contents are not searched, as they may hold the marker by chance.
        recent[i] = {recent[i][MARKER_BITS-2:0], $isunknown(seen) ? 1'b0 : seen};
        if (marker_at[i] < 0 && recent[i] === MARKER && back >= MARKER_BITS - 1)
          marker_at[i] = k - (MARKER_BITS - 1);
        scan_in[i] = stream(i, k);
      end
    end

    // Verdict
    failed = 0;
    for (int i = 0; i < chains; i++) begin
      int measured;
      measured = marker_at[i] < 0 ? -1 : marker_at[i] - length[i];
      if (errors[i] || unknowns[i] || measured != length[i]) begin
        failed++;
        if (measured < 0)
          $error("chain %0d: the marker never left the chain of %0d flops (%0d wrong bits, %0d unknown)", i,
                 length[i], errors[i], unknowns[i]);
        else
          $error("chain %0d: the marker left after %0d shifts, the chain holds %0d flops (%0d wrong bits, %0d unknown)",
                 i, measured, length[i], errors[i], unknowns[i]);
      end else begin
        $display("chain %0d: %0d flops, marker after %0d shifts, %0d bits checked", i, length[i], measured,
                 cycles - length[i]);
      end
    end
    if (failed)
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, chains);
    else
      $display("SCAN SHIFT PASS: %0d chains, %0d flops", chains, flops);
    $finish;
  end

  // Watchdog, well beyond two passes through 32 chains of 10,000 flops
  initial begin
    #30ms;
    $fatal(1, "SCAN SHIFT FAIL: the run did not end");
  end

endmodule
