# The routed block with the threshold swap's cells marked (openroad -gui, offscreen)
#
# Every instance of the swap list is drawn in red over the placed cells, so
# that the picture shows where the swapped first stages sit.

source [file join [file dirname [info script]] setup.tcl]

if {![gui::enabled]} {
  error "image_swap.tcl must run under openroad -gui"
}

set image [env_or IMAGE_FILE $pnr_dir/swap.png]
set list_file [env_or VTSWAP_LIST ""]
if {$list_file eq ""} {
  error "VTSWAP_LIST is not set"
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def [env_or IMAGE_DEF $pnr_dir/final.def]
set block [ord::get_db_block]

# The list: comment lines, a header, then instance,master
set count 0
set stream [open $list_file]
foreach line [split [read $stream] \n] {
  if {$line eq "" || [string index $line 0] eq "#" || [string match instance,* $line]} {
    continue
  }
  set fields [split $line ,]
  if {[llength $fields] != 2} {
    error "cannot parse the swap list line '$line'"
  }
  lassign $fields name master
  # the DEF reader keeps the escapes of the bus brackets in the names
  set name [string map {\[ \\\[ \] \\\]} $name]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$name of the swap list is not in the layout"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "$name is [[$inst getMaster] getName] in the layout, not $master"
  }
  gui::highlight_inst $name 4
  incr count
}
close $stream
if {$count == 0} {
  error "the swap list names no cell"
}
puts "swapped cells marked: $count"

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
add_label -position {2.0 -3.0} -anchor "left center" -color #ff0000 -size 14 \
  "first stages swapped to SLVT ($count cells)"

set width [env_or IMAGE_WIDTH 1200]
save_image -area [list 0 -8.0 $die_width $die_height] -resolution [expr {$die_width / $width}] \
  [file normalize $image]
