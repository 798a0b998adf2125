module ecf_window_sum (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [1:0][299:0][9:0] et,
  input  logic                   pick,
  input  logic                   bank,
  input  logic [14:0]            seed_row,
  input  logic [19:0]            seed_column,
  input  logic [3:0]             seed_eta,
  input  logic [4:0]             seed_phi,
  input  logic                   seed_passed,
  input  logic [2:0]             pass_count,
  input  logic [2:0]             factor,
  input  logic                   region_error,
  output logic                   cluster_ready,
  output logic [11:0]            cluster_et,
  output logic                   lower_joined,
  output logic                   upper_joined,
  output logic [3:0]             cluster_eta,
  output logic [4:0]             cluster_phi,
  output logic                   cluster_valid,
  output logic [2:0]             cluster_pass,
  output logic                   cluster_error
);

  logic [6:1]       stage;
  logic             sum_bank;
  logic [19:0]      column;
  logic [2:0]       sum_factor;
  logic [14:0]      lowest_row;
  logic [14:0]      row_select;
  logic [19:0][9:0] row_next;
  logic [19:0][9:0] row;
  logic [33:0][9:0] padded;
  logic [14:0][9:0] window;
  logic [1:0][13:0] lower_next;
  logic [1:0][13:0] core_next;
  logic [1:0][13:0] upper_next;
  logic [1:0][13:0] lower_sum;
  logic [1:0][13:0] core_sum;
  logic [1:0][13:0] upper_sum;
  logic [6:0][19:0] margin_rows;
  logic signed [19:0] lower_margin;
  logic signed [19:0] upper_margin;
  logic             lower_joins;
  logic             upper_joins;
  logic [11:0]      core_only;
  logic [11:0]      core_lower;
  logic [11:0]      core_upper;
  logic [11:0]      core_both;

  // the carry out of bit 13 is dropped: no partial vector exceeds the exact total, which stays below 2^14
  function automatic logic [1:0][13:0] compress(input logic [13:0] a, input logic [13:0] b, input logic [13:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = {(a[12:0] & b[12:0]) | (a[12:0] & c[12:0]) | (b[12:0] & c[12:0]), 1'b0};
  endfunction

  // seven rows to two in four full-adder levels
  function automatic logic [1:0][13:0] accumulate(input logic [1:0][13:0] sum, input logic [4:0][9:0] crystal);
    logic [1:0][13:0] first;
    logic [1:0][13:0] second;
    logic [1:0][13:0] third;
    first = compress(sum[0], sum[1], 14'(crystal[0]));
    second = compress(14'(crystal[1]), 14'(crystal[2]), 14'(crystal[3]));
    third = compress(first[0], first[1], second[0]);
    third = compress(third[0], third[1], second[1]);
    return compress(third[0], third[1], 14'(crystal[4]));
  endfunction

  function automatic logic [11:0] saturate(input logic [15:0] value);
    return (value > 16'd4095) ? 12'd4095 : value[11:0];
  endfunction

  // pass stages after the pick
  always_ff @(posedge clk) begin
    if (!rst_n)
      stage <= '0;
    else
      stage <= {stage[5:1], pick};
  end

  assign cluster_ready = stage[6];

  // pass context, held until the next pick
  always_ff @(posedge clk) begin
    if (pick) begin
      sum_bank <= bank;
      column <= seed_column;
      sum_factor <= factor;
      cluster_eta <= seed_eta;
      cluster_phi <= seed_phi;
      cluster_valid <= seed_passed & ~region_error;
      cluster_pass <= pass_count;
      cluster_error <= region_error;
    end
  end

  // row reads in the three cycles after the pick, lowest valid row first
  always_comb begin
    lowest_row = seed_row >> 1;
    lowest_row[0] = seed_row[0] | seed_row[1];
  end

  always_ff @(posedge clk) begin
    if (pick)
      row_select <= lowest_row;
    else
      row_select <= (row_select << 1) & {15{stage[1] | (stage[2] & (cluster_eta != 4'd0))}};
  end

  always_comb begin
    row_next = '0;
    for (int r = 0; r < 15; r++) begin
      row_next = row_next | ({200{row_select[r] & ~sum_bank}} & et[0][20*r +: 20]);
      row_next = row_next | ({200{row_select[r] & sum_bank}} & et[1][20*r +: 20]);
    end
  end

  // the row is zero outside the reads, so the sums hold
  always_ff @(posedge clk)
    row <= row_next;

  // shift by phi with seven zero crystals on each side
  always_comb begin
    padded = '0;
    padded[26:7] = row;
    for (int k = 0; k < 15; k++) begin
      window[k] = '0;
      for (int q = 0; q < 20; q++)
        window[k] = window[k] | ({10{column[q]}} & padded[q+k]);
    end
  end

  // the sums stay in carry-save form until the strip rule, to keep a carry chain out of every row
  always_comb begin
    lower_next = accumulate(stage[2] ? '0 : lower_sum, window[4:0]);
    core_next = accumulate(stage[2] ? '0 : core_sum, window[9:5]);
    upper_next = accumulate(stage[2] ? '0 : upper_sum, window[14:10]);
  end

  always_ff @(posedge clk) begin
    lower_sum <= lower_next;
    core_sum <= core_next;
    upper_sum <= upper_next;
  end

  // strip rule and saturation
  // each margin (8 strip - factor core) is one multi-row sum, and the four saturated totals are
  // formed beside it and picked by the joins, so that no carry chain waits for a comparison
  always_comb begin
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      margin_rows[2*bit_index] = ~({20{sum_factor[bit_index]}} & (20'(core_sum[0]) << bit_index));
      margin_rows[2*bit_index+1] = ~({20{sum_factor[bit_index]}} & (20'(core_sum[1]) << bit_index));
    end
    margin_rows[6] = 20'd6;
    lower_margin = {3'b000, lower_sum[0], 3'b000} + {3'b000, lower_sum[1], 3'b000};
    upper_margin = {3'b000, upper_sum[0], 3'b000} + {3'b000, upper_sum[1], 3'b000};
    for (int row_index = 0; row_index < 7; row_index++) begin
      lower_margin = lower_margin + margin_rows[row_index];
      upper_margin = upper_margin + margin_rows[row_index];
    end
  end

  assign lower_joins = lower_margin >= 0;
  assign upper_joins = upper_margin >= 0;

  assign core_only = saturate(16'(core_sum[0]) + 16'(core_sum[1]));
  assign core_lower = saturate(16'(core_sum[0]) + 16'(core_sum[1]) + 16'(lower_sum[0]) + 16'(lower_sum[1]));
  assign core_upper = saturate(16'(core_sum[0]) + 16'(core_sum[1]) + 16'(upper_sum[0]) + 16'(upper_sum[1]));
  assign core_both = saturate(16'(core_sum[0]) + 16'(core_sum[1]) + 16'(lower_sum[0]) + 16'(lower_sum[1]) + 16'(upper_sum[0]) + 16'(upper_sum[1]));

  always_ff @(posedge clk) begin
    if (stage[5]) begin
      lower_joined <= lower_joins;
      upper_joined <= upper_joins;
      cluster_et <= ({12{~lower_joins & ~upper_joins}} & core_only)
                  | ({12{lower_joins & ~upper_joins}} & core_lower)
                  | ({12{~lower_joins & upper_joins}} & core_upper)
                  | ({12{lower_joins & upper_joins}} & core_both);
    end
  end

endmodule
