# cpe_chain: one receive-chain partition, hardened, four instances in cpe_top
kind = "block"
kit = "asap7"
cells = 56000

[limits]
ir_drop_pct = 1.0

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x64 = 3.0
fakeram_256x128 = 5.0
fakeram7_128x64 = 2.0

# Partition outline: the content of the frozen RTL at the specification's
# 54% utilization, with room down to about 52%
[[goal]]
figure = "die_area_um2"
max = 28900
