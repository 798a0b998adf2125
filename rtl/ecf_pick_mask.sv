module ecf_pick_mask (
  input  logic         clk,
  input  logic         pick,
  input  logic         last_word,
  input  logic [299:0] candidate,
  input  logic [9:0]   seed_et,
  input  logic [9:0]   threshold,
  output logic [299:0] candidate_load,
  output logic [14:0]  seed_row,
  output logic [19:0]  seed_column,
  output logic [3:0]   seed_eta,
  output logic [4:0]   seed_phi,
  output logic         seed_passed
);

  logic [14:0][19:0] survivor;
  logic [14:0][19:0] column_first;
  logic [14:0][19:0] near_first;
  logic [14:0]       row_any;
  logic [14:0]       row_near;
  logic [19:0]       column_near;
  logic [14:0][19:0] in_window;
  logic [14:0][19:0] mask;

  assign survivor = candidate;

  // lowest survivor, by row and then by column
  for (genvar row = 0; row < 15; row++) begin : g_row
    assign row_any[row] = |survivor[row];

    if (row == 0) begin : g_first
      assign seed_row[row] = row_any[row];
    end else begin : g_later
      assign seed_row[row] = row_any[row] & ~|row_any[row-1:0];
    end

    for (genvar column = 0; column < 20; column++) begin : g_column
      if (column == 0) begin : g_first
        assign column_first[row][column] = survivor[row][column];
      end else begin : g_later
        assign column_first[row][column] = survivor[row][column] & ~|survivor[row][column-1:0];
      end
    end
  end

  always_comb begin
    seed_column = '0;
    for (int row = 0; row < 15; row++)
      seed_column = seed_column | ({20{seed_row[row]}} & column_first[row]);
  end

  // seed position and threshold
  always_comb begin
    seed_eta = '0;
    seed_phi = '0;
    for (int row = 0; row < 15; row++)
      seed_eta = seed_eta | ({4{seed_row[row]}} & 4'(row));
    for (int column = 0; column < 20; column++)
      seed_phi = seed_phi | ({5{seed_column[column]}} & 5'(column));
  end

  assign seed_passed = seed_et >= threshold;

  // 3 x 5 window, clipped at the region edges
  // the phi range is formed in every row ahead of the row priority, to keep it off the pick path
  always_comb begin
    for (int row = 0; row < 15; row++) begin
      for (int column = 0; column < 20; column++) begin
        near_first[row][column] = 1'b0;
        for (int offset = -2; offset <= 2; offset++) begin
          if (column + offset >= 0 && column + offset < 20)
            near_first[row][column] = near_first[row][column] | column_first[row][column+offset];
        end
      end
    end

    column_near = '0;
    for (int row = 0; row < 15; row++)
      column_near = column_near | ({20{seed_row[row]}} & near_first[row]);

    for (int row = 0; row < 15; row++) begin
      row_near[row] = seed_row[row];
      if (row > 0)
        row_near[row] = row_near[row] | seed_row[row-1];
      if (row < 14)
        row_near[row] = row_near[row] | seed_row[row+1];
    end

    for (int row = 0; row < 15; row++)
      in_window[row] = {20{row_near[row]}} & column_near;
  end

  always_ff @(posedge clk) begin
    if (last_word)
      mask <= '0;
    else if (pick)
      mask <= mask | in_window;
  end

  // candidates of the next pass
  assign candidate_load = {300{last_word}} | ({300{pick}} & ~(mask | in_window));

endmodule
