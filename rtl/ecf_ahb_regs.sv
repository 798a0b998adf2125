module ecf_ahb_regs #(
  parameter int NUM_TILES = 12
) (
  input  logic                 hclk,
  input  logic                 hresetn,
  input  logic                 ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic [2:0]           ahb_hsize,
  input  logic [31:0]          ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 ahb_hwrite,
  input  logic                 ahb_hready,
  output logic [31:0]          ahb_hrdata,
  output logic                 ahb_hreadyout,
  output logic                 ahb_hresp,
  input  logic                 locked,
  input  logic                 core_idle,
  input  logic                 lock_lost_event,
  input  logic [NUM_TILES-1:0] tile_error_event,
  output logic                 run,
  output logic [9:0]           threshold,
  output logic [2:0]           factor,
  output logic [NUM_TILES-1:0] tile_mask
);

  localparam int REGISTERS = 6;
  localparam int CTRL = 0;
  localparam int CONFIG = 1;
  localparam int STATUS = 2;
  localparam int TILE_ERROR = 3;
  localparam int INFO = 4;
  localparam int TILE_MASK = 5;

  logic                 accept;
  logic [REGISTERS-1:0] address_select;
  logic                 run_next;
  logic                 error_start;
  logic [REGISTERS-1:0] data_select;
  logic                 data_write;
  logic [REGISTERS-1:0] write_select;
  logic [REGISTERS-1:0] read_select;
  logic                 error_wait;
  logic                 lock_lost;
  logic [NUM_TILES-1:0] tile_error;

  // address phase
  assign accept = ahb_hsel && ahb_htrans[1] && ahb_hready;

  for (genvar index = 0; index < REGISTERS; index++) begin : decode
    assign address_select[index] = accept && ahb_haddr[11:2] == 10'(index);
  end

  // judge CONFIG and TILE_MASK writes by the RUN value that the data phase in progress leaves
  assign run_next = write_select[CTRL] ? ahb_hwdata[0] : run;
  assign error_start = (address_select[CONFIG] || address_select[TILE_MASK]) && ahb_hwrite && run_next;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_select <= '0;
    end else if (error_start) begin
      data_select <= '0;
    end else begin
      data_select <= address_select;
    end
  end

  always_ff @(posedge hclk) begin
    data_write <= ahb_hwrite;
  end

  assign write_select = data_select & {REGISTERS{data_write}};
  assign read_select = data_select & {REGISTERS{!data_write}};

  // response
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      error_wait <= 1'b0;
      ahb_hresp <= 1'b0;
    end else begin
      error_wait <= error_start;
      ahb_hresp <= error_start || error_wait;
    end
  end

  assign ahb_hreadyout = !error_wait;

  // control and configuration
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      run <= 1'b0;
    end else if (write_select[CTRL]) begin
      run <= ahb_hwdata[0];
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      threshold <= 10'd0;
      factor <= 3'd0;
    end else if (write_select[CONFIG]) begin
      threshold <= ahb_hwdata[9:0];
      factor <= ahb_hwdata[18:16];
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      tile_mask <= '0;
    end else if (write_select[TILE_MASK]) begin
      tile_mask <= ahb_hwdata[NUM_TILES-1:0];
    end
  end

  // status events, set wins over clear
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      lock_lost <= 1'b0;
    end else begin
      lock_lost <= lock_lost_event || (lock_lost && !(write_select[STATUS] && ahb_hwdata[2]));
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      tile_error <= '0;
    end else begin
      tile_error <= (tile_error_event & ~tile_mask) | (tile_error & ~({NUM_TILES{write_select[TILE_ERROR]}} & ahb_hwdata[NUM_TILES-1:0]));
    end
  end

  // read data
  assign ahb_hrdata = ({32{read_select[CTRL]}} & 32'(run))
                    | ({32{read_select[CONFIG]}} & {13'd0, factor, 6'd0, threshold})
                    | ({32{read_select[STATUS]}} & {29'd0, lock_lost, core_idle, locked})
                    | ({32{read_select[TILE_ERROR]}} & 32'(tile_error))
                    | ({32{read_select[INFO]}} & 32'(NUM_TILES))
                    | ({32{read_select[TILE_MASK]}} & 32'(tile_mask));

endmodule
