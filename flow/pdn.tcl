#==============================================================================
# pdn.tcl    Power grid and M7 reservation of occ
#==============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

#------------------------------------------------------------------------------
# Supply connections
#------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

#------------------------------------------------------------------------------
# M7 reservation
#------------------------------------------------------------------------------
# A third of the M7 tracks over the block is kept for top-level buses, as
# vertical obstruction stripes of 32 tracks every 96 tracks over the whole
# die height. Each stripe covers exactly the wires of its tracks, so the
# neighbouring tracks stay usable at minimum spacing.
set m7         [$tech findLayer M7]
set m7_half    [expr {[$m7 getWidth] / 2}]
set die        [$block getDieArea]
set core       [$block getCoreArea]
set m7_tracks  [lmap x [[$block findTrackGrid $m7] getGridX] {
  if {$x < [$core xMin] || $x > [$core xMax]} continue
  set x
}]
set period     96
set reserved   32
set blocked    0
set stripe_x   {}
for {set first $reserved} {$first + $reserved <= [llength $m7_tracks]} {incr first $period} {
  set x0 [expr {[lindex $m7_tracks $first] - $m7_half}]
  set x1 [expr {[lindex $m7_tracks [expr {$first + $reserved - 1}]] + $m7_half}]
  odb::dbObstruction_create $block $m7 $x0 [$die yMin] $x1 [$die yMax]
  lappend stripe_x [list $x0 $x1]
  incr blocked $reserved
}
puts [format "M7 reservation: %d stripes, %d of %d tracks over the core (%.1f%%)" \
  [llength $stripe_x] $blocked [llength $m7_tracks] [expr {100.0 * $blocked / [llength $m7_tracks]}]]

#------------------------------------------------------------------------------
# Core grid
#------------------------------------------------------------------------------
# M7 straps come in VDD and VSS pairs centred in every second free band
# between the stripes. The tag memories take their supplies from eight M4
# bars a rail, so the M5 straps, which meet those bars, and the M6 straps
# above them are on a 2.7 um pitch. At 5.4 um each tag memory had 16 via
# arrays a rail and the estimate read 26.6 mV at them.
set m7_pitch  [expr {2.0 * $period * [$m7 getPitchX] / $dbu}]
set m7_width  0.544
set m7_space  1.0
set free_mid  [expr {([lindex $stripe_x 0 1] + [lindex $stripe_x 1 0]) / 2.0 / $dbu}]
set m7_offset [expr {$free_mid - $m7_width - $m7_space / 2 - double([$core xMin]) / $dbu}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_space -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 2.0   -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 2.0   -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stock via arrays between these layers break the cut spacing of the deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

#------------------------------------------------------------------------------
# Macro grid
#------------------------------------------------------------------------------
# The supply pins of both SRAMs are horizontal M4 bars over the whole macro.
# The core M5 straps run over the macros and take them with M4 to M5 vias.
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeram7_64x28} \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
