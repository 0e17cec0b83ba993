// Scan shift through every chain of the top's gate-level netlist, the banks' chains included
module scan_shift_tb;

  parameter int CHAINS = 36;
  localparam int EXTRA = 256;
  localparam int HALF_PERIOD_NS = 5;
  localparam int LINK_OFFSET_NS = 3;

  logic clk = 1'b0;
  logic lclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  wdb_top u_top (
    .clk(clk),
    .rst_n(1'b1),
    .lclk(lclk),
    .lrst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks run at the shift period, lclk a few ns behind clk, so that no chain depends on
  // the two being in step.
  always #HALF_PERIOD_NS clk = ~clk;
  initial begin
    #LINK_OFFSET_NS;
    forever #HALF_PERIOD_NS lclk = ~lclk;
  end

  int length [CHAINS];
  bit invert [CHAINS];
  bit on_link [CHAINS];
  bit applied [CHAINS][$];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int cycles;

  // A bit applied before edge k leaves the chain before edge k + length, so each output is read
  // just before the next bit goes in.
  task automatic shift(input bit link_domain);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (link_domain) begin
        @(negedge lclk);
      end else begin
        @(negedge clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_link[chain] != link_domain) continue;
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
  endtask

  initial begin
    int failures;
    int seed;
    string name;
    string clock;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // chain lengths, polarity and clocks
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
      name = $sformatf("clock%0d=%%s", chain);
      if (!$value$plusargs(name, clock)) begin
        $fatal(1, "no clock for chain %0d", chain);
      end
      if (clock != "clk" && clock != "lclk") begin
        $fatal(1, "chain %0d on unknown clock %s", chain, clock);
      end
      on_link[chain] = clock == "lclk";
      if (length[chain] + EXTRA > cycles) begin
        cycles = length[chain] + EXTRA;
      end
    end

    fork
      shift(1'b0);
      shift(1'b1);
    join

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
