# Floorplan: outline, rows, macros, keep-outs and pins

source [file join [file dirname [info script]] setup.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_liberty_files
read_verilog $netlist
link_design $top_module
read_sdc $sdc_file

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
suppress_message PPL 70
set report [open $report_dir/floorplan.rpt w]

# Hand-instantiated kit cells
#
# The clock controllers' muxes and pulse gates, the root clock gates and the
# reset synchronizers keep their cells and names through every repair,
# because the constraints name their pins.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^u_(core|chan|reg)_occ\.u_(clock_mux|pulse_gate)\.} [plain_name $inst]]
      || [string match ICG* $master_name] || [string match DFFASRHQN* $master_name]} {
    $inst setDoNotTouch 1
  }
}

proc note {text} {
  puts $text
  puts $::report $text
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Targets
set utilization 0.54
set aspect 1.5
set core_margin 2.16
set halo 1.08
set channel_rows 14.04
set south_band 6.5

# Crossbar band: 1,280 nets cross each slice boundary, and with M6 over the
# upper macro row taking the rest the band needs at least this height.
set north_band_min 46.8

# Standard-cell area as placement will start, with the scan twins
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne "" && ![scan_excluded $inst]} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

set macro [$db findMaster $macro_master]
set macro_width [um [$macro getWidth]]
set macro_height [um [$macro getHeight]]
if {[llength $macros] != 20} {
  error "expected 20 $macro_master macros, found [llength $macros]"
}

# Macro band
#
# A quad is two stacked pairs of macros around one pin channel: a west
# column in MY and an east column in R0, whose pins face each other. Five
# quads stand at an even pitch across the core, and the strips between them
# are too narrow for tapped rows, so they are blocked. Only the channels are
# left for cells in this band.
set band_height [expr {2 * $macro_height + 4 * $halo}]
if {$channel_rows < 14.0} {
  error "pin channels of $channel_rows um would lose their rows in the tap step"
}

# Outline
#
# The outline is frozen at the core that the depth-3 netlist of release 1.5
# gave at 54% starting utilization and 1.5:1, so that a later netlist cannot
# move the block's footprint at the top level. The derivation still runs,
# and its core is reported beside the frozen one. The core width is a
# multiple of four times 0.432 um, so that every slice starts on the site
# grid and on the M5 track step.
set frozen_core_width 209.088
set frozen_core_height 139.860
set macro_area [expr {20 * $macro_width * $macro_height}]
set derived_area [expr {($cell_area + $macro_area) / $utilization}]
set derived_width [snap [expr {sqrt($derived_area * $aspect)}] 1.728]
set derived_height [snap [expr {$derived_area / $derived_width}] 0.27]
set core_width $frozen_core_width
set core_height $frozen_core_height
set keepout_area [expr {($core_width - 5 * $channel_rows) * $band_height}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]

initialize_floorplan \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

set free_area [expr {$core_width * $core_height - $keepout_area}]
note [format "standard cells   %.1f um2 (scan twins counted)" $cell_area]
note [format "keep-outs        %.1f um2 (macros with halos, strips between quads)" $keepout_area]
note [format "core             %.3f x %.3f um, aspect %.3f (frozen)" \
  $core_width $core_height [expr {$core_width / $core_height}]]
note [format "derived core     %.3f x %.3f um at %.0f %% from this netlist" \
  $derived_width $derived_height [expr {100 * $utilization}]]
note [format "die              %.3f x %.3f um" $die_x1 $die_y1]
note [format "starting utilization %.2f %% (cells and macros over the core)" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
note [format "cells over the %.1f um2 left outside keep-outs %.2f %%" \
  $free_area [expr {100.0 * $cell_area / $free_area}]]

# Bands
#
# Macro y is a multiple of 0.048 um, so that the macro pins sit on M4 tracks.
set lower_y [expr {ceil(($core_y0 + $south_band + $halo) / 0.048) * 0.048}]
set upper_y [expr {$lower_y + $macro_height + 2 * $halo}]
set band_y0 [expr {$lower_y - $halo}]
set band_y1 [expr {$upper_y + $macro_height + $halo}]
set north_band [expr {$core_y1 - $band_y1}]
note [format "bands            north %.2f um, macros %.2f um, south %.2f um" \
  $north_band [expr {$band_y1 - $band_y0}] [expr {$band_y0 - $core_y0}]]
if {$north_band < $north_band_min} {
  error [format "north band of %.2f um is under the %.1f um that the crossbar needs" \
    $north_band $north_band_min]
}

# Macros by buffer slice, the fifth by name holding mask, beat and line address
foreach inst $macros {
  set name [plain_name $inst]
  if {![regexp {u_buffer[^0-9]*([0-9]+)} $name -> slice] || $slice > 3} {
    error "macro $name names no buffer slice"
  }
  lappend slice_macros($slice) [list $name $inst]
}
for {set slice 0} {$slice < 4} {incr slice} {
  if {![info exists slice_macros($slice)] || [llength $slice_macros($slice)] != 5} {
    error "buffer slice $slice does not have five macros"
  }
  set slice_macros($slice) [lmap item [lsort -dictionary -index 0 $slice_macros($slice)] {
    lindex $item 1
  }]
}

# Quads from west to east: west column upper and lower, then east column
# upper and lower, each as {slice macro}. Macro 4 is the side band.
set quads {
  {{0 0} {0 2} {0 1} {0 3}}
  {{0 4} {1 4} {1 0} {1 1}}
  {{1 2} {1 3} {2 2} {2 3}}
  {{2 0} {2 1} {3 4} {2 4}}
  {{3 1} {3 3} {3 0} {3 2}}
}

proc place_buffer_macro {spot x y orient} {
  lassign $spot slice index
  set inst [lindex $::slice_macros($slice) $index]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM

  set side [expr {round($::halo * $::dbu)}]
  odb::dbBox_create $inst $side $side $side $side
  set box [$inst getBBox]
  create_blockage -inst [$inst getName] -region [list \
    [expr {[um [$box xMin]] - $::halo}] [expr {[um [$box yMin]] - $::halo}] \
    [expr {[um [$box xMax]] + $::halo}] [expr {[um [$box yMax]] + $::halo}]]
  note [format "  pc%d macro %d  %-44s %8.3f %8.3f %s" $slice $index [plain_name $inst] $x $y $orient]
}

set quad_pitch [expr {$core_width / 5.0}]
set strip_x0 $core_x0
for {set quad 0} {$quad < 5} {incr quad} {
  set centre [expr {($quad + 0.5) * $quad_pitch}]
  set channel_x [expr {$core_x0 + [snap [expr {$centre - $channel_rows / 2}] 0.054]}]
  set west_x [expr {$channel_x - $halo - $macro_width}]
  set east_x [expr {$channel_x + $channel_rows + $halo}]
  lassign [lindex $quads $quad] west_upper west_lower east_upper east_lower
  place_buffer_macro $west_upper $west_x $upper_y MY
  place_buffer_macro $west_lower $west_x $lower_y MY
  place_buffer_macro $east_upper $east_x $upper_y R0
  place_buffer_macro $east_lower $east_x $lower_y R0

  set quad_x0 [expr {$west_x - $halo}]
  if {$quad_x0 > $strip_x0 + 0.001} {
    create_blockage -region [list $strip_x0 $band_y0 $quad_x0 $band_y1]
  }
  set strip_x0 [expr {$east_x + $macro_width + $halo}]
}
if {$core_x1 > $strip_x0 + 0.001} {
  create_blockage -region [list $strip_x0 $band_y0 $core_x1 $band_y1]
}
note [format "quads            pitch %.3f um, pin channels %.2f um of rows" \
  $quad_pitch $channel_rows]

# Pins
#
# North and south pins alternate between M5 and M7, west pins between M4
# and M6, so that neighbours on one layer stand two places apart. Each
# ingress port and each egress channel has the stretch of its own slice.
proc track_positions {layer_name axis} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  if {$axis eq "x"} {
    set lines [$grid getGridX]
  } else {
    set lines [$grid getGridY]
  }
  set origin [lindex $lines 0]
  set step [expr {[lindex $lines 1] - $origin}]
  return [list [um $origin] [um $step]]
}

proc on_track {value track} {
  lassign $track origin step
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

set port_bits [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
    dict lappend port_bits $base [list $index $name]
  } else {
    dict lappend port_bits $name [list 0 $name]
  }
}

proc ordered_ports {prefix signals} {
  set ports {}
  foreach signal $signals {
    if {![dict exists $::port_bits $prefix$signal]} {
      error "port $prefix$signal is missing"
    }
    foreach bit [lsort -integer -index 0 [dict get $::port_bits $prefix$signal]] {
      lappend ports [lindex $bit 1]
    }
  }
  return $ports
}

proc spread_pins {ports axis start end edge layers} {
  set count [llength $ports]
  set pitch [expr {($end - $start) / double($count)}]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % 2}]]
    set along [on_track [expr {$start + ($index + 0.5) * $pitch}] [track_positions $layer $axis]]
    if {$axis eq "x"} {
      set location [list $along $edge]
    } else {
      set location [list $edge $along]
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    dict set ::placed_pins $port 1
    incr index
  }
}

set placed_pins [dict create]
set pin_margin 1.0
set ingress_signals {
  awvalid awready awid awaddr awlen awsize awburst
  wvalid wready wdata wstrb wlast bvalid bready bid bresp
}
set egress_signals {valid data mask addr credit}
set csr_signals {
  awvalid awready awaddr wvalid wready wdata wstrb bvalid bready bresp
  arvalid arready araddr rvalid rready rdata rresp
}

set slice_width [expr {$core_width / 4.0}]
for {set port 0} {$port < 4} {incr port} {
  set x0 [expr {$core_x0 + $port * $slice_width + $pin_margin}]
  set x1 [expr {$core_x0 + ($port + 1) * $slice_width - $pin_margin}]
  spread_pins [ordered_ports in${port}_ $ingress_signals] x $x0 $x1 $die_y1 {M5 M7}
  spread_pins [ordered_ports pc${port}_ $egress_signals] x $x0 $x1 0 {M5 M7}
}

# West edge by band: registers and the register and core clocks beside the
# north band, test beside the macros, the channel clock beside the south band
set north_ports [ordered_ports csr_ $csr_signals]
lappend north_ports reg_clk reg_rst_n core_clk core_rst_n
spread_pins [lreverse $north_ports] y $band_y1 [expr {$core_y1 - $pin_margin}] 0 {M4 M6}
set test_ports [concat {test_mode scan_en scan_clk} [ordered_ports "" {scan_in scan_out}]]
spread_pins [lreverse $test_ports] y $band_y0 $band_y1 0 {M4 M6}
spread_pins {chan_clk chan_rst_n} y [expr {$core_y0 + $pin_margin}] $band_y0 0 {M4 M6}

set missing {}
foreach bterm [$block getBTerms] {
  if {![dict exists $placed_pins [$bterm getName]]} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "ports with no edge: [lrange $missing 0 20]"
}
note "pins placed: [dict size $placed_pins]"

close $report
save_stage 1_1_floorplan
