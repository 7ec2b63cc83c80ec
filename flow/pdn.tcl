# Taps and power grid

source [file join [file dirname [info script]] setup.tcl]

read_db $pnr_dir/1_1_floorplan.odb

# Rows and taps
#
# Rows are cut 1.08 um from every macro side. The pieces left in the
# blocked strips between quads are removed, since they would hold only
# taps. The pin channels keep 14.04 um of rows.
set block [ord::get_db_block]
cut_rows -halo_width_x 1.08 -halo_width_y 1.08

set strips {}
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] eq "NULL"} {
    lappend strips [$blockage getBBox]
  }
}
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach strip $strips {
    if {[$box xMin] >= [$strip xMin] && [$box xMax] <= [$strip xMax]
        && [$box yMax] > [$strip yMin] && [$box yMin] < [$strip yMax]} {
      odb::dbRow_destroy $row
      incr removed
      break
    }
  }
}
puts "rows removed from the strips between quads: $removed"

tapcell \
  -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x 1.08 \
  -halo_width_y 1.08

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
#
# Each strap layer connects only to the layers next to it, so that no via
# stack leaves wide landing pads on M6 or M7 (the deck caps their width
# across the layer's direction at 640 nm). M7 straps join M6 to the M8/M9
# mesh. V6 and V8 arrays get a wider cut pitch than pdngen's own, which
# breaks the kit's cut spacing there.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 2.484 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 10.512 -pitch 21.6 -offset 4.356
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 10.256 -pitch 21.6 -offset 6.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
#
# Each macro draws 3 mW through its own M4 stripes, so it gets a local stack
# of its own: two M5 straps of each net over the stripes, M6 straps across
# them and M7 straps up to the M8 mesh, every layer joined to its neighbour.
define_pdn_grid -name buffer_macros -voltage_domains CORE -macro \
  -cells $macro_master -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid buffer_macros -layer M5 -width 0.216 -spacing 1.874 -pitch 4.18 -offset 0.9
add_pdn_stripe -grid buffer_macros -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid buffer_macros -layer M7 -width 0.544 -spacing 1.546 -pitch 4.18 -offset 1.2
add_pdn_connect -grid buffer_macros -layers {M4 M5}
add_pdn_connect -grid buffer_macros -layers {M5 M6}
add_pdn_connect -grid buffer_macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid buffer_macros -layers {M7 M8}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $report_dir/grid_$net.rpt
}

save_stage 1_2_pdn
