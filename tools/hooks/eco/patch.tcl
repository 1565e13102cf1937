# The router's setup repair also moves cells along late paths, and with
# that and the release 1.1 area setting of the repair stage it left the
# patch's new logic some 500 ps short; without cell moves it met.
set patch_repair_options {-skip_cell_moves}
