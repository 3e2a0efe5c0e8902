module dgr_scan_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam real PERIOD_NS = 10.0;
  localparam int MINIMUM_BITS = 64;

  logic clock = 1'b0;
  logic [CHAINS-1:0] chain_in = '0;
  logic [CHAINS-1:0] chain_out;

  scan_shift_harness harness (
    .clock(clock),
    .chain_in(chain_in),
    .chain_out(chain_out)
  );

  // shift clock, 100 MHz
  initial begin
    forever begin
      #(PERIOD_NS / 2.0) clock = 1'b1;
      #(PERIOD_NS / 2.0) clock = 1'b0;
    end
  end

  int length [CHAINS];
  bit invert [CHAINS];
  int checked [CHAINS];
  int wrong [CHAINS];
  bit sent [CHAINS][$];
  int unsigned state [CHAINS];
  int errors = 0;

  function automatic bit next_bit(input int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  // the bit driven before rising edge s leaves the chain before edge s + length
  initial begin
    int cycles;
    cycles = 0;
    foreach (length[chain]) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("ERROR no length for chain %0d", chain);
        errors++;
        length[chain] = 1;
      end
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]));
      state[chain] = 32'h2545f491 ^ (chain * 32'h9e3779b9) ^ 32'(length[chain]);
      checked[chain] = 0;
      wrong[chain] = 0;
      if (2 * length[chain] + MINIMUM_BITS > cycles)
        cycles = 2 * length[chain] + MINIMUM_BITS;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle > 0)
        @(negedge clock);
      foreach (length[chain]) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = sent[chain][cycle - length[chain]] ^ invert[chain];
          checked[chain]++;
          if (chain_out[chain] !== expected) begin
            wrong[chain]++;
            if (wrong[chain] <= 5)
              $display("ERROR chain %0d, cycle %0d: scan_out %b, expected %b", chain, cycle, chain_out[chain],
                       expected);
          end
        end
        chain_in[chain] = next_bit(chain);
        sent[chain].push_back(chain_in[chain]);
      end
    end

    foreach (length[chain]) begin
      $display("chain %0d: %0d flops%s, %0d bits checked, %0d wrong", chain, length[chain],
               invert[chain] ? ", inverting" : "", checked[chain], wrong[chain]);
      errors += wrong[chain];
      if (checked[chain] < length[chain] + MINIMUM_BITS)
        errors++;
    end
    if (errors > 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
