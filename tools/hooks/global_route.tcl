# Only cells of failing paths change in setup repair, as at the clock tree.
lappend setup_repair_options -few_cells
