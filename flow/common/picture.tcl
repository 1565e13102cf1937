source $::env(FLOW_DIR)/common/lef.tcl
read_def $::env(DEF)

# Supply wires, taps, regions and blockages hide the cells, so the
# picture leaves them out.
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Regions false} \
  -display_option {Blockages/Placement false} \
  $::env(PICTURE)
