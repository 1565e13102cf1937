upf_version 2.1

# DOMAIN
create_power_domain PD_TILE -include_scope

# SUPPLIES
# The tile's VDD is the switched rail. The top joins it to VDD_TILE, which the
# board switches, so the tile holds no power switch.
create_supply_port VDD -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VSS -ports VSS

# SUPPLY SET
create_supply_set SS_TILE -function {power VDD} -function {ground VSS}
associate_supply_set SS_TILE -handle PD_TILE.primary

# POWER STATES
# The rail runs at the always-on rail's voltage, given here for the slow,
# typical and fast corners.
add_port_state VDD -state {ON 0.63 0.70 0.77} -state {OFF off}
add_port_state VSS -state {GND 0}

add_power_state SS_TILE \
  -state {ON -supply_expr {power == FULL_ON && ground == FULL_ON} -simstate NORMAL} \
  -state {OFF -supply_expr {power == OFF && ground == FULL_ON} -simstate CORRUPT}

# Every output of the tile is clamped in the always-on spine of the top, so
# the tile holds no isolation, level shifter or retention.
