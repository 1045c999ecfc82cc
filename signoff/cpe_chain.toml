# cpe_chain partition: files and settings that follow the implementation
include = "signoff/cpe_chain.limits.toml"
design = "designs/cpe_chain.json"

[files]
synth = "build/cpe_chain/results/asap7/cpe_chain/base/1_2_yosys.v"
odb = "build/cpe_chain/results/asap7/cpe_chain/base/6_final.odb"
gds = "build/cpe_chain/results/asap7/cpe_chain/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpe_chain.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpe_chain.sdc"]

# Partition port budgets, as constraints/cpe_chain.sdc sets them: the outside
# share of the period at each pin group, the same in all four placements
# (specification, Partition ports). The first entry of each mode holds for
# every port, and each group then narrows it to its own figures.

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.250, 0.250]
output_ns = [0.019, 0.037]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rx*"
modes = ["func"]
input_ns = [-0.002, 0.723]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.033, 0.356]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ph_*"
modes = ["func"]
input_ns = [0.049, 0.328]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "wl_*"
modes = ["func"]
input_ns = [0.029, 0.265]
output_ns = [0.017, 0.055]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cr_*"
modes = ["func"]
input_ns = [0.035, 0.250]
output_ns = [0.001, 0.096]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.250, 0.677]
output_ns = [0.002, 0.705]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.171, 0.512]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "corr_*"
modes = ["func"]
output_ns = [-0.006, 0.037]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "part_*"
modes = ["func"]
output_ns = [-0.002, 0.040]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "st_*"
modes = ["func"]
output_ns = [0.019, 0.065]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.250, 0.250]
output_ns = [0.019, 0.037]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rx*"
modes = ["shift"]
input_ns = [-0.002, 3.073]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.033, 0.356]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ph_*"
modes = ["shift"]
input_ns = [0.049, 0.328]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "wl_*"
modes = ["shift"]
input_ns = [0.029, 0.265]
output_ns = [0.017, 0.055]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cr_*"
modes = ["shift"]
input_ns = [0.035, 0.250]
output_ns = [0.001, 0.096]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.250, 5.177]
output_ns = [0.002, 3.205]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.171, 0.512]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "corr_*"
modes = ["shift"]
output_ns = [-0.006, 0.037]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "part_*"
modes = ["shift"]
output_ns = [-0.002, 0.040]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "st_*"
modes = ["shift"]
output_ns = [0.019, 0.065]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# RAMs: the kit ships no model of fakeram7_128x64, and its model of the
# others ORs writes, so every RAM is simulated by our own model.
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after floorplan and are stitched after global placement"
