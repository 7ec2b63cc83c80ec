# Placement with the standard cells coloured by unit (openroad -gui, offscreen)

source [file join [file dirname [info script]] setup.tcl]

# Highlights exist only in the GUI, and without it the picture would come out
# in plain grey, so stop early.
if {![gui::enabled]} {
  error "image_units.tcl must run under openroad -gui"
}

set image [env_or IMAGE_FILE $pnr_dir/place_units.png]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $pnr_dir/2_place.def
set block [ord::get_db_block]

# Units: highlight group, key colour, key text, instance names. The GUI
# fixes each group's colour, so the key repeats the colours by hand.
set units {
  0  #00ff00 {ingress}                {u_ingress*}
  1  #ffff00 {allocator and crossbar} {u_allocator* u_crossbar*}
  2  #00ffff {buffers}                {u_buffer*}
  3  #ff00ff {egress}                 {u_egress*}
  8  #ffa500 {register file}          {u_csr*}
  4  #ff0000 {hash control}           {u_hash_control*}
  12 #ffc0cb {clock control and resets} {u_*_occ* u_*_reset_sync*}
}

# Named cells
set unnamed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set id [$inst getId]
  set unit($id) -1
  foreach {group color text patterns} $units {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set unit($id) $group
        break
      }
    }
    if {$unit($id) >= 0} {
      break
    }
  }
  if {$unit($id) < 0 && [regexp {^_[0-9]+_$} $name]} {
    lappend unnamed $inst
  }
}

# Only the registers and macros keep their RTL names. The gates that
# synthesis named by number take the unit of the cells they drive, and
# failing that of their drivers. Nets of more than 32 sinks (clocks, resets,
# scan enable) are left out, so they do not pull whole units together.
foreach inst $unnamed {
  set id [$inst getId]
  set sinks($id) {}
  set drivers($id) {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] > 33} {
      continue
    }
    set output [$iterm isOutputSignal]
    foreach pin $pins {
      set other [[$pin getInst] getId]
      if {$other == $id} {
        continue
      }
      if {$output && [$pin isInputSignal]} {
        lappend sinks($id) $other
      } elseif {!$output && [$pin isOutputSignal]} {
        lappend drivers($id) $other
      }
    }
  }
}

proc most_common_unit {ids} {
  upvar #0 unit unit
  set best -1
  set most 0
  foreach id $ids {
    set group $unit($id)
    if {$group < 0} {
      continue
    }
    if {[incr count($group)] > $most} {
      set most $count($group)
      set best $group
    }
  }
  return $best
}

foreach side {sinks drivers} {
  set changed 1
  while {$changed > 0} {
    set changed 0
    foreach inst $unnamed {
      set id [$inst getId]
      if {$unit($id) >= 0} {
        continue
      }
      set group [most_common_unit [set ${side}($id)]]
      if {$group >= 0} {
        set unit($id) $group
        incr changed
      }
    }
  }
}

# Highlights, standard cells only
set key [concat $units {-1 #a0a0a0 {repair and port buffers} {}}]
foreach {group color text patterns} $key {
  set cells($group) 0
}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {![string match CORE* $type] || $type eq "CORE_WELLTAP"} {
    continue
  }
  set group $unit([$inst getId])
  incr cells($group)
  if {$group >= 0} {
    gui::highlight_inst [$inst getName] $group
  }
}
foreach {group color text patterns} $key {
  puts [format "%-24s %6d cells" $text $cells($group)]
}

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Rows/*" visible true
gui::set_display_controls "Blockages/Placement" visible true

# Key in a strip below the die
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set key_height 12.0
set column_width [expr {$die_width / 4}]
set index 0
foreach {group color text patterns} $key {
  set x [expr {2.0 + ($index % 4) * $column_width}]
  set y [expr {-3.0 - ($index / 4) * 5.0}]
  add_label -position [list $x $y] -anchor "left center" -color $color -size 14 $text
  incr index
}

# The offscreen window has no size of its own, so the area must be given.
set width [env_or IMAGE_WIDTH 1200]
save_image -area [list 0 [expr {-$key_height}] $die_width $die_height] \
  -resolution [expr {$die_width / $width}] \
  [file normalize $image]
