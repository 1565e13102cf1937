kind = "block"
kit = "asap7"
cells = 40000                     # ceiling: twice the planned 20,000 cells of the top's own logic
related_clocks = [["clk", "reg_clk"]]

[limits]
ir_drop_pct = 2.1                 # share of 3% at 1.25x peak workload (2.4% at 1x); the tile takes 0.3

[power]
corner = "SS"                    # the specification's requirements hold at SS 0.63 V 100 C

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func", "bypass", "capture"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "bypass", "capture"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.port]]
name = "pair*"
modes = ["func", "bypass", "capture"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_axil_*"
modes = ["func", "bypass", "capture"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_pair_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_sample_latency_cycles"
max = 18

[[goal]]
figure = "die_area_um2"
max = 81462                       # outline at RTL freeze: 388.8 x 209.52 um, four tiles a row, 80-row spine, channels of 10.37 and 10.26 um
