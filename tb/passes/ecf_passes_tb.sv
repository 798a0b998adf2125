// The testbench runs unchanged inside this module, which checks the output
// port of every tile against the crossing starts at its input port.
module ecf_passes_tb;

  localparam int NUM_TILES = 12;
  localparam int PASSES = 5;
  localparam int PASS_CYCLES = 6;

  // start at the tile port to the pass-0 word at the tile output (cycle A+42)
  localparam int FIRST_WORD = 43;

  // the tile registers its reset, so its output clears two cycles after the port
  localparam int RESET_CYCLES = 2;

  ecf_tb bench ();

  int cycle = 0;
  int errors = 0;
  int regions = 0;
  int words = 0;
  int extra_words = 0;

  always @(posedge bench.clk)
    cycle <= cycle + 1;

  function automatic void error(int tile, string message);
    errors++;
    if (errors <= 10)
      $display("tile passes: error in clk cycle %0d, tile %0d: %s", cycle, tile, message);
  endfunction

  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : watch
    int due_cycle [$];
    int due_pass [$];
    int quiet_until = 0;

    always @(negedge bench.clk) begin
      logic        reset_n;
      logic        start;
      logic        valid;
      logic [31:0] word;
      reset_n = bench.dut.tile[tile].tile_rst_n;
      start = bench.dut.tile[tile].tile_start;
      valid = bench.dut.tile[tile].out_valid;
      word = bench.dut.tile[tile].out_word;

      // a reset cuts every region in flight short
      if (reset_n !== 1'b1) begin
        due_cycle.delete();
        due_pass.delete();
        quiet_until = cycle + RESET_CYCLES;
      end else if (start === 1'b1) begin
        regions++;
        for (int pass = 0; pass < PASSES; pass++) begin
          due_cycle.push_back(cycle + FIRST_WORD + PASS_CYCLES * pass);
          due_pass.push_back(pass);
        end
      end

      // one word per pass, and none after the fifth
      if (due_cycle.size() > 0 && due_cycle[0] == cycle) begin
        words++;
        if (valid !== 1'b1)
          error(tile, $sformatf("out_valid %b where the word of pass %0d is due", valid, due_pass[0]));
        else if (word[30:28] !== 3'(due_pass[0]) || word[27:24] !== 4'(tile))
          error(tile, $sformatf("word %h where pass %0d of tile %0d is due", word, due_pass[0], tile));
        void'(due_cycle.pop_front());
        void'(due_pass.pop_front());
      end else if (cycle > quiet_until && valid !== 1'b0) begin
        if (valid === 1'b1)
          extra_words++;
        error(tile, $sformatf("out_valid %b with no word due, word %h", valid, word));
      end
    end
  end

  final begin
    $display("FIGURE tile_regions %0d", regions);
    $display("FIGURE tile_words %0d", words);
    $display("FIGURE tile_words_extra %0d", extra_words);
    if (errors != 0 || bench.failures != 0 || regions == 0) begin
      $display("tile passes: FAIL, %0d errors at the tile ports, %0d bench errors, %0d regions", errors,
               bench.failures, regions);
      $error("tile pass run failed");
    end else begin
      $display("tile passes: PASS, %0d regions and %0d words on %0d tiles, no word outside its pass",
               regions, words, NUM_TILES);
    end
  end

endmodule
