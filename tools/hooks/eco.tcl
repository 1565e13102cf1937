# Only cells of failing paths change in setup repair, as in the flow.
lappend setup_repair_options -few_cells

# Repair stops where it judges more slack not worth the area, and left a
# reg_clk to clk path into the sequencer 30 ps short. Slack is worth more
# in this last repair. Before routing the same setting made hold repair
# pad twice as many endpoints, and the top's route no longer closed.
set_opt_config -area_per_period 20
