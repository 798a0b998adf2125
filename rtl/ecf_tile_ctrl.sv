module ecf_tile_ctrl (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic            valid,
  input  logic            bx0,
  input  logic [9:0]      threshold,
  input  logic [2:0]      factor,
  output logic            write_enable,
  output logic            write_bank,
  output logic [4:0]      write_index,
  output logic            last_word,
  output logic            pick,
  output logic            step_hold,
  output logic [2:0]      pass_count,
  output logic            process_bank,
  output logic [1:0][4:0] slice_select,
  output logic            slice_from_input,
  output logic [9:0]      threshold_processing,
  output logic [2:0]      factor_processing,
  output logic            error_processing,
  output logic            error_toggle
);

  logic       region_start;
  logic       arriving;
  logic [4:0] word_count;
  logic       arrival_bank;
  logic       word_error;
  logic       error_accumulated;
  logic       region_error;
  logic       last_word_next;
  logic [9:0] threshold_arrival;
  logic [2:0] factor_arrival;
  logic       processing;
  logic [5:0] step;
  logic [5:0] step_next;
  logic       process_bank_next;
  logic [4:0] pair_next;
  logic       slice_bank_next;

  // word count
  assign region_start = rst_n & start;
  assign write_enable = rst_n & (start | arriving);
  assign write_index = start ? 5'd0 : word_count;
  assign write_bank = arrival_bank ^ region_start;
  assign last_word_next = write_enable & (write_index == 5'd28);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arriving <= 1'b0;
      arrival_bank <= 1'b0;
      last_word <= 1'b0;
    end else begin
      last_word <= last_word_next;
      if (region_start) begin
        arriving <= 1'b1;
        arrival_bank <= ~arrival_bank;
      end else if (arriving) begin
        arriving <= word_count != 5'd29;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (region_start)
      word_count <= 5'd1;
    else if (arriving)
      word_count <= word_count + 5'd1;
  end

  // region error
  assign word_error = ~valid | (bx0 ^ region_start);
  assign region_error = error_accumulated | word_error;

  always_ff @(posedge clk) begin
    if (region_start)
      error_accumulated <= word_error;
    else if (arriving)
      error_accumulated <= region_error;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      error_toggle <= 1'b0;
    else if (last_word & region_error)
      error_toggle <= ~error_toggle;
  end

  // configuration copies
  always_ff @(posedge clk) begin
    if (region_start) begin
      threshold_arrival <= threshold;
      factor_arrival <= factor;
    end
    if (last_word) begin
      threshold_processing <= threshold_arrival;
      factor_processing <= factor_arrival;
      error_processing <= region_error;
    end
  end

  // pass and step counters
  assign pick = processing & step[5];
  assign step_hold = ~(last_word | pick);
  assign step_next = last_word ? 6'b000001 : {step[4:0], step[5]};
  assign process_bank_next = last_word ? arrival_bank : process_bank;

  always_ff @(posedge clk) begin
    if (!rst_n)
      processing <= 1'b0;
    else if (last_word)
      processing <= 1'b1;
    else if (pick)
      processing <= pass_count != 3'd4;
  end

  // step, pass and bank are loaded when a region's passes are set up, so they need no reset
  always_ff @(posedge clk) begin
    step <= step_next;
    process_bank <= process_bank_next;
    if (last_word)
      pass_count <= 3'd0;
    else if (pick)
      pass_count <= pass_count + 3'd1;
  end

  // slice select, one cycle ahead of its load
  assign pair_next[0] = last_word_next | step_next[4] | step_next[5];
  assign pair_next[4:1] = last_word_next ? 4'b0000 : step_next[3:0];
  assign slice_bank_next = last_word_next ? write_bank : process_bank_next;

  always_ff @(posedge clk) begin
    slice_from_input <= last_word_next;
    slice_select[0] <= pair_next & {5{~slice_bank_next}};
    slice_select[1] <= pair_next & {5{slice_bank_next}};
  end

endmodule
