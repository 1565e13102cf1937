# The repairs buffer nets into and over the tiles against crosstalk, which
# no limit of the specification asks for. On the first global route that
# took 12,671 buffers in 11,319 nets, so the cures are turned off. The
# setting is kept in the database for the later stages.
set_signoff_parts -noise_cures 0

# Only cells of failing paths change in setup repair. Sizing every cell here
# broke hold by up to 89 ps and took 2,543 hold buffers to mend.
lappend setup_repair_options -few_cells

# Repair stops where it judges more slack not worth the area, and left a
# reg_clk to clk path into the sequencer 30 ps short. Slack is worth more
# here, where the spine has room to spare.
set_opt_config -area_per_period 20
