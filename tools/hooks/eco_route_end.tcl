# Detailed routing can stop with markers where a further call does not
# help (the top kept 42 over three calls). The router's own mender takes
# the markers that are left.
set remaining [finish_route]
puts "finish_route: $remaining markers remain"
