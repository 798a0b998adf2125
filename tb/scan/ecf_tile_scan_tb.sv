module ecf_tile_scan_tb;

  localparam int CHAINS = 20;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // shift clock, 100 MHz
  always #5ns clk = ~clk;

  ecf_tile dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .in_data       ('0),
    .in_valid      (1'b0),
    .in_bx0        (1'b0),
    .in_start      (1'b0),
    .cfg_threshold ('0),
    .cfg_factor    ('0),
    .cfg_tile      ('0),
    .out_word      (),
    .out_valid     (),
    .out_error     (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_shift #(
    .CHAINS (CHAINS)
  ) u_shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
