#==============================================================================
# power_sources.tcl    Bump feed points on the M9 straps
#==============================================================================
# usage: STAGE_DB=FILE.odb openroad -exit -no_init scripts/power_sources.tcl
#
# Prints the power.sources lines of signoff/occ.toml for the outline and grid
# of the database.

set bump_pitch 50.0
set pad_size   16.0
set heights    {-6.0 0.0 6.0}

read_db $env(STAGE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

#------------------------------------------------------------------------------
# M9 straps
#------------------------------------------------------------------------------
proc strap_centres {block net_name} {
  set dbu [$block getDbUnitsPerMicron]
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      if {[$box getDY] < [$box getDX]} continue
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  return [lsort -real -unique $centres]
}

#------------------------------------------------------------------------------
# Bumps
#------------------------------------------------------------------------------
# VDD in five columns and VSS in the four between them, in three rows about
# the die centre. A bump feeds each strap of its rail under its pad.
set columns [dict create \
  VDD [lmap step {-2 -1 0 1 2} { expr {$centre_x + $step * $bump_pitch}}] \
  VSS [lmap step {-1.5 -0.5 0.5 1.5} { expr {$centre_x + $step * $bump_pitch}}]]
set rows [lmap step {-1 0 1} { expr {$centre_y + $step * $bump_pitch}}]

foreach net {VDD VSS} {
  set straps [strap_centres $block $net]
  if {![llength $straps]} {
    puts stderr "power_sources: no vertical M9 strap on $net"
    exit 1
  }
  set points {}
  foreach column [dict get $columns $net] {
    set under [lmap x $straps {
      if {abs($x - $column) > $pad_size / 2} continue
      set x
    }]
    if {![llength $under]} {
      puts stderr [format "power_sources: no %s strap under the bump at x = %.3f" $net $column]
      exit 1
    }
    foreach row $rows {
      foreach x $under {
        foreach height $heights {
          lappend points [format {["M9", %.3f, %.3f]} $x [expr {$row + $height}]]
        }
      }
    }
  }
  puts "sources.$net = \["
  for {set i 0} {$i < [llength $points]} {incr i 3} {
    puts "  [join [lrange $points $i [expr {$i + 2}]] {, }],"
  }
  puts "\]"
}
