# The tree builder trades skew for slack unless it is bounded. Sign-off
# holds the port registers within 30 ps of the mean arrival, and the south
# ports are spread over the whole spine.
lappend clock_tree_options -max_skew 25

# Crosstalk cures of the repairs stay off, as on the global route.
set_signoff_parts -noise_cures 0
