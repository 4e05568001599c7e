module kfd_scan_flush #(
  parameter int CHAINS = 4
) (
  output logic              clk,
  output logic              lite_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // A walking one ahead of 0011 repeated. The lone one fixes the length that the chain shows, and 0011 takes
  // every flop through both values and both transitions.
  localparam int MARKER = 8;

  function automatic logic pattern(input int index);
    if (index < MARKER)
      return index == 0;
    return (index - MARKER) % 4 >= 2;
  endfunction

  string level;
  int    start;
  int    length [CHAINS];
  int    inversions [CHAINS];
  int    lite [CHAINS];
  int    shifts [CHAINS];
  int    total [CHAINS];
  int    errors [CHAINS];
  int    first_error [CHAINS];
  logic  history [CHAINS][$];

  // chains from the netlist trace
  initial begin
    if (!$value$plusargs("level=%s", level))
      level = "level";
    if (!$value$plusargs("start=%d", start))
      start = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        length[chain] = 0;
      inversions[chain] = 0;
      void'($value$plusargs($sformatf("inversions%0d=%%d", chain), inversions[chain]));
      lite[chain] = 0;
      void'($value$plusargs($sformatf("lite%0d=%%d", chain), lite[chain]));
      shifts[chain] = 0;
      total[chain] = 2 * length[chain] + 4 * MARKER;
      errors[chain] = 0;
      first_error[chain] = 0;
    end
  end

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_input
    assign scan_in[chain] = pattern(shifts[chain]);
  end

  // Shift clocks at 100 MHz. lite_clk runs at half the rate with its rising edges on those of clk, so that a flop
  // on the other clock breaks its chain.
  initial begin
    clk = 1'b0;
    lite_clk = 1'b0;
    forever begin
      #5;
      clk = 1'b1;
      lite_clk = !lite_clk;
      #5;
      clk = 1'b0;
    end
  end

  // After shift k the chain end shows pattern bit k - length, inverted once per inverting cell on the chain.
  // Outputs are sampled and inputs changed on the falling edge of clk, after a rising edge of the chain's clock.
  always @(negedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > 0 && shifts[chain] < total[chain] && (lite[chain] == 0 || lite_clk)) begin
        logic observed;

        shifts[chain]++;
        observed = scan_out[chain] ^ inversions[chain][0];
        history[chain].push_back(observed);
        if (shifts[chain] >= length[chain] && observed != pattern(shifts[chain] - length[chain])) begin
          if (errors[chain] == 0)
            first_error[chain] = shifts[chain];
          errors[chain]++;
        end
      end
    end
  end

  // shortest chain that explains a failing output, 0 if none
  function automatic int length_seen(input int chain, input logic flip);
    for (int candidate = 1; candidate <= total[chain] - 2 * MARKER; candidate++) begin
      bit match;
      match = 1'b1;
      for (int shift = candidate; shift <= total[chain] && match; shift++)
        if ((history[chain][shift - 1] ^ flip) != pattern(shift - candidate))
          match = 1'b0;
      if (match)
        return candidate;
    end
    return 0;
  endfunction

  // results once every chain has shifted the pattern through twice its length
  initial begin
    logic busy;
    int   failed;

    do begin
      @(posedge clk);
      busy = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++)
        if (length[chain] > 0 && shifts[chain] < total[chain])
          busy = 1'b1;
    end while (busy);

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string clock;
      clock = lite[chain] != 0 ? "lite_clk" : "clk";
      if (length[chain] == 0) begin
        $display("scan-shift: %s chain %0d FAIL not traced", level, chain);
        failed++;
      end
      else if (errors[chain] == 0) begin
        $display("scan-shift: %s chain %0d, %0d flops on %s, %0d inversions: pass, %0d shifts, flops starting at %0d",
                 level, chain, length[chain], clock, inversions[chain], total[chain], start);
      end
      else begin
        int    seen;
        string fit;
        fit = "no length fits the output";
        seen = length_seen(chain, 1'b0);
        if (seen > 0)
          fit = $sformatf("the output fits %0d flops", seen);
        seen = length_seen(chain, 1'b1);
        if (seen > 0)
          fit = $sformatf("the output fits %0d flops with the other polarity", seen);
        $display("scan-shift: %s chain %0d, %0d flops on %s, %0d inversions: FAIL with flops starting at %0d, %0d of %0d shifts wrong from shift %0d, %s",
                 level, chain, length[chain], clock, inversions[chain], start, errors[chain], total[chain],
                 first_error[chain], fit);
        failed++;
      end
    end
    if (failed > 0)
      $fatal(1, "scan-shift: %s has %0d failing chains", level, failed);
    $finish;
  end

endmodule
