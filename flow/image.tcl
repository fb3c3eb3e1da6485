# ==========================================================================
# image.tcl
# Picture of a placed or routed level
# ==========================================================================

source flow/common.tcl
set stage $::env(IMAGE_STAGE)
read_db $build_dir/$stage.odb
# Supply straps hide the cells, so they stay off the picture
save_image -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $build_dir/$stage.png
