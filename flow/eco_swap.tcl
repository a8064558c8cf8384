#==============================================================================
# eco_swap.tcl    Slew repair of the ECO stage's routed database by
#                 threshold-voltage swaps, which leave the wires as they are
#==============================================================================
# Environment: FLOW_HOME, FLOW_VARS, SWAP_SDC_DIR (the folder of func.sdc and
# shift.sdc), SWAP_DB (read and written in place), SWAP_REPORTS,
# SWAP_SLEW_LIMIT (ps).
#
# The ECO stage chooses its hold buffers before their nets have wires, so it
# times their loads without wire (EST-0027). In the register-port fix's
# layout run, hold13993 (HB4xp67_ASAP7_75t_L) drove a scan input and an
# inverter, and after the reroute its net read 326.6 to 328.4 ps at SS in
# sign-off, over Liberty's 320 ps. This stage extracts the routed database,
# times it at SS with scan_en free, as sign-off judges slew, and gives the
# driver of each net with a pin over SWAP_SLEW_LIMIT the super-low-threshold
# twin of its cell (_L to _SL). The twins have the same outline and pins, so
# no wire changes and the database needs no new route. The result is then
# timed at SS and FF in the functional and the shift mode, each corner and
# mode in a session of its own, since a swapped hold buffer on a scan input
# is timed for hold only in shift. A swap changes the paths through the
# swapped cell and, by its input capacitance, those through the drivers of
# its inputs, so the slack at those cells' outputs is judged; the design's
# worst slack is reported beside it. Two limits of such a session: in
# shift, OpenSTA passes no edge through a clock gate whose test enable is
# held at 1, so the registers behind gates are untimed there (sign-off
# times them); and the shift mode's port budgets came out up to 17 ps
# tighter on scan_in paths than in sign-off. A corner and mode that times
# no path through the swapped cells is reported as such; at least one must
# time one. In the register-port fix's run the swap of hold13993 left
# 157.1 ps of hold at SS and 79.9 ps at FF through it in the functional
# mode (its delay serves a bank's address pin) and brought the pins of its
# net to 283.6 ps.
#
# The stage fails when a driver over the limit has no faster twin, when a
# pin is still over the limit after the swaps, or when setup or hold is
# negative at those outputs at a corner and mode after them. A database with no pin over the
# limit is left as it is.

set ::env(FLOW_HOME) [file normalize $::env(FLOW_HOME)]
source $::env(FLOW_VARS)
source $::env(PLATFORM_TCL)

#------------------------------------------------------------------------------
# Timing of one corner and mode
#------------------------------------------------------------------------------
# Run with SWAP_CORNER (slow or fast), SWAP_MODE (func or shift), SWAP_SPEF
# and SWAP_PINS (a file of pin names, one a line) set.
if {[info exists ::env(SWAP_CORNER)]} {
  set corner $::env(SWAP_CORNER)
  foreach lib $::env([dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]) {
    read_liberty $lib
  }
  read_db $::env(SWAP_DB)
  read_spef $::env(SWAP_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SWAP_SDC_DIR)/$::env(SWAP_MODE).sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(SWAP_SPEF)
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  set setup {}
  set hold {}
  set file [open $::env(SWAP_PINS)]
  foreach name [split [string trim [read $file]] \n] {
    foreach {list property} {setup slack_max hold slack_min} {
      set slack [get_property [get_pins $name] $property]
      if {[string is double -strict $slack] && abs($slack) < 1e20} { lappend $list $slack }
    }
  }
  close $file
  if {![llength $setup] || ![llength $hold]} {
    puts "ECO swap corner $::env(SWAP_CORNER) mode $::env(SWAP_MODE): no timed path through the swapped cells"
    exit
  }
  puts [format "ECO swap corner %s mode %s: setup %.1f ps, hold %.1f ps through the swapped cells; design setup WNS %.1f ps, hold WNS %.1f ps" \
    $corner $::env(SWAP_MODE) [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold] \
    [worst_slack -max] [worst_slack -min]]
  exit
}

#------------------------------------------------------------------------------
# Slew at SS and the swaps
#------------------------------------------------------------------------------
set limit $::env(SWAP_SLEW_LIMIT)

foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(SWAP_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db    [ord::get_db]

# The rules and via resistances of the ECO stage's final extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(SWAP_REPORTS)/eco_swap.spef
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SWAP_SDC_DIR)/func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
read_spef $spef

# Signal input pins of the standard cells over the limit: {pin slew net}.
proc over_limit {} {
  global block limit
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $limit} {
        lappend found [list [get_full_name $pin] $slew [$iterm getNet]]
      }
    }
  }
  return $found
}

set over [over_limit]
puts "ECO swap: [llength $over] pins over $limit ps of slew at SS"
if {![llength $over]} {
  puts "ECO swap: nothing to swap, database left as it is"
  exit
}
set drivers [dict create]
foreach item $over {
  lassign $item pin slew net
  puts [format "ECO swap: %s at %.1f ps on %s" $pin $slew [$net getName]]
  set driver [$net getFirstDriverInst]
  if {$driver eq "NULL"} {
    utl::error FLW 980 "net [$net getName] over the slew limit has no driving cell."
  }
  dict set drivers $driver 1
}
foreach driver [dict keys $drivers] {
  set from [[$driver getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $from -> base]} {
    utl::error FLW 981 "[$driver getName] ($from) drives a net over the slew limit and has no faster twin."
  }
  set master [$db findMaster ${base}_ASAP7_75t_SL]
  if {$master eq "NULL"} {
    utl::error FLW 982 "[$driver getName] ($from): ${base}_ASAP7_75t_SL is not in the libraries."
  }
  if {![$driver swapMaster $master]} {
    utl::error FLW 983 "[$driver getName] could not take ${base}_ASAP7_75t_SL."
  }
  puts "ECO swap: [$driver getName] $from to [$master getName]"
}

# The outputs of the swapped cells and of the drivers of their inputs.
set pins [dict create]
foreach driver [dict keys $drivers] {
  foreach iterm [$driver getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    if {[$iterm isOutputSignal]} {
      dict set pins [get_full_name [get_pins "[$driver getName]/[[$iterm getMTerm] getName]"]] 1
    } elseif {[$iterm isInputSignal]} {
      set upstream [[$iterm getNet] getFirstDriverInst]
      if {$upstream eq "NULL"} continue
      foreach out [$upstream getITerms] {
        if {[$out isOutputSignal] && [$out getNet] eq [$iterm getNet]} {
          dict set pins [get_full_name [get_pins "[$upstream getName]/[[$out getMTerm] getName]"]] 1
        }
      }
    }
  }
}
set pin_file $::env(SWAP_REPORTS)/eco_swap_pins.txt
set file [open $pin_file w]
puts $file [join [dict keys $pins] \n]
close $file
puts "ECO swap: [dict size $pins] output pins judged after the swaps"

set left [over_limit]
foreach item $left {
  lassign $item pin slew net
  puts [format "ECO swap: %s still at %.1f ps" $pin $slew]
}
if {[llength $left]} {
  utl::error FLW 984 "[llength $left] pins still over $limit ps of slew after the swaps."
}
set worst 0
foreach item $over {
  set slew [get_property [get_pins [lindex $item 0]] slew_max]
  if {$slew > $worst} { set worst $slew }
}
puts [format "ECO swap: %d cells swapped; their nets' pins now at most %.1f ps" [dict size $drivers] $worst]
write_db $::env(SWAP_DB)
puts "ECO swap: written [file tail $::env(SWAP_DB)]"

#------------------------------------------------------------------------------
# Setup and hold after the swaps
#------------------------------------------------------------------------------
set script [file normalize [info script]]
set worst_slack {}
foreach corner {slow fast} {
  foreach mode {func shift} {
    set log $::env(SWAP_REPORTS)/eco_swap_${corner}_$mode.log
    set status [catch {
      exec env SWAP_CORNER=$corner SWAP_MODE=$mode SWAP_SPEF=$spef SWAP_PINS=$pin_file \
        [info nameofexecutable] -no_init -exit -threads 1 $script >& $log
    }]
    set file [open $log]
    set text [read $file]
    close $file
    if {!$status && [regexp "ECO swap corner $corner mode $mode: no timed path" $text]} {
      puts "ECO swap final: $corner $mode: no timed path through the swapped cells"
      continue
    }
    if {$status || ![regexp "ECO swap corner $corner mode $mode: setup (\\S+) ps, hold (\\S+) ps through the swapped cells; design setup WNS (\\S+) ps, hold WNS (\\S+) ps" \
        $text -> setup hold design_setup design_hold]} {
      utl::error FLW 985 "the timing of the $corner corner in $mode failed ($log)."
    }
    puts [format "ECO swap final: %s %s: setup %.1f ps, hold %.1f ps through the swapped cells; design setup WNS %.1f ps, hold WNS %.1f ps" \
      $corner $mode $setup $hold $design_setup $design_hold]
    lappend worst_slack $setup $hold
  }
}
if {![llength $worst_slack]} {
  utl::error FLW 987 "no corner or mode times a path through the swapped cells."
}
if {[tcl::mathfunc::min {*}$worst_slack] < 0} {
  utl::error FLW 986 "setup or hold through the swapped cells is negative after the swaps."
}
