# The router's tree builder trades skew for slack unless it is bounded, which
# left 456 ps of skew on the top's estimated tree.
lappend clock_tree_options -max_skew 50
