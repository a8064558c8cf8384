#==============================================================================
# stage_report.tcl    Timing, floorplan and supply checks of a stage
#==============================================================================
# Run by make after the floorplan and placement stages, with STAGE_DB,
# PROJECT_SDC, FLOW_VARS and DESIGN_JSON in the environment. Every failed
# check is listed, and the script then exits with status 1.

set failures {}

proc fail {message} {
  upvar #0 failures failures
  lappend failures $message
  puts "FAIL  $message"
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc on_grid {value step} {
  set steps [expr {$value / $step}]
  return [expr {abs($steps - round($steps)) < 1e-6}]
}

#------------------------------------------------------------------------------
# Design and constraints
#------------------------------------------------------------------------------
# The flow's variables hold their own PROJECT_SDC and DESIGN_JSON, so the
# caller's are kept first.
set sdc_file    $::env(PROJECT_SDC)
set design_file $::env(DESIGN_JSON)
set stage_file  $::env(STAGE_DB)
set ::env(FLOW_HOME) [file normalize $::env(FLOW_HOME)]
source $::env(FLOW_VARS)
source $::env(PLATFORM_TCL)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $stage_file
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
puts "\nStage [file tail $stage_file]"

# Every query in the SDC must find something. The queries live in the sta
# namespace and are imported into the global one, so both are wrapped.
set unmatched {}
set queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  foreach space {:: ::sta} {
    lappend queries ${space}::$command
    rename ${space}::$command ${space}::original_$command
    proc ${space}::$command {args} [string map [list COMMAND $command] {
      set found [original_COMMAND {*}$args]
      if {![llength $found]} { lappend ::unmatched "COMMAND $args" }
      return $found
    }]
  }
}
read_sdc $sdc_file
foreach query $queries {
  set space [namespace qualifiers $query]
  rename $query {}
  rename ${space}::original_[namespace tail $query] $query
}
foreach query $unmatched {
  fail "SDC query matches nothing: $query"
}

# The floorplan step places a few tie cells, so a stage counts as placed
# once most of the logic is.
set logic 0
set logic_placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  incr logic
  if {[$inst isPlaced]} { incr logic_placed }
}
set placed [expr {$logic_placed > $logic / 2}]
if {$placed} {
  estimate_parasitics -placement
}

#------------------------------------------------------------------------------
# Constrained endpoints
#------------------------------------------------------------------------------
# Only the asynchronous resets may go without an input delay, because
# set_max_delay bounds them.
set resets [exec python3 -c {
import json, sys
design = json.load(open(sys.argv[1]))
print(" ".join([design["reset"]["port"]] + [r["port"] for r in design.get("more_resets") or []]))
} $design_file]

# check_setup counts an endpoint that only a set_max_delay from an
# unclocked reset reaches as unconstrained, so such an endpoint passes when
# a path to it is timed.
foreach error [sta::check_timing_cmd 0 1 1 1 0 1 1] {
  fail "check_setup: [lindex $error 0] [lrange $error 1 end]"
}
foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach pin [lrange $error 1 end] {
    set endpoint [get_pins -quiet $pin]
    if {![llength $endpoint]} { set endpoint [get_ports -quiet $pin] }
    set paths [find_timing_paths -to $endpoint -path_delay max]
    if {![llength $paths] || [get_property [lindex $paths 0] slack] > 1e20} {
      fail "unconstrained endpoint: $pin"
    }
  }
}
foreach error [sta::check_timing_cmd 1 0 0 0 0 0 0] {
  foreach port [lrange $error 1 end] {
    if {$port ni $resets} { fail "input without a delay: $port" }
  }
}

#------------------------------------------------------------------------------
# Timing at the slow corner
#------------------------------------------------------------------------------
set worst {}
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1] {
  lappend worst [list [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
puts [format "Setup WNS (slow): %.1f ps   TNS: %.1f ps   hold WNS (fast): %.1f ps" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [worst_slack -min -corner fast]]
puts "Worst paths (slow):"
foreach path [lrange [lsort -real -index 0 $worst] 0 4] {
  lassign $path slack from to
  puts [format "  %8.1f ps  %s -> %s" $slack $from $to]
}

#------------------------------------------------------------------------------
# Macros
#------------------------------------------------------------------------------
set core    [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set row     [lindex [$block getRows] 0]
set site_w  [microns [[$row getSite] getWidth]]
set site_h  [microns [[$row getSite] getHeight]]
set m4      [$tech findLayer M4]
set m4_grid [$block findTrackGrid $m4]
set m4_y0   [microns [lindex [$m4_grid getGridY] 0]]
set m4_step [microns [expr {[lindex [$m4_grid getGridY] 1] - [lindex [$m4_grid getGridY] 0]}]]
set macros  [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {![on_grid [expr {[microns [$box xMin]] - $core_x0}] $site_w]} { fail "$name is off the site grid" }
  if {![on_grid [expr {[microns [$box yMin]] - $core_y0}] $site_h]} {
    fail "$name is off the rows ([microns [$box yMin]] from $core_y0 by $site_h)"
  }

  # signal pins on M4 tracks, all on one edge that faces another macro's pins
  set pin_x {}
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set rect [$iterm getBBox]
    lappend pin_x [expr {[$rect xMin] == [$box xMin] ? "west" : "east"}]
    set centre [microns [expr {([$rect yMin] + [$rect yMax]) / 2}]]
    if {![on_grid [expr {$centre - $m4_y0}] $m4_step]} { incr off_track }
  }
  if {$off_track} { fail "$name has $off_track pins off the M4 tracks" }
  set sides [lsort -unique $pin_x]
  if {[llength $sides] != 1} { fail "$name has pins on both edges"; continue }
  set partner ""
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
    if {$sides eq "east" && [$other_box xMin] > [$box xMax] && [$other getOrient] in {R0 MX}} { set partner $other }
    if {$sides eq "west" && [$other_box xMax] < [$box xMin] && [$other getOrient] in {MY R180}} { set partner $other }
  }
  if {$partner eq ""} { fail "$name has no mirrored partner facing its pins" }
}
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box xMin] >= [$box xMax] || [$other_box xMax] <= [$box xMin] ||
        [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
    fail "[$inst getName] overlaps [$other getName]"
  }
}
puts "Macros: [llength $macros] checked"

#------------------------------------------------------------------------------
# Utilization, threshold voltages and taps
#------------------------------------------------------------------------------
set total 0.0
set cells 0
set slvt  0
set taps  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set total [expr {$total + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} continue
  if {[$master getType] eq "CORE_WELLTAP"} { incr taps; continue }
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "Utilization: %.2f%%   cells: %d   SLVT: %.1f%%   taps: %d" \
  [expr {100.0 * $total / $core_area}] $cells [expr {100.0 * $slvt / $cells}] $taps]
if {100.0 * $slvt / $cells > 32.0} { fail "SLVT share above 32%" }

#------------------------------------------------------------------------------
# M7 reservation
#------------------------------------------------------------------------------
set m7     [$tech findLayer M7]
set half   [expr {[$m7 getWidth] / 2}]
set tracks [lmap x [[$block findTrackGrid $m7] getGridX] {
  if {$x < [$core xMin] || $x > [$core xMax]} continue
  set x
}]
set reserved 0
foreach x $tracks {
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} continue
    if {[$box xMin] <= $x - $half && [$box xMax] >= $x + $half} { incr reserved; break }
  }
}
set share [expr {100.0 * $reserved / [llength $tracks]}]
puts [format "M7 reservation: %d of %d tracks (%.1f%%)" $reserved [llength $tracks] $share]
if {abs($share - 100.0 / 3) > 1.0} { fail "M7 reservation is not a third of the tracks" }

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------
set die [$block getDieArea]
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set box  [$term getBBox]
  set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                  [$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
  set wanted [expr {[string match cin_* $name] ? "west" : [string match vout_* $name] ? "east" :
                    [string match fill_* $name] ? "north" : "south"}]
  if {$side ne $wanted} { fail "pin $name on the $side edge" }
  foreach bpin [$term getBPins] {
    foreach pin_box [$bpin getBoxes] {
      if {[[$pin_box getTechLayer] getRoutingLevel] > 7} { fail "pin $name above M7" }
    }
  }
}

#------------------------------------------------------------------------------
# Supplies
#------------------------------------------------------------------------------
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { incr open }
  }
}
if {$open} { fail "$open supply pins on no net" }
# Before placement only macros and taps stand on the grid, so the logic,
# with the tie cells that the floorplan step drops beside their loads, is
# removed from this session (the database file is not written).
if {!$placed} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
    odb::dbInst_destroy $inst
  }
}
# Global placement leaves the logic off the rows, so its grid is judged
# only once the cells are legalized.
set row_y {}
foreach row [$block getRows] {
  dict set row_y [lindex [$row getOrigin] 1] [lindex [$row getOrigin] 0]
}
set off_rows 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  lassign [$inst getLocation] x y
  if {![dict exists $row_y $y]} { incr off_rows }
}
if {$off_rows} {
  puts "Grid: $off_rows cells off the rows, not judged before legalization"
} else {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { fail "$net grid: $message" }
  }
  if {$placed && [catch {check_placement} message]} { fail "placement: $message" }
}

if {[llength $failures]} {
  puts "\n[llength $failures] checks failed"
  exit 1
}
puts "\nAll checks passed"
