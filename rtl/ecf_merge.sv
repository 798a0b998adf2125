module ecf_merge #(
  parameter int NUM_TILES = 12
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [32*NUM_TILES-1:0] tile_word,
  input  logic                    first_valid,
  input  logic [NUM_TILES-1:0]     tile_mask,
  output logic [63:0]             clu_data,
  output logic [1:0]              clu_valid,
  output logic                    clu_bx0
);

  localparam int PHASES = 6;
  localparam int SLOTS = 2 * PHASES;
  localparam logic [SLOTS-1:0] PRESENT = SLOTS'((1 << NUM_TILES) - 1);
  localparam logic [31:0] MASKED_FIELDS = 32'h8080_0000;

  logic [32*SLOTS-1:0] slot_word;
  logic [SLOTS-1:0]    slot_mask;
  logic [PHASES-1:1]   phase_active;
  logic [PHASES-1:0]   phase_select;
  logic [31:0]         lane_word [2];
  logic [1:0]          lane_valid;

  // phase 0 is the cycle in which tile 0's strobe arrives
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_active <= '0;
    end else begin
      phase_active <= {phase_active[PHASES-2:1], first_valid};
    end
  end

  assign phase_select = {phase_active, first_valid};
  assign slot_word = (32*SLOTS)'(tile_word);
  assign slot_mask = SLOTS'(tile_mask);

  // lane select
  for (genvar lane = 0; lane < 2; lane++) begin : select
    logic [31:0]       phase_word [PHASES];
    logic [PHASES-1:0] phase_present;
    logic [PHASES-1:0] phase_masked;
    logic [31:0]       selected_word;
    logic              masked;

    for (genvar phase = 0; phase < PHASES; phase++) begin : slot
      assign phase_word[phase] = {32{phase_select[phase]}} & slot_word[32*(2*phase+lane) +: 32];
      assign phase_present[phase] = PRESENT[2*phase+lane];
      assign phase_masked[phase] = slot_mask[2*phase+lane];
    end

    assign selected_word = phase_word[0] | phase_word[1] | phase_word[2] | phase_word[3] | phase_word[4] | phase_word[5];
    assign lane_valid[lane] = |(phase_select & phase_present);

    // a masked tile keeps its slot, with cluster valid and region error cleared
    assign masked = |(phase_select & phase_masked);
    assign lane_word[lane] = selected_word & ~({32{masked}} & MASKED_FIELDS);
  end

  // output register
  always_ff @(posedge clk) begin
    clu_data <= {lane_word[1], lane_word[0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clu_valid <= 2'b00;
      clu_bx0 <= 1'b0;
    end else begin
      clu_valid <= lane_valid;
      clu_bx0 <= first_valid && tile_word[30:28] == 3'd0;
    end
  end

endmodule
