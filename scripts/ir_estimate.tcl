#==============================================================================
# ir_estimate.tcl    Static IR drop estimate of the power grid
#==============================================================================
# usage: STAGE_DB=FILE.odb [IR_WORK=DIR] openroad -exit -no_init -threads 4 scripts/ir_estimate.tcl
#
# STAGE_DB is the floorplan or a placed database with its grid.

set root      [file dirname [file dirname [file normalize [info script]]]]
set flow_home [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform  $flow_home/platforms/asap7
set work      [file normalize [expr {[info exists env(IR_WORK)] ? $env(IR_WORK) : "$root/build/checks/ir"}]]
file mkdir $work

proc fail {message} {
  puts [format "%-12s FAIL  %s" ir_estimate $message]
  exit 1
}

#------------------------------------------------------------------------------
# Supply and budget
#------------------------------------------------------------------------------
set supply_v     0.70
set limit_pct    3.0
set frequency_hz 1.125e9
set cell_mw      34.0
set stated_mw    [dict create fakeram_256x64 1.2 fakeram7_64x28 0.3]

# Every macro is taken as clocked every cycle unless MACRO_ACCESS_RATE says
# otherwise. A single-port macro is accessed at most once a cycle, so this
# bounds its gated clock.
set access_rate  [expr {[info exists env(MACRO_ACCESS_RATE)] ? $env(MACRO_ACCESS_RATE) : 1.0}]
if {![string is double -strict $access_rate] || $access_rate < 0 || $access_rate > 1} {
  fail "MACRO_ACCESS_RATE $access_rate is not between 0 and 1"
}

# Bumps of each rail on a 50 um square pitch, the two rails offset by half a
# pitch. The chip's bump map is not known here, so the pattern is centred on
# the block, and each pad of 16 um feeds every M9 node of its rail beneath it.
set bump_pitch   50.0
set pad_size     16.0

#------------------------------------------------------------------------------
# Macro power from Liberty
#------------------------------------------------------------------------------
# Each macro clock edge costs the clk internal energy of its Liberty, and its
# leakage is added. The Liberty units must be pF, V and uW, so energy is pJ.
set macro_mw [dict create]
dict for {name stated} $stated_mw {
  set path $platform/lib/NLDM/$name.lib
  if {![file readable $path]} { fail "cannot read $path" }
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)} $text] ||
      ![regexp {voltage_unit\s*:\s*"1V"} $text] ||
      ![regexp {leakage_power_unit\s*:\s*"1uW"} $text]} {
    fail "$name.lib does not use pF, V and uW"
  }
  # the clk pin group runs up to the next pin or bus group
  if {![regexp -indices {pin\s*\(\s*clk\s*\)} $text clk_start]} {
    fail "no clk pin in $name.lib"
  }
  set clk_text [string range $text [lindex $clk_start 1] end]
  if {[regexp -indices {\m(pin|bus)\s*\(} $clk_text next]} {
    set clk_text [string range $clk_text 0 [lindex $next 0]]
  }
  if {![regexp {rise_power[^\{]*\{[^\}]*values\s*\(\s*"([^"]*)"} $clk_text -> rise] ||
      ![regexp {fall_power[^\{]*\{[^\}]*values\s*\(\s*"([^"]*)"} $clk_text -> fall]} {
    fail "no clk internal power in $name.lib"
  }
  if {![regexp -line {^\s*cell_leakage_power\s*:\s*([0-9.eE+-]+)} $text -> leakage_uw]} {
    fail "no cell leakage power in $name.lib"
  }
  set rise_pj [tcl::mathfunc::max {*}[split [string map {" " ""} $rise] ,]]
  set fall_pj [tcl::mathfunc::max {*}[split [string map {" " ""} $fall] ,]]
  set clock_mw [expr {($rise_pj + $fall_pj) * 1e-12 * $frequency_hz * $access_rate * 1e3}]
  dict set macro_mw $name [expr {$clock_mw + $leakage_uw * 1e-3 + $stated}]
  puts [format "%-12s NOTE  %s: clock %.3f mW (%.3f + %.3f pJ, %.2f of the cycles), leakage %.3f mW, stated %.1f mW" \
    macro_power $name $clock_mw $rise_pj $fall_pj $access_rate [expr {$leakage_uw * 1e-3}] $stated]
}

#------------------------------------------------------------------------------
# Database and grid resistance
#------------------------------------------------------------------------------
if {![info exists env(STAGE_DB)] || ![file readable $env(STAGE_DB)]} {
  fail "cannot read STAGE_DB [expr {[info exists env(STAGE_DB)] ? $env(STAGE_DB) : {(unset)}}]"
}
foreach name [dict keys $stated_mw] {
  read_liberty $platform/lib/NLDM/$name.lib
}
read_db $env(STAGE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# The platform gives M8 and M9 no resistance. These values are the
# extraction rules' own, in kohm per um like the rest of setRC.tcl.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_pdnsim_net_voltage -net VDD -voltage $supply_v
set_pdnsim_net_voltage -net VSS -voltage 0.0

#------------------------------------------------------------------------------
# Stage
#------------------------------------------------------------------------------
# Before placement the flow parks its tie cells at the core origin. Cells
# that are not fixed are lifted for the analysis, and the database is not
# written.
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  if {![$inst isPlaced]} { incr unplaced }
}
set placed [expr {$unplaced == 0}]
if {!$placed} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus NONE
    }
  }
}

#------------------------------------------------------------------------------
# Instance power
#------------------------------------------------------------------------------
set macro_total 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_mw $master]} continue
  set power [dict get $macro_mw $master]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * 1e-3}]
  set macro_total [expr {$macro_total + $power}]
  incr macro_count
}
if {$macro_count != 24} {
  fail "found $macro_count macros, expected 24"
}

# The cells carry their share of the estimate by area once placed. Before
# that it is spread evenly along the rows, through the well taps of each row.
set carriers {}
if {$placed} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    lappend carriers [list [$inst getName] [expr {double([$master getWidth]) * [$master getHeight]}]]
  }
  set spread "placed standard cells by area"
} else {
  set taps_by_row [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [list [$box xMin] [$inst getName]]
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    set members {}
    if {[dict exists $taps_by_row [$box yMin]]} {
      foreach tap [dict get $taps_by_row [$box yMin]] {
        if {[lindex $tap 0] >= [$box xMin] && [lindex $tap 0] < [$box xMax]} {
          lappend members [lindex $tap 1]
        }
      }
    }
    if {![llength $members]} {
      fail "row [$row getName] has no well tap to carry its share"
    }
    foreach name $members {
      lappend carriers [list $name [expr {double([$box dx]) / [llength $members]}]]
    }
  }
  set spread "well taps, evenly along the rows"
}
set weight 0.0
foreach carrier $carriers {
  set weight [expr {$weight + [lindex $carrier 1]}]
}
if {$weight <= 0} {
  fail "no cells to carry the standard-cell power"
}
foreach carrier $carriers {
  lassign $carrier name share
  set_pdnsim_inst_power -inst $name -power [expr {$cell_mw * 1e-3 * $share / $weight}]
}
puts [format "%-12s NOTE  %.1f mW: %d macros %.1f mW, standard cells %.1f mW over %d %s" \
  total_power [expr {$macro_total + $cell_mw}] $macro_count $macro_total $cell_mw [llength $carriers] $spread]

#------------------------------------------------------------------------------
# Bumps
#------------------------------------------------------------------------------
set die_x [expr {double([$die dx]) / $dbu}]
set die_y [expr {double([$die dy]) / $dbu}]
set offsets [dict create VDD 0.0 VSS [expr {$bump_pitch / 2}]]
foreach net {VDD VSS} {
  set first_x [expr {fmod($die_x / 2 + [dict get $offsets $net], $bump_pitch)}]
  set first_y [expr {fmod($die_y / 2 + [dict get $offsets $net], $bump_pitch)}]
  set bumps 0
  set file [open $work/$net.vsrc w]
  for {set x $first_x} {$x < $die_x} {set x [expr {$x + $bump_pitch}]} {
    for {set y $first_y} {$y < $die_y} {set y [expr {$y + $bump_pitch}]} {
      puts $file [format "%.3f, %.3f, %.3f, %.3f" $x $y $pad_size [expr {$net eq "VDD" ? $supply_v : 0.0}]]
      incr bumps
    }
  }
  close $file
  dict set bump_count $net $bumps
}
puts [format "%-12s NOTE  %d VDD and %d VSS bumps, %.0f um pitch a rail, %.0f um pads, pattern centred on the %.1f x %.1f um die" \
  bumps [dict get $bump_count VDD] [dict get $bump_count VSS] $bump_pitch $pad_size $die_x $die_y]

#------------------------------------------------------------------------------
# Analysis
#------------------------------------------------------------------------------
set failed 0
foreach net {VDD VSS} {
  file delete -force $work/$net.voltage.csv
  if {[catch {analyze_power_grid -net $net -vsrc $work/$net.vsrc -voltage_file $work/$net.voltage.csv} message]} {
    fail "analyze_power_grid on $net: $message (cells off the rails or an open grid, see the log)"
  }

  # The worst node is taken over the supply pins of every instance, and
  # kept apart for banks, tag memories and standard cells.
  set nominal [expr {$net eq "VDD" ? $supply_v : 0.0}]
  set worst [dict create fakeram_256x64 0.0 fakeram7_64x28 0.0 cells 0.0]
  set worst_pin ""
  set drop_mv 0.0
  set pins 0
  set file [open $work/$net.voltage.csv]
  gets $file header
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      close $file
      fail "line not understood in $net.voltage.csv: $line"
    }
    set inst [$block findInst [lindex $fields 0]]
    if {$inst eq "NULL"} {
      close $file
      fail "no instance [lindex $fields 0] for a line of $net.voltage.csv"
    }
    set group [[$inst getMaster] getName]
    if {![dict exists $worst $group]} {
      set group cells
    }
    set drop [expr {abs([lindex $fields 5] - $nominal) * 1e3}]
    dict set worst $group [expr {max([dict get $worst $group], $drop)}]
    if {$drop > $drop_mv} {
      set drop_mv $drop
      set worst_pin "[lindex $fields 0] ([lindex $fields 3], [lindex $fields 4])"
    }
    incr pins
  }
  close $file
  if {$pins == 0} {
    fail "no pin voltages in $net.voltage.csv"
  }
  set drop_pct [expr {100.0 * $drop_mv * 1e-3 / $supply_v}]
  set verdict [expr {$drop_pct > $limit_pct ? "FAIL" : "PASS"}]
  if {$verdict eq "FAIL"} { incr failed }
  puts [format "%-12s %s  worst drop %.1f mV (%.2f%% of %.2f V), limit %.0f%% (%.0f mV); banks %.1f, tag memories %.1f, cells %.1f mV; worst at %s" \
    ir_$net $verdict $drop_mv $drop_pct $supply_v $limit_pct [expr {$limit_pct * $supply_v * 10}] \
    [dict get $worst fakeram_256x64] [dict get $worst fakeram7_64x28] [dict get $worst cells] $worst_pin]
}

if {$failed} {
  exit 1
}
