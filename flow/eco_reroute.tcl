#==============================================================================
# eco_reroute.tcl    The routed database of the ECO stage routed again from
#                    its guides, with listed boxes kept out
#==============================================================================
# Environment: FLOW_VARS, REROUTE_DB (read and written in place),
# REROUTE_LIST (the list), REROUTE_REPORTS (folder for the router's
# violation report).
#
# The list names a net, a routing layer and a box in um, one a line, then the
# reason. The box is where the routing check of sign-off, which reads the
# layout back, found the net too close to another shape that the detailed
# router's own check had passed, so that the router would draw the same
# wire again. An incremental route of the listed nets alone, with the other
# wires kept, does not serve: the router routes every net from its guides
# again over the kept wires (the routing notes of flow/eco.tcl). The stage
# therefore removes every signal wire, as the ECO stage does, puts an
# obstruction on each listed layer over its box grown by reroute_margin,
# routes from the guides, removes the obstructions and places the fill.
#
# The stage fails when an entry's net has no wire on its layer in the grown
# box before the route (the entry is stale), when the router leaves a
# violation, or when a listed net still has a wire or via there after it.
# An empty list leaves the database as it is.

source $::env(FLOW_VARS)
set reroute_margin 0.1

read_db $::env(REROUTE_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set entries {}
set file [open $::env(REROUTE_LIST)]
set number 0
foreach line [split [read $file] \n] {
  incr number
  set line [string trim $line]
  if {$line eq {} || [string index $line 0] eq "#"} continue
  if {[llength $line] < 7} {
    utl::error FLW 970 "$::env(REROUTE_LIST), line $number: want NET LAYER X0 Y0 X1 Y1 REASON."
  }
  lassign $line name layer_name x0 y0 x1 y1
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    utl::error FLW 971 "$::env(REROUTE_LIST), line $number: no signal net $name."
  }
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    utl::error FLW 972 "$::env(REROUTE_LIST), line $number: no routing layer $layer_name."
  }
  foreach value [list $x0 $y0 $x1 $y1] {
    if {![string is double -strict $value]} {
      utl::error FLW 973 "$::env(REROUTE_LIST), line $number: $value is no coordinate."
    }
  }
  set box [list \
    [expr {round(($x0 - $reroute_margin) * $dbu)}] [expr {round(($y0 - $reroute_margin) * $dbu)}] \
    [expr {round(($x1 + $reroute_margin) * $dbu)}] [expr {round(($y1 + $reroute_margin) * $dbu)}]]
  lappend entries [list $net $layer $box $number]
}
close $file

if {![llength $entries]} {
  puts "eco_reroute: the list is empty, the database is left as it is"
  exit 0
}

# The wire segments of a net on one layer, and its vias to or from that
# layer, that overlap a box.
proc wire_in_box {net layer box} {
  lassign $box bx0 by0 bx1 by1
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set hits  0
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set item  [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {$via eq "NULL" || ([$via getBottomLayer] ne $layer && [$via getTopLayer] ne $layer)} continue
      } elseif {[$shape getTechLayer] ne $layer} {
        continue
      }
      if {[$shape xMax] > $bx0 && [$shape xMin] < $bx1 && [$shape yMax] > $by0 && [$shape yMin] < $by1} {
        incr hits
      }
    }
  }
  return $hits
}

foreach entry $entries {
  lassign $entry net layer box number
  if {![wire_in_box $net $layer $box]} {
    utl::error FLW 974 "[$net getName] has no wire on [$layer getName] in its box (list line $number)."
  }
}

remove_fillers
source [file dirname [info script]]/route.tcl
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {![llength [$net getGuides]]} {
    utl::error FLW 975 "[$net getName] has no route guides."
  }
  odb::dbWire_destroy [$net getWire]
  incr removed
}
set obstructions {}
foreach entry $entries {
  lassign $entry net layer box number
  lappend obstructions [odb::dbObstruction_create $block $layer {*}$box]
  puts "eco_reroute: [$layer getName] kept out of [lmap value $box {expr {double($value) / $dbu}}] um for [$net getName]"
}
puts "eco_reroute: wires removed from $removed signal nets, detailed routing from the guides"

set drc_report $::env(REROUTE_REPORTS)/eco_reroute_drc.rpt
file delete $drc_report
detailed_route \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -output_drc $drc_report -verbose 1
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

if {![file readable $drc_report]} {
  utl::error FLW 976 "detailed routing wrote no violation report ($drc_report)."
}
set file [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
if {$violations} {
  utl::error FLW 977 "detailed routing left $violations violations ($drc_report)."
}
foreach entry $entries {
  lassign $entry net layer box number
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 978 "[$net getName] has no wire after the route."
  }
  set hits [wire_in_box $net $layer $box]
  if {$hits} {
    utl::error FLW 979 "[$net getName] still has $hits shapes on [$layer getName] in its box."
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(REROUTE_DB)
puts "eco_reroute: routed again with [llength $entries] boxes kept out, no violation left"
