// Scan shift through every chain of the bank's gate-level netlist
module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam int EXTRA = 256;
  localparam int HALF_PERIOD_NS = 5;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  wdb_bank u_bank (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #HALF_PERIOD_NS clk = ~clk;

  int length [CHAINS];
  bit invert [CHAINS];
  bit applied [CHAINS][$];
  int checked [CHAINS];
  int mismatches [CHAINS];

  initial begin
    int cycles;
    int failures;
    int seed;
    string name;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // chain lengths and polarity
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain])) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      name = $sformatf("invert%0d=%%d", chain);
      if (!$value$plusargs(name, invert[chain])) begin
        $fatal(1, "no polarity for chain %0d", chain);
      end
      if (length[chain] + EXTRA > cycles) begin
        cycles = length[chain] + EXTRA;
      end
    end

    // shift
    // A bit applied before edge k leaves the chain before edge k + length, so each output is
    // read just before the next bit goes in.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (applied[chain][cycle - length[chain]] ^ invert[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 5) begin
              $display("chain %0d: bit %0d came out as %b", chain, cycle - length[chain], scan_out[chain]);
            end
          end
        end
        applied[chain].push_back(1'($urandom));
        scan_in[chain] = applied[chain][cycle];
      end
    end

    // result
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches", chain, length[chain],
               checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] < EXTRA) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $fatal(1, "SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
