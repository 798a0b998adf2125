module ecf_region_store (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   write_enable,
  input  logic                   write_bank,
  input  logic [4:0]             write_index,
  input  logic [99:0]            write_data,
  output logic [1:0][299:0][9:0] et
);

  // a slot takes the input register's word on the edge that replaces it, so its gated clock
  // must not lag that edge by more than the register's clock-to-output time
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar slot = 0; slot < 30; slot++) begin : g_slot
      logic        slot_write;
      logic        slot_clock;
      logic [99:0] slot_data;

      assign slot_write = write_enable & (write_bank == 1'(bank)) & (write_index == 5'(slot));

      ecf_clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_write),
        .test_enable (scan_en),
        .gated_clk   (slot_clock)
      );

      always_ff @(posedge slot_clock)
        slot_data <= write_data;

      assign et[bank][10*slot +: 10] = slot_data;
    end
  end

endmodule
