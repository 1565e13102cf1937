# Only cells of failing paths change in setup repair, as at the clock tree.
lappend setup_repair_options -few_cells

# Hold repair pads only the ends that miss the margin, as at the tree.
lappend hold_repair_options -hold_missed_only
