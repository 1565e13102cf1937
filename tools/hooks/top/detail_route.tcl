# The spine holds about 40 violations around x = 120 um, where the wires of
# the register file and of the scanner cross the pair slices of column 1.
# Wires may slide off the tracks there, and the upper layers get more.
lappend detail_route_options -spread_off_track
