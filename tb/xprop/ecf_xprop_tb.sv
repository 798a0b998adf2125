`timescale 1ns / 1fs

module ecf_xprop_tb;

  localparam int  NUM_TILES = 12;
  localparam int  CHAINS = 20 * NUM_TILES + 13;
  localparam real CLK_HALF = 0.415835;
  localparam real HCLK_HALF = 2.0;
  localparam int  CROSSING = 30;

  logic                     clk = 1'b0;
  logic                     hclk = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     hresetn = 1'b0;
  logic [63:0]              clu_data;
  logic [1:0]               clu_valid;
  logic                     clu_bx0;
  logic [31:0]              ahb_hrdata;
  logic                     ahb_hreadyout;
  logic                     ahb_hresp;
  logic [CHAINS-1:0]        scan_out;

  int rst_cycles;
  int hresetn_cycles;
  int crossings;
  bit checking = 1'b0;
  int clk_checked = 0;
  int hclk_checked = 0;
  int unknown = 0;

  // clocks
  // hclk starts at an odd offset, so its edges wander across the clk cycle
  always #(CLK_HALF * 1ns) clk = ~clk;
  initial begin
    #1.3ns;
    forever #(HCLK_HALF * 1ns) hclk = ~hclk;
  end

  ecf_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .xtal_data     ('0),
    .xtal_valid    ('0),
    .xtal_bx0      ('0),
    .clu_data      (clu_data),
    .clu_valid     (clu_valid),
    .clu_bx0       (clu_bx0),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // control outputs
  function automatic void check_outputs(string clock);
    string unknown_names;

    unknown_names = "";
    if ($isunknown(clu_valid))
      unknown_names = {unknown_names, " clu_valid"};
    if ($isunknown(clu_bx0))
      unknown_names = {unknown_names, " clu_bx0"};
    if ($isunknown(ahb_hreadyout))
      unknown_names = {unknown_names, " ahb_hreadyout"};
    if ($isunknown(ahb_hresp))
      unknown_names = {unknown_names, " ahb_hresp"};
    if ($isunknown(scan_out))
      unknown_names = {unknown_names, " scan_out"};
    if (unknown_names != "") begin
      unknown++;
      if (unknown <= 10)
        $display("xprop: %0.3f ns, %s falling edge: unknown%s", $realtime, clock, unknown_names);
    end
  endfunction

  always @(negedge clk)
    if (checking) begin
      check_outputs("clk");
      clk_checked++;
    end

  always @(negedge hclk)
    if (checking) begin
      check_outputs("hclk");
      hclk_checked++;
    end

  // resets
  // rst_n is released between clk edges, as the pin is asynchronous, and
  // hresetn on an hclk edge, as the AHB system releases it.
  initial begin
    if (!$value$plusargs("rst_cycles=%d", rst_cycles))
      rst_cycles = 32;
    if (!$value$plusargs("hresetn_cycles=%d", hresetn_cycles))
      hresetn_cycles = 8;
    if (!$value$plusargs("crossings=%d", crossings))
      crossings = 10;

    fork
      begin
        repeat (rst_cycles) @(posedge clk);
        #(CLK_HALF * 0.5ns);
        rst_n = 1'b1;
      end
      begin
        repeat (hresetn_cycles) @(posedge hclk);
        hresetn <= 1'b1;
      end
    join
    $display("xprop: rst_n low for %0d clk cycles, hresetn for %0d hclk cycles, both released at %0.3f ns",
             rst_cycles, hresetn_cycles, $realtime);

    checking = 1'b1;
    repeat (crossings * CROSSING) @(posedge clk);
    checking = 1'b0;

    if (clk_checked == 0 || hclk_checked == 0)
      $fatal(1, "xprop: FAIL, no cycle was checked");
    if (unknown > 0)
      $fatal(1, "xprop: FAIL, %0d samples with an unknown control output", unknown);
    $display("xprop: PASS, %0d clk and %0d hclk cycles after reset over %0d crossings, no unknown control output",
             clk_checked, hclk_checked, crossings);
    $finish;
  end

endmodule
