module scan_shift #(
  parameter int CHAINS = 20,
  parameter int PATTERN = 96,
  parameter int MAX_LENGTH = 400
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int   length [CHAINS];
  bit   inverted [CHAINS];
  bit   pattern [CHAINS][MAX_LENGTH+PATTERN];
  int   first_miss [CHAINS];
  string miss [CHAINS];
  logic seen [CHAINS];
  int   longest;
  int   failed;

  // chain table
  task automatic read_table();
    string path;
    int    file;
    int    chain;
    int    flops;
    int    inversions;
    int    rows;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan shift: no +chains=TABLE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan shift: cannot read %s", path);
    rows = 0;
    while ($fscanf(file, "%d %d %d", chain, flops, inversions) == 3) begin
      if (chain != rows || flops < 1 || flops > MAX_LENGTH)
        $fatal(1, "scan shift: bad row %0d of %s", rows, path);
      length[chain] = flops;
      inverted[chain] = inversions % 2;
      rows++;
    end
    $fclose(file);
    if (rows != CHAINS)
      $fatal(1, "scan shift: %s has %0d chains, the design %0d", path, rows, CHAINS);
  endtask

  initial begin
    scan_in = 'x;
    read_table();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = length[chain] > longest ? length[chain] : longest;
      first_miss[chain] = -1;
      // two fixed edges ahead of the random bits
      pattern[chain][0] = 0;
      pattern[chain][1] = 0;
      pattern[chain][2] = 1;
      pattern[chain][3] = 1;
      for (int bit_index = 4; bit_index < MAX_LENGTH + PATTERN; bit_index++)
        pattern[chain][bit_index] = bit'($urandom);
    end

    // Values are driven and sampled on the falling edge, so every flop has
    // half a period on either side of its capture.
    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain] = scan_out[chain];
        if (first_miss[chain] < 0) begin
          // The first edge took the unknown scan_in, so the output must stay
          // unknown until the chain's length has passed.
          if (cycle == length[chain] - 1 && !$isunknown(seen[chain])) begin
            first_miss[chain] = cycle;
            miss[chain] = $sformatf("known (%b) before the first pattern bit", seen[chain]);
          end
          if (cycle >= length[chain]
              && seen[chain] !== (pattern[chain][cycle - length[chain]] ^ inverted[chain])) begin
            first_miss[chain] = cycle;
            miss[chain] = $sformatf("%b for pattern bit %0d", seen[chain], cycle - length[chain]);
          end
        end
        scan_in[chain] <= pattern[chain][cycle];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_miss[chain] >= 0) begin
        failed++;
        $display("scan shift: chain %0d of %0d flops (%s) gives %s at shift cycle %0d",
                 chain, length[chain], inverted[chain] ? "inverting" : "non-inverting",
                 miss[chain], first_miss[chain]);
      end
    end
    if (failed > 0)
      $fatal(1, "scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
    $display("scan shift: PASS, %0d chains, longest %0d flops, %0d pattern bits each",
             CHAINS, longest, PATTERN);
    $finish;
  end

endmodule
