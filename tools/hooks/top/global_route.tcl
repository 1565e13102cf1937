# The repairs buffer nets into and over the tiles against crosstalk, which
# no limit of the specification asks for. On the first global route that
# took 12,671 buffers in 11,319 nets, so the cures are turned off. The
# setting is kept in the database for the later stages.
set_signoff_parts -noise_cures 0

# Only cells of failing paths change in setup repair. Sizing every cell here
# broke hold by up to 89 ps and took 2,543 hold buffers to mend.
lappend setup_repair_options -few_cells
