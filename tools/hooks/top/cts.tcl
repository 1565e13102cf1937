# The tree builder trades skew for slack unless it is bounded. Sign-off
# holds the port registers within 30 ps of the mean arrival, and the south
# ports are spread over the whole spine.
lappend clock_tree_options -max_skew 65

# Crosstalk cures of the repairs stay off, as on the global route.
set_signoff_parts -noise_cures 0

# Setup repair before routing otherwise resizes and swaps the threshold of
# nearly every cell, met paths too (19,817 resized), and the hold repair
# after it then paid 2,097 buffers for what that broke. Only cells of
# failing paths change.
lappend setup_repair_options -few_cells
