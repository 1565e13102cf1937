include = "signoff/nbic_tile.limits.toml"
design = "designs/nbic_tile.json"

# The final layout is the repaired one. The repair reads the parasitics
# that sign-off extracts from the routed layout, named by -D layout=STAGE.
[vars]
layout = "10_eco"

[files]
synth = "build/nbic_tile/synth.v"
def = "build/nbic_tile/$layout.def"
gds = "build/nbic_tile/$layout.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/nbic_tile.sdc"]
vars = { NBIC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/nbic_tile.sdc"]
vars = { NBIC_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["flow/sdc/nbic_tile.sdc"]
vars = { NBIC_MODE = "capture" }

# Tile port budgets, derived in the plan under "Tile port budgets".
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "coef_*"
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no logic of its own for test mode; the port is kept so that every tile pin matches the spine's wiring"

[[extra_bench]]
top = "nbic_tile_tb"
files = ["model/nbic_model_pkg.sv", "tb/axil_if.sv", "tb/nbic_tb_pkg.sv", "tests/nbic_tile_tb.sv"]
plusargs = ["+test=latency", "+test=random +seed=1", "+test=random +seed=2"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after global placement"
