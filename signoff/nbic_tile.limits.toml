kind = "block"
kit = "asap7"
cells = 50000                     # ceiling: twice the planned 25,000 cells of one tile

[limits]
ir_drop_pct = 0.3                 # share of 3% at 1.25x peak workload (2.4% at 1x); the top takes 2.1

[power]
corner = "SS"                    # the specification's requirements hold at SS 0.63 V 100 C

[routing]
top_layer = "M5"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[goal]]
figure = "die_area_um2"
max = 7051                        # outline at RTL freeze: 84.24 x 83.70 um, cells and taps at 57% after detailed placement
