module ecf_formatter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cluster_ready,
  input  logic [11:0] cluster_et,
  input  logic [3:0]  cluster_eta,
  input  logic [4:0]  cluster_phi,
  input  logic        lower_joined,
  input  logic        upper_joined,
  input  logic        cluster_valid,
  input  logic [3:0]  tile_index,
  input  logic [2:0]  cluster_pass,
  input  logic        cluster_error,
  output logic [31:0] out_word,
  output logic        out_valid
);

  // the word only changes together with out_valid, also when a reset cuts a pass short
  always_ff @(posedge clk) begin
    if (rst_n & cluster_ready) begin
      out_word[11:0] <= cluster_et;
      out_word[15:12] <= cluster_eta;
      out_word[20:16] <= cluster_phi;
      out_word[21] <= lower_joined;
      out_word[22] <= upper_joined;
      out_word[23] <= cluster_valid;
      out_word[27:24] <= tile_index;
      out_word[30:28] <= cluster_pass;
      out_word[31] <= cluster_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= cluster_ready;
  end

endmodule
