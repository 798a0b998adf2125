// The testbench runs unchanged inside this module, which reads the pass
// timing of every tile from inside the design.
module ecf_workload_tb;

  localparam int NUM_TILES = 12;
  localparam int PASSES = 5;
  localparam int PASS_CYCLES = 6;

  ecf_tb bench ();

  int cycle = 0;
  int regions [NUM_TILES];
  int short_regions [NUM_TILES];
  int min_pass_cycles = 1 << 30;
  int max_pass_cycles = 0;

  always @(posedge bench.clk)
    cycle <= cycle + 1;

  // pass timing of each tile
  // Pass 0 counts from the region's last word, when the steps are set up,
  // and every later pass from the pick before it.
  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : watch
    int setup_cycle = -1;
    int pick_cycle = -1;
    int next_pass = 0;

    initial begin
      regions[tile] = 0;
      short_regions[tile] = 0;
    end

    always @(posedge bench.clk) begin
      int length;
      if (bench.dut.tile[tile].u_tile.u_ctrl.pick && setup_cycle >= 0) begin
        length = (next_pass == 0) ? cycle - setup_cycle : cycle - pick_cycle;
        if (length < min_pass_cycles)
          min_pass_cycles = length;
        if (length > max_pass_cycles)
          max_pass_cycles = length;
        if (bench.dut.tile[tile].u_tile.u_ctrl.pass_count != 3'(next_pass))
          short_regions[tile]++;
        pick_cycle = cycle;
        next_pass = next_pass + 1;
        if (next_pass == PASSES) begin
          regions[tile]++;
          next_pass = 0;
          setup_cycle = -1;
        end
      end

      // the last pick of a region can meet the last word of the next
      if (bench.dut.tile[tile].u_tile.u_ctrl.last_word) begin
        if (next_pass != 0)
          short_regions[tile]++;
        setup_cycle = cycle;
        next_pass = 0;
      end
    end
  end

  // The bench's own verdict, mismatch count and latency are read here as
  // well, so that one line judges the run.
  final begin
    automatic int fewest = 1 << 30;
    automatic int short_total = 0;
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      if (regions[tile] < fewest)
        fewest = regions[tile];
      short_total += short_regions[tile];
    end
    $display("FIGURE regions_per_tile %0d", fewest);
    $display("FIGURE pass_cycles_min %0d", min_pass_cycles);
    $display("FIGURE pass_cycles_max %0d", max_pass_cycles);
    $display("FIGURE regions_short %0d", short_total);
    if (bench.failures != 0 || bench.mismatches != 0 || bench.max_latency > bench.LATENCY_BOUND || fewest == 0
        || short_total != 0 || min_pass_cycles != PASS_CYCLES || max_pass_cycles != PASS_CYCLES) begin
      $display("workload: FAIL, %0d bench errors, %0d mismatches, latency %0d, passes of %0d to %0d cycles, %0d regions without five passes",
               bench.failures, bench.mismatches, bench.max_latency, min_pass_cycles, max_pass_cycles, short_total);
      $error("workload run failed");
    end else begin
      $display("workload: PASS, %0d or more regions per tile in five passes of %0d cycles, latency %0d, no mismatch",
               fewest, PASS_CYCLES, bench.max_latency);
    end
  end

endmodule
