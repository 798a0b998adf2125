// Both resets are held from power-up for their minimum lengths, counted in
// edges of their own clocks. Every other input of the miter is left open and
// is free in every step.
module ecf_top_reset (
  input logic clk,
  input logic hclk,
  input logic rst_n,
  input logic hresetn
);

  localparam int CORE_RESET_CYCLES = 32;
  localparam int FABRIC_RESET_CYCLES = 8;

  logic       clk_last = 1'b0;
  logic       hclk_last = 1'b0;
  logic [5:0] clk_edges = '0;
  logic [3:0] hclk_edges = '0;

  miter checked (
    .in_clk     (clk),
    .in_hclk    (hclk),
    .in_rst_n   (rst_n),
    .in_hresetn (hresetn)
  );

  // edges seen so far
  always @($global_clock) begin
    clk_last <= clk;
    hclk_last <= hclk;
    if (clk && !clk_last && clk_edges != 6'(CORE_RESET_CYCLES))
      clk_edges <= clk_edges + 6'd1;
    if (hclk && !hclk_last && hclk_edges != 4'(FABRIC_RESET_CYCLES))
      hclk_edges <= hclk_edges + 4'd1;
  end

  always_comb begin
    if (clk_edges != 6'(CORE_RESET_CYCLES))
      assume (!rst_n);
    if (hclk_edges != 4'(FABRIC_RESET_CYCLES))
      assume (!hresetn);
  end

endmodule
