module ecf_input_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [99:0] pin_data,
  input  logic        pin_valid,
  input  logic        pin_bx0,
  output logic [99:0] data,
  output logic        valid,
  output logic        bx0
);

  always_ff @(posedge clk) begin
    data <= pin_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      bx0 <= 1'b0;
    end else begin
      valid <= pin_valid;
      bx0 <= pin_bx0;
    end
  end

endmodule
