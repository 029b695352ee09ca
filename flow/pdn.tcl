# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 4.0 -core_offsets 4.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring

# trellis regions
# The add-compare-select arrays sit in the band under the north row and along the west edge, up to
# halfway across to the east stack. A second pair of straps a quarter pitch from each regular pair
# doubles the straps there: TopMetal2 across the band, TopMetal1 over the west part.
set block [ord::get_db_block]
set core [$block getCoreArea]
set north_row_bottom [$core yMax]
set stack_top [$core yMin]
set west_stack_east [$core xMin]
set east_stack_west [$core xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] == [$core yMax]} {
    set north_row_bottom [expr {min($north_row_bottom, [$box yMin])}]
    continue
  }
  set stack_top [expr {max($stack_top, [$box yMax])}]
  if {[$box xMin] == [$core xMin] && [$box yMin] > [$core yMin]} {
    set west_stack_east [expr {max($west_stack_east, [$box xMax])}]
  }
  if {[$box xMax] == [$core xMax] && [$box yMin] > [$core yMin]} {
    set east_stack_west [expr {min($east_stack_west, [$box xMin])}]
  }
}
set pitch 75.6
set offset 13.6
set band_low [ord::dbu_to_microns [expr {$stack_top - [$core yMin]}]]
set band_high [ord::dbu_to_microns [expr {$north_row_bottom - [$core yMin]}]]
set first [expr {ceil(($band_low - $offset - $pitch / 4) / $pitch) * $pitch + $offset + $pitch / 4}]
set count [expr {int(floor(($band_high - $first) / $pitch)) + 1}]
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch $pitch -offset $first -number_of_straps $count \
  -starts_with GROUND -extend_to_core_ring
set reach [ord::dbu_to_microns [expr {($west_stack_east + $east_stack_west) / 2 - [$core xMin]}]]
set count [expr {int(floor(($reach - $offset - $pitch / 4) / $pitch)) + 1}]
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $pitch -offset [expr {$offset + $pitch / 4}] \
  -number_of_straps $count -starts_with GROUND -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# memories
# SRAMs take power on upright Metal4 pins, so Metal5 stripes cross them and meet the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_pg_pins -halo 0 -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 10.0 -offset 4.0 -spacing 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
