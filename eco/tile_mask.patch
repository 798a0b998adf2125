diff -ruN a/rtl/ecf_ahb_regs.sv b/rtl/ecf_ahb_regs.sv
--- a/rtl/ecf_ahb_regs.sv
+++ b/rtl/ecf_ahb_regs.sv
@@ -21,15 +21,17 @@
   input  logic [NUM_TILES-1:0] tile_error_event,
   output logic                 run,
   output logic [9:0]           threshold,
-  output logic [2:0]           factor
+  output logic [2:0]           factor,
+  output logic [NUM_TILES-1:0] tile_mask
 );
 
-  localparam int REGISTERS = 5;
+  localparam int REGISTERS = 6;
   localparam int CTRL = 0;
   localparam int CONFIG = 1;
   localparam int STATUS = 2;
   localparam int TILE_ERROR = 3;
   localparam int INFO = 4;
+  localparam int TILE_MASK = 5;
 
   logic                 accept;
   logic [REGISTERS-1:0] address_select;
@@ -50,9 +52,9 @@
     assign address_select[index] = accept && ahb_haddr[11:2] == 10'(index);
   end
 
-  // judge CONFIG writes by the RUN value that the data phase in progress leaves
+  // judge CONFIG and TILE_MASK writes by the RUN value that the data phase in progress leaves
   assign run_next = write_select[CTRL] ? ahb_hwdata[0] : run;
-  assign error_start = address_select[CONFIG] && ahb_hwrite && run_next;
+  assign error_start = (address_select[CONFIG] || address_select[TILE_MASK]) && ahb_hwrite && run_next;
 
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
@@ -103,6 +105,14 @@
     end
   end
 
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      tile_mask <= '0;
+    end else if (write_select[TILE_MASK]) begin
+      tile_mask <= ahb_hwdata[NUM_TILES-1:0];
+    end
+  end
+
   // status events, set wins over clear
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
@@ -116,7 +126,7 @@
     if (!hresetn) begin
       tile_error <= '0;
     end else begin
-      tile_error <= tile_error_event | (tile_error & ~({NUM_TILES{write_select[TILE_ERROR]}} & ahb_hwdata[NUM_TILES-1:0]));
+      tile_error <= (tile_error_event & ~tile_mask) | (tile_error & ~({NUM_TILES{write_select[TILE_ERROR]}} & ahb_hwdata[NUM_TILES-1:0]));
     end
   end
 
@@ -125,6 +135,7 @@
                     | ({32{read_select[CONFIG]}} & {13'd0, factor, 6'd0, threshold})
                     | ({32{read_select[STATUS]}} & {29'd0, lock_lost, core_idle, locked})
                     | ({32{read_select[TILE_ERROR]}} & 32'(tile_error))
-                    | ({32{read_select[INFO]}} & 32'(NUM_TILES));
+                    | ({32{read_select[INFO]}} & 32'(NUM_TILES))
+                    | ({32{read_select[TILE_MASK]}} & 32'(tile_mask));
 
 endmodule
diff -ruN a/rtl/ecf_config.sv b/rtl/ecf_config.sv
--- a/rtl/ecf_config.sv
+++ b/rtl/ecf_config.sv
@@ -1,14 +1,18 @@
-module ecf_config (
-  input  logic       clk,
-  input  logic       rst_n,
-  input  logic       run_register,
-  input  logic [9:0] threshold_register,
-  input  logic [2:0] factor_register,
-  input  logic       start,
-  output logic       run_next,
-  output logic [9:0] threshold,
-  output logic [2:0] factor,
-  output logic       core_idle
+module ecf_config #(
+  parameter int NUM_TILES = 12
+) (
+  input  logic                 clk,
+  input  logic                 rst_n,
+  input  logic                 run_register,
+  input  logic [9:0]           threshold_register,
+  input  logic [2:0]           factor_register,
+  input  logic [NUM_TILES-1:0] mask_register,
+  input  logic                 start,
+  output logic                 run_next,
+  output logic [9:0]           threshold,
+  output logic [2:0]           factor,
+  output logic [NUM_TILES-1:0] tile_mask,
+  output logic                 core_idle
 );
 
   localparam logic [6:0] IDLE_CYCLES = 7'd80;
@@ -43,6 +47,7 @@
     if (capture) begin
       threshold <= threshold_register;
       factor <= factor_register;
+      tile_mask <= mask_register;
     end
   end
 
diff -ruN a/rtl/ecf_merge.sv b/rtl/ecf_merge.sv
--- a/rtl/ecf_merge.sv
+++ b/rtl/ecf_merge.sv
@@ -5,6 +5,7 @@
   input  logic                    rst_n,
   input  logic [32*NUM_TILES-1:0] tile_word,
   input  logic                    first_valid,
+  input  logic [NUM_TILES-1:0]     tile_mask,
   output logic [63:0]             clu_data,
   output logic [1:0]              clu_valid,
   output logic                    clu_bx0
@@ -13,8 +14,10 @@
   localparam int PHASES = 6;
   localparam int SLOTS = 2 * PHASES;
   localparam logic [SLOTS-1:0] PRESENT = SLOTS'((1 << NUM_TILES) - 1);
+  localparam logic [31:0] MASKED_FIELDS = 32'h8080_0000;
 
   logic [32*SLOTS-1:0] slot_word;
+  logic [SLOTS-1:0]    slot_mask;
   logic [PHASES-1:1]   phase_active;
   logic [PHASES-1:0]   phase_select;
   logic [31:0]         lane_word [2];
@@ -31,19 +34,28 @@
 
   assign phase_select = {phase_active, first_valid};
   assign slot_word = (32*SLOTS)'(tile_word);
+  assign slot_mask = SLOTS'(tile_mask);
 
   // lane select
   for (genvar lane = 0; lane < 2; lane++) begin : select
     logic [31:0]       phase_word [PHASES];
     logic [PHASES-1:0] phase_present;
+    logic [PHASES-1:0] phase_masked;
+    logic [31:0]       selected_word;
+    logic              masked;
 
     for (genvar phase = 0; phase < PHASES; phase++) begin : slot
       assign phase_word[phase] = {32{phase_select[phase]}} & slot_word[32*(2*phase+lane) +: 32];
       assign phase_present[phase] = PRESENT[2*phase+lane];
+      assign phase_masked[phase] = slot_mask[2*phase+lane];
     end
 
-    assign lane_word[lane] = phase_word[0] | phase_word[1] | phase_word[2] | phase_word[3] | phase_word[4] | phase_word[5];
+    assign selected_word = phase_word[0] | phase_word[1] | phase_word[2] | phase_word[3] | phase_word[4] | phase_word[5];
     assign lane_valid[lane] = |(phase_select & phase_present);
+
+    // a masked tile keeps its slot, with cluster valid and region error cleared
+    assign masked = |(phase_select & phase_masked);
+    assign lane_word[lane] = selected_word & ~({32{masked}} & MASKED_FIELDS);
   end
 
   // output register
diff -ruN a/rtl/ecf_top.sv b/rtl/ecf_top.sv
--- a/rtl/ecf_top.sv
+++ b/rtl/ecf_top.sv
@@ -50,6 +50,8 @@
   logic                     run_register;
   logic [9:0]               threshold_register;
   logic [2:0]               factor_register;
+  logic [NUM_TILES-1:0]     mask_register;
+  logic [NUM_TILES-1:0]     tile_mask;
   logic [NUM_TILES-1:0]     tile_error_event;
   logic                     lock_lost_event;
   logic                     locked_status;
@@ -164,16 +166,20 @@
     .lock_lost_toggle (lock_lost_toggle)
   );
 
-  ecf_config u_config (
+  ecf_config #(
+    .NUM_TILES (NUM_TILES)
+  ) u_config (
     .clk                (clk),
     .rst_n              (core_rst_n),
     .run_register       (run_register),
     .threshold_register (threshold_register),
     .factor_register    (factor_register),
+    .mask_register      (mask_register),
     .start              (start),
     .run_next           (run_next),
     .threshold          (threshold),
     .factor             (factor),
+    .tile_mask          (tile_mask),
     .core_idle          (core_idle)
   );
 
@@ -185,6 +191,7 @@
     .rst_n       (core_rst_n),
     .tile_word   (word),
     .first_valid (word_valid[0]),
+    .tile_mask   (tile_mask),
     .clu_data    (clu_data),
     .clu_valid   (clu_valid),
     .clu_bx0     (clu_bx0)
@@ -229,7 +236,8 @@
     .tile_error_event (tile_error_event),
     .run              (run_register),
     .threshold        (threshold_register),
-    .factor           (factor_register)
+    .factor           (factor_register),
+    .tile_mask        (mask_register)
   );
 
   // top chains are stitched in the layout
