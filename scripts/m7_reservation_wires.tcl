#==============================================================================
# m7_reservation_wires.tcl    Signal wires in the reserved M7 stripes
#==============================================================================
# usage: STAGE_DB=FILE.odb openroad -exit -no_init scripts/m7_reservation_wires.tcl

proc fail {message} {
  puts [format "%-20s FAIL  %s" m7_reservation $message]
  exit 1
}

if {![info exists env(STAGE_DB)] || ![file readable $env(STAGE_DB)]} {
  fail "cannot read STAGE_DB [expr {[info exists env(STAGE_DB)] ? $env(STAGE_DB) : {(unset)}}]"
}
read_db $env(STAGE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set m7    [[ord::get_db_tech] findLayer M7]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

#------------------------------------------------------------------------------
# Reserved stripes
#------------------------------------------------------------------------------
set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  lappend stripes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $stripes]} {
  fail "no M7 obstruction in [file tail $env(STAGE_DB)]"
}

proc in_stripe {x0 y0 x1 y1} {
  foreach stripe $::stripes {
    lassign $stripe sx0 sy0 sx1 sy1
    if {$x0 < $sx1 && $x1 > $sx0 && $y0 < $sy1 && $y1 > $sy0} {
      return 1
    }
  }
  return 0
}

#------------------------------------------------------------------------------
# Signal and clock wires on M7
#------------------------------------------------------------------------------
# Wire segments and the M7 metal of vias are taken from each net's routing,
# special wires too. Supply nets are the grid, which keeps out of the
# stripes by its own design and is not judged here.
set routed    0
set nets      0
set shapes    0
set overlaps  {}
set path      [odb::dbWirePath]
set path_item [odb::dbWirePathShape]

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set boxes {}

  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_item]} {
        set shape [odb::dbWirePathShape_shape_get $path_item]
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          set point [odb::dbWirePathShape_point_get $path_item]
          set x [$point getX]
          set y [$point getY]
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] ne $m7} continue
            lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        } elseif {[$shape getTechLayer] eq $m7} {
          lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }

  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m7} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  if {[llength $boxes]} {
    incr nets
  }
  foreach box $boxes {
    incr shapes
    if {[in_stripe {*}$box]} {
      lappend overlaps [list [$net getName] {*}$box]
    }
  }
}

#------------------------------------------------------------------------------
# Verdict
#------------------------------------------------------------------------------
if {!$routed} {
  fail "no routed signal net in [file tail $env(STAGE_DB)]"
}
set summary [format "%d stripes, %d M7 shapes of %d signal nets" [llength $stripes] $shapes $nets]
if {[llength $overlaps]} {
  foreach overlap [lrange $overlaps 0 19] {
    lassign $overlap name x0 y0 x1 y1
    puts [format "  %s  (%s %s) (%s %s)" $name [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
  }
  fail "[llength $overlaps] M7 shapes in the reserved stripes; $summary"
}
puts [format "%-20s PASS  %s, none in the stripes" m7_reservation $summary]
