# The tree builder trades skew for slack unless it is bounded. Sign-off
# holds the port registers within 62.5 ps of the mean arrival (5% of the
# period), and the south ports are spread over the whole spine. A limit of
# 25 ps went wholly to the builder's reserve for routing, and the tree it
# left was 80 to 110 ps late at the east end; from 45 ps up it builds one
# balanced tree (worst port register 31 ps from the mean at SS, 34 at FF).
lappend clock_tree_options -max_skew 65

# Crosstalk cures of the repairs stay off, as on the global route.
set_signoff_parts -noise_cures 0

# Setup repair before routing otherwise resizes and swaps the threshold of
# nearly every cell, met paths too (19,817 resized), and the hold repair
# after it then paid 2,097 buffers for what that broke. Only cells of
# failing paths change.
lappend setup_repair_options -few_cells
