module ecf_stream_pipe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [99:0] stream_data,
  input  logic        stream_valid,
  input  logic        stream_bx0,
  input  logic        start,
  input  logic [9:0]  threshold,
  input  logic [2:0]  factor,
  output logic [99:0] tile_data,
  output logic        tile_valid,
  output logic        tile_bx0,
  output logic        tile_start,
  output logic [9:0]  tile_threshold,
  output logic [2:0]  tile_factor,
  output logic        tile_rst_n
);

  always_ff @(posedge clk) begin
    tile_data <= stream_data;
    tile_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_valid <= 1'b0;
      tile_bx0 <= 1'b0;
      tile_start <= 1'b0;
    end else begin
      tile_valid <= stream_valid;
      tile_bx0 <= stream_bx0;
      tile_start <= start;
    end
  end

  // the tile takes the configuration only with its start, so it is registered
  // every cycle and the start net drives no enables
  always_ff @(posedge clk) begin
    tile_threshold <= threshold;
    tile_factor <= factor;
  end

endmodule
