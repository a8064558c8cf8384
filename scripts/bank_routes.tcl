#==============================================================================
# bank_routes.tcl    Route length from each bank to the crossbar
#==============================================================================
# usage: STAGE_DB=FILE.odb [ROUTE_TABLE=FILE.txt] openroad -exit -no_init scripts/bank_routes.tcl

set limit_um 165.0

proc fail {message} {
  puts [format "%-10s FAIL  %s" bank_routes $message]
  exit 1
}

if {![info exists env(STAGE_DB)] || ![file readable $env(STAGE_DB)]} {
  fail "cannot read STAGE_DB [expr {[info exists env(STAGE_DB)] ? $env(STAGE_DB) : {(unset)}}]"
}
read_db $env(STAGE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

#------------------------------------------------------------------------------
# Crossbar centre
#------------------------------------------------------------------------------
set slots 0
set sum_x 0.0
set sum_y 0.0
foreach inst [$block getInsts] {
  if {![string match *u_crossbar*quad* [$inst getName]] || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  if {![$inst isPlaced]} {
    fail "crossbar slot register [$inst getName] is not placed"
  }
  lassign [centre [$inst getBBox]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr slots
}
if {$slots == 0} {
  fail "no flip-flop matches *u_crossbar*quad*"
}
set centre_x [expr {$sum_x / $slots}]
set centre_y [expr {$sum_y / $slots}]

#------------------------------------------------------------------------------
# Routed or placed
#------------------------------------------------------------------------------
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set method [expr {$routed ? "routed wire of each rd_out net, through repeaters" : "Manhattan distance from each rd_out pin to the crossbar centre"}]
puts "bank_routes: [file tail $env(STAGE_DB)], $method"
puts [format "bank_routes: crossbar centre (%.3f, %.3f) um from %d slot registers" \
  [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] $slots]

# Routed length of a net and of the nets behind its buffers and inverters.
# A net without wire makes the whole figure unknown.
proc routed_length {net} {
  set length 0
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      return -1
    }

    # centre-line length, path by path from its start or junction point
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      set point [$path cget -point]
      set x [$point getX]
      set y [$point getY]
      while {[$paths getNextShape $shape]} {
        set point [$shape cget -point]
        incr length [expr {abs([$point getX] - $x) + abs([$point getY] - $y)}]
        set x [$point getX]
        set y [$point getY]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $length
}

#------------------------------------------------------------------------------
# Banks
#------------------------------------------------------------------------------
set rows {}
set over {}
for {set bank 0} {$bank < 16} {incr bank} {
  set inst [$block findInst "gen_bank\\\[$bank\\\].u_bank.u_ram"]
  if {$inst eq "NULL"} {
    fail "no instance gen_bank\[$bank\].u_bank.u_ram"
  }
  set lengths {}
  for {set bit 0} {$bit < 64} {incr bit} {
    set iterm [$inst findITerm "rd_out\[$bit\]"]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      fail "bank $bank rd_out\[$bit\] is not connected"
    }
    if {$routed} {
      set length [routed_length [$iterm getNet]]
      if {$length < 0} {
        fail "bank $bank rd_out\[$bit\] has a net without routed wire"
      }
    } else {
      lassign [centre [$iterm getBBox]] x y
      set length [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    }
    lappend lengths [expr {double($length) / $dbu}]
  }
  set mean [expr {[tcl::mathop::+ {*}$lengths] / [llength $lengths]}]
  set max  [tcl::mathfunc::max {*}$lengths]
  lappend rows [list $bank [expr {$bank % 4}] [expr {$bank / 4}] $mean $max]
  if {$max > $limit_um} {
    lappend over $bank
  }
}

#------------------------------------------------------------------------------
# Table
#------------------------------------------------------------------------------
set lines [list [format "# %s, %s" [file tail $env(STAGE_DB)] $method] \
  [format "%-5s %3s %3s %10s %10s  %s" bank qx qy mean_um max_um verdict]]
foreach row $rows {
  lassign $row bank qx qy mean max
  lappend lines [format "%-5d %3d %3d %10.1f %10.1f  %s" $bank $qx $qy $mean $max \
    [expr {$max > $limit_um ? "FAIL" : "PASS"}]]
}
foreach line $lines {
  puts $line
}
if {[info exists env(ROUTE_TABLE)]} {
  set file [open $env(ROUTE_TABLE) w]
  puts $file [join $lines \n]
  close $file
  puts "bank_routes: table written to $env(ROUTE_TABLE)"
}

set worst [lindex [lsort -real -index 4 $rows] end]
set verdict [expr {[llength $over] ? "FAIL" : "PASS"}]
puts [format "%-10s %s  longest %.1f um (bank %d), limit %.0f um%s" bank_routes $verdict \
  [lindex $worst 4] [lindex $worst 0] $limit_um \
  [expr {[llength $over] ? ", over on banks [join $over {, }]" : ""}]]
if {$verdict eq "FAIL"} {
  exit 1
}
