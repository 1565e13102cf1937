include = "signoff/nbic_top.limits.toml"
design = "designs/nbic_top.json"

[files]
synth = "build/nbic_top/synth.v"
def = "build/nbic_top/6_final.def"
gds = "build/nbic_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/nbic_top.sdc"]
vars = { NBIC_MODE = "func" }

[[mode]]
name = "bypass"
sdc = ["flow/sdc/nbic_top.sdc"]
vars = { NBIC_MODE = "bypass" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/nbic_top.sdc"]
vars = { NBIC_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["flow/sdc/nbic_top.sdc"]
vars = { NBIC_MODE = "capture" }

# Ports that the specification's limits leave open (clocks, resets, power and
# test pins, and every port in shift) take the budget of the pair streams.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "irq"
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "nbic_tile"
lef = "build/nbic_tile/nbic_tile.lef"
gds = "build/nbic_tile/6_final.gds"
lib = { slow = "build/nbic_tile/nbic_tile_SS.lib", typical = "build/nbic_tile/nbic_tile_TT.lib", fast = "build/nbic_tile/nbic_tile_FF.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "reg_rst_n", "tile_rail_good"]
reason = "outside pins, each sampled by a two-flop synchronizer in its own domain; test mode takes the tile reset from the synchronized rst_n, so no mode bypasses them"

[[inserted]]
hold = { scan_en_aon = 0, scan_en_tile = 0, test_mode = 0 }
ports = ["scan_aon_in*", "scan_aon_out*", "scan_tile_in*", "scan_tile_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after global placement"
