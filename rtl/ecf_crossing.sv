module ecf_crossing #(
  parameter int NUM_TILES = 12
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [NUM_TILES-1:0] pin_valid,
  input  logic [NUM_TILES-1:0] pin_bx0,
  input  logic                 run_next,
  output logic                 start,
  output logic                 locked,
  output logic                 lock_lost_toggle
);

  localparam int MAX_STREAMS = 12;
  localparam int GROUPS = MAX_STREAMS / 3;
  localparam logic [4:0] LAST_PHASE = 5'd29;

  logic [MAX_STREAMS-1:0] marker;
  logic [1:0]             group_count [GROUPS];
  logic [2:0]             lower_count;
  logic [2:0]             upper_count;
  logic [3:0]             marker_count;
  logic                   pin_majority;
  logic                   majority;
  logic [4:0]             phase;
  logic                   phase_zero;
  logic [4:0]             candidate_phase;
  logic [1:0]             candidate_count;
  logic                   at_candidate;
  logic                   move;
  logic                   next_locked;
  logic                   next_phase_zero;

  // marker majority
  // Counted from the pins and registered beside the input stages, so that the
  // count and the start that follows it each get a cycle of their own.
  assign marker = MAX_STREAMS'(pin_valid & pin_bx0);

  // count in groups of three and add as a balanced tree to keep the start path shallow
  for (genvar group = 0; group < GROUPS; group++) begin : count
    assign group_count[group] = 2'(marker[3*group]) + 2'(marker[3*group+1]) + 2'(marker[3*group+2]);
  end

  assign lower_count = 3'(group_count[0]) + 3'(group_count[1]);
  assign upper_count = 3'(group_count[2]) + 3'(group_count[3]);
  assign marker_count = 4'(lower_count) + 4'(upper_count);
  assign pin_majority = marker_count > 4'(NUM_TILES / 2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      majority <= 1'b0;
    end else begin
      majority <= pin_majority;
    end
  end

  // phase counter
  assign phase_zero = phase == 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      phase <= 5'd0;
    end else if (!locked) begin
      if (majority) begin
        locked <= 1'b1;
        phase <= 5'd1;
      end
    end else if (move) begin
      phase <= 5'd1;
    end else if (phase == LAST_PHASE) begin
      phase <= 5'd0;
    end else begin
      phase <= phase + 5'd1;
    end
  end

  // candidate phase
  assign at_candidate = candidate_count != 2'd0 && phase == candidate_phase;
  assign move = majority && at_candidate && candidate_count == 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n || !locked || move) begin
      candidate_count <= 2'd0;
    end else if (majority && at_candidate) begin
      candidate_count <= candidate_count + 2'd1;
    end else if (majority && !phase_zero) begin
      candidate_count <= 2'd1;
    end else if (at_candidate) begin
      candidate_count <= 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (majority && !phase_zero && !at_candidate) begin
      candidate_phase <= phase;
    end
  end

  // lock lost
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_lost_toggle <= 1'b0;
    end else if (locked && phase_zero && !majority) begin
      lock_lost_toggle <= !lock_lost_toggle;
    end
  end

  // start
  // Registered from the next state, so the start net leaves a register and
  // crosses the die to the stream stages with no logic. A move never starts
  // a region itself, because the last start at the old phase 0 is always
  // fewer than 30 cycles old.
  assign next_locked = locked || majority;
  assign next_phase_zero = locked && !move && phase == LAST_PHASE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= run_next && (next_locked ? next_phase_zero : pin_majority);
    end
  end

endmodule
