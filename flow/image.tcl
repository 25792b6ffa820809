read_db $::env(DB)

# PICTURE
# Supply straps and tracks would hide the placement at this scale, and they
# make the file large.
save_image -width 800 -display_option {Nets/* false} -display_option {Tracks/* false} \
  -display_option {Layers/* false} -display_option {Instances/StdCells/* true} $::env(BUILD_DIR)/placement.png
