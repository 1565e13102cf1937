# Only cells of failing paths change in setup repair, as in the flow.
lappend setup_repair_options -few_cells
