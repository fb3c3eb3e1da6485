# ==========================================================================
# image.tcl
# Picture of the placed level
# ==========================================================================

source flow/common.tcl
read_db $build_dir/5_place.odb
# Supply straps hide the cells, so they stay off the picture
save_image -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $build_dir/5_place.png
