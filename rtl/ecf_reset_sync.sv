module ecf_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic async_rst_n,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // sample the pin as data to avoid asynchronous clears, which makes assertion take two edges as well
  always_ff @(posedge clk) begin
    stage1 <= async_rst_n;
    stage2 <= stage1;
  end

  // bypass in test mode to let the tester drive the reset directly
  assign rst_n = test_mode ? async_rst_n : stage2;

endmodule
