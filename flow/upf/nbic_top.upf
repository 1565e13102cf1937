upf_version 2.1

# POWER DOMAINS
create_power_domain PD_AON -include_scope
create_power_domain PD_TILE -elements {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}

# SUPPLY PORTS AND NETS
# VDD_TILE is switched on the board from tile_rail_en, so the design holds no
# power switch. Ground is shared.
create_supply_port VDD -direction in
create_supply_port VDD_TILE -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDD_TILE
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_TILE -ports VDD_TILE
connect_supply_net VSS -ports VSS

# SUPPLY SETS
create_supply_set SS_AON -function {power VDD} -function {ground VSS}
create_supply_set SS_TILE -function {power VDD_TILE} -function {ground VSS}
associate_supply_set SS_AON -handle PD_AON.primary
associate_supply_set SS_TILE -handle PD_TILE.primary

# POWER STATES
# Both rails run at the same voltage, given as the slow, typical and fast
# corners' values.
add_port_state VDD -state {ON 0.63 0.70 0.77}
add_port_state VDD_TILE -state {ON 0.63 0.70 0.77} -state {OFF off}
add_port_state VSS -state {GND 0}

add_power_state SS_AON \
  -state {ON -supply_expr {power == FULL_ON && ground == FULL_ON} -simstate NORMAL}
add_power_state SS_TILE \
  -state {ON -supply_expr {power == FULL_ON && ground == FULL_ON} -simstate NORMAL} \
  -state {OFF -supply_expr {power == OFF && ground == FULL_ON} -simstate CORRUPT}

# ISOLATION
# The clamps are in the RTL, one AND gate per tile output in each pair slice
# (u_pair*/u_clamp/g_bit*/u_cell), so the strategy describes them and adds no
# cells. isolate_n comes from the sequencer and is low while the tiles are off.
set_isolation ISO_TILE_OUT -domain PD_TILE \
  -applies_to outputs \
  -clamp_value 0 \
  -isolation_signal isolate_n \
  -isolation_sense low \
  -location parent \
  -isolation_supply SS_AON
use_interface_cell ISO_TILE_AND -domain PD_TILE -strategy ISO_TILE_OUT -lib_cells {AND2x2_ASAP7_75t_R}

# No level shifters, because both rails run at the same voltage, and no
# retention, because the tiles start from reset after every power-up.
