include = "signoff/ecf_top.limits.toml"
design = "designs/ecf_top_eco.json"
patience = 3

# Release 1.2 is an ECO on the routed top of release 1.1. The ECO stage copies
# release 1.1's routed database to 0_start, connects its spare cells, and
# writes its own netlist, DEF, GDS and SDC beside it.
[vars]
eco = "build/ecf_top_eco"

[files]
synth = "$eco/1_synth.v"
def = "$eco/6_final.def"
gds = "$eco/6_final.gds"

# The spare cells of release 1.1 carry the logic, and no cell of release 1.1
# is moved, resized or removed. The spares are x1 gates and the west groups
# run out, so 35 buffers are added in the strips on the ECO's own nets, where
# fillers are taken out for them. Signals route on M2 to M7, so the grid
# above them stays as it is.
[frozen]
start = "$eco/0_start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["V7", "M8", "V8", "M9"]

[[goal]]
figure = "cells_added"
max = 35

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "eco_nets_rerouted"
value = "nets_rerouted"

# The layout's SDC is the patched one with the core copy's spare flops in
# place of u_config.tile_mask.
[[mode]]
name = "func"
sdc = ["$eco/ecf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["$eco/ecf_top_shift.sdc"]

# the tile of release 1.1, unchanged
[[macro]]
name = "ecf_tile"
lef = "build/ecf_tile/ecf_tile.lef"
gds = "build/ecf_tile/6_final.gds"
lib = { slow = "build/ecf_tile/ecf_tile_slow.lib", typical = "build/ecf_tile/ecf_tile_typical.lib", fast = "build/ecf_tile/ecf_tile_fast.lib" }
report = "build/signoff/ecf_tile/report.json"

# test ports and the core reset, at the budgets of the crystal and cluster pins
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# shift keeps the functional budgets at 10 ns
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, sampled by the reset synchronizers of both clock domains"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["tile[*].u_tile.scan_in"]
modes = ["func"]
reason = "the tiles' chain inputs carry no data in functional mode, where scan_en holds every scan flop on its functional input; they are timed in shift mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.run"]
reason = "RUN enters the core through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.threshold", "u_ahb_regs.factor", "spare_west_hclk_1_sdfh_1", "spare_west_hclk_1_sdfh_2",
    "spare_west_hclk_1_sdfh_3", "spare_west_hclk_2_sdfh_0", "spare_west_hclk_2_sdfh_1", "spare_west_hclk_2_sdfh_2",
    "spare_west_hclk_2_sdfh_3", "spare_west_hclk_0_sdfh_0", "spare_west_hclk_0_sdfh_1", "spare_west_hclk_0_sdfh_2",
    "spare_west_hclk_0_sdfh_3", "spare_west_hclk_3_sdfh_0"]
reason = "threshold, factor and tile mask (TILE_MASK bits 0 to 11 in the spare flops that the ECO stage's register map lists) are written only while RUN is 0 and are loaded in the cycle after the synchronized RUN rises"

[[crossing]]
scheme = "synchroniser"
from = ["tile*u_word_pipe1.error", "u_crossing.lock_lost_toggle", "u_crossing.locked", "u_config.core_idle"]
reason = "error and lock-lost toggles and the locked and idle levels enter the fabric domain each through its own two-flop synchronizer"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[12]", "ahb_hrdata[13]", "ahb_hrdata[14]", "ahb_hrdata[15]", "ahb_hrdata[19]", "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[22]", "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]", "ahb_hrdata[31]"]
reason = "bits that no register of the map holds read as 0"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize[0]", "ahb_hsize[1]", "ahb_hsize[2]", "ahb_htrans[0]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "registers are whole words, so address bits 1:0 and the size are not decoded; htrans[1] alone tells a transfer from IDLE and BUSY; write data bits that no register holds are dropped"
