# ==========================================================================
# image.tcl
# Picture of a placed or routed level
# ==========================================================================

source flow/common.tcl
set stage $::env(IMAGE_STAGE)
read_db $build_dir/$stage.odb

set width 1400
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
set output $build_dir/$stage.png
if {[info exists ::env(IMAGE_OUT)]} {
  set output $::env(IMAGE_OUT)
}

# Supply straps hide the cells, so they stay off the picture
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $output
