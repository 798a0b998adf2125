module ecf_word_pipe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] word_in,
  input  logic        valid_in,
  input  logic        error_in,
  output logic [31:0] word,
  output logic        valid,
  output logic        error
);

  always_ff @(posedge clk) begin
    word <= word_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      error <= 1'b0;
    end else begin
      valid <= valid_in;
      error <= error_in;
    end
  end

endmodule
