#==============================================================================
# post_cts.tcl    Clock slew, timing repair and legalization after the tree
#==============================================================================

set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Constraints with the built tree
#------------------------------------------------------------------------------
# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)

#------------------------------------------------------------------------------
# Macro clocks one level up
#------------------------------------------------------------------------------
# The tree builder balances each SRAM clock gate, whose branch is one buffer
# deep, against the gates of the register groups, so it delays the macros
# behind extra buffers and clocks them after the registers that drive their
# inputs. Each macro gate is therefore taken one buffer up the tree, which
# clocks the SRAM ahead of its address and data registers. That eases the
# 50 ps hold of the SRAM inputs and gives the read path the same time. A
# buffer left without load is removed after the last repair, because the
# resizer keeps its drivers from the start of the step and fails on a
# removed one.
set unloaded {}
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
set raised 0
foreach inst $macros {
  set clock_buffer [[[$inst findITerm clk] getNet] getFirstDriverInst]
  set gate   [[[$clock_buffer findITerm A] getNet] getFirstDriverInst]
  set leaf   [[$gate findITerm CLK] getNet]
  set driver [$leaf getFirstDriverInst]
  if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
  set pin [$gate findITerm CLK]
  $pin disconnect
  $pin connect [[$driver findITerm A] getNet]
  if {[llength [$leaf getITerms]] == 1} {
    lappend unloaded [$driver getName]
  }
  incr raised
}
puts "Macro clocks: $raised gates raised one buffer"
estimate_parasitics -placement

#------------------------------------------------------------------------------
# Tree buffers among the crossbar slot registers
#------------------------------------------------------------------------------
# Legalization keeps a cell out of a region whose group it is not in. The
# tree builder puts the buffers of the slot registers' branches at the
# centres of their loads, inside the crossbar region, and balances the tree
# on those places; legalization then moved every one of them out of the
# region, up to 26 um from its registers, and the slot registers came out
# the latest sinks of the tree. A tree buffer or clock gate whose loads all
# belong to one group joins that group, from the leaves up, at the centre of
# its loads, and is legalized there.
proc tree_cells {block} {
  set cells {}
  set nets {}
  foreach port {clk reg_clk} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[regexp {^BUF} $cell]} {
        lappend cells $inst
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[regexp {^ICG} $cell] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend cells $inst
        lappend nets [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $cells
}

set joined 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [tree_cells $block] {
    if {[$inst getGroup] ne "NULL"} continue
    set output [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL"} continue
    set group {}
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load_group [[$iterm getInst] getGroup]
      if {$load_group eq "NULL" || ($group ne {} && $load_group ne $group)} {
        set count 0
        break
      }
      set group $load_group
      set box [[$iterm getInst] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    if {!$count} continue
    $group addInst $inst
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    incr joined
    set changed 1
  }
}
puts "Crossbar region: $joined tree cells joined the groups of their loads"
if {$joined} {
  detailed_placement
  estimate_parasitics -placement
}

source [file dirname [info script]]/clock_balance.tcl

#------------------------------------------------------------------------------
# Scan enable
#------------------------------------------------------------------------------
# The scan enable reaches every clock gate and scan flop. Its net is
# buffered with the enable free, because a net held constant is not
# repaired.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design_helper
set_case_analysis 0 [get_ports scan_en]

#------------------------------------------------------------------------------
# Clock slew
#------------------------------------------------------------------------------
# The clock-pin limit (60 ps at the typical corner) is met at the slow
# corner. The input flops along the north and west edges sit sparse, so
# some leaf nets of the tree span 60 to 130 um. Those get repeaters every
# 60 um, and a tree buffer whose loads still see more than the target is
# upsized, a step at a time.
set slew_target 50.0

# The tree builder leaves each gate at a branch point of the tree above it,
# up to 40 um from the first buffer of its own branch, and the ICGx1 output
# then drives that wire at up to 126 ps of slew at SS. A gate whose output
# slew is over the target is moved to its loads, so that the stronger tree
# buffer above drives the distance.
set gates_moved 0
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set slew [get_property [get_pins "[$inst getName]/GCLK"] slew_max]
  if {![string is double -strict $slew] || $slew <= $slew_target} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {!$count} continue
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  incr gates_moved
}
puts "Clock slew: $gates_moved gates moved to their loads"
estimate_parasitics -placement

set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] 1
}
repair_clock_nets -max_wire_length 60
estimate_parasitics -placement

#------------------------------------------------------------------------------
# Clock spread
#------------------------------------------------------------------------------
# The plan holds the register arrivals of clk within 120 ps at SS (75 ps at
# FF). Two kinds of register fall outside the tree builder's balance.
#
# A few registers of a gate's group lie on the far side of the crossbar
# region from the rest, and the builder hangs them on leaves of the near
# side; the leaf buffers are legalized out of the region. The wire-length
# repair then puts one or two repeaters on such a leaf net, each a stage
# that the builder did not balance. In the release 1.1 run the seven latest
# registers, of lane 1's reduction 47 to 60 um south of their leaves, came
# 60 to 76 ps after the mean. A new repeater whose registers arrive more
# than balance_late after the mean is driven from the net above its leaf
# buffer, up to two levels, as long as a buffer drives that net: a gate's
# output is not loaded with the long wire.
#
# The builder hangs a lone register on a branch net of the tree, one level
# above the leaves. In the release 1.1 run one crossbar register so came
# 77 ps before the mean, 13 ps before any other. A register on a net that
# also drives tree buffers, and that arrives more than spread_early before
# the mean, gets a buffer ahead of its clock pin, up to two.
set spread_early  60.0
set spread_buffer BUFx4_ASAP7_75t_L

proc buffer_sinks {inst} {
  set sinks {}
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set cell [[$load getMaster] getName]
      if {[regexp {^BUF} $cell]} {
        lappend nets [[$load findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} $cell]} {
        lappend sinks [get_pins "[$load getName]/CLK"]
      }
    }
  }
  return $sinks
}

proc is_clock_buffer {inst} {
  if {$inst eq "NULL" || ![regexp {^BUF} [[$inst getMaster] getName]]} { return 0 }
  return [expr {[[$inst findITerm Y] getNet] ne "NULL"}]
}

set clk_mean [mean_arrival $clk_sinks]
set raised_repeaters 0
foreach inst [$block getInsts] {
  if {[dict exists $before_repair [$inst getName]] || ![is_clock_buffer $inst]} continue
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL" || [clock_root_port $input] ne "clk"} continue
  set sinks [buffer_sinks $inst]
  if {![llength $sinks]} continue
  set before [mean_arrival $sinks]
  set levels 0
  while {$levels < 2} {
    set mean [mean_arrival $sinks]
    if {$mean eq {} || $mean - $clk_mean <= $balance_late} break
    set leaf  [$input getFirstDriverInst]
    if {![is_clock_buffer $leaf]} break
    set upper [[$leaf findITerm A] getNet]
    if {![is_clock_buffer [$upper getFirstDriverInst]]} break
    set pin [$inst findITerm A]
    $pin disconnect
    $pin connect $upper
    estimate_parasitics -placement
    set input $upper
    incr levels
  }
  if {$levels} {
    puts [format "Clock spread: %s, %d registers %.1f ps late, raised %d levels, now %.1f ps" \
      [$inst getName] [llength $sinks] [expr {$before - $clk_mean}] $levels \
      [expr {[mean_arrival $sinks] - $clk_mean}]]
    incr raised_repeaters
  }
}

set clk_mean [mean_arrival $clk_sinks]
set delayed_registers 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || ![is_clock_buffer [$net getFirstDriverInst]]} continue
  if {[clock_root_port $net] ne "clk"} continue
  set branch 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_clock_buffer [$iterm getInst]]} {
      set branch 1
    }
  }
  if {!$branch} continue
  set name    [$inst getName]
  set pin     [get_pins "$name/CLK"]
  set arrival [get_property $pin arrival_max_rise]
  set before [expr {$clk_mean - $arrival}]
  set added 0
  while {$clk_mean - $arrival > $spread_early && $added < 2} {
    lassign [$inst getLocation] x y
    set micron [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $spread_buffer -load_pins $pin \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
      -buffer_name clock_spread_buffer -net_name clock_spread_net
    estimate_parasitics -placement
    incr added
    set arrival [get_property $pin arrival_max_rise]
  }
  if {$added} {
    puts [format "Clock spread: %s %.1f ps early, %d buffers ahead, now %.1f ps" $name $before $added \
      [expr {$clk_mean - $arrival}]]
    incr delayed_registers
  }
}
puts [format "Clock spread: mean %.1f ps, %d repeaters raised, %d registers delayed" $clk_mean \
  $raised_repeaters $delayed_registers]

set ladder {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

proc tree_buffers {block} {
  set buffers {}
  set nets {}
  foreach port {clk reg_clk} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[regexp {^BUF} $cell]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[regexp {^ICG} $cell] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $buffers
}

# At the top of the ladder a buffer's net is split instead: a copy of the
# buffer on the same input takes the loads on the far side, so that every
# sink keeps its depth. The balance raised the verdict slot gates onto one
# BUFx24 net with 16 ICGx1 clock pins 23 um away, at 61.3 ps at TT after
# routing in closure attempt 6. No copy is made below a gate or the clock
# port, since it would load the gate's output.
proc split_tree_net {block driver} {
  set net [[$driver findITerm Y] getNet]
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    list $iterm $x $y
  }]
  if {[llength $loads] < 2} { return 0 }
  set box  [$net getTermBBox]
  set axis [expr {[$box xMax] - [$box xMin] >= [$box yMax] - [$box yMin] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half   [expr {[llength $sorted] / 2}]
  set low    [lrange $sorted 0 [expr {$half - 1}]]
  set high   [lrange $sorted $half end]
  lassign [$driver getLocation] dx dy
  set driver_side [expr {$axis == 1 ? $dx : $dy}]
  set low_centre  [expr {[tcl::mathop::+ {*}[lmap load $low { lindex $load $axis }]] / [llength $low]}]
  set high_centre [expr {[tcl::mathop::+ {*}[lmap load $high { lindex $load $axis }]] / [llength $high]}]
  set far [expr {abs($high_centre - $driver_side) >= abs($low_centre - $driver_side) ? $high : $low}]
  set x [expr {[tcl::mathop::+ {*}[lmap load $far { lindex $load 1 }]] / [llength $far]}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $far { lindex $load 2 }]] / [llength $far]}]

  set index 0
  while {[$block findInst "[$driver getName]_split$index"] ne "NULL"} { incr index }
  set name "[$driver getName]_split$index"
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  set copy_net [odb::dbNet_create $block ${name}_net]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach load $far {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  puts "Clock slew: [$net getName] split, [llength $far] of [llength $loads] loads on $name"
  return 1
}

for {set round 1} {$round <= 4} {incr round} {
  set upsized 0
  set split 0
  foreach inst [tree_buffers $block] {
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $slew_target} continue
    set step  [lsearch -exact $ladder [[$inst getMaster] getName]]
    set above [[[$inst findITerm A] getNet] getFirstDriverInst]
    if {$step >= 0 && $step < [llength $ladder] - 1} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$step + 1}]]]
      incr upsized
    } elseif {$step >= 0 && $above ne "NULL" && [regexp {^BUF} [[$above getMaster] getName]]} {
      incr split [split_tree_net $block $inst]
    }
  }
  puts "Clock slew: round $round, $upsized tree buffers upsized, $split nets split"
  if {!$upsized && !$split} break
  estimate_parasitics -placement
}

#------------------------------------------------------------------------------
# Timing repair
#------------------------------------------------------------------------------
# Setup and hold at the slow and fast corners, with the flow's margins. Hold
# is repaired with scan_en free, so that the shift paths (QN to SI, and the
# test enables) get their hold buffers too. Sign-off holds the enable in
# each mode by case analysis. Setup is repaired in functional mode alone,
# because shift runs at 10 ns.
repair_timing_helper -setup

# The platform's dont-use list bars the HB delay cells with every other xp
# cell. Hold repair alone may use them, since one delay cell replaces two
# to four buffers.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
unset_dont_use $delay_cells
unset_case_analysis [get_ports scan_en]
repair_timing_helper -hold
set_case_analysis 0 [get_ports scan_en]
set_dont_use $delay_cells

#------------------------------------------------------------------------------
# Legalization
#------------------------------------------------------------------------------
set removed 0
foreach name $unloaded {
  set driver [$block findInst $name]
  if {$driver eq "NULL"} continue
  set net [[$driver findITerm Y] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
  odb::dbInst_destroy $driver
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  incr removed
}
puts "Macro clocks: $removed tree buffers without load removed"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner {slow fast} {
  puts [format "Post-CTS %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}

# Cells added by the tree and the repair take their supplies.
global_connect

#------------------------------------------------------------------------------
# Stage database and constraints
#------------------------------------------------------------------------------
# write_sdc drops set_timing_derate, so the stage takes the project's own
# constraints with the tree flag ahead of them, and the flow writes neither
# file again.
orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
set source [open $::env(PROJECT_SDC)]
set stage  [open $::env(RESULTS_DIR)/4_cts.sdc w]
puts $stage "set ::clock_tree_built 1"
puts -nonewline $stage [read $source]
close $source
close $stage
set ::env(WRITE_ODB_AND_SDC_EACH_STAGE) 0
