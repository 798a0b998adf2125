module ecf_top_scan_tb;

  localparam int NUM_TILES = 12;
  localparam int CHAINS = 20 * NUM_TILES + 13;

  logic              clk = 1'b0;
  logic              hclk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Both clocks shift at 100 MHz. hclk trails by a quarter period, as the
  // domains are not aligned on the tester either.
  always #5ns clk = ~clk;
  initial begin
    #2.5ns;
    forever #5ns hclk = ~hclk;
  end

  ecf_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .xtal_data     ('0),
    .xtal_valid    ('0),
    .xtal_bx0      ('0),
    .clu_data      (),
    .clu_valid     (),
    .clu_bx0       (),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .test_mode     (1'b1),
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
