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

# Microns per pixel, or as many as give the width asked for
set resolution 0.1
set width [env_or IMAGE_WIDTH 0]
if {$width > 0} {
  set die [[ord::get_db_block] getDieArea]
  set resolution [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron]) / $width}]
}

save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $image
