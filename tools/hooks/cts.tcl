# The router's tree builder trades skew for slack unless it is bounded. The
# bound keeps the port registers well inside sign-off's window around the
# mean clock arrival.
lappend clock_tree_options -max_skew 40

# Setup repair before routing otherwise resizes and swaps the threshold of
# nearly every cell, met paths too, and the hold repair after it then paid
# 1,094 buffers for what that broke. Only cells of failing paths change.
lappend setup_repair_options -few_cells

# Hold repair pads only the ends that miss the margin. Unasked it also pads
# ends that meet it, for coupling and variation (RSZ-9495), which the margin
# and the repair after routing on sign-off's parasitics already cover.
lappend hold_repair_options -hold_missed_only
