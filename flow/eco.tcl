#==============================================================================
# eco.tcl    Timing repair on the routed database
#==============================================================================
# Environment: FLOW_VARS, PROJECT_SDC, ECO_DB_IN (routed and filled),
# ECO_SPEF (the flow's extraction of that layout, the one sign-off makes),
# ECO_DB_OUT (its extraction is written beside it as .spef), ECO_REPORTS,
# ECO_HOLD_MARGIN, ECO_SETUP_MARGIN, ECO_SLEW_LIMIT, ECO_SLEW_BUFFER,
# ECO_PORT_SKEW, ECO_PORT_MOVES, ECO_EARLY_CAPTURE, ECO_SI_DELAY_CELL and
# ECO_CLOCK_SLEW_LIMIT; optional ECO_CLOCK_MOVES. Times in ps.

set ::env(FLOW_HOME) [file normalize $::env(FLOW_HOME)]
set sdc_file $::env(PROJECT_SDC)
source $::env(FLOW_VARS)
source $::env(PLATFORM_TCL)

#------------------------------------------------------------------------------
# Final timing of one corner
#------------------------------------------------------------------------------
# The stage runs this script again for each corner once the new layout is
# extracted, with ECO_CORNER and ECO_FINAL_SPEF set. Sign-off loads one
# corner a session and picks the register that sets the port budgets from
# that corner's arrivals, which a session holding both corners does not.
if {[info exists ::env(ECO_CORNER)]} {
  set corner $::env(ECO_CORNER)
  foreach lib $::env([dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]) {
    read_liberty $lib
  }
  read_db $::env(ECO_DB_OUT)
  read_spef $::env(ECO_FINAL_SPEF)
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  read_spef $::env(ECO_FINAL_SPEF)

  # Checks that sign-off adds
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  puts [format "ECO corner %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max] [worst_slack -min]]
  exit
}

#------------------------------------------------------------------------------
# Clock-pin slew at the typical corner
#------------------------------------------------------------------------------
# Before any change the stage runs this script again with ECO_CLOCK_SLEW
# naming a file, into which it writes each register or clock gate whose
# clock pin, on the routed database and its extraction, has more slew at the
# typical corner than ECO_CLOCK_SLEW_LIMIT: the instance, then the slew.
if {[info exists ::env(ECO_CLOCK_SLEW)]} {
  foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
  }
  read_db $::env(ECO_DB_IN)
  read_spef $::env(ECO_SPEF)
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  read_spef $::env(ECO_SPEF)
  set file [open $::env(ECO_CLOCK_SLEW) w]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} continue
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $::env(ECO_CLOCK_SLEW_LIMIT)} {
      puts $file [list [$inst getName] $slew]
      incr count
    }
  }
  close $file
  puts "ECO clock slew: $count clock pins over $::env(ECO_CLOCK_SLEW_LIMIT) ps at the typical corner"
  exit
}

#------------------------------------------------------------------------------
# Design, parasitics and constraints
#------------------------------------------------------------------------------
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(ECO_DB_IN)
source $::env(PLATFORM_DIR)/setRC.tcl

# The SDC picks the register that sets the port budgets from the clock
# arrivals as it is read, so the parasitics of each corner are read first.
# Read after it, they let the budgets count from a register 18 ps ahead of
# the mean at the slow corner, which hid 20 ps of a fill input's miss.
proc read_parasitics {} {
  read_spef -corner slow $::env(ECO_SPEF)
  read_spef -corner fast $::env(ECO_SPEF)
}
read_parasitics
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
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

# Only leaves that clock registers are candidates. A leaf of the gate tree
# feeds ICG clock pins, whose arrival is that of the gate inputs and not of
# any register: in the sixth closure attempt vout_valid[0] went from 34 to
# 48 ps ahead of the mean on clknet_leaf_17_clk.
set leaves [lmap net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} continue
  set registers_only 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      set registers_only 0
    }
  }
  if {!$registers_only} continue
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

# The leaf of a register's gate or root whose registers arrive nearest its
# clock's mean, among the leaves within reach, if that is nearer the mean
# than the register is now: {leaf distance gain}, the gain being the later
# arrival in ps, or {} for none.
proc mean_leaf {inst} {
  global leaves clock_mean reach
  set name [$inst getName]
  set net  [[$inst findITerm CLK] getNet]
  set root [clock_root $net]
  lassign [$inst getLocation] x y
  set mean [dict get $clock_mean [clock_port $inst]]
  set best {}
  set best_distance 0
  set best_offset 0
  set best_arrival 0
  foreach leaf $leaves {
    if {$leaf eq $net || [clock_root $leaf] ne $root} continue
    lassign [[$leaf getFirstDriverInst] getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance > $reach} continue
    set arrival [leaf_arrival $leaf]
    if {$arrival eq {}} continue
    set offset [expr {abs($arrival - $mean)}]
    if {$best eq {} || $offset < $best_offset} {
      set best $leaf
      set best_distance $distance
      set best_offset $offset
      set best_arrival $arrival
    }
  }
  if {$best eq {}} {
    utl::warn FLW 952 "No leaf net of [$root getName] within reach for $name; left in place."
    return {}
  }
  # A move must bring the register nearer the mean than it is now.
  set own_arrival [pin_arrival [get_pins "$name/CLK"]]
  set own [expr {abs($own_arrival - $mean)}]
  if {$best_offset >= $own} {
    utl::warn FLW 953 [format "No leaf nearer the mean for %s (%.1f ps off, best leaf %.1f ps); left in place." $name $own $best_offset]
    return {}
  }
  return [list $best $best_distance [expr {$best_arrival - $own_arrival}]]
}

# Moves a register to a leaf; repeaters left without load are removed.
proc move_to_leaf {inst leaf distance} {
  global block
  set pin [$inst findITerm CLK]
  set net [$pin getNet]
  $pin disconnect
  $pin connect $leaf
  puts [format "ECO: %s moved from %s to %s, %.1f um from its driver" [$inst getName] [$net getName] \
    [$leaf getName] [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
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

# Gives registers a leaf of their own: a copy of their leaf's buffer, named
# PREFIX_INDEX, driven from the same net and placed at their centre, on the
# new net PREFIX_net_INDEX. Repeaters left without load are removed.
proc new_leaf {leaf insts prefix index} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set driver [$leaf getFirstDriverInst]
  set master [$driver getMaster]
  set source [[$driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block $master ${prefix}_$index]
  set net [odb::dbNet_create $block ${prefix}_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  set sx 0
  set sy 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sx $x
    incr sy $y
  }
  $buffer setLocation [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]
  $buffer setPlacementStatus PLACED
  set driver_name [$driver getName]
  foreach inst $insts {
    set pin [$inst findITerm CLK]
    set old [$pin getNet]
    $pin disconnect
    $pin connect $net
    puts "ECO: [$inst getName] moved from [$old getName] to ${prefix}_net_$index"
    while {[llength [$old getITerms]] == 1} {
      set repeater [$old getFirstDriverInst]
      if {$repeater eq "NULL" || ![regexp {^BUF} [[$repeater getMaster] getName]]} break
      set upstream [[$repeater findITerm A] getNet]
      puts "ECO: repeater [$repeater getName] removed"
      odb::dbInst_destroy $repeater
      odb::dbNet_destroy $old
      set old $upstream
    }
  }
  puts [format "ECO: %s_%d (%s) beside %s, from %s, clocks %d registers, at (%.1f, %.1f) um" $prefix $index \
    [$master getName] $driver_name [$source getName] [llength $insts] \
    [expr {double($sx) / [llength $insts] / $dbu}] [expr {double($sy) / [llength $insts] / $dbu}]]
}

foreach name $moves {
  set name [string trim $name]
  if {$name eq ""} continue
  set inst [$block findInst [odb_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 951 "ECO_CLOCK_MOVES names $name, which is not in the design."
  }
  set found [mean_leaf $inst]
  if {$found ne {}} { move_to_leaf $inst {*}[lrange $found 0 1] }
}

#------------------------------------------------------------------------------
# Clock-pin slew
#------------------------------------------------------------------------------
# Sign-off holds clock pins to 60 ps of slew at the typical corner.
# ECO_CLOCK_SLEW_LIMIT lies under it, since the reroute after the stage
# changes the clock wires too: in the register-port fix's layout run,
# clknet_leaf_9__48238_ clocked six registers 40 um west of its driver
# besides eleven beside it, their clock pins read 60.3 to 61.1 ps on the
# routed database and 61.9 to 63.0 ps after the reroute, while the
# driver's output read 21.5 ps: the wire, not the driver, sets the slew.
# The registers over the limit on a leaf, with every other load of it that
# lies nearer to them than to the leaf's buffer, therefore get a leaf of
# their own (new_leaf), read at the typical corner in a session of its own.
set clock_list $::env(ECO_REPORTS)/eco_clock_slew.txt
set clock_log $::env(ECO_REPORTS)/eco_clock_slew.log
file delete $clock_list
if {[catch {exec env ECO_CLOCK_SLEW=$clock_list [info nameofexecutable] -no_init -exit -threads 1 \
      [file normalize [info script]] >& $clock_log}] || ![file readable $clock_list]} {
  utl::error FLW 961 "the clock-pin slew at the typical corner was not read ($clock_log)."
}
set clock_over [dict create]
set file [open $clock_list]
foreach line [split [read $file] \n] {
  if {[string trim $line] eq ""} continue
  lassign $line name slew
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string is double -strict $slew]} {
    utl::error FLW 962 "$clock_list: unread line: $line"
  }
  dict lappend clock_over [[$inst findITerm CLK] getNet] $inst
  puts [format "ECO: clock pin of %s at %.1f ps at the typical corner" $name $slew]
}
close $file
set clock_leaf 0
dict for {leaf insts} $clock_over {
  set driver [$leaf getFirstDriverInst]
  if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    utl::warn FLW 963 "Clock net [$leaf getName] over the slew limit has no buffer driving it; left alone."
    continue
  }
  set cx 0
  set cy 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr cx $x
    incr cy $y
  }
  set cx [expr {$cx / [llength $insts]}]
  set cy [expr {$cy / [llength $insts]}]
  lassign [$driver getLocation] dx dy
  set taken $insts
  foreach iterm [$leaf getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[lsearch -exact $taken $load] >= 0} continue
    lassign [$load getLocation] x y
    if {abs($x - $cx) + abs($y - $cy) < abs($x - $dx) + abs($y - $dy)} { lappend taken $load }
  }
  puts "ECO: [$leaf getName] split, [llength $taken] of [expr {[llength [$leaf getITerms]] - 1}] loads on eco_clock_leaf_$clock_leaf"
  new_leaf $leaf $taken eco_clock_leaf $clock_leaf
  incr clock_leaf
}
puts "ECO: $clock_leaf clock leaves split for slew"

#------------------------------------------------------------------------------
# Slew
#------------------------------------------------------------------------------
# Sign-off judges slew with scan_en free, so the scan-enable nets count. A
# net with a load pin over ECO_SLEW_LIMIT at the slow corner gets a second
# buffer, which takes the half of the loads farther from the driver. The
# limit lies 50 ps under sign-off's 320 ps: the reroute after the stage
# changes the wiring of every net, and in closure attempt 9 it took a
# 60-load net (net8743) from 294.7 ps, under the stage's former 300 ps, to
# 330.3 ps with its wire capacitance within 0.5 fF of before.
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
  if {$driver eq "NULL"} {
    utl::warn FLW 954 "Net [$net getName] over the slew limit has no driving cell; left alone."
    continue
  }
  # The new buffer is of the driver's type where the driver is a buffer,
  # and otherwise ECO_SLEW_BUFFER, which a gate's output drives at less
  # load than the half of the net that it takes over.
  set buffer_cell [[$driver getMaster] getName]
  if {![regexp {^BUF} $buffer_cell]} { set buffer_cell $::env(ECO_SLEW_BUFFER) }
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
  # The buffer stands halfway from the driver to the centre of the loads
  # that it takes: at their centre, the driver would still drive the whole
  # wire of a net with one or two far loads, and the buffer's input would
  # take over their slew.
  set dbu [$block getDbUnitsPerMicron]
  set bx [expr {(double($sx) / [llength $far] + $dx) / 2.0 / $dbu}]
  set by [expr {(double($sy) / [llength $far] + $dy) / 2.0 / $dbu}]
  insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
    -load_pins $pins -location [list $bx $by] \
    -buffer_name eco_split_$split -net_name eco_split_net_$split
  puts "ECO: [$net getName] split, [llength $far] of [llength $loads] loads on eco_split_$split ($buffer_cell)"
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

# The repair times the nets of each cell that it changes without their
# wires (EST-0027, wire load models, which the platform lacks). In closure
# attempt 6 it read +6.2 ps of setup, and -4.4 ps once the same SPEF was
# read again. Setup is therefore repaired in two passes, each starting from
# the SPEF read again, and judged on it. The SPEF still names the loads
# that hold buffers have taken over (STA-1651).
suppress_message STA 1651
foreach pass {1 2} {
  read_parasitics
  report_slack "setup pass $pass"
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
}
read_parasitics
report_slack "sized"

# Early capture. Sizing cannot mend a path whose capture register is clocked
# well ahead of the mean: in closure attempt 9 the verdict writes
# (u_verdict.culled) were clocked 31 to 36 ps ahead of the mean on the
# ungated branch, their launch registers in the reduction 31 ps after it
# behind a clock gate, and sizing stopped 15.6 ps short of the margin on
# those paths alone, all of whose cells were already SLVT. A register whose
# setup slack is still below ECO_SETUP_MARGIN and whose clock arrives at
# least ECO_EARLY_CAPTURE ahead of its clock's mean is clocked like the leaf
# of its own gate or root, within reach, whose registers arrive nearest the
# mean, provided that this gains at least half of ECO_EARLY_CAPTURE and
# that its outgoing paths and the hold at its data input keep the gain
# beyond their margins. Hold is then repaired again, and the moved
# registers are timed anew. A new leaf has no parasitics until it is
# routed, so the stage's figures after the moves are optimistic for it: in
# the second trial on attempt 9's database a register moved for 6.1 ps read
# 14 ps earlier than before on a new leaf 26 um from its source.
set early {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set d [get_pins -quiet "$name/D"]
  if {$d eq ""} continue
  set slack [get_property $d slack_max]
  if {![string is double -strict $slack] || $slack >= $::env(ECO_SETUP_MARGIN)} continue
  set port [clock_port $inst]
  if {![dict exists $clock_mean $port]} continue
  set arrival [pin_arrival [get_pins "$name/CLK"]]
  if {$arrival eq {}} continue
  set lead [expr {[dict get $clock_mean $port] - $arrival}]
  if {$lead < $::env(ECO_EARLY_CAPTURE)} continue
  lappend early [list $inst $lead $slack]
}
puts "ECO: [llength $early] registers below the setup margin clocked at least $::env(ECO_EARLY_CAPTURE) ps ahead of the mean"
set early_moves {}
foreach item $early {
  lassign $item inst lead slack
  set name [$inst getName]
  set found [mean_leaf $inst]
  if {$found eq {}} continue
  set gain [lindex $found 2]
  set q [get_pins -quiet "$name/QN"]
  if {$q eq ""} { set q [get_pins -quiet "$name/Q"] }
  set out  [get_property $q slack_max]
  set hold_slack [get_property [get_pins "$name/D"] slack_min]
  if {$gain < $::env(ECO_EARLY_CAPTURE) / 2.0 || $out < $::env(ECO_SETUP_MARGIN) + $gain ||
      $hold_slack < $::env(ECO_HOLD_MARGIN) + $gain} {
    puts [format "ECO: early capture %s (%.1f ps ahead, setup %.1f ps, gain %.1f ps) kept: outgoing %.1f ps, hold %.1f ps" \
      $name $lead $slack $gain $out $hold_slack]
    continue
  }
  puts [format "ECO: early capture %s: %.1f ps ahead, setup %.1f ps, to be clocked %.1f ps later" $name $lead $slack $gain]
  lappend early_moves [list $inst {*}[lrange $found 0 1]]
}
# The registers that chose one leaf get a leaf of their own: a copy of
# that leaf's buffer, driven from the same net and placed at their centre.
# Moved onto the leaf itself, as a first trial on closure attempt 9's
# database did, 23 registers took it from 16 loads to 39, its arrival went
# 27 ps later and its slew to 89 ps at SS, and a register that it clocks
# missed setup by 3.6 ps on its outgoing path.
set early_leaves [dict create]
foreach move $early_moves {
  lassign $move inst leaf distance
  dict lappend early_leaves $leaf $inst
}
set new_leaf 0
dict for {leaf insts} $early_leaves {
  new_leaf $leaf $insts eco_leaf $new_leaf
  incr new_leaf
}
# A new leaf's wire is not timed until it is routed, so the hold of the
# moved registers' scan inputs, whose chain neighbours stay on the old
# leaves, reads better here than it is: in trial 3 on closure attempt 9's
# database the scan inputs of 11 moved verdict writes missed hold at FF by
# up to 7.0 ps after the reroute, while their data inputs held. Each moved
# register's scan input therefore gets a delay cell ahead of it; a shift
# path runs at 100 MHz and has the setup to spare.
set si_delays 0
unset_dont_use $delay_cells
foreach move $early_moves {
  set inst [lindex $move 0]
  set si [get_pins -quiet "[$inst getName]/SI"]
  if {$si eq ""} continue
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $::env(ECO_SI_DELAY_CELL) -load_pins $si \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_si_delay_$si_delays -net_name eco_si_delay_net_$si_delays
  incr si_delays
}
set_dont_use $delay_cells
puts "ECO: $si_delays scan inputs of moved registers behind a $::env(ECO_SI_DELAY_CELL)"
if {[llength $early_moves]} {
  read_parasitics
  report_slack "early captures moved"
  foreach move $early_moves {
    set name [[lindex $move 0] getName]
    puts [format "ECO: early capture %s now clocked at %.1f ps, setup %.1f ps" $name \
      [pin_arrival [get_pins "$name/CLK"]] [get_property [get_pins "$name/D"] slack_max]]
  }
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  set_dont_use $delay_cells
  read_parasitics
}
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
# Changed cells and nets
#------------------------------------------------------------------------------
set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name] ||
      [dict get $before_cells $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    dict set moved $name 1
  }
}
set changed_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_key $net]} {
    incr changed_nets
  }
}
puts "ECO: [dict size $moved] cells new, moved or resized; $changed_nets nets new or changed"

#------------------------------------------------------------------------------
# Routing, fill and supplies
#------------------------------------------------------------------------------
# The incremental global route gives the new and changed nets their guides.
# It counts the detailed wires of the untouched nets against its capacity
# and reports congestion where there is none for the detailed router, so it
# is allowed.
#
# The detailed route then starts from the guides with every signal wire
# removed. An incremental detailed route, with the wires of the untouched
# nets kept, failed on attempt 2's database in two ways: it stopped with
# DRT-1231 on an SE pin whose net had not changed, because the kept wires
# blocked the access points that the first route had used, and, with the
# wires of the failing cell's neighbours removed and the route run again, it
# ended its 64 iterations with 2,508 violations against kept wires that it
# did not rip up (shorts and end-of-line spacing, spread over the die). A
# route from the guides is the flow's own detailed route of the same
# guides, about an hour on 8 threads. Any violation left stops the stage.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(ECO_REPORTS)/eco_congestion.rpt
if {[dict size $moved] || $changed_nets} {
  set removed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
  puts "ECO: wires removed from $removed signal nets, detailed routing from the guides"
  set drc_report $::env(ECO_REPORTS)/eco_route_drc.rpt
  detailed_route \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -output_drc $drc_report -verbose 1
  if {![file readable $drc_report]} {
    utl::error FLW 957 "detailed routing wrote no violation report ($drc_report)."
  }
  set file [open $drc_report]
  set violations [regexp -all -line {^violation type:} [read $file]]
  close $file
  if {$violations} {
    utl::error FLW 958 "detailed routing left $violations violations ($drc_report)."
  }
  puts "ECO: detailed routing left no violation"
} else {
  puts "ECO: nothing to repair, detailed routing skipped"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_DB_OUT)
puts "ECO: written [file tail $::env(ECO_DB_OUT)]"

#------------------------------------------------------------------------------
# Extraction and final timing
#------------------------------------------------------------------------------
# The rules and via resistances are those of the flow's final report, whose
# SPEF of the closure attempt 6 layout equalled sign-off's byte for byte.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set final_spef [file rootname $::env(ECO_DB_OUT)].spef
write_spef $final_spef

set script [file normalize [info script]]
foreach corner {slow fast} {
  set log $::env(ECO_REPORTS)/eco_final_$corner.log
  set status [catch {
    exec env ECO_CORNER=$corner ECO_FINAL_SPEF=$final_spef \
      [info nameofexecutable] -no_init -exit -threads 1 $script >& $log
  }]
  set file [open $log]
  set text [read $file]
  close $file
  if {$status || ![regexp "ECO corner $corner: setup WNS (\\S+) ps, hold WNS (\\S+) ps" $text -> \
      setup($corner) hold($corner)]} {
    utl::error FLW 959 "the final timing of the $corner corner failed ($log)."
  }
}
puts [format "ECO final: setup WNS %.1f ps (slow), %.1f ps (fast), hold WNS %.1f ps (fast), %.1f ps (slow)" \
  $setup(slow) $setup(fast) $hold(fast) $hold(slow)]
if {min($setup(slow), $setup(fast), $hold(fast), $hold(slow)) < 0} {
  utl::warn FLW 960 "the routed result misses timing at its own extraction."
}
