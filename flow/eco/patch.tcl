# Functional ECO, step 1: the patch into the start database
#
# Reads the start's final database and the patch that cone_diff.py found,
# makes the new cells and nets, moves each changed sink onto its new cone,
# sweeps the start cells that then drive nothing, and places the new cells
# with every start cell held. Nets whose pins changed lose their wiring and
# are listed for the router; all other wiring stays as it is.

source [file join [file dirname [info script]] .. setup.tcl]

set eco_dir [env_or ECO_DIR $repo_dir/build/eco]
set start_db $::env(ECO_START_DB)
set patch_file $eco_dir/patch.tcl

read_liberty_files
read_db $start_db
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

source $patch_file

foreach kind {added_registers removed_registers} {
  set names [set patch_$kind]
  if {[llength $names] > 0} {
    error "the patch has [string map {_ { }} $kind] ([lrange $names 0 4]): this ECO\
      script takes no register into or out of the scan chains and clock trees"
  }
}

# Names in the database keep the netlist's escapes
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [escaped $name]]
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [escaped $name]]
  }
  return $net
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "PIN/[$bterm getName]"
  }
  return [lsort $pins]
}

# Pins of every net that the patch touches, before it
array set pins_before {}
proc remember {net} {
  set name [$net getName]
  if {![info exists ::pins_before($name)]} {
    set ::pins_before($name) [net_pins $net]
  }
}

# New nets and cells
set new_nets {}
foreach item $patch_nets {
  lassign $item name reused
  if {$reused} {
    set net [find_net $name]
    if {$net eq "NULL"} {
      error "reused net $name is not in the start database"
    }
    remember $net
  } else {
    if {[find_net $name] ne "NULL"} {
      error "new net $name is already in the start database"
    }
    odb::dbNet_create $block $name
    lappend new_nets $name
  }
}

set new_insts {}
foreach item $patch_cells {
  lassign $item name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  if {[find_inst $name] ne "NULL"} {
    error "new cell $name is already in the start database"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$name has no pin $pin"
    }
    $iterm connect [find_net $net_name]
  }
  lappend new_insts $inst
}

# Drive strength. Synthesis sized the new cones without wires; a new cell
# that drives many pins across the unit takes its family's strongest drive
# up to x8 in its own threshold voltage, as repair would have given it.
set fanout_limit 16
set sized {}
foreach inst $new_insts {
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      incr loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
    }
  }
  set name [[$inst getMaster] getName]
  if {$loads <= $fanout_limit || ![regexp {^([A-Z0-9]+)x(\d+)_ASAP7_75t_(R|L|SL)$} $name -> family drive vt]} {
    continue
  }
  set best $drive
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp "^${family}x(\\d+)_ASAP7_75t_${vt}\$" [$master getName] -> size] && $size > $best && $size <= 8} {
        set best $size
      }
    }
  }
  foreach lib [$db getLibs] {
    set master [$lib findMaster ${family}x${best}_ASAP7_75t_$vt]
    if {$master ne "NULL" && $best != $drive} {
      $inst swapMaster $master
      lappend sized "[$inst getName] $name -> [$master getName] ($loads loads)"
      break
    }
  }
}

# Changed sinks onto their new cones
set moved {}
set sweep_nets {}
foreach item $patch_reconnect {
  lassign $item sink_name sink_pin sink_net
  set inst [find_inst $sink_name]
  if {$inst eq "NULL"} {
    error "sink $sink_name is not in the start database"
  }
  set iterm [$inst findITerm $sink_pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    remember $old
  }
  set target [find_net $sink_net]
  remember $target
  $iterm disconnect
  $iterm connect $target
  lappend moved "$sink_name/$sink_pin"
  if {$old ne "NULL"} {
    lappend sweep_nets $old
  }
}

# Sweep: start cells that drive nothing any more, back along their inputs
proc is_load {iterm} {
  return [expr {[$iterm getIoType] ne "OUTPUT"}]
}

proc net_has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[is_load $iterm]} {
      return 1
    }
  }
  return 0
}

set swept {}
set removed_nets {}
set new_names {}
foreach inst $new_insts {
  lappend new_names [$inst getName]
}
while {[llength $sweep_nets] > 0} {
  set net [lindex $sweep_nets 0]
  set sweep_nets [lrange $sweep_nets 1 end]
  if {[info exists gone($net)] || [net_has_loads $net]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {![is_load $iterm]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [$driver isDoNotTouch] || [[$driver getMaster] isBlock]
      || [[$driver getMaster] isSequential] || [lsearch -exact $new_names [$driver getName]] >= 0} {
    continue
  }
  set dead 1
  foreach iterm [$driver getITerms] {
    if {![is_load $iterm] && [$iterm getNet] ne "NULL" && [net_has_loads [$iterm getNet]]} {
      set dead 0
    }
  }
  if {!$dead || [[$driver getMaster] getType] ne "CORE"} {
    continue
  }
  set inputs {}
  set outputs {}
  foreach iterm [$driver getITerms] {
    set n [$iterm getNet]
    if {$n eq "NULL" || [$iterm isSpecial] || [$n getSigType] in {POWER GROUND}} {
      continue
    }
    remember $n
    if {[is_load $iterm]} {
      lappend inputs $n
    } else {
      lappend outputs $n
    }
  }
  lappend swept "[$driver getName] [[$driver getMaster] getName]"
  odb::dbInst_destroy $driver
  foreach n $outputs {
    if {[llength [$n getITerms]] == 0 && [llength [$n getBTerms]] == 0} {
      lappend removed_nets [$n getName]
      set gone($n) 1
      odb::dbNet_destroy $n
    }
  }
  foreach n $inputs {
    lappend sweep_nets $n
  }
}

# Nets whose pins changed lose their wiring
set changed_nets {}
foreach name [lsort [array names pins_before]] {
  if {[lsearch -exact $removed_nets $name] >= 0} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[net_pins $net] ne $pins_before($name)} {
    lappend changed_nets $name
  }
}
set changed_nets [lsort -unique [concat $changed_nets $new_nets]]
foreach name $changed_nets {
  set net [$block findNet $name]
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
    error "the patch changes the pins of $name, a [$net getSigType] net"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Placement of the new cells: each at the mean of the start pins that it
# meets, and a cell that meets only new cells at the mean of those
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

array set spot {}
foreach pass {1 2 3 4} {
  foreach inst $new_insts {
    if {[info exists spot($inst)]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set o [$other getInst]
        if {$o eq $inst} {
          continue
        }
        if {[lsearch -exact $new_insts $o] >= 0} {
          if {[info exists spot($o)]} {
            lassign $spot($o) x y
            lappend xs $x
            lappend ys $y
          }
        } else {
          lassign [pin_point $other] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      set spot($inst) [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                            [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    }
  }
}

# Room for the new cells: the fillers within a few microns of each spot go
# while they are placed
set reach [expr {4 * $dbu}]
set fillers_removed 0
foreach inst $new_insts {
  if {![info exists spot($inst)]} {
    error "no place found for [$inst getName]"
  }
  lassign $spot($inst) x y
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set filler_names {}
array set near {}
foreach cell $new_insts {
  lassign $spot($cell) x y
  set near([expr {$x / $reach}],[expr {$y / $reach}]) 1
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  set bx [expr {[$box xMin] / $reach}]
  set by [expr {[$box yMin] / $reach}]
  set hit 0
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      if {[info exists near([expr {$bx + $dx}],[expr {$by + $dy}])]} {
        set hit 1
      }
    }
  }
  if {$hit} {
    lappend filler_names [$inst getName]
  }
}
set removed_fillers {}
foreach name $filler_names {
  set inst [$block findInst $name]
  set loc [$inst getLocation]
  lappend removed_fillers [list $name [[$inst getMaster] getName] {*}$loc [$inst getOrient]]
  odb::dbInst_destroy $inst
}

# Every start cell is held while the new cells are legalized
set held {}
array set is_new {}
foreach inst $new_insts {
  set is_new($inst) 1
}
foreach inst [$block getInsts] {
  if {[info exists is_new($inst)]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
# A site on each side of a new cell leaves its pins room for the router
set_placement_padding -instances $new_insts -left 1 -right 1
detailed_placement
set_placement_padding -instances $new_insts -left 0 -right 0
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# The start's fillers go back wherever no new cell took their place, and
# new fillers close the gaps that are left
set new_boxes {}
foreach inst $new_insts {
  set box [$inst getBBox]
  lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fillers_back 0
set fillers_removed 0
foreach item $removed_fillers {
  lassign $item name master_name x y orient
  set master [$db findMaster $master_name]
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + [$master getHeight]}]
  set free 1
  foreach box $new_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0} {
      set free 0
      break
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr fillers_back
  } else {
    incr fillers_removed
  }
}
filler_placement -prefix ECO_FILLER_ $filler_cells
global_connect
check_placement -verbose -report_file_name $eco_dir/placement_check.rpt

# Records
set out [open $eco_dir/patch_summary.txt w]
puts $out "start database: $start_db"
puts $out "sinks moved to a new cone: [llength $moved]"
puts $out "cells added: [llength $new_insts]"
puts $out "cells swept: [llength $swept]"
puts $out "new cells sized up for their fanout: [llength $sized]"
foreach line $sized {
  puts $out "  $line"
}
puts $out "nets added: [llength $new_nets]"
puts $out "nets removed: [llength $removed_nets]"
puts $out "nets with changed pins (to route): [llength $changed_nets]"
puts $out "start fillers removed under new cells: $fillers_removed"
set moves {}
foreach inst $new_insts {
  lassign $spot($inst) x y
  set loc [$inst getLocation]
  lappend moves [expr {hypot([lindex $loc 0] - $x, [lindex $loc 1] - $y) / double($dbu)}]
}
puts $out [format "legalization moved new cells by %.2f um at most" [tcl::mathfunc::max 0 {*}$moves]]
close $out

foreach {file items} [list changed_nets.txt $changed_nets swept_cells.txt $swept \
    added_cells.txt $new_names removed_nets.txt $removed_nets moved_sinks.txt $moved] {
  set fh [open $eco_dir/$file w]
  foreach item $items {
    puts $fh $item
  }
  close $fh
}

write_db $eco_dir/1_patch.odb
write_def $eco_dir/1_patch.def
