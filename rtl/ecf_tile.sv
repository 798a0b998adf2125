module ecf_tile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [99:0] in_data,
  input  logic        in_valid,
  input  logic        in_bx0,
  input  logic        in_start,
  input  logic [9:0]  cfg_threshold,
  input  logic [2:0]  cfg_factor,
  input  logic [3:0]  cfg_tile,
  output logic [31:0] out_word,
  output logic        out_valid,
  output logic        out_error,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0] scan_out
);

  logic                   tile_rst_n;
  logic [99:0]            in_data_q;
  logic                   in_valid_q;
  logic                   in_bx0_q;
  logic                   in_start_q;
  logic [9:0]             cfg_threshold_q;
  logic [2:0]             cfg_factor_q;
  logic [3:0]             cfg_tile_q;

  logic                   write_enable;
  logic                   write_bank;
  logic [4:0]             write_index;
  logic                   last_word;
  logic                   pick;
  logic                   step_hold;
  logic [2:0]             pass_count;
  logic                   process_bank;
  logic [1:0][4:0]        slice_select;
  logic                   slice_from_input;
  logic [9:0]             threshold_processing;
  logic [2:0]             factor_processing;
  logic                   error_processing;

  logic [1:0][299:0][9:0] et;
  logic [299:0]           candidate;
  logic [299:0]           candidate_load;
  logic [9:0]             seed_et;
  logic [14:0]            seed_row;
  logic [19:0]            seed_column;
  logic [3:0]             seed_eta;
  logic [4:0]             seed_phi;
  logic                   seed_passed;

  logic                   cluster_ready;
  logic [11:0]            cluster_et;
  logic                   lower_joined;
  logic                   upper_joined;
  logic [3:0]             cluster_eta;
  logic [4:0]             cluster_phi;
  logic                   cluster_valid;
  logic [2:0]             cluster_pass;
  logic                   cluster_error;

  // port registers
  // the registered rst_n is the tile's synchronous reset, and in_start_q has no reset of its own,
  // so a start that comes with the first cycle out of reset is taken
  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
    in_data_q <= in_data;
    in_valid_q <= in_valid;
    in_bx0_q <= in_bx0;
    in_start_q <= in_start;
    cfg_threshold_q <= cfg_threshold;
    cfg_factor_q <= cfg_factor;
    cfg_tile_q <= cfg_tile;
  end

  ecf_tile_ctrl u_ctrl (
    .clk                  (clk),
    .rst_n                (tile_rst_n),
    .start                (in_start_q),
    .valid                (in_valid_q),
    .bx0                  (in_bx0_q),
    .threshold            (cfg_threshold_q),
    .factor               (cfg_factor_q),
    .write_enable         (write_enable),
    .write_bank           (write_bank),
    .write_index          (write_index),
    .last_word            (last_word),
    .pick                 (pick),
    .step_hold            (step_hold),
    .pass_count           (pass_count),
    .process_bank         (process_bank),
    .slice_select         (slice_select),
    .slice_from_input     (slice_from_input),
    .threshold_processing (threshold_processing),
    .factor_processing    (factor_processing),
    .error_processing     (error_processing),
    .error_toggle         (out_error)
  );

  ecf_region_store u_store (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (write_enable),
    .write_bank   (write_bank),
    .write_index  (write_index),
    .write_data   (in_data_q),
    .et           (et)
  );

  ecf_seed_finder u_seed (
    .clk              (clk),
    .et               (et),
    .in_word          (in_data_q),
    .slice_select     (slice_select),
    .slice_from_input (slice_from_input),
    .step_hold        (step_hold),
    .candidate_load   (candidate_load),
    .candidate        (candidate),
    .seed_et          (seed_et)
  );

  ecf_pick_mask u_pick (
    .clk            (clk),
    .pick           (pick),
    .last_word      (last_word),
    .candidate      (candidate),
    .seed_et        (seed_et),
    .threshold      (threshold_processing),
    .candidate_load (candidate_load),
    .seed_row       (seed_row),
    .seed_column    (seed_column),
    .seed_eta       (seed_eta),
    .seed_phi       (seed_phi),
    .seed_passed    (seed_passed)
  );

  ecf_window_sum u_sum (
    .clk           (clk),
    .rst_n         (tile_rst_n),
    .et            (et),
    .pick          (pick),
    .bank          (process_bank),
    .seed_row      (seed_row),
    .seed_column   (seed_column),
    .seed_eta      (seed_eta),
    .seed_phi      (seed_phi),
    .seed_passed   (seed_passed),
    .pass_count    (pass_count),
    .factor        (factor_processing),
    .region_error  (error_processing),
    .cluster_ready (cluster_ready),
    .cluster_et    (cluster_et),
    .lower_joined  (lower_joined),
    .upper_joined  (upper_joined),
    .cluster_eta   (cluster_eta),
    .cluster_phi   (cluster_phi),
    .cluster_valid (cluster_valid),
    .cluster_pass  (cluster_pass),
    .cluster_error (cluster_error)
  );

  ecf_formatter u_format (
    .clk           (clk),
    .rst_n         (tile_rst_n),
    .cluster_ready (cluster_ready),
    .cluster_et    (cluster_et),
    .cluster_eta   (cluster_eta),
    .cluster_phi   (cluster_phi),
    .lower_joined  (lower_joined),
    .upper_joined  (upper_joined),
    .cluster_valid (cluster_valid),
    .tile_index    (cfg_tile_q),
    .cluster_pass  (cluster_pass),
    .cluster_error (cluster_error),
    .out_word      (out_word),
    .out_valid     (out_valid)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
