include = "signoff/nbic_top.limits.toml"
design = "designs/nbic_top.json"

# The final layout is the repaired one. The repair reads the parasitics
# that sign-off extracts from the routed layout, named by -D layout=STAGE.
[vars]
layout = "10_eco"

[files]
synth = "build/nbic_top/synth.v"
def = "build/nbic_top/$layout.def"
gds = "build/nbic_top/$layout.gds"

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
gds = "build/nbic_tile/10_eco.gds"
report = "build/signoff/nbic_tile/report.json"
lib = { slow = "build/nbic_tile/nbic_tile_SS.lib", typical = "build/nbic_tile/nbic_tile_TT.lib", fast = "build/nbic_tile/nbic_tile_FF.lib" }

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every access ends OKAY, unmapped addresses too (doc/interface.rst, Ports of nbic_top and Registers)"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "addresses are byte addresses of 32-bit registers and bits [1:0] are ignored (doc/interface.rst, Registers)"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]"]
reason = "no register has a writable field in bits [30:24]; the widest are SEQ_TIMING to bit 23 and SW_SEED with [17:0] and [31] (doc/interface.rst, Registers)"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "reg_rst_n", "tile_rail_good"]
reason = "outside pins, each sampled by a two-flop synchronizer in its own domain; test mode takes the tile reset from the synchronized rst_n, so no mode bypasses them"

[[inserted]]
hold = { scan_en_aon = 0, scan_en_tile = 0, test_mode = 0 }
ports = ["scan_aon_in*", "scan_aon_out*", "scan_tile_in*", "scan_tile_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after global placement"

# Bumps on the 50 um array over M9, a 20 um pad each, fed at points along
# the M9 lines of the bump's own net under the pad. flow/top/grid.tcl
# writes this list to build/nbic_top/reports/bump_sources.toml from the
# bump map in flow/top/settings.tcl.
[power]
sources.VDD_TILE = [
  ["M9", 10.260, 149.760], ["M9", 10.260, 159.760], ["M9", 11.340, 149.760], ["M9", 11.340, 159.760], ["M9", 12.420, 149.760], ["M9", 12.420, 159.760], ["M9", 13.500, 149.760], ["M9", 13.500, 159.760], ["M9", 14.580, 149.760], ["M9", 14.580, 159.760], ["M9", 15.660, 149.760], ["M9", 15.660, 159.760], ["M9", 16.740, 149.760], ["M9", 16.740, 159.760], ["M9", 17.820, 149.760], ["M9", 17.820, 159.760], ["M9", 18.900, 149.760], ["M9", 18.900, 159.760], ["M9", 19.980, 149.760], ["M9", 19.980, 159.760], ["M9", 21.060, 149.760], ["M9", 21.060, 159.760], ["M9", 22.140, 149.760], ["M9", 22.140, 159.760], ["M9", 23.220, 149.760], ["M9", 23.220, 159.760], ["M9", 24.300, 149.760], ["M9", 24.300, 159.760], ["M9", 25.380, 149.760], ["M9", 25.380, 159.760], ["M9", 26.460, 149.760], ["M9", 26.460, 159.760], ["M9", 27.540, 149.760], ["M9", 27.540, 159.760], ["M9", 28.620, 149.760], ["M9", 28.620, 159.760],
  ["M9", 109.620, 149.760], ["M9", 109.620, 159.760], ["M9", 110.700, 149.760], ["M9", 110.700, 159.760], ["M9", 111.780, 149.760], ["M9", 111.780, 159.760], ["M9", 112.860, 149.760], ["M9", 112.860, 159.760], ["M9", 113.940, 149.760], ["M9", 113.940, 159.760], ["M9", 115.020, 149.760], ["M9", 115.020, 159.760], ["M9", 116.100, 149.760], ["M9", 116.100, 159.760], ["M9", 117.180, 149.760], ["M9", 117.180, 159.760], ["M9", 118.260, 149.760], ["M9", 118.260, 159.760], ["M9", 119.340, 149.760], ["M9", 119.340, 159.760], ["M9", 120.420, 149.760], ["M9", 120.420, 159.760], ["M9", 121.500, 149.760], ["M9", 121.500, 159.760], ["M9", 122.580, 149.760], ["M9", 122.580, 159.760], ["M9", 123.660, 149.760], ["M9", 123.660, 159.760], ["M9", 124.740, 149.760], ["M9", 124.740, 159.760], ["M9", 125.820, 149.760], ["M9", 125.820, 159.760], ["M9", 126.900, 149.760], ["M9", 126.900, 159.760], ["M9", 127.980, 149.760], ["M9", 127.980, 159.760], ["M9", 129.060, 149.760], ["M9", 129.060, 159.760],
  ["M9", 210.060, 149.760], ["M9", 210.060, 159.760], ["M9", 211.140, 149.760], ["M9", 211.140, 159.760], ["M9", 212.220, 149.760], ["M9", 212.220, 159.760], ["M9", 213.300, 149.760], ["M9", 213.300, 159.760], ["M9", 214.380, 149.760], ["M9", 214.380, 159.760], ["M9", 215.460, 149.760], ["M9", 215.460, 159.760], ["M9", 216.540, 149.760], ["M9", 216.540, 159.760], ["M9", 217.620, 149.760], ["M9", 217.620, 159.760], ["M9", 218.700, 149.760], ["M9", 218.700, 159.760], ["M9", 219.780, 149.760], ["M9", 219.780, 159.760], ["M9", 220.860, 149.760], ["M9", 220.860, 159.760], ["M9", 221.940, 149.760], ["M9", 221.940, 159.760], ["M9", 223.020, 149.760], ["M9", 223.020, 159.760], ["M9", 224.100, 149.760], ["M9", 224.100, 159.760], ["M9", 225.180, 149.760], ["M9", 225.180, 159.760], ["M9", 226.260, 149.760], ["M9", 226.260, 159.760], ["M9", 227.340, 149.760], ["M9", 227.340, 159.760], ["M9", 228.420, 149.760], ["M9", 228.420, 159.760],
  ["M9", 309.420, 149.760], ["M9", 309.420, 159.760], ["M9", 310.500, 149.760], ["M9", 310.500, 159.760], ["M9", 311.580, 149.760], ["M9", 311.580, 159.760], ["M9", 312.660, 149.760], ["M9", 312.660, 159.760], ["M9", 313.740, 149.760], ["M9", 313.740, 159.760], ["M9", 314.820, 149.760], ["M9", 314.820, 159.760], ["M9", 315.900, 149.760], ["M9", 315.900, 159.760], ["M9", 316.980, 149.760], ["M9", 316.980, 159.760], ["M9", 318.060, 149.760], ["M9", 318.060, 159.760], ["M9", 319.140, 149.760], ["M9", 319.140, 159.760], ["M9", 320.220, 149.760], ["M9", 320.220, 159.760], ["M9", 321.300, 149.760], ["M9", 321.300, 159.760], ["M9", 322.380, 149.760], ["M9", 322.380, 159.760], ["M9", 323.460, 149.760], ["M9", 323.460, 159.760], ["M9", 324.540, 149.760], ["M9", 324.540, 159.760], ["M9", 325.620, 149.760], ["M9", 325.620, 159.760], ["M9", 326.700, 149.760], ["M9", 326.700, 159.760], ["M9", 327.780, 149.760], ["M9", 327.780, 159.760], ["M9", 328.860, 149.760], ["M9", 328.860, 159.760],
  ["M9", 59.940, 49.760], ["M9", 59.940, 59.760], ["M9", 61.020, 49.760], ["M9", 61.020, 59.760], ["M9", 62.100, 49.760], ["M9", 62.100, 59.760], ["M9", 63.180, 49.760], ["M9", 63.180, 59.760], ["M9", 64.260, 49.760], ["M9", 64.260, 59.760], ["M9", 65.340, 49.760], ["M9", 65.340, 59.760], ["M9", 66.420, 49.760], ["M9", 66.420, 59.760], ["M9", 67.500, 49.760], ["M9", 67.500, 59.760], ["M9", 68.580, 49.760], ["M9", 68.580, 59.760], ["M9", 69.660, 49.760], ["M9", 69.660, 59.760], ["M9", 70.740, 49.760], ["M9", 70.740, 59.760], ["M9", 71.820, 49.760], ["M9", 71.820, 59.760], ["M9", 72.900, 49.760], ["M9", 72.900, 59.760], ["M9", 73.980, 49.760], ["M9", 73.980, 59.760], ["M9", 75.060, 49.760], ["M9", 75.060, 59.760], ["M9", 76.140, 49.760], ["M9", 76.140, 59.760], ["M9", 77.220, 49.760], ["M9", 77.220, 59.760], ["M9", 78.300, 49.760], ["M9", 78.300, 59.760], ["M9", 79.380, 49.760], ["M9", 79.380, 59.760],
  ["M9", 160.380, 49.760], ["M9", 160.380, 59.760], ["M9", 161.460, 49.760], ["M9", 161.460, 59.760], ["M9", 162.540, 49.760], ["M9", 162.540, 59.760], ["M9", 163.620, 49.760], ["M9", 163.620, 59.760], ["M9", 164.700, 49.760], ["M9", 164.700, 59.760], ["M9", 165.780, 49.760], ["M9", 165.780, 59.760], ["M9", 166.860, 49.760], ["M9", 166.860, 59.760], ["M9", 167.940, 49.760], ["M9", 167.940, 59.760], ["M9", 169.020, 49.760], ["M9", 169.020, 59.760], ["M9", 170.100, 49.760], ["M9", 170.100, 59.760], ["M9", 171.180, 49.760], ["M9", 171.180, 59.760], ["M9", 172.260, 49.760], ["M9", 172.260, 59.760], ["M9", 173.340, 49.760], ["M9", 173.340, 59.760], ["M9", 174.420, 49.760], ["M9", 174.420, 59.760], ["M9", 175.500, 49.760], ["M9", 175.500, 59.760], ["M9", 176.580, 49.760], ["M9", 176.580, 59.760], ["M9", 177.660, 49.760], ["M9", 177.660, 59.760], ["M9", 178.740, 49.760], ["M9", 178.740, 59.760],
  ["M9", 259.740, 49.760], ["M9", 259.740, 59.760], ["M9", 260.820, 49.760], ["M9", 260.820, 59.760], ["M9", 261.900, 49.760], ["M9", 261.900, 59.760], ["M9", 262.980, 49.760], ["M9", 262.980, 59.760], ["M9", 264.060, 49.760], ["M9", 264.060, 59.760], ["M9", 265.140, 49.760], ["M9", 265.140, 59.760], ["M9", 266.220, 49.760], ["M9", 266.220, 59.760], ["M9", 267.300, 49.760], ["M9", 267.300, 59.760], ["M9", 268.380, 49.760], ["M9", 268.380, 59.760], ["M9", 269.460, 49.760], ["M9", 269.460, 59.760], ["M9", 270.540, 49.760], ["M9", 270.540, 59.760], ["M9", 271.620, 49.760], ["M9", 271.620, 59.760], ["M9", 272.700, 49.760], ["M9", 272.700, 59.760], ["M9", 273.780, 49.760], ["M9", 273.780, 59.760], ["M9", 274.860, 49.760], ["M9", 274.860, 59.760], ["M9", 275.940, 49.760], ["M9", 275.940, 59.760], ["M9", 277.020, 49.760], ["M9", 277.020, 59.760], ["M9", 278.100, 49.760], ["M9", 278.100, 59.760], ["M9", 279.180, 49.760], ["M9", 279.180, 59.760],
  ["M9", 360.180, 49.760], ["M9", 360.180, 59.760], ["M9", 361.260, 49.760], ["M9", 361.260, 59.760], ["M9", 362.340, 49.760], ["M9", 362.340, 59.760], ["M9", 363.420, 49.760], ["M9", 363.420, 59.760], ["M9", 364.500, 49.760], ["M9", 364.500, 59.760], ["M9", 365.580, 49.760], ["M9", 365.580, 59.760], ["M9", 366.660, 49.760], ["M9", 366.660, 59.760], ["M9", 367.740, 49.760], ["M9", 367.740, 59.760], ["M9", 368.820, 49.760], ["M9", 368.820, 59.760], ["M9", 369.900, 49.760], ["M9", 369.900, 59.760], ["M9", 370.980, 49.760], ["M9", 370.980, 59.760], ["M9", 372.060, 49.760], ["M9", 372.060, 59.760], ["M9", 373.140, 49.760], ["M9", 373.140, 59.760], ["M9", 374.220, 49.760], ["M9", 374.220, 59.760], ["M9", 375.300, 49.760], ["M9", 375.300, 59.760], ["M9", 376.380, 49.760], ["M9", 376.380, 59.760], ["M9", 377.460, 49.760], ["M9", 377.460, 59.760], ["M9", 378.540, 49.760], ["M9", 378.540, 59.760],
]
sources.VSS = [
  ["M9", 60.480, 149.760], ["M9", 60.480, 159.760], ["M9", 61.560, 149.760], ["M9", 61.560, 159.760], ["M9", 62.640, 149.760], ["M9", 62.640, 159.760], ["M9", 63.720, 149.760], ["M9", 63.720, 159.760], ["M9", 64.800, 149.760], ["M9", 64.800, 159.760], ["M9", 65.880, 149.760], ["M9", 65.880, 159.760], ["M9", 66.960, 149.760], ["M9", 66.960, 159.760], ["M9", 68.040, 149.760], ["M9", 68.040, 159.760], ["M9", 69.120, 149.760], ["M9", 69.120, 159.760], ["M9", 70.200, 149.760], ["M9", 70.200, 159.760], ["M9", 71.280, 149.760], ["M9", 71.280, 159.760], ["M9", 72.360, 149.760], ["M9", 72.360, 159.760], ["M9", 73.440, 149.760], ["M9", 73.440, 159.760], ["M9", 74.520, 149.760], ["M9", 74.520, 159.760], ["M9", 75.600, 149.760], ["M9", 75.600, 159.760], ["M9", 76.680, 149.760], ["M9", 76.680, 159.760], ["M9", 77.760, 149.760], ["M9", 77.760, 159.760], ["M9", 78.840, 149.760], ["M9", 78.840, 159.760],
  ["M9", 159.840, 149.760], ["M9", 159.840, 159.760], ["M9", 160.920, 149.760], ["M9", 160.920, 159.760], ["M9", 162.000, 149.760], ["M9", 162.000, 159.760], ["M9", 163.080, 149.760], ["M9", 163.080, 159.760], ["M9", 164.160, 149.760], ["M9", 164.160, 159.760], ["M9", 165.240, 149.760], ["M9", 165.240, 159.760], ["M9", 166.320, 149.760], ["M9", 166.320, 159.760], ["M9", 167.400, 149.760], ["M9", 167.400, 159.760], ["M9", 168.480, 149.760], ["M9", 168.480, 159.760], ["M9", 169.560, 149.760], ["M9", 169.560, 159.760], ["M9", 170.640, 149.760], ["M9", 170.640, 159.760], ["M9", 171.720, 149.760], ["M9", 171.720, 159.760], ["M9", 172.800, 149.760], ["M9", 172.800, 159.760], ["M9", 173.880, 149.760], ["M9", 173.880, 159.760], ["M9", 174.960, 149.760], ["M9", 174.960, 159.760], ["M9", 176.040, 149.760], ["M9", 176.040, 159.760], ["M9", 177.120, 149.760], ["M9", 177.120, 159.760], ["M9", 178.200, 149.760], ["M9", 178.200, 159.760], ["M9", 179.280, 149.760], ["M9", 179.280, 159.760],
  ["M9", 260.280, 149.760], ["M9", 260.280, 159.760], ["M9", 261.360, 149.760], ["M9", 261.360, 159.760], ["M9", 262.440, 149.760], ["M9", 262.440, 159.760], ["M9", 263.520, 149.760], ["M9", 263.520, 159.760], ["M9", 264.600, 149.760], ["M9", 264.600, 159.760], ["M9", 265.680, 149.760], ["M9", 265.680, 159.760], ["M9", 266.760, 149.760], ["M9", 266.760, 159.760], ["M9", 267.840, 149.760], ["M9", 267.840, 159.760], ["M9", 268.920, 149.760], ["M9", 268.920, 159.760], ["M9", 270.000, 149.760], ["M9", 270.000, 159.760], ["M9", 271.080, 149.760], ["M9", 271.080, 159.760], ["M9", 272.160, 149.760], ["M9", 272.160, 159.760], ["M9", 273.240, 149.760], ["M9", 273.240, 159.760], ["M9", 274.320, 149.760], ["M9", 274.320, 159.760], ["M9", 275.400, 149.760], ["M9", 275.400, 159.760], ["M9", 276.480, 149.760], ["M9", 276.480, 159.760], ["M9", 277.560, 149.760], ["M9", 277.560, 159.760], ["M9", 278.640, 149.760], ["M9", 278.640, 159.760],
  ["M9", 359.640, 149.760], ["M9", 359.640, 159.760], ["M9", 360.720, 149.760], ["M9", 360.720, 159.760], ["M9", 361.800, 149.760], ["M9", 361.800, 159.760], ["M9", 362.880, 149.760], ["M9", 362.880, 159.760], ["M9", 363.960, 149.760], ["M9", 363.960, 159.760], ["M9", 365.040, 149.760], ["M9", 365.040, 159.760], ["M9", 366.120, 149.760], ["M9", 366.120, 159.760], ["M9", 367.200, 149.760], ["M9", 367.200, 159.760], ["M9", 368.280, 149.760], ["M9", 368.280, 159.760], ["M9", 369.360, 149.760], ["M9", 369.360, 159.760], ["M9", 370.440, 149.760], ["M9", 370.440, 159.760], ["M9", 371.520, 149.760], ["M9", 371.520, 159.760], ["M9", 372.600, 149.760], ["M9", 372.600, 159.760], ["M9", 373.680, 149.760], ["M9", 373.680, 159.760], ["M9", 374.760, 149.760], ["M9", 374.760, 159.760], ["M9", 375.840, 149.760], ["M9", 375.840, 159.760], ["M9", 376.920, 149.760], ["M9", 376.920, 159.760], ["M9", 378.000, 149.760], ["M9", 378.000, 159.760], ["M9", 379.080, 149.760], ["M9", 379.080, 159.760],
  ["M9", 9.720, 99.760], ["M9", 9.720, 109.760], ["M9", 10.800, 99.760], ["M9", 10.800, 109.760], ["M9", 11.880, 99.760], ["M9", 11.880, 109.760], ["M9", 12.960, 99.760], ["M9", 12.960, 109.760], ["M9", 14.040, 99.760], ["M9", 14.040, 109.760], ["M9", 15.120, 99.760], ["M9", 15.120, 109.760], ["M9", 16.200, 99.760], ["M9", 16.200, 109.760], ["M9", 17.280, 99.760], ["M9", 17.280, 109.760], ["M9", 18.360, 99.760], ["M9", 18.360, 109.760], ["M9", 19.440, 99.760], ["M9", 19.440, 109.760], ["M9", 20.520, 99.760], ["M9", 20.520, 109.760], ["M9", 21.600, 99.760], ["M9", 21.600, 109.760], ["M9", 22.680, 99.760], ["M9", 22.680, 109.760], ["M9", 23.760, 99.760], ["M9", 23.760, 109.760], ["M9", 24.840, 99.760], ["M9", 24.840, 109.760], ["M9", 25.920, 99.760], ["M9", 25.920, 109.760], ["M9", 27.000, 99.760], ["M9", 27.000, 109.760], ["M9", 28.080, 99.760], ["M9", 28.080, 109.760], ["M9", 29.160, 99.760], ["M9", 29.160, 109.760],
  ["M9", 110.160, 99.760], ["M9", 110.160, 109.760], ["M9", 111.240, 99.760], ["M9", 111.240, 109.760], ["M9", 112.320, 99.760], ["M9", 112.320, 109.760], ["M9", 113.400, 99.760], ["M9", 113.400, 109.760], ["M9", 114.480, 99.760], ["M9", 114.480, 109.760], ["M9", 115.560, 99.760], ["M9", 115.560, 109.760], ["M9", 116.640, 99.760], ["M9", 116.640, 109.760], ["M9", 117.720, 99.760], ["M9", 117.720, 109.760], ["M9", 118.800, 99.760], ["M9", 118.800, 109.760], ["M9", 119.880, 99.760], ["M9", 119.880, 109.760], ["M9", 120.960, 99.760], ["M9", 120.960, 109.760], ["M9", 122.040, 99.760], ["M9", 122.040, 109.760], ["M9", 123.120, 99.760], ["M9", 123.120, 109.760], ["M9", 124.200, 99.760], ["M9", 124.200, 109.760], ["M9", 125.280, 99.760], ["M9", 125.280, 109.760], ["M9", 126.360, 99.760], ["M9", 126.360, 109.760], ["M9", 127.440, 99.760], ["M9", 127.440, 109.760], ["M9", 128.520, 99.760], ["M9", 128.520, 109.760],
  ["M9", 260.280, 99.760], ["M9", 260.280, 109.760], ["M9", 261.360, 99.760], ["M9", 261.360, 109.760], ["M9", 262.440, 99.760], ["M9", 262.440, 109.760], ["M9", 263.520, 99.760], ["M9", 263.520, 109.760], ["M9", 264.600, 99.760], ["M9", 264.600, 109.760], ["M9", 265.680, 99.760], ["M9", 265.680, 109.760], ["M9", 266.760, 99.760], ["M9", 266.760, 109.760], ["M9", 267.840, 99.760], ["M9", 267.840, 109.760], ["M9", 268.920, 99.760], ["M9", 268.920, 109.760], ["M9", 270.000, 99.760], ["M9", 270.000, 109.760], ["M9", 271.080, 99.760], ["M9", 271.080, 109.760], ["M9", 272.160, 99.760], ["M9", 272.160, 109.760], ["M9", 273.240, 99.760], ["M9", 273.240, 109.760], ["M9", 274.320, 99.760], ["M9", 274.320, 109.760], ["M9", 275.400, 99.760], ["M9", 275.400, 109.760], ["M9", 276.480, 99.760], ["M9", 276.480, 109.760], ["M9", 277.560, 99.760], ["M9", 277.560, 109.760], ["M9", 278.640, 99.760], ["M9", 278.640, 109.760],
  ["M9", 359.640, 99.760], ["M9", 359.640, 109.760], ["M9", 360.720, 99.760], ["M9", 360.720, 109.760], ["M9", 361.800, 99.760], ["M9", 361.800, 109.760], ["M9", 362.880, 99.760], ["M9", 362.880, 109.760], ["M9", 363.960, 99.760], ["M9", 363.960, 109.760], ["M9", 365.040, 99.760], ["M9", 365.040, 109.760], ["M9", 366.120, 99.760], ["M9", 366.120, 109.760], ["M9", 367.200, 99.760], ["M9", 367.200, 109.760], ["M9", 368.280, 99.760], ["M9", 368.280, 109.760], ["M9", 369.360, 99.760], ["M9", 369.360, 109.760], ["M9", 370.440, 99.760], ["M9", 370.440, 109.760], ["M9", 371.520, 99.760], ["M9", 371.520, 109.760], ["M9", 372.600, 99.760], ["M9", 372.600, 109.760], ["M9", 373.680, 99.760], ["M9", 373.680, 109.760], ["M9", 374.760, 99.760], ["M9", 374.760, 109.760], ["M9", 375.840, 99.760], ["M9", 375.840, 109.760], ["M9", 376.920, 99.760], ["M9", 376.920, 109.760], ["M9", 378.000, 99.760], ["M9", 378.000, 109.760], ["M9", 379.080, 99.760], ["M9", 379.080, 109.760],
  ["M9", 9.720, 49.760], ["M9", 9.720, 59.760], ["M9", 10.800, 49.760], ["M9", 10.800, 59.760], ["M9", 11.880, 49.760], ["M9", 11.880, 59.760], ["M9", 12.960, 49.760], ["M9", 12.960, 59.760], ["M9", 14.040, 49.760], ["M9", 14.040, 59.760], ["M9", 15.120, 49.760], ["M9", 15.120, 59.760], ["M9", 16.200, 49.760], ["M9", 16.200, 59.760], ["M9", 17.280, 49.760], ["M9", 17.280, 59.760], ["M9", 18.360, 49.760], ["M9", 18.360, 59.760], ["M9", 19.440, 49.760], ["M9", 19.440, 59.760], ["M9", 20.520, 49.760], ["M9", 20.520, 59.760], ["M9", 21.600, 49.760], ["M9", 21.600, 59.760], ["M9", 22.680, 49.760], ["M9", 22.680, 59.760], ["M9", 23.760, 49.760], ["M9", 23.760, 59.760], ["M9", 24.840, 49.760], ["M9", 24.840, 59.760], ["M9", 25.920, 49.760], ["M9", 25.920, 59.760], ["M9", 27.000, 49.760], ["M9", 27.000, 59.760], ["M9", 28.080, 49.760], ["M9", 28.080, 59.760], ["M9", 29.160, 49.760], ["M9", 29.160, 59.760],
  ["M9", 110.160, 49.760], ["M9", 110.160, 59.760], ["M9", 111.240, 49.760], ["M9", 111.240, 59.760], ["M9", 112.320, 49.760], ["M9", 112.320, 59.760], ["M9", 113.400, 49.760], ["M9", 113.400, 59.760], ["M9", 114.480, 49.760], ["M9", 114.480, 59.760], ["M9", 115.560, 49.760], ["M9", 115.560, 59.760], ["M9", 116.640, 49.760], ["M9", 116.640, 59.760], ["M9", 117.720, 49.760], ["M9", 117.720, 59.760], ["M9", 118.800, 49.760], ["M9", 118.800, 59.760], ["M9", 119.880, 49.760], ["M9", 119.880, 59.760], ["M9", 120.960, 49.760], ["M9", 120.960, 59.760], ["M9", 122.040, 49.760], ["M9", 122.040, 59.760], ["M9", 123.120, 49.760], ["M9", 123.120, 59.760], ["M9", 124.200, 49.760], ["M9", 124.200, 59.760], ["M9", 125.280, 49.760], ["M9", 125.280, 59.760], ["M9", 126.360, 49.760], ["M9", 126.360, 59.760], ["M9", 127.440, 49.760], ["M9", 127.440, 59.760], ["M9", 128.520, 49.760], ["M9", 128.520, 59.760],
  ["M9", 209.520, 49.760], ["M9", 209.520, 59.760], ["M9", 210.600, 49.760], ["M9", 210.600, 59.760], ["M9", 211.680, 49.760], ["M9", 211.680, 59.760], ["M9", 212.760, 49.760], ["M9", 212.760, 59.760], ["M9", 213.840, 49.760], ["M9", 213.840, 59.760], ["M9", 214.920, 49.760], ["M9", 214.920, 59.760], ["M9", 216.000, 49.760], ["M9", 216.000, 59.760], ["M9", 217.080, 49.760], ["M9", 217.080, 59.760], ["M9", 218.160, 49.760], ["M9", 218.160, 59.760], ["M9", 219.240, 49.760], ["M9", 219.240, 59.760], ["M9", 220.320, 49.760], ["M9", 220.320, 59.760], ["M9", 221.400, 49.760], ["M9", 221.400, 59.760], ["M9", 222.480, 49.760], ["M9", 222.480, 59.760], ["M9", 223.560, 49.760], ["M9", 223.560, 59.760], ["M9", 224.640, 49.760], ["M9", 224.640, 59.760], ["M9", 225.720, 49.760], ["M9", 225.720, 59.760], ["M9", 226.800, 49.760], ["M9", 226.800, 59.760], ["M9", 227.880, 49.760], ["M9", 227.880, 59.760], ["M9", 228.960, 49.760], ["M9", 228.960, 59.760],
  ["M9", 309.960, 49.760], ["M9", 309.960, 59.760], ["M9", 311.040, 49.760], ["M9", 311.040, 59.760], ["M9", 312.120, 49.760], ["M9", 312.120, 59.760], ["M9", 313.200, 49.760], ["M9", 313.200, 59.760], ["M9", 314.280, 49.760], ["M9", 314.280, 59.760], ["M9", 315.360, 49.760], ["M9", 315.360, 59.760], ["M9", 316.440, 49.760], ["M9", 316.440, 59.760], ["M9", 317.520, 49.760], ["M9", 317.520, 59.760], ["M9", 318.600, 49.760], ["M9", 318.600, 59.760], ["M9", 319.680, 49.760], ["M9", 319.680, 59.760], ["M9", 320.760, 49.760], ["M9", 320.760, 59.760], ["M9", 321.840, 49.760], ["M9", 321.840, 59.760], ["M9", 322.920, 49.760], ["M9", 322.920, 59.760], ["M9", 324.000, 49.760], ["M9", 324.000, 59.760], ["M9", 325.080, 49.760], ["M9", 325.080, 59.760], ["M9", 326.160, 49.760], ["M9", 326.160, 59.760], ["M9", 327.240, 49.760], ["M9", 327.240, 59.760], ["M9", 328.320, 49.760], ["M9", 328.320, 59.760], ["M9", 329.400, 49.760], ["M9", 329.400, 59.760],
]
sources.VDD = [
  ["M9", 59.940, 99.760], ["M9", 59.940, 109.760], ["M9", 61.020, 99.760], ["M9", 61.020, 109.760], ["M9", 63.180, 99.760], ["M9", 63.180, 109.760], ["M9", 64.260, 99.760], ["M9", 64.260, 109.760], ["M9", 65.340, 99.760], ["M9", 65.340, 109.760], ["M9", 66.420, 99.760], ["M9", 66.420, 109.760], ["M9", 67.500, 99.760], ["M9", 67.500, 109.760], ["M9", 68.580, 99.760], ["M9", 68.580, 109.760], ["M9", 69.660, 99.760], ["M9", 69.660, 109.760], ["M9", 71.820, 99.760], ["M9", 71.820, 109.760], ["M9", 72.900, 99.760], ["M9", 72.900, 109.760], ["M9", 73.980, 99.760], ["M9", 73.980, 109.760], ["M9", 75.060, 99.760], ["M9", 75.060, 109.760], ["M9", 76.140, 99.760], ["M9", 76.140, 109.760], ["M9", 77.220, 99.760], ["M9", 77.220, 109.760], ["M9", 78.300, 99.760], ["M9", 78.300, 109.760],
  ["M9", 160.380, 99.760], ["M9", 160.380, 109.760], ["M9", 161.460, 99.760], ["M9", 161.460, 109.760], ["M9", 162.540, 99.760], ["M9", 162.540, 109.760], ["M9", 163.620, 99.760], ["M9", 163.620, 109.760], ["M9", 164.700, 99.760], ["M9", 164.700, 109.760], ["M9", 165.780, 99.760], ["M9", 165.780, 109.760], ["M9", 167.940, 99.760], ["M9", 167.940, 109.760], ["M9", 169.020, 99.760], ["M9", 169.020, 109.760], ["M9", 170.100, 99.760], ["M9", 170.100, 109.760], ["M9", 171.180, 99.760], ["M9", 171.180, 109.760], ["M9", 172.260, 99.760], ["M9", 172.260, 109.760], ["M9", 173.340, 99.760], ["M9", 173.340, 109.760], ["M9", 174.420, 99.760], ["M9", 174.420, 109.760], ["M9", 176.580, 99.760], ["M9", 176.580, 109.760], ["M9", 177.660, 99.760], ["M9", 177.660, 109.760], ["M9", 178.740, 99.760], ["M9", 178.740, 109.760],
  ["M9", 210.060, 99.760], ["M9", 210.060, 109.760], ["M9", 211.140, 99.760], ["M9", 211.140, 109.760], ["M9", 213.300, 99.760], ["M9", 213.300, 109.760], ["M9", 214.380, 99.760], ["M9", 214.380, 109.760], ["M9", 215.460, 99.760], ["M9", 215.460, 109.760], ["M9", 216.540, 99.760], ["M9", 216.540, 109.760], ["M9", 217.620, 99.760], ["M9", 217.620, 109.760], ["M9", 218.700, 99.760], ["M9", 218.700, 109.760], ["M9", 219.780, 99.760], ["M9", 219.780, 109.760], ["M9", 221.940, 99.760], ["M9", 221.940, 109.760], ["M9", 223.020, 99.760], ["M9", 223.020, 109.760], ["M9", 224.100, 99.760], ["M9", 224.100, 109.760], ["M9", 225.180, 99.760], ["M9", 225.180, 109.760], ["M9", 226.260, 99.760], ["M9", 226.260, 109.760], ["M9", 227.340, 99.760], ["M9", 227.340, 109.760], ["M9", 228.420, 99.760], ["M9", 228.420, 109.760],
  ["M9", 309.420, 99.760], ["M9", 309.420, 109.760], ["M9", 310.500, 99.760], ["M9", 310.500, 109.760], ["M9", 311.580, 99.760], ["M9", 311.580, 109.760], ["M9", 312.660, 99.760], ["M9", 312.660, 109.760], ["M9", 313.740, 99.760], ["M9", 313.740, 109.760], ["M9", 314.820, 99.760], ["M9", 314.820, 109.760], ["M9", 315.900, 99.760], ["M9", 315.900, 109.760], ["M9", 318.060, 99.760], ["M9", 318.060, 109.760], ["M9", 319.140, 99.760], ["M9", 319.140, 109.760], ["M9", 320.220, 99.760], ["M9", 320.220, 109.760], ["M9", 321.300, 99.760], ["M9", 321.300, 109.760], ["M9", 322.380, 99.760], ["M9", 322.380, 109.760], ["M9", 323.460, 99.760], ["M9", 323.460, 109.760], ["M9", 324.540, 99.760], ["M9", 324.540, 109.760], ["M9", 326.700, 99.760], ["M9", 326.700, 109.760], ["M9", 327.780, 99.760], ["M9", 327.780, 109.760], ["M9", 328.860, 99.760], ["M9", 328.860, 109.760],
]
