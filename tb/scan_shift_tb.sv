// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int Chains = 16;
  localparam int MaxCycles = 4096;
  localparam int MinCompared = 64;

  logic        core_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // Hold scan_en high, which opens every clock gate, and keep both resets released
  ulcl dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .ctl_rst_n  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #5 core_clk = ~core_clk;

  int   expected [Chains];
  int   measured [Chains];
  int   flop_count;
  logic pattern [Chains][MaxCycles];
  logic observed [Chains][MaxCycles];

  // Read the stitched lengths and the flop count of the netlist
  task automatic read_chains(string path);
    int file;
    int chain;
    int length;
    string key;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_shift: FAIL, cannot open %s", path);
      $finish;
    end
    for (int k = 0; k < Chains; k++) expected[k] = -1;
    flop_count = -1;
    while ($fscanf(file, "%s %d %d", key, chain, length) == 3) begin
      if (key == "chain" && chain >= 0 && chain < Chains)
        expected[chain] = length;
      else if (key == "flops")
        flop_count = length;
    end
    $fclose(file);
  endtask

  // Fill each chain's pattern from its own 15-bit PRBS, so that no shift of one
  // chain's stream matches another length
  task automatic make_patterns(int cycles);
    logic [14:0] state;
    for (int k = 0; k < Chains; k++) begin
      state = 15'h1 + 15'(k * 1741);
      for (int n = 0; n < cycles; n++) begin
        pattern[k][n] = state[14];
        state = {state[13:0], state[14] ^ state[13]};
      end
    end
  endtask

  // Find the one length at which scan_out repeats scan_in, inverted once for each
  // flop because SDFH has only QN
  function automatic int match_length(int k, int cycles);
    int found;
    bit ok;
    found = -1;
    for (int delay = 1; delay <= cycles - MinCompared && found < 0; delay++) begin
      ok = 1'b1;
      for (int n = delay; n < cycles && ok; n++)
        if (observed[k][n] !== (pattern[k][n - delay] ^ delay[0]))
          ok = 1'b0;
      if (ok)
        found = delay;
    end
    return found;
  endfunction

  initial begin
    string chain_file;
    int cycles;
    int longest;
    int shortest;
    int shortest_chain;
    int next_shortest;
    int total;
    int failures;
    string broken;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("scan_shift: FAIL, no +chains=FILE given");
      $finish;
    end
    read_chains(chain_file);

    longest = 0;
    for (int k = 0; k < Chains; k++)
      if (expected[k] > longest) longest = expected[k];
    cycles = longest + 256;
    if (cycles > MaxCycles) begin
      $display("scan_shift: FAIL, chains of %0d flops exceed the bench's %0d cycles", longest, MaxCycles);
      $finish;
    end
    make_patterns(cycles);
    $display("scan_shift: shifting %0d cycles at 10 ns through %0d chains", cycles, Chains);

    // Sample before each new bit goes in, on the falling edge
    for (int n = 0; n < cycles; n++) begin
      @(negedge core_clk);
      for (int k = 0; k < Chains; k++) begin
        observed[k][n] = scan_out[k];
        scan_in[k] = pattern[k][n];
      end
      if (n % 500 == 0)
        $display("scan_shift: cycle %0d", n);
    end

    // Compare every chain
    failures = 0;
    broken = "";
    total = 0;
    shortest = MaxCycles;
    longest = 0;
    for (int k = 0; k < Chains; k++) begin
      measured[k] = match_length(k, cycles);
      if (measured[k] < 0) begin
        $display("scan_shift: chain %2d  stitched %5d  measured none  FAIL", k, expected[k]);
        broken = {broken, $sformatf(" %0d", k)};
        failures++;
        continue;
      end
      $display("scan_shift: chain %2d  stitched %5d  measured %5d  %s", k, expected[k], measured[k],
               measured[k] == expected[k] ? "ok" : "FAIL");
      if (measured[k] != expected[k]) begin
        broken = {broken, $sformatf(" %0d", k)};
        failures++;
      end
      total += measured[k];
      if (measured[k] < shortest) begin
        shortest = measured[k];
        shortest_chain = k;
      end
      if (measured[k] > longest) longest = measured[k];
    end

    if (failures == 0 && total != flop_count) begin
      $display("scan_shift: FAIL, chains hold %0d flops, the netlist %0d", total, flop_count);
      failures++;
    end
    // The ctl_clk flops form one shorter chain of their own; the other chains are balanced
    next_shortest = MaxCycles;
    for (int k = 0; k < Chains; k++)
      if (measured[k] >= 0 && measured[k] < next_shortest && !(measured[k] == shortest && k == shortest_chain))
        next_shortest = measured[k];
    if (failures == 0 && longest - next_shortest > 1) begin
      $display("scan_shift: FAIL, core_clk chain lengths %0d to %0d differ by more than one", next_shortest, longest);
      failures++;
    end

    if (broken != "")
      $display("scan_shift: FAIL in chains%s", broken);
    else if (failures == 0)
      $display("scan_shift: PASS, %0d flops in %0d chains of %0d to %0d", total, Chains, shortest, longest);
    $finish;
  end

endmodule
