# Clock trees, macro clocks and repair behind the tree

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] timing.tcl]

open_stage 2_place {slow fast}
read_sdc $sdc_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use_cells

# Clock wires
#
# The platform estimates clock wires at 51 ohm/um, which is about what M1
# gives. The trees are routed on M5 to M7, so we price them as M5
# (19 ohm/um).
set_wire_rc -clock -layer M5

set clock_buffers {
  BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
}
set domains {core chan reg}

proc controller_cell {domain cell} {
  set inst [$::block findInst "u_${domain}_occ.$cell"]
  if {$inst eq "NULL"} {
    error "no u_${domain}_occ.$cell in the netlist"
  }
  return $inst
}

proc output_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[plain_name $inst]/$pin drives no net"
  }
  return $net
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Root clock gates
#
# The unit gates sit on each controller's output net. Placement put them
# near their units, and we move them beside the clock mux, so that every
# gated branch starts at the root and the tree builder can balance it
# against the free branches.
set root_gates [dict create]
foreach domain $domains {
  set mux [controller_cell $domain u_clock_mux.u_mux]
  lassign [$mux getLocation] x y
  foreach iterm [[output_net $mux Y] getITerms] {
    set inst [$iterm getInst]
    if {[is_clock_gate $inst] && [$iterm isInputSignal]} {
      $inst setDoNotTouch 0
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict lappend root_gates $domain $inst
    }
  }
}
detailed_placement
dict for {domain gates} $root_gates {
  foreach inst $gates {
    $inst setDoNotTouch 1
  }
  puts "$domain: [llength $gates] root gates beside the clock mux"
}

# The enables of the moved gates now run across the die
estimate_parasitics -placement
repair_design

# Pins kept from the tree builder
#
# Two kinds of clock pin are taken off their nets while the trees are
# built, and put back after:
# - the macros' wclk and rclk, which the builder would put on a tree of
#   their own and clock about 150 ps early
# - scan_clk at the clock muxes, because the builder follows scan_clk
#   through a mux and then builds that domain's tree as part of scan_clk
set held {}
proc hold_pin {inst pin kind} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "[plain_name $inst]/$pin has no net to hold"
  }
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $inst setDoNotTouch $touch
  lappend ::held [list $kind $inst $pin $net]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    hold_pin $inst wclk macro
    hold_pin $inst rclk macro
  }
}
foreach domain $domains {
  hold_pin [controller_cell $domain u_clock_mux.u_mux] B1 scan
}
puts "pins held off the tree: [llength $held]"

clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf BUFx16f_ASAP7_75t_SL \
  {*}[env_or CTS_ARGS ""]

# Scan clock back
#
# The controllers' own flops run on the port clock ahead of the pulse gate,
# and the builder balances them with the tree, late against the gate that
# they enable. Their enable has most of a period to settle while the gate's
# latch is closed, and the domain's skew stays within its limit. scan_clk
# gets a buffer at its port, as every switching input does.
foreach item $held {
  lassign $item kind inst pin net
  if {$kind eq "scan"} {
    $inst setDoNotTouch 0
    [$inst findITerm $pin] connect $net
    $inst setDoNotTouch 1
  }
}
set scan_port_net [[$block findBTerm scan_clk] getNet]
insert_buffer -net [$scan_port_net getName] -buffer_cell BUFx8_ASAP7_75t_SL \
  -buffer_name scan_clk_buf -net_name scan_clk_root
estimate_parasitics -placement

# Register tree at the core tree's latency
#
# reg_clk and core_clk share edges and are timed against each other both
# ways. The register tree is short, and we lengthen it at its port, so that
# the register controller's own flops move with it. The same stages go in
# front of the register mux's scan_clk input, so that scan_clk still
# reaches the three domains at about the same time.
# A stage is added while the miss exceeds half of one. Before the first
# one is measured we take 18 ps, what a BUFx4 stage gave at SS.
set core_latency [mean_register_latency core_clk]
set reg_latency [mean_register_latency reg_clk]
set reg_port_net [[$block findBTerm reg_clk] getNet]
set delay_cell BUFx4_ASAP7_75t_SL
set stage_estimate 18.0
set stages 0
set step $stage_estimate
while {$core_latency - $reg_latency > $step / 2.0} {
  set before $reg_latency
  insert_buffer -net [$reg_port_net getName] -buffer_cell $delay_cell \
    -buffer_name reg_clock_delay -net_name reg_clock_delayed
  incr stages
  estimate_parasitics -placement
  forget_latency reg_clk
  set reg_latency [mean_register_latency reg_clk]
  set step [expr {$reg_latency - $before}]
  if {$step <= 0} {
    error "a delay stage on the register tree gained nothing"
  }
}

set reg_mux [controller_cell reg u_clock_mux.u_mux]
lassign [$reg_mux getLocation] x y
set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
set front "[plain_name $reg_mux]/B1"
$reg_mux setDoNotTouch 0
for {set stage 0} {$stage < $stages} {incr stage} {
  set buffer [get_name [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $front] \
    -location $location -buffer_name reg_scan_delay -net_name reg_scan_delayed]]
  set front $buffer/A
}
$reg_mux setDoNotTouch 1
estimate_parasitics -placement
puts [format "register tree: %d delay stages, mean %.1f ps against %.1f ps for core_clk" \
  $stages $reg_latency $core_latency]

# Macro clocks
#
# The macros of a domain get a tree of their own. A buffer beside the
# controller takes their clock pins off its output, the tree builder builds
# that net alone, and delay stages in front of the buffer then bring the
# macros' mean arrival to the registers' mean less the lead. An early macro
# clock saves delay cells on the 1,600 macro inputs with their 50 ps hold.
# The core tree alone spreads over 67 ps at SS with its derates, so the
# 80 ps skew limit leaves about 15 ps for the lead (30 ps gave 91 ps).
set macro_lead 15.0
set macro_domain {wclk core_clk rclk chan_clk}
set report [open $report_dir/cts_macro_clocks.rpt w]
puts $report [format "%-6s %-9s %8s %8s %8s %8s %6s" pin clock registers target mean spread stages]

proc macro_latency {pins clock} {
  set total 0.0
  set low 1e9
  set high -1e9
  foreach pin $pins {
    lassign [clock_arrival [get_pins $pin] $clock] early late
    set total [expr {$total + ($early + $late) / 2.0}]
    set low [expr {min($low, $early)}]
    set high [expr {max($high, $late)}]
  }
  return [list [expr {$total / [llength $pins]}] [expr {$high - $low}]]
}

foreach {pin clock} $macro_domain {
  set domain [string map {_clk {}} $clock]
  set mux [controller_cell $domain u_clock_mux.u_mux]
  set root_net [output_net $mux Y]
  lassign [$mux getLocation] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

  set loads {}
  foreach item $held {
    lassign $item kind inst held_pin
    if {$kind eq "macro" && $held_pin eq $pin} {
      [$inst findITerm $pin] connect $root_net
      lappend loads "[plain_name $inst]/$pin"
    }
  }
  $mux setDoNotTouch 0
  set root_buffer [get_name [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL \
    -load_pins [get_pins $loads] -location $location \
    -buffer_name ${domain}_macro_root -net_name ${domain}_macro_clock]]
  set tree_net [output_net [$block findInst $root_buffer] Y]
  clock_tree_synthesis -clk_nets [list [$tree_net getName]] \
    -buf_list $clock_buffers {*}[env_or CTS_ARGS ""]
  estimate_parasitics -placement

  set target [expr {[mean_register_latency $clock] - $macro_lead}]
  lassign [macro_latency $loads $clock] mean spread
  set stages 0
  set step $stage_estimate
  set front $root_buffer
  while {$target - $mean > $step / 2.0} {
    set before $mean
    set front [get_name [insert_buffer -buffer_cell $delay_cell \
      -load_pins [get_pins $front/A] -location $location \
      -buffer_name ${domain}_macro_delay -net_name ${domain}_macro_delayed]]
    incr stages
    estimate_parasitics -placement
    lassign [macro_latency $loads $clock] mean spread
    set step [expr {$mean - $before}]
    if {$step <= 0} {
      error "a delay stage on the $domain macro tree gained nothing"
    }
  }
  $mux setDoNotTouch 1
  puts $report [format "%-6s %-9s %8.1f %8.1f %8.1f %8.1f %6d" $pin $clock \
    [mean_register_latency $clock] $target $mean $spread $stages]
}
close $report

# Legal places for the new clock cells
detailed_placement
estimate_parasitics -placement

# Reset synchronizers at HS
#
# The HS die's synchronizer MTBF is set by the core reset synchronizer,
# whose SLVT first stage has about 35 ps of settling time to spare. With its
# two stages on two leaves, the skew between them came off the settling time
# at SS and off the hold margin at FF, and the hold repair then put two hold
# cells (80 ps at SS) between the stages. At HS the second stage of each
# reset synchronizer with an SLVT first stage therefore hangs on the first
# stage's leaf, and the net between them takes no hold cell: an SLVT
# clock-to-QN on one leaf meets hold by itself. The standard grade keeps its
# layout, whose margin is far larger.
if {[env_or WDD_GRADE standard] eq "hs"} {
  foreach domain {core chan} {
    set first [$block findInst u_${domain}_reset_sync.u_stage1]
    set second [$block findInst u_${domain}_reset_sync.u_stage2]
    if {$first eq "NULL" || $second eq "NULL"} {
      error "no reset synchronizer u_${domain}_reset_sync"
    }
    set leaf [[$first findITerm CLK] getNet]
    set clock_pin [$second findITerm CLK]
    set touch [$second isDoNotTouch]
    $second setDoNotTouch 0
    if {[$clock_pin getNet] ne $leaf} {
      puts "u_${domain}_reset_sync.u_stage2: [[$clock_pin getNet] getName] -> [$leaf getName]"
      $clock_pin disconnect
      $clock_pin connect $leaf
    }
    $second setDoNotTouch $touch
    [[$first findITerm QN] getNet] setDoNotTouch 1
  }
  estimate_parasitics -placement
}

# Scan chains by clock leaf
#
# A QN drives the next SI with no logic between, so two neighbours in a
# chain that hang on different leaves need hold cells for the skew between
# the leaves. Each chain keeps its flops, ports and length, and its flops
# are chained again leaf by leaf, the leaves in the order in which the
# location walk first reached them. Each SI then hangs on the QN net
# itself, and the repair buffers that led to an SI before are removed
# where nothing else is left behind them.
proc scan_load {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list [$iterm getInst] {}]
    }
  }
  if {$depth > 3} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set found [scan_load [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      if {$found ne ""} {
        lassign $found flop repeaters
        return [list $flop [concat [list $inst] $repeaters]]
      }
    }
  }
  return ""
}

set chain_file $report_dir/scan_chains.rpt
set chain_lines [split [string trimright [read [set stream [open $chain_file]]]] \n]
close $stream
set regrouped 0
set removed 0
set crossings_before 0
set crossings_after 0
set new_lines [list [lindex $chain_lines 0]]
foreach line [lrange $chain_lines 1 end] {
  lassign $line index domain length
  set port [$block findBTerm "scan_in\[$index\]"]
  set head [[[lindex [[$port getNet] getITerms] 0] getInst] findITerm Y]
  set net [$head getNet]
  set members {}
  set repeaters {}
  while {[set found [scan_load $net]] ne ""} {
    lassign $found inst on_the_way
    lappend members $inst
    lappend repeaters {*}$on_the_way
    set net [[$inst findITerm QN] getNet]
  }
  set gate [$block findInst scan_out_gate_$index]
  if {[llength $members] != $length || [[$gate findITerm A] getNet] ne $net} {
    puts "chain $index: walk ends after [llength $members] of $length flops, left in its order"
    lappend new_lines $line
    continue
  }

  set leaves [dict create]
  set previous ""
  foreach inst $members {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend leaves $leaf $inst
    if {$previous ne "" && $leaf ne $previous} {
      incr crossings_before
    }
    set previous $leaf
  }
  set order [concat {*}[dict values $leaves]]
  incr crossings_after [expr {[dict size $leaves] - 1}]

  set previous_net [$head getNet]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
  }
  set last [lindex $order end]
  if {[is_sync_first_stage $last]} {
    error "chain $index would end on the first stage of a synchronizer"
  }
  [$gate findITerm A] disconnect
  [$gate findITerm A] connect $previous_net
  foreach inst [lreverse $repeaters] {
    set out [[$inst findITerm Y] getNet]
    if {[llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr removed
    }
  }
  lappend new_lines [format "%-5d %-6s %6d  %s / %s" $index $domain $length \
    [plain_name [lindex $order 0]] [plain_name $last]]
  incr regrouped
}
set stream [open $chain_file w]
puts $stream [join $new_lines \n]
close $stream
puts "scan chains by leaf: $regrouped chains, leaf changes along the chains $crossings_before before, $crossings_after after, $removed repair buffers removed"

# Port budgets behind the tree
read_constraints_after_tree
estimate_parasitics -placement

set summary [timing_summary "after the tree, before repair"]

# Setup at SS
#
# Setup is repaired to 20 ps in hand. Without the margin the ingress
# handshake paths (in*_bready to awready) were left at +8 ps after routing,
# and the flow's estimate runs about 5 ps from sign-off's either way.
repair_timing -setup -setup_margin 20 -verbose

# Hold at FF and SS
#
# The 10 ps hold margin covers most of what hold loses once the wires are
# routed, and the repair on global routes takes the rest. The HB delay cells
# are freed for this repair only. At FF an HB4xp67 gives 34 ps in 0.102 um2
# against 13 ps in 0.073 um2 for a BUFx2, and the pin channels must take
# one or more of them for each of the 1,600 macro inputs.
repair_hold 10 -verbose

detailed_placement
check_placement -verbose -report_file_name $report_dir/cts_placement_check.rpt
global_connect

estimate_parasitics -placement
append summary \n\n [timing_summary "after repair"]

# Reports
clock_report $report_dir/cts_clocks.rpt

set cells [cell_counts]
set slvt_share [expr {100.0 * [dict get $cells slvt] / [dict get $cells total]}]
append summary \n [format "cells %d, SLVT %d (%.1f %%), HB delay cells %d" \
  [dict get $cells total] [dict get $cells slvt] $slvt_share [dict get $cells hold]]

set timing_file $report_dir/cts_timing.rpt
set timing [open $timing_file w]
puts $timing $summary
puts $timing ""
close $timing
report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $timing_file
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $timing_file
report_checks -path_delay max -scenes slow -group_path_count 1 -fields {slew cap fanout} >> $timing_file
report_checks -path_delay min -scenes fast -group_path_count 1 -fields {slew cap fanout} >> $timing_file

set clock_file [open $report_dir/cts_clocks.rpt]
puts [read $clock_file]
close $clock_file
puts [join [lrange [split $summary \n] end-12 end] \n]

# Limits
#
# Checked after the reports, so that a stage that breaks them still leaves
# its figures and database behind. Insertion is held at SS, where it is
# longest, and skew at both corners.
save_stage_db 3_cts
set problems {}
set latency_limit 350
set skew_limit 80
foreach clock {core_clk chan_clk reg_clk} {
  foreach scene {slow fast} {
    lassign [dict get $clock_result $clock $scene] early late skew
    if {$scene eq "slow" && $late > $latency_limit} {
      lappend problems [format "%s insertion %.1f ps at SS, over %s ps" $clock $late $latency_limit]
    }
    if {$skew > $skew_limit} {
      lappend problems [format "%s skew %.1f ps at %s, over %s ps" $clock $skew $scene $skew_limit]
    }
  }
}
if {$slvt_share > 25.0} {
  lappend problems [format "SLVT cells %.1f %% of all, over 25 %%" $slvt_share]
}
if {[llength $problems] > 0} {
  error "clock tree stage: [join $problems {; }]"
}
write_def $pnr_dir/3_cts.def
