source [file dirname [info script]]/../common/stage.tcl

set stage $::env(PICTURE_STAGE)
read_db $build_dir/$stage.odb
save_image -resolution 2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/$stage.png
