module ecf_config #(
  parameter int NUM_TILES = 12
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 run_register,
  input  logic [9:0]           threshold_register,
  input  logic [2:0]           factor_register,
  input  logic [NUM_TILES-1:0] mask_register,
  input  logic                 start,
  output logic                 run_next,
  output logic [9:0]           threshold,
  output logic [2:0]           factor,
  output logic [NUM_TILES-1:0] tile_mask,
  output logic                 core_idle
);

  localparam logic [6:0] IDLE_CYCLES = 7'd80;

  logic       run_sync;
  logic       run;
  logic       capture;
  logic [6:0] busy_count;

  // run enable
  ecf_sync2 u_run_sync (
    .clk (clk),
    .d   (run_register),
    .q   (run_sync)
  );

  // The delayed copy has no reset, so that only a rise of the synchronized
  // RUN captures. A core reset then keeps the configuration of the last rise,
  // and no capture samples the fabric registers while hresetn may be
  // clearing them. A start is registered at the same edge as the capture, so
  // the first one already carries the new configuration.
  always_ff @(posedge clk) begin
    run <= run_sync;
  end

  assign run_next = run_sync;

  // configuration capture
  assign capture = run_sync && !run;

  always_ff @(posedge clk) begin
    if (capture) begin
      threshold <= threshold_register;
      factor <= factor_register;
      tile_mask <= mask_register;
    end
  end

  // idle status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_count <= 7'd0;
    end else if (start) begin
      busy_count <= IDLE_CYCLES;
    end else if (busy_count != 7'd0) begin
      busy_count <= busy_count - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_idle <= 1'b1;
    end else begin
      core_idle <= !start && busy_count <= 7'd1;
    end
  end

endmodule
