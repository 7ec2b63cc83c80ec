# The routed block with its spare cells marked (openroad -gui, offscreen)

source [file join [file dirname [info script]] setup.tcl]

if {![gui::enabled]} {
  error "image_spares.tcl must run under openroad -gui"
}

set image [env_or IMAGE_FILE $pnr_dir/spares.png]
set used_file [env_or SPARES_USED ""]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def [env_or IMAGE_DEF $pnr_dir/final.def]
set block [ord::get_db_block]

set used {}
if {$used_file ne ""} {
  foreach line [split [read [set stream [open $used_file]]] \n] {
    if {$line ne ""} {
      lappend used $line
    }
  }
  close $stream
}

# Free spares in green, spares that a patch used in red, tie cells in cyan
set counts {free 0 used 0 ties 0}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {[string match spare_*_TIE* $name]} {
    gui::highlight_inst $name 2
    dict incr counts ties
  } elseif {$name in $used} {
    gui::highlight_inst $name 4
    dict incr counts used
  } else {
    gui::highlight_inst $name 0
    dict incr counts free
  }
}
if {[dict get $counts free] + [dict get $counts used] == 0} {
  error "no spare cells in the layout"
}
puts "spares: $counts"

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Rows/*" visible false

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
add_label -position {2.0 -3.0} -anchor "left center" -color #00ff00 -size 14 "free spare"
add_label -position [list [expr {$die_width / 3}] -3.0] -anchor "left center" -color #ff0000 -size 14 "spare used by the patch"
add_label -position [list [expr {2 * $die_width / 3}] -3.0] -anchor "left center" -color #00ffff -size 14 "tie cells"

set width [env_or IMAGE_WIDTH 1200]
save_image -area [list 0 -8.0 $die_width $die_height] -resolution [expr {$die_width / $width}] \
  [file normalize $image]
