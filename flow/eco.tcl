#==============================================================================
# eco.tcl    Timing repair on the routed database
#==============================================================================
# Environment: FLOW_VARS, PROJECT_SDC, ECO_DB_IN (routed and filled),
# ECO_SPEF (the flow's extraction of that layout, the one sign-off makes),
# ECO_DB_OUT, ECO_REPORTS, ECO_HOLD_MARGIN, ECO_SETUP_MARGIN, ECO_SLEW_LIMIT,
# ECO_PORT_SKEW, ECO_PORT_MOVES and ECO_ROUTE_RETRIES; optional
# ECO_CLOCK_MOVES. Times in ps.

set ::env(FLOW_HOME) [file normalize $::env(FLOW_HOME)]
set sdc_file $::env(PROJECT_SDC)
source $::env(FLOW_VARS)
source $::env(PLATFORM_TCL)

#------------------------------------------------------------------------------
# Design, constraints and parasitics
#------------------------------------------------------------------------------
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(ECO_DB_IN)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

proc report_slack {label} {
  puts [format "ECO %s: setup WNS %.1f ps (slow), hold WNS %.1f ps (fast), %.1f ps (slow)" $label \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast] [worst_slack -min -corner slow]]
}
report_slack "start"

#------------------------------------------------------------------------------
# Snapshot of connections and locations
#------------------------------------------------------------------------------
proc net_key {net} {
  set terms [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  return [lsort $terms]
}

set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_nets [$net getName] [net_key $net]
}
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

#------------------------------------------------------------------------------
# Repair
#------------------------------------------------------------------------------
remove_fillers
source [file dirname [info script]]/route.tcl
global_route -start_incremental

#------------------------------------------------------------------------------
# Late port registers
#------------------------------------------------------------------------------
# Sign-off holds the registers on port paths within 5% of the period of the
# mean clock arrival of all registers. A port register further from it than
# ECO_PORT_SKEW at the slow corner, or one named in ECO_CLOCK_MOVES, is moved
# to the leaf net of the same gate or root whose registers arrive nearest
# the mean, among the leaves within 40 um, and the repeaters left without
# load are removed.
proc clock_root {net} {
  while {1} {
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set leaves [lmap net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} continue
  set net
}]
set moves {}
if {[info exists ::env(ECO_CLOCK_MOVES)] && $::env(ECO_CLOCK_MOVES) ne ""} {
  set file [open $::env(ECO_CLOCK_MOVES)]
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend moves [lindex $line 0]
    }
  }
  close $file
}
proc pin_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} { return {} }
  return $arrival
}

source [file dirname [info script]]/port_registers.tcl

set arrivals [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set arrival [pin_arrival [get_pins "[$inst getName]/CLK"]]
  if {$arrival ne {}} { dict lappend arrivals [clock_port $inst] $arrival }
}
set clock_mean [dict map {port values} $arrivals {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}]

set port_registers [dict create]
foreach name [port_registers_of $block] {
  set inst [$block findInst $name]
  set port [clock_port $inst]
  set arrival [pin_arrival [get_pins "$name/CLK"]]
  if {$arrival eq {} || ![dict exists $clock_mean $port]} continue
  if {abs($arrival - [dict get $clock_mean $port]) <= $::env(ECO_PORT_SKEW)} continue
  dict set port_registers $name $port
}
dict for {port mean} $clock_mean {
  puts [format "ECO: mean clock arrival of %s registers %.1f ps" $port $mean]
}
puts "ECO: [dict size $port_registers] port registers beyond $::env(ECO_PORT_SKEW) ps of their clock's mean"
# A tree whose port registers are late as a group needs a new tree, not
# moves, so only the worst ECO_PORT_MOVES are taken.
set ranked [lsort -real -decreasing -index 1 [lmap name [dict keys $port_registers] {
  set port [dict get $port_registers $name]
  list $name [expr {abs([pin_arrival [get_pins "$name/CLK"]] - [dict get $clock_mean $port])}]
}]]
if {[llength $ranked] > $::env(ECO_PORT_MOVES)} {
  utl::warn FLW 955 "[llength $ranked] port registers beyond $::env(ECO_PORT_SKEW) ps; the worst $::env(ECO_PORT_MOVES) are moved."
  set ranked [lrange $ranked 0 [expr {$::env(ECO_PORT_MOVES) - 1}]]
}
foreach item $ranked {
  set name [string map {\\ {}} [lindex $item 0]]
  if {[lsearch -exact $moves $name] < 0} { lappend moves $name }
}

proc leaf_arrival {net} {
  set values {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set arrival [pin_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    if {$arrival ne {}} { lappend values $arrival }
  }
  if {![llength $values]} { return {} }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set reach [expr {40 * [$block getDbUnitsPerMicron]}]
foreach name $moves {
  set name [string trim $name]
  if {$name eq ""} continue
  set inst [$block findInst [odb_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 951 "ECO_CLOCK_MOVES names $name, which is not in the design."
  }
  set pin  [$inst findITerm CLK]
  set net  [$pin getNet]
  set root [clock_root $net]
  lassign [$inst getLocation] x y
  set best {}
  set best_distance 0
  set best_offset 0
  foreach leaf $leaves {
    if {$leaf eq $net || [clock_root $leaf] ne $root} continue
    lassign [[$leaf getFirstDriverInst] getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance > $reach} continue
    set arrival [leaf_arrival $leaf]
    if {$arrival eq {}} continue
    set offset [expr {abs($arrival - [dict get $clock_mean [clock_port $inst]])}]
    if {$best eq {} || $offset < $best_offset} {
      set best $leaf
      set best_distance $distance
      set best_offset $offset
    }
  }
  if {$best eq {}} {
    utl::warn FLW 952 "No leaf net of [$root getName] within reach for $name; left in place."
    continue
  }
  $pin disconnect
  $pin connect $best
  puts [format "ECO: %s moved from %s to %s, %.1f um from its driver" $name [$net getName] \
    [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]

  # Repeaters left without load
  while {[llength [$net getITerms]] == 1} {
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
    set upstream [[$driver findITerm A] getNet]
    puts "ECO: repeater [$driver getName] removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

#------------------------------------------------------------------------------
# Slew
#------------------------------------------------------------------------------
# Sign-off judges slew with scan_en free, so the scan-enable nets count. A
# buffered net with a load pin over ECO_SLEW_LIMIT at the slow corner gets a
# second buffer of the driver's type, which takes the half of the loads
# farther from the driver.
unset_case_analysis [get_ports scan_en]
set slew_nets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $::env(ECO_SLEW_LIMIT)} {
      dict set slew_nets [$iterm getNet] 1
    }
  }
}
puts "ECO: [dict size $slew_nets] nets with a load over $::env(ECO_SLEW_LIMIT) ps of slew"
set split 0
foreach net [dict keys $slew_nets] {
  set driver [$net getFirstDriverInst]
  if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    utl::warn FLW 954 "Net [$net getName] over the slew limit has no buffer driver; left alone."
    continue
  }
  lassign [$driver getLocation] dx dy
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] lx ly
    list [expr {abs($lx - $dx) + abs($ly - $dy)}] $iterm
  }]
  set loads [lsort -integer -index 0 $loads]
  set far [lrange $loads [expr {[llength $loads] / 2}] end]
  set sx 0
  set sy 0
  set pins {}
  foreach load $far {
    set iterm [lindex $load 1]
    lassign [[$iterm getInst] getLocation] lx ly
    incr sx $lx
    incr sy $ly
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell [[$driver getMaster] getName] -net [get_nets [$net getName]] \
    -load_pins $pins \
    -location [list [expr {double($sx) / [llength $far] / $dbu}] [expr {double($sy) / [llength $far] / $dbu}]] \
    -buffer_name eco_split_$split -net_name eco_split_net_$split
  puts "ECO: [$net getName] split, [llength $far] of [llength $loads] loads on eco_split_$split"
  incr split
}
set_case_analysis 0 [get_ports scan_en]

#------------------------------------------------------------------------------
# Setup and hold
#------------------------------------------------------------------------------
# A flip-flop that changes master loses its pin access in the incremental
# detailed route (DRT-1231 on an SE pin in the first trial), so no
# sequential cell is offered as a new master. A dont_touch on the flip-flops
# would also bar hold buffers on their inputs.
set_dont_use [get_lib_cells {*/SDF* */DFF* */ICG*}]

# The routed nets have no global route to buffer along, so setup is
# repaired by sizing, threshold-voltage swaps and pin swaps alone. Rerouted
# nets can come out longer than estimated: the first round repaired setup to
# 0 ps and sign-off then read -34.5 ps, hence ECO_SETUP_MARGIN.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
set_dont_use $delay_cells
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
report_slack "repaired"

# Only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [lindex [dict get $before_cells $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

#------------------------------------------------------------------------------
# Wires of changed nets
#------------------------------------------------------------------------------
set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name] ||
      [dict get $before_cells $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    dict set moved $name 1
  }
}
# The incremental detailed route lost the pin access of an untouched
# neighbour in the second closure attempt (DRT-1231 on the SE pin of a scan
# flip-flop beside new hold buffers). Cells within a micrometre of a new,
# moved or resized cell are therefore rerouted too.
set bin_size [expr {5 * [$block getDbUnitsPerMicron]}]
set reach    [$block getDbUnitsPerMicron]
set bins [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend bins [list [expr {[$box xMin] / $bin_size}] [expr {[$box yMin] / $bin_size}]] $inst
}
set neighbours [dict create]
foreach name [dict keys $moved] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  for {set bx [expr {$x0 / $bin_size - 1}]} {$bx <= $x1 / $bin_size} {incr bx} {
    for {set by [expr {$y0 / $bin_size - 1}]} {$by <= $y1 / $bin_size} {incr by} {
      if {![dict exists $bins [list $bx $by]]} continue
      foreach other [dict get $bins [list $bx $by]] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
        dict set neighbours [$other getName] 1
      }
    }
  }
}
set rerouted 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_key $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set cell [[$iterm getInst] getName]
      if {[dict exists $moved $cell] || [dict exists $neighbours $cell]} {
        set changed 1
        break
      }
    }
  }
  if {!$changed} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  } else {
    incr unrouted
  }
}
puts "ECO: [dict size $moved] cells new, moved or resized, [dict size $neighbours] cells beside them; wires removed from $rerouted nets, $unrouted had none"

#------------------------------------------------------------------------------
# Routing, fill and supplies
#------------------------------------------------------------------------------
# The incremental global route counts the detailed wires of the untouched
# nets against its capacity and reports congestion where there is none for
# the detailed router, so it is allowed. With nothing changed, the routed
# database passes through.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(ECO_REPORTS)/eco_congestion.rpt
# A detailed route on the routed database can still stop with DRT-1231 (a
# pin without an access point) on a net that was not touched, since the
# wires left in place around it block the access points that the first route
# used. The nets of the failing cell and of every cell within a micrometre of
# it then lose their wires too, and the route runs again, at most
# ECO_ROUTE_RETRIES times; after that every signal wire is removed and the
# route runs once more on the global route, which takes about an hour.
# Any other error stops the stage.
proc eco_failing_cell {text} {
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
    return NULL
  }
  set block [ord::get_db_block]
  set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} { return $inst }
  }
  utl::error FLW 957 "DRT-1231 names pin $pin, whose cell is not in the database."
}

proc eco_unroute_around {inst reach} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  set count 0
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

if {[dict size $moved] || $rerouted || $unrouted} {
  for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
        -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1
    } message]
    set route_log [utl::teeStringEnd]
    if {!$failed} break
    set inst [eco_failing_cell $route_log]
    if {$inst eq "NULL"} {
      utl::error FLW 958 "detailed_route stopped: $message"
    }
    if {$attempt > $::env(ECO_ROUTE_RETRIES)} {
      utl::error FLW 959 "detailed_route stopped on DRT-1231 at [$inst getName] with every signal wire removed."
    }
    if {$attempt == $::env(ECO_ROUTE_RETRIES)} {
      set count 0
      foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr count
      }
      utl::warn FLW 960 "DRT-1231 at [$inst getName] after $attempt retries: wires removed from all $count signal nets, detailed_route runs on the global route."
      continue
    }
    set count [eco_unroute_around $inst $reach]
    utl::warn FLW 956 "DRT-1231 at [$inst getName]: wires removed from $count more nets, detailed_route runs again."
  }
} else {
  puts "ECO: nothing to repair, detailed routing skipped"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_DB_OUT)
puts "ECO: written [file tail $::env(ECO_DB_OUT)]"
