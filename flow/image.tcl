read_db $::env(DB)

# PICTURE
# Supply straps and tracks would hide the design at this scale, and they make
# the file large. The routed picture adds the signal and clock wires.
set options [list -display_option {Nets/* false} -display_option {Tracks/* false} \
  -display_option {Instances/StdCells/* true}]
if {$::env(PICTURE) eq "layout"} {
  lappend options -display_option {Nets/Signal true} -display_option {Nets/Clock true}
} else {
  lappend options -display_option {Layers/* false}
}
save_image -width 800 {*}$options $::env(BUILD_DIR)/$::env(PICTURE).png
