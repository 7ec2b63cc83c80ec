# Scan flops in place of plain flops

source [file join [file dirname [info script]] setup.tcl]

read_db $pnr_dir/1_2_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
  error "port scan_en has no net"
}
set scan_enable_net [$scan_enable getNet]

set swapped [dict create]
set kept {}
set other_flops [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  set twin_name [scan_twin [$master getName]]
  if {$twin_name eq ""} {
    dict incr other_flops [$master getName]
    continue
  }
  if {[scan_excluded $inst]} {
    lappend kept [plain_name $inst]
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "no master $twin_name in the kit"
  }

  # The twin has two more pins, which odb's swap refuses, so the flop is
  # rebuilt under its own name on the same nets.
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block scan_q_[$inst getId]]
  }

  # SI loops back to the flop's own QN until the chains are stitched, so
  # that no shared tie net pulls the flops together in placement.
  dict set nets SI [dict get $nets QN]
  dict set nets SE $scan_enable_net
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  dict incr swapped $twin_name
}

set report [open $report_dir/scan_replace.rpt w]
set total 0
dict for {name count} $swapped {
  puts $report [format "swapped  %-24s %6d" $name $count]
  incr total $count
}
puts $report [format "swapped  %-24s %6d" total $total]
puts $report [format "kept     %-24s %6d" plain [llength $kept]]
dict for {name count} $other_flops {
  puts $report [format "no twin  %-24s %6d" $name $count]
}
puts $report ""
foreach name [lsort $kept] {
  puts $report "kept $name"
}
close $report
puts "scan flops: $total swapped, [llength $kept] kept plain, see $report_dir/scan_replace.rpt"

if {$total == 0} {
  error "no flop was swapped for a scan flop"
}

# Synchronizer first stages
#
# The listed first stages take the SLVT variant of their cell, which has the
# same footprint and pins, for the settling time that the MTBF budget needs.
# They are swapped here, ahead of placement, so that the tree and the hold
# repair see the cells that go to silicon, and they keep that cell through
# every repair, since the budget holds for it alone.
set sync_list [env_or SYNC_VT_LIST ""]
if {$sync_list eq "" || ![file exists $sync_list]} {
  error "no list of synchronizer first stages: set SYNC_VT_LIST"
}
set stream [open $sync_list]
set sync_swapped 0
set report [open $report_dir/scan_replace.rpt a]
puts $report ""
while {[gets $stream line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line ,] name new_name
  if {$name eq "instance"} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name for the synchronizer list"
  }
  if {![is_sync_first_stage $inst] && ![regexp {reset_sync\.u_stage1$} $name]} {
    error "$name in the synchronizer list is no first stage"
  }
  set old [$inst getMaster]
  set new [$db findMaster $new_name]
  if {$new eq "NULL"} {
    error "no master $new_name"
  }
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "$new_name is not the footprint of [$old getName] ($name)"
  }
  $inst setDoNotTouch 0
  $inst swapMaster $new
  $inst setDoNotTouch 1
  puts $report "first stage $name [$old getName] -> $new_name"
  incr sync_swapped
}
close $stream
close $report
if {$sync_swapped == 0} {
  error "the synchronizer list $sync_list names no cell"
}
puts "synchronizer first stages: $sync_swapped given their listed cell"

save_stage 1_3_scan
