module ecf_seed_finder (
  input  logic                   clk,
  input  logic [1:0][299:0][9:0] et,
  input  logic [99:0]            in_word,
  input  logic [1:0][4:0]        slice_select,
  input  logic                   slice_from_input,
  input  logic                   step_hold,
  input  logic [299:0]           candidate_load,
  output logic [299:0]           candidate,
  output logic [9:0]             seed_et
);

  logic [299:0][1:0] slice;
  logic [299:0][1:0] slice_next;
  logic [299:0]      pair_three;
  logic [299:0]      pair_high;
  logic [299:0]      pair_nonzero;
  logic              any3;
  logic              any2;
  logic              any1;
  logic [299:0]      keep;
  logic [299:0]      candidate_next;

  // slice for the next step
  always_comb begin
    for (int i = 0; i < 300; i++) begin
      slice_next[i] = 2'b00;
      for (int bank = 0; bank < 2; bank++) begin
        for (int pair = 0; pair < 5; pair++)
          slice_next[i] = slice_next[i] | ({2{slice_select[bank][pair]}} & et[bank][i][9-2*pair -: 2]);
      end
    end

    // word 29 is still in the input register when pass 0 is set up
    for (int k = 0; k < 10; k++) begin
      if (slice_from_input)
        slice_next[290+k] = in_word[10*k+9 -: 2];
    end
  end

  always_ff @(posedge clk)
    slice <= slice_next;

  // elimination loop
  always_comb begin
    for (int i = 0; i < 300; i++) begin
      pair_three[i] = candidate[i] & (slice[i] == 2'd3);
      pair_high[i] = candidate[i] & slice[i][1];
      pair_nonzero[i] = candidate[i] & (slice[i] != 2'd0);
    end
  end

  assign any3 = |pair_three;
  assign any2 = |pair_high;
  assign any1 = |pair_nonzero;

  // this loop sets the clock, so the pass load is its only gate beyond the rule
  always_comb begin
    for (int i = 0; i < 300; i++) begin
      keep[i] = (~any3 | (slice[i] == 2'd3)) & (~any2 | slice[i][1]) & (~any1 | (slice[i] != 2'd0));
      candidate_next[i] = (candidate[i] & keep[i] & step_hold) | candidate_load[i];
    end
  end

  always_ff @(posedge clk)
    candidate <= candidate_next;

  // step maxima, most significant pair first
  always_ff @(posedge clk)
    seed_et <= {seed_et[7:0], any2, any3 | (any1 & ~any2)};

endmodule
