module ecf_status_sync #(
  parameter int NUM_TILES = 12
) (
  input  logic                 hclk,
  input  logic                 hresetn,
  input  logic                 test_mode,
  input  logic                 async_rst_n,
  input  logic [NUM_TILES-1:0] tile_error_toggle,
  input  logic                 lock_lost_toggle,
  input  logic                 locked_level,
  input  logic                 core_idle_level,
  output logic [NUM_TILES-1:0] tile_error_event,
  output logic                 lock_lost_event,
  output logic                 locked,
  output logic                 core_idle
);

  localparam logic [1:0] HOLD_CYCLES = 2'd3;

  logic                 core_rst_n;
  logic [NUM_TILES-1:0] error_sync;
  logic [NUM_TILES-1:0] error_reference;
  logic                 lock_lost_sync;
  logic                 lock_lost_reference;
  logic [1:0]           hold_count;
  logic                 hold;

  // core reset as seen by hclk
  ecf_reset_sync u_reset_sync (
    .clk         (hclk),
    .test_mode   (test_mode),
    .async_rst_n (async_rst_n),
    .rst_n       (core_rst_n)
  );

  // synchronizers
  ecf_sync2 #(
    .WIDTH (NUM_TILES)
  ) u_error_sync (
    .clk (hclk),
    .d   (tile_error_toggle),
    .q   (error_sync)
  );

  ecf_sync2 u_lock_lost_sync (
    .clk (hclk),
    .d   (lock_lost_toggle),
    .q   (lock_lost_sync)
  );

  ecf_sync2 u_locked_sync (
    .clk (hclk),
    .d   (locked_level),
    .q   (locked)
  );

  ecf_sync2 u_idle_sync (
    .clk (hclk),
    .d   (core_idle_level),
    .q   (core_idle)
  );

  // edge hold after either reset
  always_ff @(posedge hclk) begin
    if (!hresetn || !core_rst_n) begin
      hold_count <= HOLD_CYCLES;
    end else if (hold_count != 2'd0) begin
      hold_count <= hold_count - 2'd1;
    end
  end

  // hold in the first cycle of the core reset as well, because its copy samples the pin and can arrive together with the toggles that it clears
  assign hold = !core_rst_n || hold_count != 2'd0;

  // edge detectors
  always_ff @(posedge hclk) begin
    error_reference <= error_sync;
    lock_lost_reference <= lock_lost_sync;
  end

  assign tile_error_event = (error_sync ^ error_reference) & {NUM_TILES{!hold}};
  assign lock_lost_event = (lock_lost_sync ^ lock_lost_reference) && !hold;

endmodule
