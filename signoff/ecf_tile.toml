include = "signoff/ecf_tile.limits.toml"
design = "designs/ecf_tile.json"

[files]
synth = "build/ecf_tile/1_synth.v"
def = "build/ecf_tile/6_final.def"
gds = "build/ecf_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ecf_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ecf_tile_shift.sdc"]

# tile side of the 60/40 split between top and tile
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.499]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.499]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.499]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.499]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.499]
output_ns = [0.0, 0.499]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# shift keeps the same 60/40 split at 10 ns
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
