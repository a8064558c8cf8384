#==============================================================================
# outline.tcl    Die and core outline from the synthesized area
#==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

#------------------------------------------------------------------------------
# Synthesized area
#------------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

#------------------------------------------------------------------------------
# Grid
#------------------------------------------------------------------------------
# Macro corners sit on a 2.16 um grid, which is a whole number of rows
# (0.27 um) and of M4 tracks (0.048 um), and the bank pairs repeat on three
# sites (0.162 um). The core is a whole number of rows and sites, as
# OpenROAD keeps it, so the north banks end 0.12 um below its top edge and
# the east pair up to one site short of its east edge.
set site_width  0.054
set row_height  0.27
set macro_grid  2.16
set margin      $macro_grid
set target_util [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set aspect      $::env(CORE_ASPECT_RATIO_TARGET)

set bank [[ord::get_db] findMaster fakeram_256x64]
set bank_width  [expr {double([$bank getWidth]) / $dbu}]
set bank_height [expr {double([$bank getHeight]) / $dbu}]
set channel     [expr {ceil(($bank_width + 12.0) / $site_width) * $site_width - $bank_width}]
set pair_width  [expr {2 * $bank_width + $channel}]

#------------------------------------------------------------------------------
# Core size
#------------------------------------------------------------------------------
# Taps are about 0.5% of the core at this size (one TAPCELL every 25 um in
# each row, with end caps on every row segment), and they count in the
# utilization.
set tap_share 0.005
set core_area [expr {($cell_area + $macro_area) / ($target_util - $tap_share)}]

# The core height steps on the macro grid (2.16 um, about 1.3% of the area),
# so the width alone sets the utilization, and the east and west margins
# bring the die to the aspect ratio. The lowest height is taken whose side
# margins are no narrower than the north and south ones.
set bank_rows  [expr {ceil($bank_height / $row_height - 1e-9) * $row_height}]
set pair_sites [expr {ceil($pair_width / $site_width - 1e-9) * $site_width}]
set pair_step  [expr {3 * $site_width}]
set core_height [expr {$bank_rows + floor((sqrt($core_area / $aspect) - $bank_rows) / $macro_grid) * $macro_grid}]
while 1 {
  set core_width [expr {$pair_sites + round(($core_area / $core_height - $pair_sites) / $pair_step) * $pair_step}]
  set die_height [expr {$core_height + 2 * $margin}]
  set side       [expr {floor(($aspect * $die_height - $core_width) / 2 / $site_width + 0.5) * $site_width}]
  if {$side >= $margin} break
  set core_height [expr {$core_height + $macro_grid}]
}
set die_width [expr {$core_width + 2 * $side}]

puts [format "Outline: cells %.1f um2, macros %.1f um2, estimated taps %.1f um2" \
  $cell_area $macro_area [expr {$tap_share * $core_width * $core_height}]]
puts [format "Outline: core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um, aspect %.3f" \
  $core_width $core_height [expr {$core_width * $core_height}] \
  $die_width $die_height [expr {$die_width / $die_height}]]

#------------------------------------------------------------------------------
# Frozen outline
#------------------------------------------------------------------------------
# The outline computed at RTL freeze is fixed in config.mk. A later netlist
# keeps it, and only its utilization is reported.
if {[info exists ::env(FROZEN_DIE_AREA)]} {
  lassign $::env(FROZEN_DIE_AREA) - - die_width die_height
  lassign $::env(FROZEN_CORE_AREA) core_x0 core_y0 core_x1 core_y1
  set core_width  [expr {$core_x1 - $core_x0}]
  set core_height [expr {$core_y1 - $core_y0}]
  set ::env(DIE_AREA)  $::env(FROZEN_DIE_AREA)
  set ::env(CORE_AREA) $::env(FROZEN_CORE_AREA)
  puts [format "Outline: frozen core %.3f x %.3f um, die %.3f x %.3f um" \
    $core_width $core_height $die_width $die_height]
} else {
  set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $side $margin \
    [expr {$side + $core_width}] [expr {$margin + $core_height}]]
}
puts [format "Outline: planned utilization %.2f%%" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) + 100.0 * $tap_share}]]
