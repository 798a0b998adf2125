module ecf_top #(
  parameter int NUM_TILES = 12
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [100*NUM_TILES-1:0] xtal_data,
  input  logic [NUM_TILES-1:0]     xtal_valid,
  input  logic [NUM_TILES-1:0]     xtal_bx0,
  output logic [63:0]              clu_data,
  output logic [1:0]               clu_valid,
  output logic                     clu_bx0,
  input  logic                     hclk,
  input  logic                     hresetn,
  input  logic                     ahb_hsel,
  input  logic [11:0]              ahb_haddr,
  input  logic [1:0]               ahb_htrans,
  input  logic                     ahb_hwrite,
  input  logic [2:0]               ahb_hsize,
  input  logic [31:0]              ahb_hwdata,
  input  logic                     ahb_hready,
  output logic [31:0]              ahb_hrdata,
  output logic                     ahb_hreadyout,
  output logic                     ahb_hresp,
  input  logic                     test_mode,
  input  logic                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [20*NUM_TILES+12:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [20*NUM_TILES+12:0] scan_out
);

  localparam int TILE_CHAINS = 20;
  localparam int TOP_CHAINS = 13;

  logic                     core_rst_n;
  logic [NUM_TILES-1:0]     stream_valid;
  logic [NUM_TILES-1:0]     stream_bx0;
  logic                     start;
  logic                     run_next;
  logic                     locked;
  logic                     lock_lost_toggle;
  logic                     core_idle;
  logic [9:0]               threshold;
  logic [2:0]               factor;
  logic [32*NUM_TILES-1:0]  word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_TILES-1:0]     word_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [NUM_TILES-1:0]     word_error;
  logic                     run_register;
  logic [9:0]               threshold_register;
  logic [2:0]               factor_register;
  logic [NUM_TILES-1:0]     mask_register;
  logic [NUM_TILES-1:0]     tile_mask;
  logic [NUM_TILES-1:0]     tile_error_event;
  logic                     lock_lost_event;
  logic                     locked_status;
  logic                     core_idle_status;

  // core reset
  ecf_reset_sync u_core_reset_sync (
    .clk         (clk),
    .test_mode   (test_mode),
    .async_rst_n (rst_n),
    .rst_n       (core_rst_n)
  );

  // streams and tiles
  for (genvar i = 0; i < NUM_TILES; i++) begin : tile
    logic [99:0] pin_data;
    logic [99:0] tile_data;
    logic        tile_valid;
    logic        tile_bx0;
    logic        tile_start;
    logic [9:0]  tile_threshold;
    logic [2:0]  tile_factor;
    logic        tile_rst_n;
    logic [31:0] out_word;
    logic        out_valid;
    logic        out_error;
    logic [31:0] near_word;
    logic        near_valid;
    logic        near_error;

    ecf_input_stage u_input_stage (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .pin_data  (xtal_data[100*i +: 100]),
      .pin_valid (xtal_valid[i]),
      .pin_bx0   (xtal_bx0[i]),
      .data      (pin_data),
      .valid     (stream_valid[i]),
      .bx0       (stream_bx0[i])
    );

    ecf_stream_pipe u_stream_pipe (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .stream_data    (pin_data),
      .stream_valid   (stream_valid[i]),
      .stream_bx0     (stream_bx0[i]),
      .start          (start),
      .threshold      (threshold),
      .factor         (factor),
      .tile_data      (tile_data),
      .tile_valid     (tile_valid),
      .tile_bx0       (tile_bx0),
      .tile_start     (tile_start),
      .tile_threshold (tile_threshold),
      .tile_factor    (tile_factor),
      .tile_rst_n     (tile_rst_n)
    );

    ecf_tile u_tile (
      .clk           (clk),
      .rst_n         (tile_rst_n),
      .in_data       (tile_data),
      .in_valid      (tile_valid),
      .in_bx0        (tile_bx0),
      .in_start      (tile_start),
      .cfg_threshold (tile_threshold),
      .cfg_factor    (tile_factor),
      .cfg_tile      (4'(i)),
      .out_word      (out_word),
      .out_valid     (out_valid),
      .out_error     (out_error),
      .scan_en       (scan_en),
      .scan_in       (scan_in[TILE_CHAINS*i +: TILE_CHAINS]),
      .scan_out      (scan_out[TILE_CHAINS*i +: TILE_CHAINS])
    );

    ecf_word_pipe u_word_pipe0 (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .word_in  (out_word),
      .valid_in (out_valid),
      .error_in (out_error),
      .word     (near_word),
      .valid    (near_valid),
      .error    (near_error)
    );

    ecf_word_pipe u_word_pipe1 (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .word_in  (near_word),
      .valid_in (near_valid),
      .error_in (near_error),
      .word     (word[32*i +: 32]),
      .valid    (word_valid[i]),
      .error    (word_error[i])
    );
  end

  // crossing phase
  ecf_crossing #(
    .NUM_TILES (NUM_TILES)
  ) u_crossing (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .pin_valid        (xtal_valid),
    .pin_bx0          (xtal_bx0),
    .run_next         (run_next),
    .start            (start),
    .locked           (locked),
    .lock_lost_toggle (lock_lost_toggle)
  );

  ecf_config #(
    .NUM_TILES (NUM_TILES)
  ) u_config (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .run_register       (run_register),
    .threshold_register (threshold_register),
    .factor_register    (factor_register),
    .mask_register      (mask_register),
    .start              (start),
    .run_next           (run_next),
    .threshold          (threshold),
    .factor             (factor),
    .tile_mask          (tile_mask),
    .core_idle          (core_idle)
  );

  // output lanes
  ecf_merge #(
    .NUM_TILES (NUM_TILES)
  ) u_merge (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .tile_word   (word),
    .first_valid (word_valid[0]),
    .tile_mask   (tile_mask),
    .clu_data    (clu_data),
    .clu_valid   (clu_valid),
    .clu_bx0     (clu_bx0)
  );

  // fabric side
  ecf_status_sync #(
    .NUM_TILES (NUM_TILES)
  ) u_status_sync (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .test_mode         (test_mode),
    .async_rst_n       (rst_n),
    .tile_error_toggle (word_error),
    .lock_lost_toggle  (lock_lost_toggle),
    .locked_level      (locked),
    .core_idle_level   (core_idle),
    .tile_error_event  (tile_error_event),
    .lock_lost_event   (lock_lost_event),
    .locked            (locked_status),
    .core_idle         (core_idle_status)
  );

  ecf_ahb_regs #(
    .NUM_TILES (NUM_TILES)
  ) u_ahb_regs (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .locked           (locked_status),
    .core_idle        (core_idle_status),
    .lock_lost_event  (lock_lost_event),
    .tile_error_event (tile_error_event),
    .run              (run_register),
    .threshold        (threshold_register),
    .factor           (factor_register),
    .tile_mask        (mask_register)
  );

  // top chains are stitched in the layout
  assign scan_out[TILE_CHAINS*NUM_TILES +: TOP_CHAINS] = '0;

endmodule
