include = "signoff/ecf_top.limits.toml"
design = "design.json"
patience = 3

# the top's build folder, which a trial layout may replace with -D top=FOLDER
[vars]
top = "build/ecf_top"

[files]
synth = "$top/1_synth.v"
def = "$top/6_final.def"
gds = "$top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ecf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ecf_top_shift.sdc"]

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
from = ["u_ahb_regs.threshold", "u_ahb_regs.factor", "u_ahb_regs.tile_mask"]
reason = "threshold, factor and tile mask change only by a write while RUN is 0 or at hresetn, which clears RUN with them; the core loads them only at the edge after a rise of the synchronized RUN, at most four core periods after RUN's fabric edge and so before the next one, and a core reset loads nothing"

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
