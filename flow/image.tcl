# Picture of a stage from its DEF (run in openroad, which draws)

source [file join [file dirname [info script]] setup.tcl]

set stage [env_or IMAGE_STAGE 2_place]
set image [env_or IMAGE_FILE $pnr_dir/place.png]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $pnr_dir/$stage.def

save_image -resolution 0.1 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $image
