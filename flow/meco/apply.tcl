# Metal-only ECO: the mapped patch into the base database
#
# Moves pins between nets as map.py wrote them and nothing else. Nets that
# lost a pin lose their wiring for the router; nets that only gained one
# keep it. No cell is created, removed, moved or resized.

source [file join [file dirname [info script]] .. setup.tcl]

set meco_dir $::env(MECO_DIR)
read_db $::env(MECO_BASE_DB)
set block [ord::get_db_block]
source $meco_dir/edits.tcl

proc find_inst {name} {
  foreach candidate [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "no cell $name in the base"
}

proc find_net {name} {
  foreach candidate [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]] {
    set net [$::block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return "NULL"
}

set cells_before [llength [$block getInsts]]
foreach name $meco_new_nets {
  if {[find_net $name] ne "NULL"} {
    error "net $name is already in the base"
  }
  odb::dbNet_create $block $name
}

foreach edit $meco_edits {
  lassign $edit action inst_name pin net_name
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin"
  }
  set net [find_net $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name for $inst_name/$pin"
  }
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_touch [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_touch
  }
  set net_touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_touch
  $inst setDoNotTouch $touch
}

foreach name $meco_rerouted {
  set net [find_net $name]
  if {$net eq "NULL"} {
    error "no net $name to route again"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

if {[llength [$block getInsts]] != $cells_before} {
  error "the patch changed the number of cells"
}
write_db $meco_dir/1_patch.odb
write_def $meco_dir/1_patch.def
