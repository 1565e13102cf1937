# The router's tree builder trades skew for slack unless it is bounded. The
# bound keeps the port registers well inside sign-off's window around the
# mean clock arrival.
lappend clock_tree_options -max_skew 40
