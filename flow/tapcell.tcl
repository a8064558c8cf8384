#==============================================================================
# tapcell.tcl    Row cutting and well taps of occ
#==============================================================================

set tap_distance 25

tapcell -distance $tap_distance \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set taps  0
set area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP"} continue
  incr taps
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts [format "Taps: %d cells, %.1f um2, %.2f%% of the core" $taps $area [expr {100.0 * $area / $core_area}]]
